# The route ECO as a session of its own on the first route's database
#
# In make-signoff-3 and in the next development run, the ECO ran in the
# session of the first detailed route (POST_DETAIL_ROUTE_TCL), and both
# times the second detailed route stopped with signal 11 in its pin access
# (drt::FlexPA::genInstRowPattern), after the repair had touched 1,168 and
# 664 nets. The ECO now loads the routed database in a fresh session. With
# BANK_ECO_REROUTE = all, every signal wire is taken out and the block is
# routed again from new guides, as the quad's ECO does; flow/bank.mk takes
# that course when the incremental route fails. BANK_ECO_PASS names the
# pass (setup, then hold), and BANK_ECO_INPUT and BANK_ECO_OUTPUT its
# databases in the results folder.

# The database without the flow's SDC, which eco.tcl reads in the pass's
# own mode
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(BANK_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The detailed router's arguments as the flow's route step gives them
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_$::env(BANK_ECO_PASS)_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco_$::env(BANK_ECO_PASS).log -verbose 1 -drc_report_iter_step 5]

source $::env(BANK_FLOW)/eco.tcl

check_antennas -report_file $::env(REPORTS_DIR)/drt_eco_$::env(BANK_ECO_PASS)_antennas.log
if {![design_is_routed]} {
  error "eco: the block has unrouted nets after the second route"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/$::env(BANK_ECO_OUTPUT)
