foreach lib $::env(CLOCK_CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_CHECK_SDC)
if { ![file exists $::env(CLOCK_CHECK_SPEF)] } {
  error "no parasitics in $::env(CLOCK_CHECK_SPEF)"
}
read_spef $::env(CLOCK_CHECK_SPEF)
set block [ord::get_db_block]

proc figure { name value } {
  puts [format "FIGURE %-28s %s" $name $value]
}

proc captured { command } {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

set misses {}
proc miss { text } {
  lappend ::misses $text
  puts "MISS $text"
}

# drivers without parasitics
set unannotated [dict create]
foreach line [split [captured { report_parasitic_annotation -report_unannotated }] "\n"] {
  set name [string trim $line]
  if { $name != "" && ![string match "Found *" $name] } {
    dict set unannotated $name 1
  }
}

# cell kinds
set kinds [dict create]
proc kind { master } {
  if { ![dict exists $::kinds $master] } {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if { $cell == "" } {
      set kind other
    } elseif { [get_property $cell is_clock_gate] } {
      set kind gate
    } elseif { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
      set kind repeater
    } else {
      set kind other
    }
    dict set ::kinds $master $kind
  }
  return [dict get $::kinds $master]
}

# A net is gated when a clock gate drives it, directly or through buffers and inverters. The walk also
# notes every driver on the way that the parasitics leave out.
set gated_nets [dict create]
set bare_drivers [dict create]
proc gated { net } {
  set visited {}
  set result 0
  while { 1 } {
    set name [$net getName]
    if { [dict exists $::gated_nets $name] } {
      set result [dict get $::gated_nets $name]
      break
    }
    lappend visited $name
    if { [llength $visited] > 200 } {
      error "clock path through $name does not end"
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    if { [dict exists $::unannotated $pin] } {
      dict set ::bare_drivers $pin 1
    }
    set kind [kind [[[$driver getInst] getMaster] getName]]
    if { $kind == "gate" } {
      set result 1
      break
    }
    if { $kind != "repeater" } {
      break
    }
    set next NULL
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        set next [$iterm getNet]
      }
    }
    if { $next == "NULL" } {
      break
    }
    set net $next
  }
  foreach name $visited {
    dict set ::gated_nets $name $result
  }
  return $result
}

# flops and their gating
# Spare flops have their clock tied off until a change wires them in, so they are counted apart.
set flops 0
set behind_gate 0
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || [kind [$master getName]] == "gate" } {
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    incr spare_flops
    continue
  }
  incr flops
  set net [$iterm getNet]
  if { $net != "NULL" && [gated $net] } {
    incr behind_gate
  }
}
if { $flops == 0 } {
  error "no flip-flops found"
}

# the tree above the clock gates, for its parasitics
set gates 0
foreach inst [$block getInsts] {
  if { [kind [[$inst getMaster] getName]] != "gate" } {
    continue
  }
  incr gates
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "CLOCK" && [$iterm getNet] != "NULL" } {
      gated [$iterm getNet]
    }
  }
}
set gated_pct [expr { 100.0 * $behind_gate / $flops }]
figure flops $flops
figure gated_flops $behind_gate
figure spare_flops $spare_flops
figure clock_gates $gates
figure gated_share_pct [format %.1f $gated_pct]
figure clock_drivers_without_parasitics [dict size $bare_drivers]
if { [dict size $bare_drivers] > 0 } {
  miss "clock drivers without parasitics: [lrange [dict keys $bare_drivers] 0 4]"
}
set gated_floor $::env(CLOCK_CHECK_GATED_MIN_PCT)
if { $gated_pct < $gated_floor } {
  miss [format "gated share %.1f%% below the %s%% floor" $gated_pct $gated_floor]
}

# Insertion runs from the clock port to the triggering edge at each register clock pin. Registers on
# the falling source edge sit behind an inverter, so their arrival counts from the falling edge at the
# port.
proc arrival { pin clock edge } {
  set late ""
  foreach line [split [captured { report_arrival -digits 4 $pin }] "\n"] {
    if { [regexp "^\\($clock $edge\\) r (\\S+) f (\\S+)" $line -> rise fall] } {
      foreach value [list $rise $fall] {
        regexp {^-?[0-9.]+:(-?[0-9.]+)$} $value -> late
      }
    }
  }
  if { $late == "" } {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return $late
}

proc insertion { clock } {
  if { [llength [get_clocks -quiet $clock]] != 1 } {
    error "no clock $clock"
  }
  set source [get_property [get_clocks $clock] sources]
  set latest 0.0
  set total 0.0
  set count 0
  foreach edge {{\^} v} option {-rise_clock -fall_clock} {
    set start [arrival $source $clock $edge]
    foreach pin [all_registers -edge_triggered $option $clock -clock_pins] {
      set delay [expr { [arrival $pin $clock $edge] - $start }]
      set latest [expr { max($latest, $delay) }]
      set total [expr { $total + $delay }]
      incr count
    }
  }
  if { $count == 0 } {
    error "no register clock pins on $clock"
  }
  figure ${clock}_register_pins $count
  figure ${clock}_insertion_max_ns [format %.3f $latest]
  figure ${clock}_insertion_mean_ns [format %.3f [expr { $total / $count }]]
  return $latest
}

set clk_insertion [insertion clk]
insertion hit_clk
insertion ring_clk
set insertion_ceiling $::env(CLOCK_CHECK_INSERTION_MAX_NS)
if { $clk_insertion > $insertion_ceiling } {
  miss [format "clk insertion %.3f ns above the %s ns ceiling" $clk_insertion $insertion_ceiling]
}

if { [llength $misses] > 0 } {
  puts "FAIL clock check: [join $misses {, }]"
  exit 1
}
puts [format "PASS clock check: %.1f%% of flops gated, clk insertion %.3f ns" $gated_pct $clk_insertion]
