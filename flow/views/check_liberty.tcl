read_liberty $::env(CHECK_LIB)

foreach cell [get_lib_cells */*] {
  puts "CELL [get_name $cell]"
}
foreach pin [get_lib_pins */watton_sf/*] {
  if { ![$pin is_bus] } {
    puts "PIN [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]"
  }
}
