# Constraints of one mode read back by OpenSTA on the netlist

source [file join [file dirname [info script]] load.tcl]

read_sdc $::env(VIEWS_SDC)

# Every clock, port delay and endpoint must be found and constrained
check_setup -verbose > $::env(VIEWS_REPORT)
set stream [open $::env(VIEWS_REPORT)]
set text [string trim [read $stream]]
close $stream
if {$text ne ""} {
  puts $text
  error "check_setup is not clean on $::env(VIEWS_SDC)"
}
if {[llength [all_clocks]] == 0} {
  error "$::env(VIEWS_SDC) defines no clock"
}
puts "constraints [llength [all_clocks]] clocks, check_setup clean"
