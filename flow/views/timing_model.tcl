foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# The port drivers are kept out of the session, because the model would count them into every arc.
# The timer has no command that unsets a driving cell, so the SDC's own lines are skipped as it is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {
  puts "left out: set_driving_cell [lrange $args 0 end-1] ([llength [lindex $args end]] ports)"
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

read_spef $::env(VIEWS_SPEF)

# Parasitics of another layout still read, with warnings alone, so a driver with loads missing from
# them stops the run.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if { ![regexp {Found 0 partially unannotated drivers} $annotation] } {
  error "the parasitics do not match the design"
}

write_timing_model -library_name watton_sf_$::env(VIEWS_CORNER) $::env(VIEWS_OUT)
