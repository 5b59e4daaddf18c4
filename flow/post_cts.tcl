set block [ord::get_db_block]

# SRAM clocks on the register tree
# Each macro's clock gate joins the gate of its read capture registers on the bank's own buffer. The
# macro's gate drives the heavy clock pins of the macro, and so comes out no earlier than the capture
# registers' short tree. One held buffer ahead of the capture gate keeps the capture registers a stage
# behind the macro.
set dbu [$block getDbUnitsPerMicron]
foreach pair $::sram_clock_gates {
  lassign $pair gate_name capture_name
  set capture_gate [$block findInst $capture_name]
  [[$block findInst $gate_name] findITerm CLK] connect [[$capture_gate findITerm CLK] getNet]
  set box [$capture_gate getBBox]
  set_dont_touch [insert_buffer -load_pins [list $capture_name/CLK] -buffer_cell $::env(CTS_SRAM_CAPTURE_BUFFER) \
    -location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) + 4.0 }]] \
    -buffer_name clk_capture -net_name clk_capture]
  puts "$gate_name beside $capture_name"
}

# falling-edge tap of the forwarded clock
# The pad's slow falling edge puts the falling-edge output registers 0.55 ns behind the rising ones,
# and past the half nanosecond that port registers may stand from the mean arrival. Their tap is
# moved up the tree by the levels given, buffers only.
set fall_tap ""
foreach inst [$block getInsts] {
  if { [string match clk_east_fall* [$inst getName]] } {
    set fall_tap $inst
  }
}
if { $fall_tap == "" } {
  error "no falling-edge tap of the forwarded clock"
}
set tap_input [$fall_tap findITerm A]
set net [$tap_input getNet]
for { set level 0 } { $level < $::env(CTS_FALL_TAP_LIFT) } { incr level } {
  set upper ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]] } {
      set upper [[[$iterm getInst] findITerm A] getNet]
    }
  }
  if { $upper == "" } {
    break
  }
  set net $upper
}
$fall_tap setDoNotTouch 0
$tap_input disconnect
$tap_input connect $net
$fall_tap setDoNotTouch 1
puts "[$fall_tap getName] hung $level levels up, on [$net getName]"

# constraints with the tree
# The port budgets and the forwarded clock take the propagated tree from here on.
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
