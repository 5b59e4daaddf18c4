foreach library $::env(SDF_LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(SDF_NETLIST)
link_design $::env(SDF_TOP)
read_spef $::env(SDF_SPEF)
write_sdf -divider . -digits 4 $::env(SDF_OUT)
