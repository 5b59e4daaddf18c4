# The core ring's two 8 um lines run 2 um apart on both top metals, as the grid builds them. On
# TopMetal2, along the south and north sides, the kit's recommended rule TM2.bR asks 5 um beside a line
# wider than 5 um over a run of more than 50 um. This stage moves the outer TopMetal2 line of each of
# those sides 3 um further out on the routed database, and keeps a short tab of TopMetal2 over each
# TopVia2 array that the line covered, so that every via, TopMetal1 shape and layer below stays as it
# was. A tab faces the inner line at the old 2 um over no more than the width of its array (8 um at
# most), which TM2.b allows and TM2.bR does not judge. Reads RING_IN_ODB, writes RING_OUT_ODB.

read_db $::env(RING_IN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set topmetal2 [$tech findLayer TopMetal2]
set topvia2 [$tech findLayer TopVia2]
set shift [expr { round(3.0 * $dbu) }]
set core [$block getCoreArea]

proc overlap { a b } {
  return [expr { [lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                 [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3] }]
}

proc box_of { sbox } {
  return [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
}

# the TopMetal2 ring lines beside a side of the core, outermost first
proc ring_lines { side } {
  global block topmetal2 core
  set found {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] || [$sbox getTechLayer] != $topmetal2 || [$sbox getWireShapeType] != "RING" } {
          continue
        }
        if { ($side == "south" && [$sbox yMax] <= [$core yMin]) || ($side == "north" && [$sbox yMin] >= [$core yMax]) } {
          lappend found [list [expr { $side == "south" ? [$sbox yMin] : -[$sbox yMax] }] $sbox $swire $net]
        }
      }
    }
  }
  return [lsort -integer -index 0 $found]
}

# the TopVia2 arrays of a net, with their extent
proc topvia2_arrays { net } {
  global topvia2
  set found {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getBlockVia]
      if { $via == "NULL" } {
        set via [$sbox getTechVia]
      }
      foreach box [$via getBoxes] {
        if { [$box getTechLayer] == $topvia2 } {
          lappend found [box_of $sbox]
          break
        }
      }
    }
  }
  return $found
}

set moved 0
set tabs 0
foreach side {south north} {
  set lines [ring_lines $side]
  if { [llength $lines] != 2 } {
    error "ring space: [llength $lines] TopMetal2 ring lines on the $side side, two expected"
  }
  lassign [lindex $lines 0] - sbox swire net
  lassign [lindex $lines 1] - inner_sbox
  set old [box_of $sbox]
  set gap [expr { $side == "south" ? [$inner_sbox yMin] - [$sbox yMax] : [$sbox yMin] - [$inner_sbox yMax] }]
  if { $gap != round(2.0 * $dbu) } {
    error "ring space: the $side lines stand [expr { $gap / double($dbu) }] um apart, 2 um expected"
  }
  set step [expr { $side == "south" ? -$shift : $shift }]
  lassign $old x1 y1 x2 y2
  set new [list $x1 [expr { $y1 + $step }] $x2 [expr { $y2 + $step }]]
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire $topmetal2 {*}$new RING
  incr moved
  puts "ring space: [$net getName] $side line moved from y [expr { $y1 / double($dbu) }] to [expr { ($y1 + $step) / double($dbu) }] um"

  # a tab over the part of each TopVia2 array that the line no longer covers
  foreach array [topvia2_arrays $net] {
    if { ![overlap $array $old] } {
      continue
    }
    lassign $array ax1 ay1 ax2 ay2
    if { $ax1 < $x1 || $ax2 > $x2 || $ay1 < $y1 || $ay2 > $y2 } {
      error "ring space: the TopVia2 array at $array reaches beyond the $side line"
    }
    if { $side == "south" } {
      set tab [list $ax1 [lindex $new 3] $ax2 $ay2]
    } else {
      set tab [list $ax1 $ay1 $ax2 [lindex $new 1]]
    }
    if { [lindex $tab 3] > [lindex $tab 1] } {
      odb::dbSBox_create $swire $topmetal2 {*}$tab RING
      incr tabs
    }
  }
}
puts "ring space: $moved lines moved, $tabs tabs kept over TopVia2 arrays"
write_db $::env(RING_OUT_ODB)
