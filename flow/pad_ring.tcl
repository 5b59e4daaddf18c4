set block [ord::get_db_block]

# pad cells by the port on their pad pin
set ::pad_of_port [dict create]
foreach inst [$block getInsts] {
  if { ![string match {sg13g2_IOPad*} [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm pad]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    continue
  }
  dict set ::pad_of_port [[$iterm getNet] getName] $inst
}

# supply pads by master and the side word in their name
proc supply_pads { side kind } {
  set masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
  set master [dict get $masters $kind]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master && [string match "*_${side}*" [$inst getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

# a side's tokens in order: ports, bus ranges such as hit_data[0:9], and supply kinds
proc side_pads { side tokens } {
  set pads {}
  set supplies [dict create]
  foreach token $tokens {
    if { [regexp {^(IO)?V(DD|SS)$} $token] } {
      if { ![dict exists $supplies $token] } {
        dict set supplies $token [supply_pads $side $token]
      }
      set queue [dict get $supplies $token]
      if { [llength $queue] == 0 } {
        error "no $token pad left for the $side side"
      }
      lappend pads [list [lindex $queue 0] supply]
      dict set supplies $token [lrange $queue 1 end]
      continue
    }
    set ports [list $token]
    if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $token -> bus first last] } {
      set ports {}
      set step [expr { $last >= $first ? 1 : -1 }]
      for { set bit $first } { $bit != $last + $step } { incr bit $step } {
        lappend ports "$bus\[$bit\]"
      }
    }
    foreach port $ports {
      if { ![dict exists $::pad_of_port $port] } {
        error "no pad drives port $port"
      }
      lappend pads [list [dict get $::pad_of_port $port] signal]
    }
  }
  foreach kind [dict keys $supplies] {
    if { [llength [dict get $supplies $kind]] > 0 } {
      error "$kind pads left over on the $side side"
    }
  }
  return $pads
}

# supply connections of the ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows
set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# A side is placed as one abutted block from its first to its last signal pad. The block starts at the
# row's lower end, or is centred on the side's centre pad. Supply pads outside the block are spread
# over the rest of the row with gaps in whole 10 um, so that they never abut a neighbour.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(IO_WIDTH)
set row_start [expr { $io_offset + $::env(IO_LENGTH) }]

proc spread { row pads from to block_end } {
  set count [llength $pads]
  if { $count == 0 } {
    return
  }
  set free [expr { $to - $from - $count * $::env(IO_WIDTH) }]
  set gap [expr { 10.0 * floor($free / ($count + 1) / 10.0) }]
  if { $gap < 10.0 } {
    error "no room to spread $count supply pads in $row"
  }
  set step [expr { $::env(IO_WIDTH) + $gap }]
  if { $block_end == "upper" } {
    set location [expr { $to - $count * $step }]
  } else {
    set location [expr { $from + $gap }]
  }
  foreach pad $pads {
    place_pad -row $row -location $location [[lindex $pad 0] getName]
    set location [expr { $location + $step }]
  }
}

foreach side {west south east north} {
  set name [string toupper $side]
  set row IO_$name
  set pads [side_pads $side $::env(PAD_$name)]
  set signals [lsearch -all -index 1 $pads signal]
  set first [lindex $signals 0]
  set last [lindex $signals end]
  if { $side == "west" || $side == "east" } {
    set row_end [expr { [$die yMax] / double($dbu) - $row_start }]
  } else {
    set row_end [expr { [$die xMax] / double($dbu) - $row_start }]
  }

  if { [info exists ::env(PAD_${name}_CENTRE)] } {
    set centre [lsearch -index 0 $pads [dict get $::pad_of_port $::env(PAD_${name}_CENTRE)]]
    set start [expr { ($row_start + $row_end - $pitch) / 2.0 - ($centre - $first) * $pitch }]
  } else {
    set start [expr { $row_start + $first * $pitch }]
  }
  set end [expr { $start + ($last - $first + 1) * $pitch }]
  if { $start < $row_start || $end > $row_end } {
    error "the pads of $row do not fit between $row_start and $row_end um"
  }

  set location $start
  foreach pad [lrange $pads $first $last] {
    place_pad -row $row -location $location [[lindex $pad 0] getName]
    set location [expr { $location + $pitch }]
  }
  spread $row [lrange $pads 0 [expr { $first - 1 }]] $row_start $start upper
  spread $row [lrange $pads [expr { $last + 1 }] end] $end $row_end lower
}

# corners, fillers and bond pads
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment

set pads {}
foreach inst [$block getInsts] {
  if { [string match {sg13g2_IOPad*} [[$inst getMaster] getName]] } {
    lappend pads [$inst getName]
  }
}
set bond_offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]]
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset $bond_offset {*}$pads

# ports on the bond pads
# Each port keeps one pin, the size of its bond pad, on the highest signal layer. The pad's and the bond
# pad's stacks reach it, and no signal net then stands above Metal5.
set port_layer [[$block getTech] findLayer $::env(IO_PORT_LAYER)]
foreach bterm [$block getBTerms] {
  set bond ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { $bond == "" || [$box getDX] * [$box getDY] > [$bond getDX] * [$bond getDY] } {
        set bond $box
      }
    }
  }
  if { $bond == "" } {
    continue
  }
  set rect [list [$bond xMin] [$bond yMin] [$bond xMax] [$bond yMax]]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $port_layer {*}$rect
  $bpin setPlacementStatus FIRM
}
remove_io_rows
