# Hold ECO on the routed design, in the shift mode
# The shift stage after the clock tree works from placement estimates. Routed and extracted, a few link
# inputs came out short of hold, so hold buffers go in here with the routed parasitics, and only the nets
# that they touch are routed again.

define_corners slow fast
foreach lib $::env(ECO_LIBS_slow) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_fast) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
write_spef $::env(ECO_SPEF)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
report_worst_slack -min

set margin $::env(ECO_HOLD_MARGIN)
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# edits, with every placed cell held where it stands
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] route.tcl]
global_route -start_incremental

# Delay cells go in front of each short end alone. Hold repair had put them after the hit_data pads,
# where they also delayed the link's functional paths and the chain heads' bound.
proc short_ends { margin } {
  set ends [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      dict set ends [get_full_name $pin] $pin
    }
  }
  return $ends
}

set dbu [$block getDbUnitsPerMicron]
for { set round 0 } { $round < $::env(ECO_MAX_ROUNDS) } { incr round } {
  set ends [short_ends $margin]
  if { [dict size $ends] == 0 } {
    break
  }
  puts "hold eco: round $round, [dict size $ends] ends under $margin ns"
  dict for {name pin} $ends {
    set iterm [$block findITerm $name]
    if { $iterm == "NULL" } {
      error "end $name is not a cell pin"
    }
    set box [[$iterm getInst] getBBox]
    insert_buffer -load_pins [list $name] -buffer_cell $::env(ECO_DELAY_CELL) \
      -location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]] \
      -buffer_name hold_eco -net_name hold_eco
  }
}
if { [dict size [short_ends $margin]] > 0 } {
  error "ends still under $margin ns after $round rounds"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets of the new cells lose their wires and are routed again
set added 0
set touched [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold eco: $added cells added, [dict size $touched] nets routed again"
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
