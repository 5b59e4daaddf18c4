# leakage of the spare cells at one corner, from the final netlist

foreach lef $::env(LEAKAGE_LEFS) {
  read_lef $lef
}
foreach lib $::env(LEAKAGE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LEAKAGE_NETLIST)
link_design $::env(LEAKAGE_TOP)

set spares [get_cells spare_*]
if { [llength $spares] == 0 } {
  error "no spare cells in $::env(LEAKAGE_NETLIST)"
}
report_power -instances $spares -digits 6
