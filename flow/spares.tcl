set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set gates $::env(SPARE_GATES)
set flop_master [$db findMaster $::env(SPARE_FLOP)]
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_fanout $::env(SPARE_TIE_FANOUT)
foreach name [concat $gates $::env(SPARE_FLOP) $::env(SPARE_TIE)] {
  if { [$db findMaster $name] == "NULL" } {
    error "no cell $name for the spares"
  }
}

# rows and blockages
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set row_height [expr { [lindex $rows 0 3] - [lindex $rows 0 1] }]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A cluster takes two rows and about 25 um, so its point needs rows on both sides of it, clear of
# blockages, with that room to either side.
set reach_x [expr { round(15 * $dbu) }]
proc row_at { rows x y reach_x } {
  foreach row $rows {
    lassign $row x1 y1 x2 y2 orient
    if { $y >= $y1 && $y < $y2 && $x - $reach_x >= $x1 && $x + $reach_x <= $x2 } {
      return $row
    }
  }
  return ""
}

proc usable { rows blockages row_height x y reach_x } {
  if { [row_at $rows $x $y $reach_x] == "" || [row_at $rows $x [expr { $y + $row_height }] $reach_x] == "" } {
    return 0
  }
  foreach box $blockages {
    lassign $box x1 y1 x2 y2
    if { $x + $reach_x > $x1 && $x - $reach_x < $x2 && $y + 2 * $row_height > $y1 && $y < $y2 } {
      return 0
    }
  }
  return 1
}

# base grid, centred on the core
set points {}
set pitch [expr { round($::env(SPARE_PITCH) * $dbu) }]
set width [expr { [$core xMax] - [$core xMin] }]
set height [expr { [$core yMax] - [$core yMin] }]
set columns [expr { ($width + $pitch / 2) / $pitch }]
set lines [expr { ($height + $pitch / 2) / $pitch }]
set left [expr { [$core xMin] + ($width - ($columns - 1) * $pitch) / 2 }]
set bottom [expr { [$core yMin] + ($height - ($lines - 1) * $pitch) / 2 }]
for { set line 0 } { $line < $lines } { incr line } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { $left + $column * $pitch }]
    set y [expr { $bottom + $line * $pitch }]
    if { [usable $rows $blockages $row_height $x $y $reach_x] } {
      lappend points [list [format "b%02dx%02d" $column $line] $x $y]
    }
  }
}
set base_count [llength $points]

# denser clusters where the units' changes land
# Each unit's cells from global placement are binned on the finer pitch, and the fullest bins get a
# cluster unless one already stands within half that pitch.
set bin [expr { round($::env(SPARE_DENSE_PITCH) * $dbu) }]
foreach entry $::env(SPARE_DENSE) {
  lassign [split $entry :] unit key count
  set counts [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp "^u_core\\W${unit}\\W" [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set cell [list [expr { ($x - [$core xMin]) / $bin }] [expr { ($y - [$core yMin]) / $bin }]]
    dict incr counts $cell
  }
  set bins {}
  dict for {cell members} $counts {
    lappend bins [list {*}$cell $members]
  }
  set bins [lsort -integer -decreasing -index 2 [lsort -integer -index 1 [lsort -integer -index 0 $bins]]]
  set placed 0
  foreach entry $bins {
    if { $placed == $count } {
      break
    }
    lassign $entry column line
    set x [expr { [$core xMin] + $bin / 2 + $column * $bin }]
    set y [expr { [$core yMin] + $bin / 2 + $line * $bin }]
    if { ![usable $rows $blockages $row_height $x $y $reach_x] } {
      continue
    }
    set near 0
    foreach point $points {
      if { abs([lindex $point 1] - $x) < $bin / 2 && abs([lindex $point 2] - $y) < $bin / 2 } {
        set near 1
      }
    }
    if { !$near } {
      lappend points [list "$key$placed" $x $y]
      incr placed
    }
  }
  if { $placed < $count } {
    error "only $placed of $count spare clusters found room in $unit"
  }
}

# clusters for reach
# Rows farther than the reach from every cluster, sampled every 20 um on every fifth row, get a cluster of
# their own at the nearest free point, the farthest first, until none is left. Rows under a blockage hold
# only the clock trunk's buffers and are left out.
set reach [expr { double($::env(SPARE_REACH) - $::env(SPARE_REACH_SAMPLE)) * $dbu }]
set step [expr { round(20 * $dbu) }]
set samples {}
foreach row $rows {
  lassign $row x1 y1 x2 y2
  if { (($y1 - [$core yMin]) / $row_height) % 5 != 0 } {
    continue
  }
  for { set x $x1 } { $x <= $x2 } { incr x $step } {
    set y [expr { ($y1 + $y2) / 2 }]
    set blocked 0
    foreach box $blockages {
      lassign $box bx1 by1 bx2 by2
      if { $x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2 } {
        set blocked 1
      }
    }
    if { !$blocked } {
      lappend samples [list $x $y]
    }
  }
}
set nearest {}
foreach sample $samples {
  lassign $sample x y
  set best 1e30
  foreach point $points {
    set best [expr { min($best, hypot($x - [lindex $point 1], $y - [lindex $point 2])) }]
  }
  lappend nearest $best
}
set added 0
while { 1 } {
  set far -1
  set far_distance 0
  set index 0
  foreach distance $nearest {
    if { $distance > $far_distance } {
      set far $index
      set far_distance $distance
    }
    incr index
  }
  if { $far_distance <= $reach } {
    break
  }
  if { $added == $::env(SPARE_REACH_MAX_ADDED) } {
    error "more than $added clusters needed for a reach of $::env(SPARE_REACH) um"
  }
  lassign [lindex $samples $far] far_x far_y
  set found ""
  set found_distance 0
  set offset [expr { round(10 * $dbu) }]
  for { set dy -6 } { $dy <= 6 } { incr dy } {
    for { set dx -6 } { $dx <= 6 } { incr dx } {
      set x [expr { $far_x + $dx * $offset }]
      set y [expr { $far_y + $dy * $offset }]
      set distance [expr { hypot($dx, $dy) }]
      if { ($found == "" || $distance < $found_distance) && [usable $rows $blockages $row_height $x $y $reach_x] } {
        set found [list $x $y]
        set found_distance $distance
      }
    }
  }
  if { $found == "" } {
    error "no room for a spare cluster within 60 um of ([expr { $far_x / $dbu }], [expr { $far_y / $dbu }])"
  }
  lassign $found x y
  lappend points [list "r$added" $x $y]
  incr added
  set updated {}
  foreach sample $samples distance $nearest {
    lappend updated [expr { min($distance, hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y)) }]
  }
  set nearest $updated
}

# clusters
# Gates fill the row at the point, the flop the row above, and every input is tied low through the
# cluster's own tie cells, at most the fanout limit on each. The flop is held in reset with its clock
# tied off, so it draws no clock power until a change wires it in.
proc role_of { master } {
  regsub {^sg13g2_} $master {} role
  regsub {_[0-9]+$} $role {} role
  return $role
}

set created 0
foreach point $points {
  lassign $point cluster x y
  set row [row_at $rows $x $y $reach_x]
  set upper [row_at $rows $x [expr { $y + $row_height }] $reach_x]
  set inputs {}
  set cursor [expr { [lindex $row 0] + (($x - $reach_x - [lindex $row 0]) / $site_width) * $site_width }]
  foreach master_name $gates {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${cluster}_[role_of $master_name]"]
    $inst setOrient [lindex $row 4]
    $inst setLocation $cursor [lindex $row 1]
    $inst setPlacementStatus PLACED
    set cursor [expr { $cursor + [$master getWidth] }]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" } {
        lappend inputs [$inst findITerm [$mterm getName]]
      }
    }
    incr created
  }
  set inst [odb::dbInst_create $block $flop_master "spare_${cluster}_flop"]
  $inst setOrient [lindex $upper 4]
  $inst setLocation [expr { [lindex $row 0] + (($x - $reach_x - [lindex $row 0]) / $site_width) * $site_width }] \
    [lindex $upper 1]
  $inst setPlacementStatus PLACED
  foreach pin {D SCD SCE CLK RESET_B} {
    lappend inputs [$inst findITerm $pin]
  }
  incr created

  set ties [expr { ([llength $inputs] + $tie_fanout - 1) / $tie_fanout }]
  set tie_cursor [expr { [lindex $row 0] + (($x - $reach_x - [lindex $row 0]) / $site_width) * $site_width \
    + [$flop_master getWidth] }]
  for { set index 0 } { $index < $ties } { incr index } {
    set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie$index"]
    $tie setOrient [lindex $upper 4]
    $tie setLocation $tie_cursor [lindex $upper 1]
    $tie setPlacementStatus PLACED
    set tie_cursor [expr { $tie_cursor + [$tie_master getWidth] }]
    set net [odb::dbNet_create $block "spare_${cluster}_low$index"]
    foreach mterm [$tie_master getMTerms] {
      if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "OUTPUT" } {
        [$tie findITerm [$mterm getName]] connect $net
      }
    }
    foreach iterm [lrange $inputs [expr { $index * $tie_fanout }] [expr { ($index + 1) * $tie_fanout - 1 }]] {
      $iterm connect $net
    }
  }
}

# A cluster inside a region joins that region's group, or legalization pushes it out.
foreach group [$block getGroups] {
  set region [$group getRegion]
  if { $region == "NULL" } {
    continue
  }
  foreach box [$region getBoundaries] {
    foreach point $points {
      lassign $point cluster x y
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        foreach inst [$block getInsts] {
          if { [string match "spare_${cluster}_*" [$inst getName]] } {
            $group addInst $inst
          }
        }
      }
    }
  }
}

# Repair and the tree builder keep off the gates, the ties and their nets. The flops stay free, since
# the tree builder stops on a flop that is held.
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [$inst getMaster] != $flop_master } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [string match spare_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}
global_connect
puts "spares: [llength $points] clusters ($base_count on the grid, $added for reach), $created gates and flops"
