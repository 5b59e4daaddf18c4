# Metal-only functional change on a copy of the routed database: a status read clears link_error.
# The flag's next state becomes read_fail | (link_error & !status_read). Two free spares make it by wiring
# alone: an inverter beside the register ring takes the transfer strobe, and a mux beside the flag picks
# read_fail (a read) or the old next state (no read). No cell is added, removed, resized or moved.

source [file join [file dirname [info script]] eco_common.tcl]

# the logic as it stands
set flag [find_inst {u_core.u_link_receiver.link_error_q$_DFFE_PN0P_}]
set strobe [find_inst {u_core.u_config_ring.transfer_now_q$_DFF_PN0_}]
set flag_q [pin_net $flag Q]
set old_next [pin_net $flag D]
set strobe_q [pin_net $strobe Q]

# The old next state must be link_error | read_fail in one gate, so that its other input is read_fail.
set or_gate ""
foreach iterm [$old_next getITerms] {
  if { [$iterm isOutputSignal] } {
    set or_gate [$iterm getInst]
  }
}
if { $or_gate == "" || [[$or_gate getMaster] getName] != "sg13g2_or2_1" } {
  error "the flag's next state is not driven by an or2"
}
set read_fail ""
foreach pin {A B} {
  set net [pin_net $or_gate $pin]
  if { $net != $flag_q } {
    set read_fail $net
  }
}
if { $read_fail == "" || [pin_net $or_gate A] != $flag_q && [pin_net $or_gate B] != $flag_q } {
  error "the or2 at the flag does not read the flag"
}
puts "eco: flag [$flag getName], old next state [$old_next getName], read_fail [$read_fail getName],\
  strobe [$strobe_q getName]"

# spares
set inverter [nearest_spare inv $strobe]
set mux [nearest_spare mux2 $flag]
take_spare $inverter $strobe
take_spare $mux $flag

# edits
set read_n [output_net $inverter Y eco_status_read_n]
set next [output_net $mux X eco_link_error_next]
move_pin $inverter A $strobe_q
move_pin $mux S $read_n
move_pin $mux A0 $read_fail
move_pin $mux A1 $old_next
move_pin $flag D $next

finish_edit [list $inverter $mux]
