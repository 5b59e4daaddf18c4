set block [ord::get_db_block]
set core [$block getCoreArea]

# spares stay where detailed placement put them
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc pad_of_port { port } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match {sg13g2_IOPad*} [[$inst getMaster] getName]] } {
      continue
    }
    set iterm [$inst findITerm pad]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" && [[$iterm getNet] getName] == $port } {
      return $inst
    }
  }
  error "no pad on port $port"
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return ""
}

proc load_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_register { inst } {
  return [expr { [[$inst getMaster] isSequential] && [$inst findITerm GCLK] == "NULL" }]
}

proc clock_input { inst } {
  foreach name {CLK A A0 A1} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return ""
}

# clock input pins from a register up to the one on net
proc clock_path { register net } {
  set iterm [$register findITerm CLK]
  set path [list $iterm]
  while { [$iterm getNet] != $net } {
    set driver [driver_of [$iterm getNet]]
    if { $driver == "" || [set iterm [clock_input [$driver getInst]]] == "" } {
      error "[$register getName] is not clocked from [$net getName]"
    }
    lappend path $iterm
  }
  return $path
}

proc centroid { insts } {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set count [llength $insts]
  return [list [microns [expr { $x / $count }]] [microns [expr { $y / $count }]]]
}

proc move_to { inst x y } {
  place_inst -name [$inst getName] -location [list $x $y] -status PLACED
}

# registers that drive net in functional mode, where every test-mode mux passes its A0 side
proc registers_behind { net depth } {
  set driver [driver_of $net]
  if { $driver == "" } {
    return {}
  }
  set inst [$driver getInst]
  if { [is_register $inst] } {
    return [list $inst]
  }
  if { $depth == 0 } {
    return {}
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    if { [string match {sg13g2_mux2_*} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] != "A0" } {
      continue
    }
    lappend found {*}[registers_behind [$iterm getNet] [expr { $depth - 1 }]]
  }
  return [lsort -unique $found]
}

set centre_x [microns [expr { ([$core xMin] + [$core xMax]) / 2 }]]
set centre_y [microns [expr { ([$core yMin] + [$core yMax]) / 2 }]]

# core clock trunk
# The pad feeds one buffer just inside the core in the gap of the ring row, which drives a straight
# trunk down to the root buffer at the core centre. Everything that the pad drove hangs on the root.
set clock_pad [pad_of_port $::env(CTS_CLOCK_PORT)]
set pad_net [[$clock_pad findITerm p2c] getNet]
set pad_box [$clock_pad getBBox]
set trunk_x [microns [expr { ([$pad_box xMin] + [$pad_box xMax]) / 2 }]]
set trunk_y [expr { [microns [$core yMax]] - 10.0 }]

set root [insert_buffer -net [$pad_net getName] -buffer_cell $::env(CTS_ROOT_BUFFER) \
  -location [list $centre_x $centre_y] -buffer_name clk_root -net_name clk_root]
set root_net [output_net [$block findInst [get_full_name $root]]]
set pad_net [[$clock_pad findITerm p2c] getNet]
set trunk [insert_buffer -net [$pad_net getName] -buffer_cell $::env(CTS_TRUNK_BUFFER) \
  -location [list $trunk_x $trunk_y] -buffer_name clk_trunk -net_name clk_trunk]
# The tree builder moves and resizes the buffers that it finds unless they are held, and would
# buffer the trunk again.
set_dont_touch [list $root $trunk]
set_cts_config -skip_nets [list [[[$clock_pad findITerm p2c] getNet] getName] [$pad_net getName]]
puts "clock trunk from [$clock_pad getName] at x $trunk_x um to the root at $centre_x $centre_y um"

# root clock gates
# Each unit gate sits at most CTS_ROOT_GATE_REACH from the root, towards the loads it drives.
set reach $::env(CTS_ROOT_GATE_REACH)
set root_gates {}
foreach iterm [load_pins $root_net] {
  set gate [$iterm getInst]
  if { ![regexp $::env(CTS_ROOT_GATES) [$gate getName]] } {
    continue
  }
  set loads {}
  foreach load [load_pins [output_net $gate]] {
    lappend loads [$load getInst]
  }
  lassign [centroid $loads] x y
  set distance [expr { hypot($x - $centre_x, $y - $centre_y) }]
  set scale [expr { $distance > $reach ? $reach / $distance : 1.0 }]
  move_to $gate [expr { $centre_x + ($x - $centre_x) * $scale }] \
    [expr { $centre_y + ($y - $centre_y) * $scale }]
  lappend root_gates [$gate getName]
}

# region gates
# Every gate that the root or a unit gate drives directly stands in a bank beside its driver, so that
# the wiring which every crossing clocks ends at the bank, and each region's own branch runs only
# while its gate is open. The bank grows away from the root. Gates on the forwarded clock's paths and
# at the SRAMs are placed again below.
proc bank_gates { net x y centre_x centre_y } {
  set gates {}
  foreach iterm [load_pins $net] {
    set gate [$iterm getInst]
    if { [$gate findITerm GCLK] != "NULL" && [[$iterm getMTerm] getName] == "CLK"
         && ![regexp $::env(CTS_ROOT_GATES) [$gate getName]] } {
      lappend gates [$gate getName]
    }
  }
  set columns [expr { max(1, int(ceil(sqrt([llength $gates])))) }]
  set x_step [expr { $x < $centre_x ? -$::env(CTS_BANK_PITCH_X) : $::env(CTS_BANK_PITCH_X) }]
  set y_step [expr { $y < $centre_y ? -$::env(CTS_BANK_PITCH_Y) : $::env(CTS_BANK_PITCH_Y) }]
  set index 0
  foreach name [lsort $gates] {
    move_to [[ord::get_db_block] findInst $name] [expr { $x + $x_step * ($index % $columns) }] \
      [expr { $y + $y_step * ($index / $columns) }]
    incr index
  }
  return $gates
}

set banked [bank_gates $root_net [expr { $centre_x + $::env(CTS_BANK_PITCH_X) }] $centre_y $centre_x $centre_y]
foreach iterm [load_pins $root_net] {
  set gate [$iterm getInst]
  if { [regexp $::env(CTS_ROOT_GATES) [$gate getName]] } {
    lassign [centroid [list $gate]] x y
    lappend banked {*}[bank_gates [output_net $gate] $x $y $centre_x $centre_y]
  }
}
puts "[llength $banked] region gates placed in banks beside the root and the unit gates"

# forwarded clock and its data
# The out_clk divider and the first clock cells of the stub and readout registers share one tap
# at the east edge beside the out_clk pad, so that the forwarded clock and the data it times part
# only there.
set forwarded_pad [pad_of_port $::env(CTS_FORWARDED_PORT)]
set forwarded_box [$forwarded_pad getBBox]
set tap_x [expr { [microns [$core xMax]] - 20.0 }]
set tap_y [microns [expr { ([$forwarded_box yMin] + [$forwarded_box yMax]) / 2 }]]

set net [[$forwarded_pad findITerm c2p] getNet]
set row 0
while { [set driver [driver_of $net]] != "" && ![is_register [$driver getInst]] } {
  move_to [$driver getInst] [expr { $tap_x - 10.0 }] [expr { $tap_y + 4.0 * $row }]
  set net [[clock_input [$driver getInst]] getNet]
  incr row
}
set divider [registers_behind [[$forwarded_pad findITerm c2p] getNet] 4]
foreach register $divider {
  move_to $register [expr { $tap_x - 30.0 }] [expr { $tap_y + 8.0 * $row }]
  incr row
}

set output_registers {}
foreach port [get_ports $::env(CTS_FORWARDED_DATA)] {
  set pad [pad_of_port [get_full_name $port]]
  lappend output_registers {*}[registers_behind [[$pad findITerm c2p] getNet] 4]
}

# The gates and inverters between the tap and the registers go to the middle of what they drive,
# the lowest first. Registers behind an odd number of inverters take the falling edge.
set tap_pins [dict create rise {} fall {}]
set levels [dict create]
foreach register [concat $divider $output_registers] {
  set path [clock_path $register $root_net]
  set hop [lindex $path end]
  set inverters 0
  foreach iterm [lrange $path 1 end] {
    if { [string match {sg13g2_inv*} [[[$iterm getInst] getMaster] getName]] } {
      incr inverters
    }
  }
  dict lappend tap_pins [expr { $inverters % 2 ? "fall" : "rise" }] [[$hop getInst] getName]/[[$hop getMTerm] getName]
  set level 0
  foreach iterm [lrange $path 1 end] {
    incr level
    set inst [$iterm getInst]
    if { ![dict exists $levels $inst] || [dict get $levels $inst] > $level } {
      dict set levels $inst $level
    }
  }
}
set ordered {}
dict for {inst level} $levels {
  lappend ordered [list $inst $level]
}
foreach entry [lsort -integer -index 1 $ordered] {
  set inst [lindex $entry 0]
  set loads {}
  foreach load [load_pins [output_net $inst]] {
    lappend loads [$load getInst]
  }
  lassign [centroid $loads] x y
  move_to $inst [expr { min($x, $tap_x - 10.0) }] $y
}
# The pad passes the falling edge of clk about 0.6 ns later than the rising one at the slow corner,
# so the falling-edge registers get a tap of their own, which is hung higher up the tree after it
# is built.
set tap_offset 0.0
foreach edge {rise fall} {
  set pins [lsort -unique [dict get $tap_pins $edge]]
  set_dont_touch [insert_buffer -load_pins $pins -buffer_cell $::env(CTS_TAP_BUFFER) \
    -location [list $tap_x [expr { $tap_y + $tap_offset }]] -buffer_name clk_east_$edge -net_name clk_east_$edge]
  puts "[llength $pins] clock pins of the forwarded clock and its data on the east $edge tap"
  set tap_offset [expr { $tap_offset - 8.0 }]
}

# hit link clock
# The link receiver's region has served global placement. It is dropped here, because the legalizer
# keeps every cell outside a group out of it, clock and repair buffers too, and the hit_clk tree and
# the hold buffers of the link inputs belong among the link registers.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if { $region != "NULL" } {
    odb::dbRegion_destroy $region
  }
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The test-mode mux of hit_clk sits at its pad, so that the link capture registers see little more
# of the clock than the data does.
set link_pad [pad_of_port $::env(CTS_LINK_PORT)]
set link_box [$link_pad getBBox]
set link_net [[$link_pad findITerm p2c] getNet]
foreach iterm [load_pins $link_net] {
  set y [microns [expr { ([$link_box yMin] + [$link_box yMax]) / 2 }]]
  move_to [$iterm getInst] [expr { [microns [$core xMin]] + 5.0 }] \
    [expr { max($y, [microns [$core yMin]] + 5.0) }]
}
set_cts_config -skip_nets [list [$link_net getName]]

# SRAM clocks
# Each bank gets a buffer of its own at the macro's clock pin, in front of the gate of the read
# capture registers. The gate of the macro's clock is taken off the tree while it is built, and then
# hangs on that buffer too, so that the macro is never clocked after the registers that capture its
# read data.
set ::sram_clock_gates {}
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getType] != "BLOCK" } {
    continue
  }
  set gate [[driver_of [[$macro findITerm A_CLK] getNet]] getInst]
  set capture_net ""
  foreach iterm [$macro getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      foreach load [load_pins [$iterm getNet]] {
        if { [is_register [$load getInst]] } {
          set capture_net [[[$load getInst] findITerm CLK] getNet]
          break
        }
      }
    }
    if { $capture_net != "" } {
      break
    }
  }
  if { $capture_net == "" } {
    error "no register captures the read data of [$macro getName]"
  }
  set capture_gate [[driver_of $capture_net] getInst]
  # a gate shared by two macros would stand at one of them and clock the other late
  foreach seen $::sram_clock_gates {
    if { [$gate getName] in $seen || [$capture_gate getName] in $seen } {
      error "[$macro getName] shares a clock or capture gate with another macro: [$gate getName], [$capture_gate getName]"
    }
  }

  # both gates beside the macro's clock pin, on the side its pins face
  set pin_box [[$macro findITerm A_CLK] getBBox]
  set macro_box [$macro getBBox]
  set x [microns [$pin_box xMin]]
  if { [$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax] } {
    set y [expr { [microns [$macro_box yMin]] - 15.0 }]
  } else {
    set y [expr { [microns [$macro_box yMax]] + 12.0 }]
  }
  move_to $gate $x $y
  move_to $capture_gate [expr { $x + 10.0 }] $y
  set bank_buffer [insert_buffer -load_pins [list [$capture_gate getName]/CLK] -buffer_cell $::env(CTS_TAP_BUFFER) \
    -location [list [expr { $x + 5.0 }] $y] -buffer_name clk_bank -net_name clk_bank]
  set_dont_touch $bank_buffer
  [$gate findITerm CLK] disconnect
  lappend ::sram_clock_gates [list [$gate getName] [$capture_gate getName]]
}
puts "[llength $::sram_clock_gates] SRAM clock gates kept off the tree"

detailed_placement

# The tree builder would move each gate to the middle of its registers, so once legal the root gates
# and the banks stay where they stand.
foreach name [concat $root_gates $banked] {
  [$block findInst $name] setPlacementStatus FIRM
}
