# qam_bank timing constraints

# Sign-off names the mode. The flow reads this file with no mode set and then
# leaves the test controls free, so that shift paths get hold repair in the
# same run as the functional ones. Mode views is the flow's reading with the
# test controls' own paths kept, for the block's timing models, which the
# views' comparison times against the routed block with the controls free.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow views}} {
  error "qam_bank.sdc: unknown mode $mode"
}

# core_clk
set core_period 9.708
if {$mode eq "shift"} {
  set core_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# axi_clk
# core_clk divided by two outside the block, rising edges aligned at the
# pins. Both clocks start at time zero and stay related, so the transfer
# between the AXI front end and the register file is an ordinary timed path.
set axi_period 19.416
if {$mode eq "shift"} {
  set axi_period 40.0
}
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 0.6 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# ts_clk
set ts_period 16.0
if {$mode eq "shift"} {
  set ts_period 40.0
}
create_clock -name ts_clk -period $ts_period [get_ports ts_clk]
set_clock_uncertainty -setup 0.5 [get_clocks ts_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ts_clk]

# TS FIFO crossings
# ts_clk runs asynchronous to core_clk. The Gray pointers, the flush
# handshake and the FIFO words cross between them, so every such path is
# bounded to one functional core period without the trees' latency, in
# shift too. A pointer's bits then reach their synchronizers within one
# core cycle of each other.
set crossing_bound 9.708
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks core_clk]
# The same bound on the read pointer and the handshake back to ts_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ts_clk]
# Hold has no meaning between edges of unrelated clocks, and the
# synchronizers take a late or an early bit alike.
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks core_clk]
# Hold between unrelated edges, the other way.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ts_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
if {$mode eq "func"} {
  # Functional operation: clock gates follow their enables and reset
  # synchronizers are in the path
  set_case_analysis 0 [get_ports test_mode]
  # Functional operation: flops capture their D input
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Scan shift: every clock gate open, every reset synchronizer bypassed
  set_case_analysis 1 [get_ports test_mode]
  # Scan shift: flops take their scan input
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift: the tester holds the core reset inactive. In test_mode the
  # core reset synchronizer passes the pin straight to the TS link's reset
  # on ts_clk, whose release the crossing bound cannot hold behind a quarter
  # period input delay, and that release never happens while shifting.
  set_case_analysis 1 [get_ports core_rst_n]
}

# In the flow's reading the test controls are left free, so that the
# functional and the shift paths between flops are both repaired. Their own
# paths from the pins are never timed by sign-off, because both modes hold
# them constant, and at the functional period they asked the repair for
# 2.1 ns that no buffer gives (scan_en to the TS FIFO's 608 scan enables,
# under the crossing bound). The flow's reading therefore leaves them out.
if {$mode eq "flow"} {
  set_false_path -from [get_ports {scan_en test_mode}]
}

# The flow's reading also holds test_mode low. Every path that only
# test_mode opens runs from a pin that shift mode holds constant: the reset
# synchronizers' bypass from core_rst_n, axi_rst_n and ts_rst_n, and the
# clock gates' test enables. Left free, the bypass from core_rst_n to the
# quads' rst_n pins was timed at the functional period and stopped the
# setup repair at every stage (RSZ-0062) on paths that sign-off never times.
if {$mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
}

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]
set ts_outside [at_mean_arrival ts_clk]

# Port budgets at the pins, counted from the mean clock arrival. In shift
# every port gets a quarter of the 40 ns period.
set ts_budget 7.2
set axi_budget 7.8
set sample_budget 4.9
set test_budget [expr {0.25 * $core_period}]
if {$mode eq "shift"} {
  set ts_budget 10.0
  set axi_budget 10.0
  set sample_budget 10.0
}

# TS ingress
set ts_inputs [get_ports {ts_rst_n ts_valid ts_data[*] ts_chan[*] ts_sop}]
set_input_delay {*}$ts_outside -max $ts_budget $ts_inputs
set_input_delay {*}$ts_outside -min 0.0 $ts_inputs
set_output_delay {*}$ts_outside -max $ts_budget [get_ports ts_ready]
set_output_delay {*}$ts_outside -min 0.0 [get_ports ts_ready]

# AXI4-Lite
set axi_inputs [get_ports {axi_rst_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
  axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready
  axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# sample ports
set sample_inputs [get_ports {smp*_req smp*_chan[*]}]
set sample_outputs [get_ports {smp*_valid smp*_i[*] smp*_q[*]}]
set_input_delay {*}$core_outside -max $sample_budget $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max $sample_budget $sample_outputs
set_output_delay {*}$core_outside -min 0.0 $sample_outputs

# core reset and test
# Chain 2 shifts on axi_clk and chain 3 on ts_clk, the others on core_clk.
set core_chains {0 1 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}
set core_test_inputs [get_ports [list core_rst_n test_mode scan_en \
  {*}[lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_test_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_outside -max $test_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max $test_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$axi_outside -max [expr {0.25 * $axi_period}] [get_ports {scan_in[2]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$axi_outside -max [expr {0.25 * $axi_period}] [get_ports {scan_out[2]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[2]}]
set_input_delay {*}$ts_outside -max [expr {0.25 * $ts_period}] [get_ports {scan_in[3]}]
set_input_delay {*}$ts_outside -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$ts_outside -max [expr {0.25 * $ts_period}] [get_ports {scan_out[3]}]
set_output_delay {*}$ts_outside -min 0.0 [get_ports {scan_out[3]}]
