# Hold in the shift mode, after the clock tree
# The flow repairs the functional mode only. In shift every input counts from the clk pin with no
# minimum delay, while the registers see clk about 3 ns later at the slow corner, so the high-fanout
# inputs get a chain of delay cells right behind their pads and the rest is left to hold repair.

define_corners slow fast
foreach lib $::env(SHIFT_LIBS_slow) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SHIFT_LIBS_fast) {
  read_liberty -corner fast $lib
}
read_db $::env(SHIFT_IN_ODB)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(SHIFT_HOLD_MARGIN)
set delay_cell $::env(SHIFT_DELAY_CELL)
set core [$block getCoreArea]

proc worst_hold { port } {
  set worst 1.0e9
  foreach corner {slow fast} {
    foreach end [find_timing_paths -from [get_ports $port] -path_delay min -scenes $corner -group_path_count 1] {
      set worst [expr { min($worst, [get_property $end slack]) }]
    }
  }
  return $worst
}

# the pad's core-side net of a port
proc pad_net { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] eq "PAD" || [string match PAD* [[$inst getMaster] getType]] } {
      foreach pin [$inst getITerms] {
        if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
          return [list $inst [$pin getNet]]
        }
      }
    }
  }
  error "no pad drives the core side of $port"
}

# delay chains behind the pads
foreach port $::env(SHIFT_ROOT_PORTS) {
  lassign [pad_net $port] pad net
  set box [$pad getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu) }]
  set start [worst_hold $port]
  set added 0
  while { [worst_hold $port] < $margin } {
    if { $added == $::env(SHIFT_MAX_CHAIN) } {
      error "$port still misses hold after $added delay cells"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] ne $pad } {
        lappend loads [$iterm getName]
      }
    }
    insert_buffer -load_pins $loads -buffer_cell $delay_cell -location [list $x $y] \
      -buffer_name ${port}_hold -net_name ${port}_hold
    estimate_parasitics -placement
    incr added
  }
  puts [format "shift hold: %s from %.3f to %.3f ns with %d delay cells" $port $start [worst_hold $port] $added]
}

# remaining inputs and the chains
repair_timing -hold -hold_margin $margin -max_buffer_percent 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

write_db $::env(SHIFT_OUT_ODB)
