set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]

# scan enable from the net on the scan_en pad
set scan_en_pad ""
foreach inst [$block getInsts] {
  if { ![string match {sg13g2_IOPad*} [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm pad]
  if { $iterm != "NULL" && [$iterm getNet] != "NULL" && [[$iterm getNet] getName] == "scan_en" } {
    set scan_en_pad $inst
  }
}
if { $scan_en_pad == "" } {
  error "no pad drives port scan_en"
}
set scan_en_pin [$scan_en_pad findITerm p2c]
set scan_enable [$scan_en_pin getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en_core]
  $scan_en_pin connect $scan_enable
}

# Every flop becomes a new instance of the same name, because the scan flop has two pins more and
# the database swaps only masters with equal pins. Until the chains are stitched each scan input
# takes the flop's own output, which holds it in capture mode.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_s?df\w*$} $master_name] || $master_name == "sg13g2_sdfrbp_1" } {
    continue
  }
  if { ![regexp {^sg13g2_s?dfrbpq?_[12]$} $master_name] } {
    error "[$inst getName] is a $master_name, which has no sg13g2_sdfrbp_1 twin"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![$iterm isSpecial] } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  if { ![dict exists $nets Q] } {
    set net [odb::dbNet_create $block "${name}_scan_q"]
    [$flop findITerm Q] connect $net
    dict set nets Q $net
  }
  if { ![dict exists $nets SCD] } {
    [$flop findITerm SCD] connect [dict get $nets Q]
  }
  if { ![dict exists $nets SCE] } {
    [$flop findITerm SCE] connect $scan_enable
  }
  incr swapped
}
puts "$swapped flops swapped to [$scan_master getName]"
global_connect

source [file join [file dirname [info script]] gate_merge.tcl]
