# Timing model of one corner, and on request the abstract LEF

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The model would otherwise carry the clocks' source latency in every arc
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(VIEWS_CORNERS) 0]
write_timing_model -scene $corner -library_name $::env(VIEWS_TOP)_$corner $::env(VIEWS_LIB)

if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
