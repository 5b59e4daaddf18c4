# Metal-only functional change on a copy of the routed database of the link_error change: a crossing is
# written into the ring only if traffic_hold and bist_select were both low in its own S2 slot.
# The entry flag's next state takes the trigger path's free term (!traffic_hold & !bist_select) at S2 by a
# spare mux with its A0 left on the tie net, so it reads free ? load : 0. The ring write drops traffic_hold by
# taking !bist_select from an inverter that already exists. No cell is added, removed, resized or moved.

source [file join [file dirname [info script]] eco_common.tcl]

# the logic as it stands
set entry [find_inst {u_core.u_latency_ring.entry_valid_q$_DFFE_PN0P_}]
set select [find_inst {u_core.u_memory_bist.bist_select_q$_DFF_PN0_}]
set hold [find_inst {u_core.u_config_ring.config_q[39]$_DFFE_PP_}]
set record [find_inst {u_core.u_latency_ring.record_valid_q$_DFFE_PN0P_}]
set entry_q [pin_net $entry Q]
set select_q [pin_net $select Q]
set hold_q [pin_net $hold Q]
set record_q [pin_net $record Q]

# The entry flag's next state must be (Q & !S2) | load in one a21o, whose B1 is the load term.
set next_gate [driver [pin_net $entry D]]
if { [[$next_gate getMaster] getName] != "sg13g2_a21o_1" || [pin_net $next_gate A1] != $entry_q } {
  error "the entry flag's next state is not an a21o that reads the flag on A1"
}
set load [pin_net $next_gate B1]

# The free term is the one nor2 of bist_select and traffic_hold.
set free_gate ""
foreach iterm [$select_q getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] == "sg13g2_nor2_1" &&
       [lsort [list [[pin_net $inst A] getName] [[pin_net $inst B] getName]]] ==
       [lsort [list [$select_q getName] [$hold_q getName]]] } {
    set free_gate $inst
  }
}
if { $free_gate == "" } {
  error "no nor2 of bist_select and traffic_hold"
}
set free [pin_net $free_gate Y]

# The ring write's nand2 reads the free term and the record flag, through a repair buffer or not.
set write_gate ""
foreach iterm [$free getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] == "sg13g2_nand2_1" && [[$iterm getMTerm] getName] == "A" } {
    set other [driver [pin_net $inst B]]
    if { $other == $record || [[$other getMaster] getName] == "sg13g2_buf_1" && [pin_net $other A] == $record_q } {
      set write_gate $inst
    }
  }
}
if { $write_gate == "" } {
  error "no nand2 of the free term and record_valid_q"
}

# an inverter that already makes !bist_select
set select_n ""
foreach iterm [$select_q getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] == "sg13g2_inv_1" } {
    set select_n [pin_net $inst Y]
  }
}
if { $select_n == "" } {
  error "no inverter of bist_select"
}
puts "eco: entry next state [$next_gate getName], load [$load getName], free [$free getName],\
  ring write [$write_gate getName], !bist_select [$select_n getName]"

# spare
set mux [nearest_spare mux2 $entry]
take_spare $mux $entry

# edits
set next [output_net $mux X eco_entry_valid_next]
move_pin $mux S $free
move_pin $mux A1 $load
move_pin $next_gate B1 $next
move_pin $write_gate A $select_n

finish_edit [list $mux]
