# procedures of the metal-only changes, which read the routed database of ECO_IN_ODB and write ECO_OUT_ODB

set ::eco_flow_dir [file dirname [info script]]
read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::touched [dict create]
set ::held {}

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

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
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

# The holds that keep repair off a spare are lifted for the edit only.
proc take_spare { spare target } {
  global dbu
  lassign [centre $spare] x y
  lassign [centre $target] target_x target_y
  puts [format "eco: %s (%s) at (%.1f, %.1f) um, %.1f um from %s" [$spare getName] [[$spare getMaster] getName] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] \
    [expr { (abs($x - $target_x) + abs($y - $target_y)) / double($dbu) }] [$target getName]]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net isDoNotTouch] } {
      lappend ::held $net
      $net setDoNotTouch 0
    }
  }
}

proc move_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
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

# the holds back on the spares, then the touched nets routed again
proc finish_edit { spares } {
  foreach spare $spares {
    $spare setDoNotTouch 1
  }
  foreach net [lsort -unique $::held] {
    $net setDoNotTouch 1
  }

  set block [ord::get_db_block]
  source [file join $::eco_flow_dir fastroute.tcl]
  source [file join $::eco_flow_dir route.tcl]
  global_route -start_incremental
  dict for {name -} $::touched {
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $::touched] nets routed again: [lsort [dict keys $::touched]]"
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 0

  # Antenna repair would add diodes, which a metal-only change cannot.
  if { [check_antennas] } {
    error "antenna violations on the rerouted nets"
  }
  check_placement
  write_db $::env(ECO_OUT_ODB)
}
