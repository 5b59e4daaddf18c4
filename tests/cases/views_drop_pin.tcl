set name $::env(SPOIL_PIN)
set input [open $::env(SPOIL_IN)]
set output [open $::env(SPOIL_OUT) w]
set dropped 0
set inside 0
while { [gets $input line] >= 0 } {
  if { [string trim $line] == "PIN $name" } {
    set inside 1
    set dropped 1
  }
  if { !$inside } {
    puts $output $line
  }
  if { $inside && [string trim $line] == "END $name" } {
    set inside 0
  }
}
close $input
close $output

if { !$dropped } {
  puts stderr "no pin $name in $::env(SPOIL_IN)"
  exit 1
}
