foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}

# Every message of a step is passed on, warnings of objects not found among them.
proc messages { script } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } error]
  foreach line [split [sta::redirect_string_end] "\n"] {
    if { $line != "" } {
      puts "MESSAGE $line"
    }
  }
  if { $failed } {
    puts "MESSAGE $error"
    exit 1
  }
}

messages {
  read_verilog $::env(CHECK_NETLIST)
  link_design watton_sf
}
puts "CELLS [llength [get_cells *]]"
foreach port [get_ports *] {
  puts "PORT [get_name $port]"
}

if { [info exists ::env(CHECK_SDC)] } {
  set ::clock_tree_built 1
  messages {
    read_sdc $::env(CHECK_SDC)
  }
  foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock]"
  }
}
