set folder $::env(CHECK_DIR)
set scripts [file dirname [info script]]
set results {}
file mkdir $folder/check

proc result { view failures detail } {
  if { [llength $failures] > 0 } {
    lappend ::results [list $view FAIL [join $failures "; "]]
  } else {
    lappend ::results [list $view pass $detail]
  }
}

proc session { script log } {
  set failed [catch { exec $::env(CHECK_TIMER) -no_init -no_splash -exit $script >& $log }]
  set file [open $log]
  set lines [split [read $file] "\n"]
  close $file
  if { $failed } {
    lappend lines "ERROR the session failed, see $log"
  }
  return $lines
}

proc compare_ports { found } {
  set missing {}
  foreach port $::ports {
    if { $port ni $found } {
      lappend missing $port
    }
  }
  set extra {}
  foreach port $found {
    if { $port ni $::ports } {
      lappend extra $port
    }
  }
  set failures {}
  foreach {names text} [list $missing missing $extra "not in the layout"] {
    if { [llength $names] > 4 } {
      lappend failures "[llength $names] $text ([join [lrange $names 0 3] { }] ...)"
    } elseif { [llength $names] > 0 } {
      lappend failures "$text [join $names { }]"
    }
  }
  return $failures
}

# die and signal pins of the routed layout
set file [open $::env(CHECK_DEF)]
set ports {}
set in_pins 0
while { [gets $file line] >= 0 } {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
  if { [string match "PINS *" $line] } {
    set in_pins 1
  } elseif { $line == "END PINS" } {
    break
  } elseif { $in_pins && [regexp {^\s+- (\S+) .*\+ USE SIGNAL} $line -> name] } {
    lappend ports $name
  }
}
close $file
set die_width [expr { double($x1 - $x0) / $units }]
set die_height [expr { double($y1 - $y0) / $units }]
if { [llength $ports] != $::env(CHECK_PINS) } {
  puts "the layout has [llength $ports] signal pins, not $::env(CHECK_PINS)"
  exit 1
}

# layout
set gds $folder/watton_sf.gds
set failures {}
set bytes 0
if { ![file exists $gds] } {
  lappend failures "missing"
} else {
  set bytes [file size $gds]
  if { [catch { exec cmp -s $gds $::env(CHECK_GDS) }] } {
    lappend failures "differs from $::env(CHECK_GDS)"
  }
  set read [catch { exec python3 -c {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print(cell.name, box.width(), box.height())
} $gds } cells]
  if { $read } {
    lappend failures "unread: [lindex [split $cells \n] end]"
  } elseif { [llength $cells] != 3 || [lindex $cells 0] != "watton_sf" } {
    lappend failures "top cells $cells"
  } elseif { abs([lindex $cells 1] - $die_width) > 0.001 || abs([lindex $cells 2] - $die_height) > 0.001 } {
    lappend failures "extent [lindex $cells 1] x [lindex $cells 2] um"
  }
}
result watton_sf.gds $failures "$bytes bytes, top cell watton_sf of $die_width x $die_height um"

set lef $folder/watton_sf.lef
set failures {}
set macro ""
set size {}
set pins {}
set pin ""
if { [catch { open $lef } file] } {
  lappend failures "missing"
} else {
  while { [gets $file line] >= 0 } {
    regexp {^MACRO (\S+)} $line -> macro
    if { [regexp {^\s+SIZE (\S+) BY (\S+) ;} $line -> width height] } {
      set size [list $width $height]
    } elseif { [regexp {^\s+PIN (\S+)} $line -> pin] } {
      set use($pin) ""
      set shapes($pin) 0
    } elseif { $pin != "" && [regexp {^\s+USE (\w+) ;} $line -> kind] } {
      set use($pin) $kind
    } elseif { $pin != "" && [regexp {^\s+(RECT|POLYGON) } $line] } {
      incr shapes($pin)
    } elseif { $pin != "" && [string trim $line] == "END $pin" } {
      if { $use($pin) == "SIGNAL" } {
        lappend pins $pin
        if { $shapes($pin) == 0 } {
          lappend failures "pin $pin without shapes"
        }
      }
      set pin ""
    }
  }
  close $file
  if { $macro != "watton_sf" } {
    lappend failures "macro '$macro'"
  }
  if { [llength $size] != 2 || abs([lindex $size 0] - $die_width) > 0.001
       || abs([lindex $size 1] - $die_height) > 0.001 } {
    lappend failures "size '$size' against the die of $die_width x $die_height"
  }
  lappend failures {*}[compare_ports $pins]
}
result watton_sf.lef $failures "macro watton_sf of [join $size { x }] um, [llength $pins] signal pins"

# netlist
set netlist $folder/watton_sf.v
set ::env(CHECK_NETLIST) $netlist
set failures {}
set found {}
set cells 0
if { ![file exists $netlist] } {
  lappend failures "missing"
} else {
  foreach line [session $scripts/check_netlist.tcl $folder/check/netlist.log] {
    if { [regexp {^PORT (\S+)} $line -> port] } {
      lappend found $port
    } elseif { [regexp {^(MESSAGE|ERROR) (.*)} $line -> - message] } {
      lappend failures $message
    }
    regexp {^CELLS (\d+)} $line -> cells
  }
  if { [llength $failures] == 0 } {
    lappend failures {*}[compare_ports $found]
  }
}
result watton_sf.v $failures "module watton_sf, [llength $found] ports, $cells cells"

# timing models
foreach corner $::env(CHECK_CORNERS) {
  regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $corner -> volts fraction sign degrees
  set voltage $volts.$fraction
  set temperature [string map {m -} $sign]$degrees

  set liberty $folder/watton_sf_$corner.lib
  set ::env(CHECK_LIB) $liberty
  set failures {}
  set found {}
  set cells {}
  set clocks {}
  if { ![file exists $liberty] } {
    lappend failures "missing"
  } else {
    foreach line [session $scripts/check_liberty.tcl $folder/check/liberty_$corner.log] {
      if { [regexp {^CELL (\S+)} $line -> cell] } {
        lappend cells $cell
      } elseif { [regexp {^PIN (\S+) (\S+) (\d)} $line -> port direction clock] } {
        lappend found $port
        if { $clock } {
          lappend clocks $port
        }
      } elseif { [regexp {^(Error|Warning|ERROR)} $line] } {
        lappend failures [string map {"ERROR " ""} $line]
      }
    }
    if { [llength $failures] == 0 } {
      if { $cells != "watton_sf" } {
        lappend failures "cells '$cells'"
      }
      if { "clk" ni $clocks } {
        lappend failures "clk is no clock"
      }
      lappend failures {*}[compare_ports $found]
    }
    set file [open $liberty]
    set text [read $file]
    close $file
    if { ![regexp {nom_voltage : ([0-9.]+);} $text -> nominal] || abs($nominal - $voltage) > 0.001 } {
      lappend failures "not at $voltage V"
    }
    if { ![regexp {nom_temperature : (-?[0-9.]+);} $text -> nominal] || abs($nominal - $temperature) > 0.001 } {
      lappend failures "not at $temperature C"
    }
  }
  result watton_sf_$corner.lib $failures \
    "[llength $found] pins, clocks [join $clocks { }], $voltage V and $temperature C"
}

# Every corner is extracted from the same layout, so a file with fewer nets than another is cut short.
set most 0
foreach corner $::env(CHECK_CORNERS) {
  set parasitics $folder/watton_sf_$corner.spef
  set failures {}
  set nets 0
  if { [catch { open $parasitics } file] } {
    lappend failures "missing"
  } else {
    set header {}
    while { [llength $header] < 3 && [gets $file line] >= 0 } {
      lappend header $line
    }
    close $file
    if { ![string match {\*SPEF *} [lindex $header 0]] } {
      lappend failures "no SPEF title"
    }
    if { [lindex $header 1] != "// corner $corner" } {
      lappend failures "corner line '[lindex $header 1]'"
    }
    if { [lindex $header 2] != {*DESIGN "watton_sf"} } {
      lappend failures "design line '[lindex $header 2]'"
    }
    if { [catch { exec grep -c {^\*D_NET } $parasitics } nets] } {
      set nets 0
    }
    if { [catch { exec grep -c {^\*END$} $parasitics } ends] } {
      set ends 0
    }
    if { $nets == 0 } {
      lappend failures "no *D_NET"
    } elseif { $ends != $nets } {
      lappend failures "$nets *D_NET but $ends *END"
    }
  }
  set spef_failures($corner) $failures
  set spef_nets($corner) $nets
  set most [expr { max($most, $nets) }]
}
foreach corner $::env(CHECK_CORNERS) {
  set failures $spef_failures($corner)
  if { [llength $failures] == 0 && $spef_nets($corner) < $most } {
    lappend failures "$spef_nets($corner) nets against $most in another corner"
  }
  result watton_sf_$corner.spef $failures "$spef_nets($corner) nets, corner $corner"
}

# modes, each read on the netlist
foreach mode $::env(CHECK_MODES) {
  set constraints $folder/watton_sf_$mode.sdc
  set ::env(CHECK_SDC) $constraints
  set failures {}
  set clocks {}
  if { ![file exists $constraints] } {
    lappend failures "missing"
  } else {
    foreach line [session $scripts/check_netlist.tcl $folder/check/constraints_$mode.log] {
      if { [regexp {^CLOCK (\S+)} $line -> clock] } {
        lappend clocks $clock
      } elseif { [regexp {^(MESSAGE|ERROR) (.*)} $line -> - message] } {
        lappend failures $message
      }
    }
    if { [llength $failures] == 0 && [llength $clocks] == 0 } {
      lappend failures "no clock"
    }
  }
  result watton_sf_$mode.sdc $failures "clocks [join $clocks { }]"
}
unset ::env(CHECK_SDC)

# scan chain order, written from the netlist view
set order $folder/watton_sf_scan_order.txt
set failures {}
set chains 0
if { ![file exists $order] } {
  lappend failures "missing"
} else {
  set file [open $order]
  set text [read $file]
  close $file
  set chains [llength [regexp -all -inline -line {^chain [0-9]+: scan in } $text]]
  if { $chains != $::env(CHECK_CHAINS) } {
    lappend failures "$chains chains, not $::env(CHECK_CHAINS)"
  }
  set digest [lindex [exec sha256sum $netlist] 0]
  if { ![regexp -line "^netlist sha256 $digest\$" $text] } {
    lappend failures "written from another netlist than watton_sf.v"
  }
}
result watton_sf_scan_order.txt $failures "$chains chains, from watton_sf.v"

# stuck-at patterns and their coverage, held to the chains of the scan chain order view
if { [info exists ::env(CHECK_PATTERNS)] && $::env(CHECK_PATTERNS) } {
  set stil $folder/watton_sf.stil
  set failures {}
  set compared 0
  if { ![file exists $stil] } {
    lappend failures "missing"
  } elseif { ![file exists $order] } {
    lappend failures "no scan chain order to compare"
  } else {
    set file [open $order]
    set listed {}
    set chain -1
    while { [gets $file line] >= 0 } {
      if { [regexp {^chain ([0-9]+): scan in (\S+), scan out (\S+), ([0-9]+) flops} $line -> chain in out length] } {
        set order_ends($chain) [list $in $out $length]
        set order_cells($chain) {}
      } elseif { $chain >= 0 && [regexp {^\s+[0-9]+\s+[0-9]+\s+\S+\s+(rising|falling)\s+\S+\s+(\S+)\s*$} $line -> - cell] } {
        lappend order_cells($chain) $cell
      }
    }
    close $file
    set file [open $stil]
    set head ""
    while { [gets $file line] >= 0 && ![string match "PatternBurst*" $line] } {
      append head $line "\n"
    }
    close $file
    set seen {}
    foreach {- index body} [regexp -all -inline {ScanChain "chain([0-9]+)" \{([^\}]*)\}} $head] {
      lappend seen $index
      if { ![info exists order_ends($index)] } {
        lappend failures "chain$index is not in the scan chain order"
        continue
      }
      lassign $order_ends($index) in out length
      if { ![regexp {ScanLength ([0-9]+);} $body -> stil_length] || $stil_length != $length } {
        lappend failures "chain$index length [expr { [info exists stil_length] ? $stil_length : {none} }], not $length"
      }
      if { [string first "ScanIn \"$in\";" $body] < 0 || [string first "ScanOut \"$out\";" $body] < 0 } {
        lappend failures "chain$index ports differ from $in and $out"
      }
      set listed_cells ""
      regexp {ScanCells([^;]*);} $body -> listed_cells
      set stil_cells [lmap cell [regexp -all -inline {"[^"]+"} $listed_cells] { string trim $cell {"} }]
      if { $stil_cells != $order_cells($index) } {
        lappend failures "chain$index cells differ from the scan chain order"
      }
      incr compared
    }
    if { [llength $seen] != $::env(CHECK_CHAINS) } {
      lappend failures "[llength $seen] chains, not $::env(CHECK_CHAINS)"
    }
  }
  result watton_sf.stil $failures "$compared chains, as in the scan chain order"

  set coverage $folder/watton_sf_coverage.txt
  set failures {}
  set detail ""
  if { ![file exists $coverage] } {
    lappend failures "missing"
  } else {
    set file [open $coverage]
    set text [read $file]
    close $file
    if { ![regexp -line {^test coverage = .* = ([0-9.]+)%$} $text -> detail] } {
      lappend failures "no test coverage line"
    }
  }
  result watton_sf_coverage.txt $failures "test coverage $detail%"
}

set failed 0
puts [format "%-30s %-6s %s" view result detail]
foreach row $results {
  puts [format "%-30s %-6s %s" {*}$row]
  if { [lindex $row 1] != "pass" } {
    incr failed
  }
}
puts "[expr { [llength $results] - $failed }] of [llength $results] views pass"
exit [expr { $failed > 0 }]
