# Worst setup and hold slack of each interface of the chip, from a sign-off run's layout and parasitics,
# one mode and corner a session.

foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_db $::env(SLACK_ODB)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)

set mode $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)

proc worst { direction args } {
  # one path a group, so the worst is the least of them
  set slacks [lmap path [find_timing_paths -path_delay $direction {*}$args -group_path_count 1 \
    -endpoint_path_count 1] { get_property $path slack }]
  if { [llength $slacks] == 0 } {
    return "-"
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

# interfaces by their ports
if { $mode == "func" } {
  # The worst path of the mode can end at a scan input, so the function's own margin is taken at the
  # registers' D pins and the macros' inputs alone.
  set function_pins {}
  foreach pin [all_registers -data_pins] {
    if { [get_property $pin lib_pin_name] == "D" } {
      lappend function_pins $pin
    }
  }
  foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if { ![get_property $pin is_clock] } {
        lappend function_pins $pin
      }
    }
  }
  if { [llength $function_pins] == 0 } {
    error "no register D pin or macro input found"
  }
  puts "function endpoints: [llength $function_pins] pins"
  set worst_path ""
  foreach path [find_timing_paths -path_delay max -to $function_pins -group_path_count 1 -endpoint_path_count 1] {
    if { $worst_path == "" || [get_property $path slack] < [get_property $worst_path slack] } {
      set worst_path $path
    }
  }
  puts [format "PATH\t%s\t%s\tfunction endpoints\t%s\t%s\t%.3f" $mode $corner \
    [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]] \
    [get_property $worst_path slack]]
  set interfaces [list \
    "hit link inputs" [list -from [get_ports {hit_data[*] hit_cmd}]] \
    "stub lines" [list -to [get_ports {stub_data[*]}]] \
    "readout lines" [list -to [get_ports {ro_data[*]}]] \
    "ring inputs" [list -from [get_ports {ring_in ring_load}]] \
    "ring output" [list -to [get_ports ring_out]] \
    "reset rst_n" [list -from [get_ports rst_n]] \
    "reset ring_rst_n" [list -from [get_ports ring_rst_n]] \
    "function endpoints" [list -to $function_pins] \
    "worst path" {}]
} else {
  set interfaces [list \
    "tester inputs" [list -from [get_ports {hit_data[*] hit_cmd ring_in ring_load scan_en rst_n ring_rst_n}]] \
    "tester outputs" [list -to [get_ports {stub_data[*] ro_data[*] ring_out}]] \
    "worst path" {}]
}

foreach {name selection} $interfaces {
  puts [format "SLACK\t%s\t%s\t%s\t%s\t%s" $mode $corner $name [worst max {*}$selection] [worst min {*}$selection]]
}
