proc fail {message} {
  puts stderr "power: $message"
  exit 1
}

foreach name {POWER_WORKLOAD POWER_DEF POWER_LEFS POWER_LIBS POWER_SDC POWER_SAIF POWER_SCOPE POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set workload $::env(POWER_WORKLOAD)
set out $::env(POWER_OUT)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
foreach file [concat $::env(POWER_LEFS) $::env(POWER_LIBS) $::env(POWER_DEF) $::env(POWER_SDC) $::env(POWER_SAIF) $spef] {
  if {![file readable $file]} {
    fail "$file is missing or unreadable"
  }
}
file mkdir $out
file delete -force $out/result.tsv

# design
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)

set ::clock_tree_built [expr {[info exists ::env(POWER_CLOCK_TREE)] ? $::env(POWER_CLOCK_TREE) : 0}]
read_sdc $::env(POWER_SDC)

# parasitics
if {$spef ne ""} {
  read_spef $spef
} else {
  if {![info exists ::env(POWER_RC)] || ![file readable $::env(POWER_RC)]} {
    fail "no SPEF given and no layer resistances and capacitances (POWER_RC) to estimate from"
  }
  source $::env(POWER_RC)
  estimate_parasitics -placement
}

# activity
set saif [open $::env(POWER_SAIF)]
set header [read $saif 4096]
close $saif
if {![regexp {\(TIMESCALE\s+1\s*ps\s*\)} $header] || ![regexp {\(DURATION\s+(\d+)\)} $header -> duration]} {
  fail "$::env(POWER_SAIF) has no 1 ps timescale or no duration"
}
set window_ns [expr {$duration / 1000.0}]
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# cell classes
set standard {}
set class_count [dict create standard 0 macro 0 pad 0 other 0]
set pins [dict create standard 0 macro 0 pad 0 other 0]
foreach inst [get_cells *] {
  set type [[[sta::sta_to_db_inst $inst] getMaster] getType]
  if {[string match CORE* $type] || [string match ENDCAP* $type]} {
    set class standard
    lappend standard $inst
  } elseif {$type eq "BLOCK"} {
    set class macro
  } elseif {[string match PAD* $type]} {
    set class pad
  } else {
    set class other
  }
  set class_of([get_full_name $inst]) $class
  dict incr class_count $class
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] in {input output bidirect tristate}} {
      dict incr pins $class
    }
  }
}
if {[dict get $class_count standard] == 0} {
  fail "no standard cells in $::env(POWER_DEF)"
}

# power
set scene [sta::cmd_scene]
report_power > $out/report_power.txt
lassign [sta::design_power $scene] all_internal all_switching all_leakage all_total
set groups [lrange [sta::design_power $scene] 16 23]
lassign $groups macro_internal macro_switching macro_leakage macro_total pad_internal pad_switching pad_leakage pad_total

set internal 0.0
set switching 0.0
set leakage 0.0
foreach inst $standard {
  lassign [sta::instance_power $inst $scene] cell_internal cell_switching cell_leakage
  set internal [expr {$internal + $cell_internal}]
  set switching [expr {$switching + $cell_switching}]
  set leakage [expr {$leakage + $cell_leakage}]
}
set total [expr {$internal + $switching + $leakage}]

# The timer sorts cells into macros and pads by their Liberty, the sum above by their LEF class.
set by_groups [expr {$all_total - $macro_total - $pad_total}]
if {abs($by_groups - $total) > 1e-3 * $total} {
  fail [format "standard cells give %.4e W by LEF class and %.4e W by the timer's groups" $total $by_groups]
}

# power by cell kind and by clock branch
source [file join [file dirname [info script]] breakdown.tcl]
if {abs($::breakdown_sum - $total) > 1e-6 * $total} {
  fail [format "the kinds sum to %.4e W, the standard cells to %.4e W" $::breakdown_sum $total]
}

# annotation coverage
report_activity_annotation -report_unannotated > $out/unannotated.txt
set missing [dict create standard 0 macro 0 pad 0 other 0]
set unannotated [open $out/unannotated.txt]
while {[gets $unannotated line] >= 0} {
  set name [string trim $line]
  set slash [string last / $name]
  if {$slash > 0 && [info exists class_of([string range $name 0 [expr {$slash - 1}]])]} {
    dict incr missing $class_of([string range $name 0 [expr {$slash - 1}]])
  }
}
close $unannotated
set all_pins [expr [join [dict values $pins] +]]
set all_missing [expr [join [dict values $missing] +]]

# register clocks
# Each register clock pin is looked up in the activity file, so that its own edges are counted and the
# rate that the timer uses is checked against them. The timer takes the SDC clock on some pins of an
# ungated clock whatever the file says, which is the same rate while the bench runs the SDC period. It
# also caps the rate of a pin by its transition time, which before the clock tree is built lowers the
# rate of a gate that drives hundreds of registers; such pins are counted apart.
set slow_clock_ns 1.0
set clock_pins [all_registers -edge_triggered -clock_pins]
set registers [llength $clock_pins]
set wanted [dict create]
foreach pin $clock_pins {
  dict set wanted [get_full_name $pin] {}
}
set toggles [dict create]
set saif [open $::env(POWER_SAIF)]
set instance ""
while {[gets $saif line] >= 0} {
  if {[regexp {^   \(INSTANCE (\S+)$} $line -> instance]} {
    continue
  }
  if {[regexp {^     \((\S+) \(T0 \d+\) \(T1 \d+\) .*\(TC (\d+)\)\)$} $line -> net count]} {
    set name $instance/[string map {\\ {}} $net]
    if {[dict exists $wanted $name]} {
      dict set toggles $name $count
    }
  }
}
close $saif

set crossing_ns [get_property [get_clocks hit_clk] period]
set crossings [expr {$window_ns / $crossing_ns}]
set clocked 0
set edges 0.0
set mismatched 0
set limited 0
set units [dict create]
set mismatches [open $out/clock_pins_mismatched.txt w]
foreach pin $clock_pins {
  set name [get_full_name $pin]
  if {![dict exists $toggles $name]} {
    fail "$name has no activity in $::env(POWER_SAIF)"
  }
  set count [dict get $toggles $name]
  lassign [get_property $pin activity] density duty origin
  set simulated [expr {$count / ($window_ns * 1e-9)}]
  if {abs($density - $simulated) > 0.01 * $simulated + 1.0 / ($window_ns * 1e-9)} {
    set slew [get_property $pin slew_max]
    if {$origin eq "saif" && $density < $simulated && $slew >= $slow_clock_ns} {
      incr limited
      set kind limited
    } else {
      incr mismatched
      set kind mismatched
    }
    puts $mismatches [format "%s %s timer %.4e (%s) simulated %.4e slew %.2f ns" $kind $name $density $origin \
      $simulated $slew]
  }
  set pin_edges [expr {$count / 2.0 / $crossings}]
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![regexp {^u_core\.([^.]+)\.} $cell -> unit] && ![regexp {^([^.]+)\.} $cell -> unit]} {
    set unit top
  }
  dict update units $unit counts {
    if {![info exists counts]} {
      set counts {0 0 0.0}
    }
    lassign $counts unit_registers unit_clocked unit_edges
    incr unit_registers
    if {$count > 0} {
      incr unit_clocked
    }
    set counts [list $unit_registers $unit_clocked [expr {$unit_edges + $pin_edges}]]
  }
  if {$count > 0} {
    incr clocked
  }
  set edges [expr {$edges + $pin_edges}]
}
close $mismatches

set clocks [open $out/clocks.tsv w]
puts $clocks "unit\tregisters\tclocked\tedges_per_crossing"
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] unit_registers unit_clocked unit_edges
  puts $clocks [format "%s\t%d\t%d\t%.1f" $unit $unit_registers $unit_clocked $unit_edges]
}
close $clocks

# power by unit, each register's clock edges, each repair and hold buffer
source [file join [file dirname [info script]] account.tcl]

if {$mismatched > 0} {
  fail "$mismatched register clock pins of $workload differ in activity from the simulation, see $out/clock_pins_mismatched.txt"
}

set result [open $out/result.tsv w]
foreach {key value} [list \
    workload $workload \
    window_ns $window_ns \
    crossings [format %.0f $crossings] \
    internal_w $internal switching_w $switching leakage_w $leakage total_w $total \
    macro_w $macro_total pad_w $pad_total \
    standard_cells [dict get $class_count standard] \
    standard_pins [dict get $pins standard] standard_pins_unannotated [dict get $missing standard] \
    pins $all_pins pins_unannotated $all_missing \
    registers $registers registers_clocked $clocked clock_edges_per_crossing [format %.1f $edges] \
    clock_pins_mismatched $mismatched clock_pins_slew_limited $limited] {
  puts $result "$key\t$value"
}
close $result

puts [format "power %s: standard cells %.3f mW (internal %.3f, switching %.3f, leakage %.4f) over %.0f ns" \
  $workload [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $window_ns]
puts [format "power %s: %d of %d standard-cell pins annotated, %d of %d pins in all" $workload \
  [expr {[dict get $pins standard] - [dict get $missing standard]}] [dict get $pins standard] \
  [expr {$all_pins - $all_missing}] $all_pins]
puts [format "power %s: %d of %d registers clocked, %.1f register clock edges per crossing" \
  $workload $clocked $registers $edges]
if {$limited > 0} {
  puts "power $workload: $limited register clock pins run slower in the timer than simulated, for a transition over $slow_clock_ns ns"
}
