# Packet buffer clocks, AXI balance and timing repair on the built tree

source [file join $::env(BANK_FLOW) .. common scan.tcl]
source [file join $::env(BANK_FLOW) clock_tree.tcl]

attach_buffer_clocks

# Port buffer names
# The scan port buffers carry the port's bus index inside their names
# (scan_in[1]_scan_buffer), which the parasitics writer escapes for the
# instance but not for its nets, so no reader can map them. They are
# renamed with the index as a plain part of the name, as in the quad.
source [file join $::env(BANK_FLOW) port_names.tcl]

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree exists. SDC_FILE is unset in this stage.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
estimate_parasitics -placement
clock_report cts

build_quad_branches

split_clock_fanout 8
size_clock_buffers 0.15
isolate_register_sinks 400
gather_axi_partners 8
balance_branches 0.05e-9 6
balance_axi
clock_report balanced
report_transfer balanced

repair_timing_helper
prune_clock_buffers

detailed_placement
check_placement -verbose
estimate_parasitics -placement

clock_report repaired
report_transfer repaired
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_design_area
