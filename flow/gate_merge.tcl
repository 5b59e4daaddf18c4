set block [ord::get_db_block]

# one clock gate per enable
# Synthesis splits the registers of one enable over several gates of eight or so loads, and ties the
# test enable of each low until the scan chains are stitched. The copies
# are folded into one gate with the same clock, enable and test enable, and the clock tree builder
# then buffers its branch. Only one gate per enable can stand beside its unit gate, so that a closed
# region gate stops its whole branch.
# the source of a net behind buffers, with every tie cell of one level as one source
proc gate_input_source { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^sg13g2_tie(lo|hi)$} $master -> level] } {
      return tie_$level
    }
    if { ![regexp {^sg13g2_buf_} $master] } {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set kept [dict create]
set merged 0
set gates [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm GCLK] != "NULL" } {
    dict set gates [$inst getName] $inst
  }
}
foreach name [lsort [dict keys $gates]] {
  set inst [dict get $gates $name]
  set key {}
  foreach pin {CLK GATE SCE} {
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" } {
      set key {}
      break
    }
    lappend key [gate_input_source $net]
  }
  # the gates of the source, whose test enable is a port, stay as written
  if { $key == {} || ![string match tie_* [lindex $key 2]] } {
    continue
  }
  if { ![dict exists $kept $key] } {
    dict set kept $key $inst
    continue
  }
  set target [[[dict get $kept $key] findITerm GCLK] getNet]
  set source [[$inst findITerm GCLK] getNet]
  foreach iterm [$source getITerms] {
    if { $iterm != [$inst findITerm GCLK] } {
      $iterm disconnect
      $iterm connect $target
    }
  }
  set enable [[$inst findITerm SCE] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $source
  # a tie of its own goes with the copy
  if { [llength [$enable getITerms]] == 1 } {
    set tie [[lindex [$enable getITerms] 0] getInst]
    if { [string match {sg13g2_tie*} [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $enable
    }
  }
  incr merged
}
puts "clock gates: $merged copies folded into [dict size $kept] inferred gates"
