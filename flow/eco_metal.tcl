# Metal-only functional change on a copy of the routed database: a status read clears link_error.
# The flag's next state becomes read_fail | (link_error & !status_read). Two free spares make it by wiring
# alone: an inverter beside the register ring takes the transfer strobe, and a mux beside the flag picks
# read_fail (a read) or the old next state (no read). No cell is added, removed, resized or moved.

read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "no instance $name"
  }
  return $inst
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A spare is free while every input sits on its cluster's tie net.
proc free_spare { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      set net [$iterm getNet]
      if { $net == "NULL" || ![string match spare_*_low* [$net getName]] } {
        return 0
      }
    }
  }
  return 1
}

proc nearest_spare { role target } {
  lassign [centre $target] x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp "^spare_\[a-z0-9]+_${role}\$" [$inst getName]] || ![free_spare $inst] } {
      continue
    }
    lassign [centre $inst] spare_x spare_y
    set distance [expr { abs($x - $spare_x) + abs($y - $spare_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "no free $role spare"
  }
  return $best
}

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
foreach {spare target} [list $inverter $strobe $mux $flag] {
  lassign [centre $spare] x y
  lassign [centre $target] target_x target_y
  puts [format "eco: %s (%s) at (%.1f, %.1f) um, %.1f um from %s" [$spare getName] [[$spare getMaster] getName] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] \
    [expr { (abs($x - $target_x) + abs($y - $target_y)) / double($dbu) }] [$target getName]]
}

# edits
# The holds that keep repair off the spares are lifted for the edit only.
set touched [dict create]
set held {}
foreach spare [list $inverter $mux] {
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net isDoNotTouch] } {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
}

proc move_pin { inst pin net } {
  upvar touched touched
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

proc output_net { inst pin name } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    return [$iterm getNet]
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    error "cannot create net $name"
  }
  $net setSigType SIGNAL
  $iterm connect $net
  return $net
}

set read_n [output_net $inverter Y eco_status_read_n]
set next [output_net $mux X eco_link_error_next]
move_pin $inverter A $strobe_q
move_pin $mux S $read_n
move_pin $mux A0 $read_fail
move_pin $mux A1 $old_next
move_pin $flag D $next

foreach spare [list $inverter $mux] {
  $spare setDoNotTouch 1
}
foreach net [lsort -unique $held] {
  $net setDoNotTouch 1
}

# routing of the touched nets
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] route.tcl]
global_route -start_incremental
dict for {name -} $touched {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 0

# Antenna repair would add diodes, which a metal-only change cannot.
if { [check_antennas] } {
  error "antenna violations on the rerouted nets"
}
check_placement
write_db $::env(ECO_OUT_ODB)
