# setup or hold of the worst path through each named pin, from a sign-off run's layout and parasitics

foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_db $::env(SLACK_ODB)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)

foreach name $::env(SLACK_PINS) {
  set pin [get_pins $name]
  if { [llength $pin] != 1 } {
    error "no single pin $name"
  }
  set path [find_timing_paths -through $pin -path_delay $::env(SLACK_DELAY)]
  if { [llength $path] == 0 } {
    error "no timed path through $name"
  }
  puts [format "THROUGH\t%s\t%s\t%s\t%s\t%.3f" $name $::env(SLACK_CORNER) \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
  report_checks -through $pin -path_delay $::env(SLACK_DELAY) -fields {slew cap} -digits 3
}
