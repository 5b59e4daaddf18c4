# Power of the standard cells by kind, and of the clock tree by the gate that it hangs below.
# Sourced by power.tcl once the activity is read, with $standard (the standard-cell instances), $scene
# and $out set. It writes breakdown.tsv (kind and mW), tree.tsv (tree buffers and gates by branch),
# tree_cells.tsv (each tree cell with its branch and place) and repair.tsv (the repair and hold buffers
# that take the most power, with the net that they drive).
#
# Kinds:
#   flop           edge-triggered registers
#   clock_gate     integrated clock gates
#   tree_buffer    buffers, inverters and clock muxes on the clock network, from a clock pad or a test-mode
#                  clock mux down to register and macro clock pins
#   repair_buffer  buffers, inverters and delay cells outside the clock network that placement, timing
#                  repair, hold repair and the hold ECO added (names that synthesis does not give)
#   other_logic    everything else: the logic of synthesis, ties, taps and fill

proc breakdown_fail {message} {
  puts stderr "power: breakdown: $message"
  exit 1
}

proc breakdown_is_gate {master} {
  return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

# flip-flops and latches, scan flops among them
proc breakdown_is_register {master} {
  return [regexp {^sg13g2_(s?df|dl[hl]|sdl)} [$master getName]]
}

proc breakdown_is_buffer {name} {
  return [regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv|mux2)} $name]
}

# the clock network: from each clock port's pad outward through buffers, inverters, muxes and gates
set block [ord::get_db_block]
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      set net [$block findNet [get_full_name $source]]
      if {$net ne "NULL"} {
        lappend clock_sources $net
      }
    }
  }
}
if {[llength $clock_sources] == 0} {
  breakdown_fail "no clock port found in the layout"
}

# branch(inst): the nearest clock gate above a tree cell or gate, or root:PORT
array unset branch
array unset tree_kind
set queue {}
foreach net $clock_sources {
  lappend queue [list $net root:[$net getName]]
}
set visited [dict create]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net above
  set queue [lrange $queue 1 end]
  if {[dict exists $visited [$net getId]]} {
    continue
  }
  dict set visited [$net getId] 1
  foreach iterm [$net getITerms] {
    # a pad's pad pin is an inout, which carries the clock in
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[breakdown_is_gate $master]} {
      if {$pin ne "CLK"} {
        continue
      }
      set kind clock_gate
      set below [$inst getName]
    } elseif {[string match {sg13g2_IOPad*} $name]} {
      # the clock pads themselves, whose core-side output carries the clock on
      set kind pad
      set below $above
    } elseif {[breakdown_is_buffer $name] || [string match {sg13g2_or2*} $name]} {
      # a test-mode mux passes the clock on its data inputs only
      if {[string match {sg13g2_mux2*} $name] && $pin eq "S"} {
        continue
      }
      set kind tree_buffer
      set below $above
    } else {
      continue
    }
    if {$kind ne "pad"} {
      if {![info exists tree_kind([$inst getName])]} {
        set tree_kind([$inst getName]) $kind
        set branch([$inst getName]) $above
      }
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $below]
      }
    }
  }
}

# the level of a gate: 1 for one that hangs from the root tree, 2 for one below such a gate, and so on
proc breakdown_level {gate} {
  set level 1
  while {![string match root:* $::branch($gate)]} {
    set gate $::branch($gate)
    incr level
  }
  return $level
}

set kinds {flop clock_gate tree_buffer repair_buffer other_logic}
set cells [open $out/tree_cells.tsv w]
puts $cells "mw\tinstance\tcell\tbranch\tx_um\ty_um"
set power [dict create]
foreach kind $kinds {
  dict set power $kind 0.0
}
set tree [dict create]
set repair {}
foreach inst $standard {
  set name [get_full_name $inst]
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set inst_power [expr [join [lrange [sta::instance_power $inst $scene] 0 2] +]]
  if {[info exists tree_kind($name)]} {
    set kind $tree_kind($name)
    set above $branch($name)
    if {[string match root:* $above]} {
      set key "root\t[string range $above 5 end]\t$kind"
    } else {
      set key "[breakdown_level $above]\t$above\t$kind"
    }
    dict set tree $key [expr {([dict exists $tree $key] ? [dict get $tree $key] : 0.0) + $inst_power}]
    lassign [$db_inst getLocation] x y
    puts $cells [format "%.5f\t%s\t%s\t%s\t%.1f\t%.1f" [expr {$inst_power * 1e3}] $name [$master getName] $above \
      [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
  } elseif {[breakdown_is_register $master]} {
    set kind flop
  } elseif {[breakdown_is_gate $master]} {
    # a gate off the clock network, which would be a fault of the layout
    set kind clock_gate
  } elseif {[breakdown_is_buffer [$master getName]] && ![regexp {^_[0-9]+_$} [lindex [split $name .] end]]} {
    set kind repair_buffer
    set driven ""
    foreach iterm [$db_inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set driven [[$iterm getNet] getName]
      }
    }
    lappend repair [list $inst_power $name [$master getName] $driven]
  } else {
    set kind other_logic
  }
  dict set power $kind [expr {[dict get $power $kind] + $inst_power}]
  set ::kind_of($name) $kind
  set ::power_of($name) $inst_power
}

close $cells

set file [open $out/breakdown.tsv w]
puts $file "kind\tmw"
set breakdown_total 0.0
foreach kind $kinds {
  puts $file [format "%s\t%.4f" $kind [expr {[dict get $power $kind] * 1e3}]]
  set breakdown_total [expr {$breakdown_total + [dict get $power $kind]}]
}
close $file

# The tree is summed by gate level: each gate's branch reports under the level of that gate, and the part
# above every gate under the clock port that feeds it.
set file [open $out/tree.tsv w]
puts $file "level\tgate\tkind\tmw"
foreach key [lsort [dict keys $tree]] {
  puts $file [format "%s\t%.4f" $key [expr {[dict get $tree $key] * 1e3}]]
}
close $file

set file [open $out/repair.tsv w]
puts $file "mw\tinstance\tcell\tdrives"
foreach entry [lrange [lsort -real -decreasing -index 0 $repair] 0 199] {
  lassign $entry inst_power name cell driven
  puts $file [format "%.5f\t%s\t%s\t%s" [expr {$inst_power * 1e3}] $name $cell $driven]
}
close $file

puts -nonewline [format "power %s: by kind (mW):" $workload]
foreach kind $kinds {
  puts -nonewline [format " %s %.3f" $kind [expr {[dict get $power $kind] * 1e3}]]
}
puts ""
set ::breakdown_sum $breakdown_total
