# Functional ECO on the routed database of release 1.1
# The edits come from the cone patch of the resynthesized RTL. New cells are placed beside the cells they
# connect to, with every other cell locked, and only the nets whose pins changed are routed again.

define_corners slow fast
foreach lib $::env(ECO_LIBS_slow) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_fast) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

proc worst { corner delay args } {
  set slack 1e30
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 {*}$args] {
    set slack [expr { min($slack, [get_property $path slack]) }]
  }
  return $slack
}

# worst of the design, and of the paths through the new cells once there are some
proc slack_report { label } {
  set through {}
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend through [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  foreach corner {slow fast} {
    set line [format "eco timing: %-8s %-4s setup %.3f hold %.3f" $label $corner [worst $corner max] [worst $corner min]]
    if { [llength $through] > 0 } {
      set pins [get_pins $through]
      append line [format ", through new cells setup %.3f hold %.3f" [worst $corner max -through $pins] \
        [worst $corner min -through $pins]]
    }
    puts $line
  }
}

set ::added {}

# release 1.1 on the parasitics of its sign-off run
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_$corner)
}
slack_report before

# edits
set ::touched [dict create]
set ::gone {}
set ::swapped [dict create]

set ::removed 0

proc touch { net } {
  if { $net != "NULL" && ![$net isSpecial] } {
    dict set ::touched [$net getName] 1
  }
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "no instance $name"
  }
  return $inst
}

proc eco_net { name } {
  if { [[ord::get_db_block] findNet $name] != "NULL" } {
    error "net $name exists"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell { name master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    error "no master $master_name"
  }
  lappend ::added [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc eco_connect { inst_name pin net_name } {
  set block [ord::get_db_block]
  set iterm [[find_inst $inst_name] findITerm $pin]
  set net [$block findNet $net_name]
  if { $iterm == "NULL" || $net == "NULL" } {
    error "cannot connect $inst_name/$pin to $net_name"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc eco_remove_cell { name } {
  set inst [find_inst $name]

  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr ::removed
}

# a gate replaced by its complementary twin, which takes its place
proc eco_swap { name old_name } {
  set old [find_inst $old_name]
  lassign [$old getLocation] x y
  dict set ::swapped $name [list $x $y [$old getOrient]]
  eco_remove_cell $old_name
}

proc eco_remove_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    error "no net $name"
  }
  if { [llength [$net getITerms]] > 0 } {
    error "net $name still has pins"
  }
  dict unset ::touched $name
  lappend ::gone $name
  odb::dbNet_destroy $net
}

remove_fillers
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [$inst getPlacementStatus]
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] route.tcl]
global_route -start_incremental

source $::env(ECO_EDITS)
puts "eco: [llength $::added] cells added, $::removed removed"

# placement of the new cells
# A twin takes the place of the gate it replaces. Each other cell goes to the centre of the cells that drive its
# inputs, so that the cells of release 1.1, which keep
# their sizes, see no long new branch. Cells fed only by new ones follow in later passes, and a cell that no
# placed cell drives goes to the centre of all it connects to.
proc cell_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set place [dict create]
for { set pass 0 } { $pass < 12 } { incr pass } {
  foreach inst $::added {
    if { [dict exists $::swapped [$inst getName]] } {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || ![$iterm isInputSignal] } {
        continue
      }
      foreach other [$net getITerms] {
        set driver [$other getInst]
        if { ![$other isOutputSignal] || $driver == $inst } {
          continue
        }
        if { [lsearch -exact $::added $driver] < 0 } {
          lappend points [cell_centre $driver]
        } elseif { [dict exists $place [$driver getName]] } {
          lappend points [dict get $place [$driver getName]]
        }
      }
    }
    if { [llength $points] == 0 && $pass == 11 } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] } {
          foreach other [$net getITerms] {
            if { [$other getInst] != $inst && [lsearch -exact $::added [$other getInst]] < 0 } {
              lappend points [cell_centre [$other getInst]]
            }
          }
        }
      }
    }
    if { [llength $points] > 0 } {
      set x 0
      set y 0
      foreach point $points {
        set x [expr { $x + [lindex $point 0] }]
        set y [expr { $y + [lindex $point 1] }]
      }
      dict set place [$inst getName] [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
    }
  }
}
foreach inst $::added {
  if { [dict exists $::swapped [$inst getName]] } {
    lassign [dict get $::swapped [$inst getName]] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    continue
  }
  if { ![dict exists $place [$inst getName]] } {
    error "no placed neighbour for [$inst getName]"
  }
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $original $name] && [dict get $original $name] == "PLACED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement
write_db $::env(ECO_PLACED_ODB)

# timing repair of the new logic
# Every net that kept its pins carries the sign-off parasitics of release 1.1, and the others carry placement
# estimates. The cells of release 1.1 and the nets that kept their pins are held as they are, so the repair
# sizes new cells and buffers new or changed nets, and moves no cell that it leaves as it is. Free to buffer
# every net, it had put 443 buffers on the paths into the new logic. Hold is not repaired
# here, since the repair padded every end below its own margin across the die, and the report below gives
# the hold slack through the new cells.
set touched_file [file join $::env(ECO_WORK) touched_nets.txt]
set stream [open $touched_file w]
puts $stream [join [concat [dict keys $::touched] $::gone] "\n"]
close $stream
foreach inst [$block getInsts] {
  if { [dict exists $original [$inst getName]] } {
    set_dont_touch [$inst getName]
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $::touched [$net getName]] && ![string match eco_net_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
foreach corner {slow fast} {
  set kept [file join $::env(ECO_WORK) untouched_$corner.spef]
  puts [exec python3 $::env(ECO_SPEF_FILTER) --spef $::env(ECO_SPEF_$corner) --nets $touched_file --output $kept]
  read_spef -corner $corner $kept
}
slack_report placed
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_MOVES) -skip_gate_cloning \
  -skip_pin_swap -skip_vt_swap -skip_remap
slack_report repaired
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
  }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $original $name] } {
    if { [lsearch -exact $::added $inst] < 0 } {
      lappend ::added $inst
    }
  } elseif { [dict get $masters $name] != [[$inst getMaster] getName] } {
    error "repair resized $name, a cell of release 1.1"
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $::added] cells new in all"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $original $name] && [dict get $original $name] == "PLACED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# every net with a new, moved or lost pin loses its wires and is routed again
foreach inst [$block getInsts] {
  if { ![dict exists $original [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
dict for {name -} $::touched {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $::touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 0
for { set round 0 } { [check_antennas] && $round < 3 } { incr round } {
  repair_antennas
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 0
}
if { [check_antennas] } {
  error "antenna violations left after $round repairs"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT_ODB)
