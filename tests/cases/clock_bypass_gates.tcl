foreach lib $::env(CLOCK_CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(SPOIL_IN)
set block [ord::get_db_block]

# every clock gate bypassed, its loads moved to the clock at its input
set bypassed 0
foreach inst [$block getInsts] {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if { $cell == "" || ![get_property $cell is_clock_gate] } {
    continue
  }
  set parent NULL
  set gated NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "CLOCK" } {
      set parent [$iterm getNet]
    } elseif { [$iterm isOutputSignal] } {
      set gated [$iterm getNet]
    }
  }
  if { $parent == "NULL" || $gated == "NULL" } {
    continue
  }
  foreach load [$gated getITerms] {
    if { [$load getInst] != $inst } {
      $load disconnect
      $load connect $parent
    }
  }
  incr bypassed
}
if { $bypassed == 0 } {
  error "no clock gate to bypass"
}
puts "bypassed $bypassed clock gates"
write_db $::env(SPOIL_OUT)
