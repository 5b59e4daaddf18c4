# Metal-only change on a copy of the routed database
# Each move hands the function of an existing gate to a spare of the same cell: the spare's inputs leave
# their tie net for the gate's input nets, and the gate's loads move to the spare's output. The gate stays
# in place with its output open, so no cell is added, removed, resized or moved.

read_db $::env(METAL_IN_ODB)
set block [ord::get_db_block]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# A gate belongs to a unit when a cell of that unit drives one of its inputs or loads its output. Clock
# nets, nets to ports and held cells stay out.
proc serves_unit { inst unit } {
  if { [$inst isDoNotTouch] } {
    return 0
  }
  set net [[output_iterm $inst] getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch] } {
    return 0
  }
  set nets [list $net]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] != $inst && [regexp "^u_core\\W${unit}\\W" [[$iterm getInst] getName]] } {
        return 1
      }
    }
  }
  return 0
}

# moves
# Each names a spare's role, a unit and the key of that unit's spare clusters. The move takes the nearest
# pair of a free spare of that role in those clusters and a gate of the same cell that serves the unit.
set touched [dict create]
set moved {}
set used {}
foreach move $::env(METAL_MOVES) {
  lassign [split $move :] role unit key
  set spares {}
  foreach inst [$block getInsts] {
    if { [regexp "^spare_${key}\\d+_${role}\$" [$inst getName]] && [lsearch -exact $used $inst] < 0 } {
      lappend spares $inst
    }
  }
  if { [llength $spares] == 0 } {
    error "no free $role spare in the $key clusters"
  }
  set master [[lindex $spares 0] getMaster]
  set gates {}
  foreach inst [$block getInsts] {
    if { [$inst getMaster] == $master && ![string match spare_* [$inst getName]] && [lsearch -exact $moved $inst] < 0 \
      && [serves_unit $inst $unit] } {
      lappend gates $inst
    }
  }
  set best ""
  foreach candidate $spares {
    lassign [centre $candidate] spare_x spare_y
    foreach inst $gates {
      lassign [centre $inst] x y
      set distance [expr { abs($x - $spare_x) + abs($y - $spare_y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $inst
        set spare $candidate
        set best_distance $distance
      }
    }
  }
  if { $best == "" } {
    error "no gate of [$master getName] serves $unit"
  }
  set spare_name [$spare getName]
  lappend used $spare
  lappend moved $best

  # the hold that keeps repair off the spares is lifted for the edit only
  $spare setDoNotTouch 0
  set ties {}
  foreach iterm [$spare getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] isDoNotTouch] } {
      lappend ties [$iterm getNet]
      [$iterm getNet] setDoNotTouch 0
    }
  }
  foreach iterm [$best getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set spare_pin [$spare findITerm $pin]
    dict set touched [[$spare_pin getNet] getName] 1
    $spare_pin disconnect
    $spare_pin connect [$iterm getNet]
    dict set touched [[$iterm getNet] getName] 1
  }
  set gate_output [output_iterm $best]
  set net [$gate_output getNet]
  $gate_output disconnect
  [$spare findITerm [[$gate_output getMTerm] getName]] connect $net
  dict set touched [$net getName] 1
  $spare setDoNotTouch 1
  foreach tie [lsort -unique $ties] {
    $tie setDoNotTouch 1
  }
  puts [format "metal trial: %s takes over %s (%s, %s), %.1f um away" $spare_name [$best getName] [$master getName] \
    $unit [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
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
puts "metal trial: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $::env(METAL_DRC_REPORT) -droute_end_iter 64 -verbose 0

# Antenna repair would add diodes, which a metal-only change cannot.
if { [check_antennas] } {
  error "antenna violations on the rerouted nets"
}
check_placement
write_db $::env(METAL_OUT_ODB)
