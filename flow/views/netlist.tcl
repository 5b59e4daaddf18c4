read_db $::env(VIEWS_ODB)

# bond pads, fill and pad fillers have no logic view
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in {COVER CORE_SPACER PAD_SPACER} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_OUT)
