bank-eco-1: clock tree buffers, AXI balance and the block's route ECO
=====================================================================

Development runs of the block's flow from make-signoff-2's placed block
(commit fdc9924 RTL, the quad views of that run), at four threads for the
tree and six for routing. They decided the tree's buffer list, the AXI
balance and the route ECO that the flow now has. None of them is a sign-off
of the present design.

Clock tree buffers
------------------

Without a buffer list the tree builder made all 804 clock buffers of the
top buf_16, with 31 buf_16 delay buffers and 212 dummy loads. The top's
sinks are mostly on the ungated clock, so this tree toggles in standby as
much as under load, and the idle power check put 9.7 mW of the 29.6 mW idle
figure in the top's tree and buffers. Three trees were built on the same
placement and their power read right after the tree, at the slow corner with
every data net quiet:

.. list-table::
   :header-rows: 1

   * - ``CTS_BUF_LIST``
     - clock group
     - sequential group
     - ``ts_clk`` skew (estimate)
     - worst setup after the tree's repair
   * - none (buf_16 throughout)
     - 15.8 mW
     - 10.5 mW
     - 0.444 ns
     - -0.12 ns
   * - buf_2, buf_4, buf_8 (buf_8 throughout)
     - 9.6 mW
     - 10.4 mW
     - 0.096 ns
     - -0.07 ns
   * - buf_2, buf_4 (buf_4 throughout)
     - 6.6 mW
     - 10.3 mW
     - 0.161 ns
     - -0.10 ns

The buf_4 tree was taken first. On the gated RTL (event counters behind
gates of their own) it put the top's registers at 3.80 to 4.81 ns at the
slow corner by estimate, with the counters last, which with the quads' own
registers near 4.1 ns is a spread of 1.0 ns against the 0.8 ns limit. The
same placement with buf_8 gave 3.48 to 4.35 ns (``-balance_levels`` changed
nothing). A step after the tree now moves the clock input of every gate
whose branch is more than 0.15 ns late up the tree, one level for each
0.2 ns, where the parent net has room. It moved eight of the 16 counter
gates and brought the latest counter from 4.35 to 4.19 ns. The flow uses the
buf_8 list with that step. Clock buffers whose output slew is estimated over
0.15 ns at the slow corner go one size up, because the buf_4 tree of the
routed trial below had three register clock pins at 178.8 ps at the typical
corner, over sign-off's 150 ps.

AXI balance
-----------

In make-signoff-2 the AXI registers were 0.20 to 0.52 ns early against
their register file partners once routed, although the tree step had
balanced them to +0.17 ns on estimates. The delay cells then stood at the
``axi_clk`` pin and the last of them drove the 2 mm wire along the north
margin. With a buf_8 at the pin and the cells next to the tree's root, the
tree step balanced the offsets to a midpoint of +0.10 ns at the slow corner,
and the routed block still had them centred at 0.61 ns (worst 0.65 ns). So
the cause is not the weak driver. The placement estimate has the AXI tree
about 0.5 ns later than the routed block, while the core tree keeps its
estimate. The route ECO therefore sets the AXI delay again on the extracted
wires. On that routed block, two added dlygate4sd2 cells brought the worst
offset to 0.124 ns (slow corner centred at 0.09 ns, fast at -0.04 ns), in
2 s.

Route ECO
---------

The first trial of the ECO (the buf_4 tree, the old AXI step) repaired on
the flow's nominal extraction. Before it the routed block read -0.07 ns of
setup, -0.04 ns of hold and one net over the fanout limit. The ECO inserted
26 buffers for slew, capacitance and fanout, resized one cell on the setup
path (stage_data[60] from -0.075 to +0.297 ns) and added 219 hold buffers.
It touched 493 nets, took out the wires of 248 and routed them again with
the rest kept. The second route converged to no violation in three passes,
and two rounds of antenna repair followed. The route step took 37 minutes
at six threads, 14 of them in the ECO.

Sign-off's timing and electrical checks on that block, and the routing and
antenna checks:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        39 of 42 items passed
     fail setup/func/slow_1p08V_125C: -0.20613 ns, u_fifo_reader/entry[37]$_DFFE_PP_/Q to u_packet_writer/stage_data[0]$_DFFE_PP_/D; 2 of 8982 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.030261 ns, u_packet_writer/stage_data[17]$_DFFE_PP_/Q to u_pbuf1/u_macro/A_DIN[17]; 1 of 8969 endpoints miss
   FAIL  clocks       20 of 22 items passed
     fail slew/func/typ_1p20V_25C: 178.8 ps (at most 150), u_counters/counters[976]$_DFF_PN0_/CLK; 3 of 4339 pins over
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed

The capacitance and fanout misses of make-signoff-2 are gone. The setup
path runs through three buf_1 fanout buffers in a row, each with about
160 fF and 1.0 ns of slew. Such stages move a lot with capacitance, and
sign-off reads the slow corner with 12% more capacitance than the flow's
nominal extraction: the same block read with that scaling in the flow gave
-0.21 ns on this path and -0.05 ns of hold at ``A_DIN[17]``, where the
nominal extraction had given +0.30 ns and a met hold. The ECO now extracts
each corner with sign-off's scaling (``adjust_rc`` by 1.12 and 0.88) and
reads one SPEF a corner. The fanout chains themselves come from the
placement repair, which buffers high fanout with the smallest cell that the
Liberty limits allow, so the block's flow now leaves buf_1 out.

What was not run
----------------

Sign-off's DRC on the trial block ended in an error, not a verdict: two of
its three items passed, and one KLayout deck was killed (exit -9) with no
output, while other runs shared the machine. So the minimum-area patches
that extraction drops from the first route's wires are not shown to be
restored by the second route. LVS and the bench were not run on the trial
block, and the tree figures above are estimates after the tree, before
routing.
