# Constraints of one mode as read on the routed database, written out whole

source [file join [file dirname [info script]] load.tcl]

# The port budgets count from the tree's mean arrival, so the committed SDC
# picks its reference registers on these parasitics, as sign-off does.
set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(VIEWS_OUT_SDC)
