# Power of the standard cells by unit and kind, each register's clock edges, and each repair and hold
# buffer with what it buffers, why it went in and how often it switches.
# Sourced by power.tcl once breakdown.tcl has set ::kind_of and ::power_of for every standard cell, with
# $standard, $block, $out, $toggles (clock pin toggles of the window), $crossings and $crossing_ns set.
# It writes:
#   units.tsv      unit, kind, mW
#   registers.tsv  register (bit indices folded), unit, registers, clock edges a crossing
#   buffers.tsv    every repair and hold buffer: instance, cell, reason, source, unit, toggles a
#                  crossing at its output, mW
#
# Units: a register or macro belongs to the unit in its name. Every other cell, clock gates and tree
# buffers too, belongs to the unit that most of its loads belong to, followed forward to registers,
# macros and pads ("pads" for cells that only reach output pads, "shared" where no unit has more than half
# of the votes, as on the tree above the root gates).
#
# Reasons of repair and hold buffers, from the names that the repair steps give them and from their loads:
#   setup       rebuffer*, remap*: rebuffering for setup, in placement and in the repairs after it
#   mux         muxes that the RTL or scan insertion names, which the kinds count with the buffers
#   fanout      fanout*: fanout limit
#   capacitance max_cap*: capacitance limit
#   slew        load_slew*, wire*: slew limit, long wires
#   shift_hold  PORT_hold*: delay chains behind the inputs for shift mode; hold* whose chain ends only at
#               scan inputs or scan enables
#   hold        hold*, hold_eco*: functional hold
#   other       any other buffer that synthesis did not name

proc account_fail {message} {
  puts stderr "power: account: $message"
  exit 1
}

foreach name {kind_of power_of} {
  if {![array exists ::$name]} {
    account_fail "breakdown.tcl set no $name"
  }
}

interp recursionlimit {} 20000

proc account_named_unit {name} {
  if {[regexp {^u_core\.(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

proc account_is_register {master} {
  return [regexp {^sg13g2_(s?df|dl[hl]|sdl)} [$master getName]]
}

# the unit of a cell by its loads, memoized; a cell on a loop is left out of its own vote
proc account_unit {inst} {
  set name [$inst getName]
  if {[info exists ::unit_of($name)]} {
    return $::unit_of($name)
  }
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [account_is_register $master]} {
    set unit [account_named_unit $name]
    if {$unit eq ""} {
      set unit top
    }
    set ::unit_of($name) $unit
    return $unit
  }
  if {[string match PAD* [$master getType]]} {
    set ::unit_of($name) pads
    return pads
  }
  set ::unit_of($name) ""
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set unit [account_unit [$load getInst]]
      if {$unit ne ""} {
        dict incr votes $unit
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      dict incr votes pads
    }
  }
  set unit ""
  set best 0
  foreach candidate [lsort [dict keys $votes]] {
    if {[dict get $votes $candidate] > $best} {
      set best [dict get $votes $candidate]
      set unit $candidate
    }
  }
  if {$unit eq ""} {
    set unit unloaded
  } elseif {2 * $best <= [tcl::mathop::+ {*}[dict values $votes]]} {
    set unit shared
  }
  set ::unit_of($name) $unit
  return $unit
}

proc account_is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} [$master getName]]
}

proc account_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc account_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# registers behind a net, through logic, at most depth cells back
proc account_registers_behind {net depth} {
  set found {}
  set driver [account_driver $net]
  if {$driver eq "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list "port [[lindex [$net getBTerms] 0] getName]"]
    }
    return {}
  }
  set master [$driver getMaster]
  if {[account_is_register $master] || [$master findMTerm GCLK] ne "NULL" || [$master getType] eq "BLOCK"} {
    return [list [$driver getName]]
  }
  if {[string match PAD* [$master getType]]} {
    return [list [$driver getName]]
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach source [account_registers_behind [$iterm getNet] [expr {$depth - 1}]] {
        if {$source ni $found} {
          lappend found $source
        }
      }
    }
  }
  return $found
}

# the first cell ahead of a buffer chain that is no repair or hold buffer, and the registers behind it
proc account_source {inst} {
  set net [account_input_net $inst]
  set hops 0
  while {$net ne "NULL" && $hops < 200} {
    set driver [account_driver $net]
    if {$driver eq "NULL" || ![info exists ::kind_of([$driver getName])]
        || $::kind_of([$driver getName]) ne "repair_buffer"} {
      break
    }
    set net [account_input_net $driver]
    incr hops
  }
  if {$net eq "NULL"} {
    return unconnected
  }
  set driver [account_driver $net]
  if {$driver eq "NULL"} {
    return "port [[lindex [$net getBTerms] 0] getName]"
  }
  set master [$driver getMaster]
  set name [$driver getName]
  if {[account_is_register $master] || [$master findMTerm GCLK] ne "NULL" || [$master getType] eq "BLOCK"
      || [string match PAD* [$master getType]]} {
    return $name
  }
  set behind [account_registers_behind $net 3]
  set text "logic $name [$master getName]"
  if {[llength $behind] > 0} {
    append text " from [join [lrange $behind 0 2] {, }]"
    if {[llength $behind] > 3} {
      append text " and [expr {[llength $behind] - 3}] more"
    }
  }
  return $text
}

# whether a hold chain ends only at scan inputs and scan enables
proc account_shift_only {inst} {
  set queue [list $inst]
  set seen [dict create]
  set ends 0
  while {[llength $queue] > 0} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$cell getName]]} {
      continue
    }
    dict set seen [$cell getName] 1
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[info exists ::kind_of([$load_inst getName])] && $::kind_of([$load_inst getName]) eq "repair_buffer"} {
          lappend queue $load_inst
          continue
        }
        incr ends
        if {[[$load getMTerm] getName] ni {SCD SCE}} {
          return 0
        }
      }
    }
  }
  return [expr {$ends > 0}]
}

proc account_reason {inst} {
  set name [$inst getName]
  if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
    return mux
  }
  switch -regexp -- $name {
    {_hold[0-9]*$} { return shift_hold }
    {^(rebuffer|remap)} { return setup }
    {^fanout} { return fanout }
    {^max_cap} { return capacitance }
    {^(load_slew|wire)} { return slew }
    {^hold} {
      if {[account_shift_only $inst]} {
        return shift_hold
      }
      return hold
    }
    default { return other }
  }
}

# power by unit and kind
set unit_power [dict create]
set accounted 0.0
foreach inst $standard {
  set name [get_full_name $inst]
  if {![info exists ::kind_of($name)]} {
    account_fail "$name has no kind"
  }
  set unit [account_unit [sta::sta_to_db_inst $inst]]
  set key "$unit\t$::kind_of($name)"
  dict set unit_power $key [expr {([dict exists $unit_power $key] ? [dict get $unit_power $key] : 0.0) \
    + $::power_of($name)}]
  set accounted [expr {$accounted + $::power_of($name)}]
}
if {abs($accounted - $::breakdown_sum) > 1e-6 * $::breakdown_sum} {
  account_fail [format "the units sum to %.4e W, the kinds to %.4e W" $accounted $::breakdown_sum]
}
set file [open $out/units.tsv w]
puts $file "unit\tkind\tmw"
foreach key [lsort [dict keys $unit_power]] {
  puts $file [format "%s\t%.4f" $key [expr {[dict get $unit_power $key] * 1e3}]]
}
close $file

# registers by name, bit indices folded
set register_groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set pin_name [get_full_name $pin]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set group [regsub -all {\\?\[[0-9]+\\?\]} [regsub {\$_[A-Z0-9_]+_$} $cell ""] {[]}]
  set count [expr {[dict exists $toggles $pin_name] ? [dict get $toggles $pin_name] : -1}]
  if {$count < 0} {
    account_fail "$pin_name has no activity"
  }
  set unit [account_unit [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
  if {![dict exists $register_groups $group]} {
    dict set register_groups $group [list $unit 0 0.0]
  }
  lassign [dict get $register_groups $group] unit group_registers group_edges
  dict set register_groups $group [list $unit [incr group_registers] [expr {$group_edges + $count / 2.0 / $crossings}]]
}
set file [open $out/registers.tsv w]
puts $file "register\tunit\tregisters\tedges_per_crossing"
foreach group [lsort [dict keys $register_groups]] {
  lassign [dict get $register_groups $group] unit group_registers group_edges
  puts $file [format "%s\t%s\t%d\t%.2f" $group $unit $group_registers $group_edges]
}
close $file

# every repair and hold buffer
set file [open $out/buffers.tsv w]
puts $file "instance\tcell\treason\tsource\tunit\ttoggles_per_crossing\tmw"
set buffers 0
foreach inst $standard {
  set name [get_full_name $inst]
  if {$::kind_of($name) ne "repair_buffer"} {
    continue
  }
  set db_inst [sta::sta_to_db_inst $inst]
  set rate ""
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      lassign [get_property $pin activity] density duty origin
      set rate [format %.3f [expr {$density * $crossing_ns * 1e-9}]]
    }
  }
  if {$rate eq ""} {
    account_fail "$name has no output pin"
  }
  puts $file [format "%s\t%s\t%s\t%s\t%s\t%s\t%.5f" $name [[$db_inst getMaster] getName] [account_reason $db_inst] \
    [account_source $db_inst] [account_unit $db_inst] $rate [expr {$::power_of($name) * 1e3}]]
  incr buffers
}
close $file
puts "power $workload: account of [dict size $unit_power] unit and kind pairs, [dict size $register_groups] registers, $buffers repair and hold buffers"
