make signoff, fifth end-to-end run (release 1.0)
================================================

``make signoff`` (defaults: ``FLOW_CORES=6``, ``JOBS=4``) ran in a clean
clone of commit d3ebd61 with an empty build folder, from 03:58, in one piece:
the quad to GDS and its routed views, then the quad's sign-off beside the
block's flow and the reference, then the block's sign-off, the own checks
and the summary. The same clone then ran the release runs and ``make
views`` (runs/release-1.0.rst). Nothing was pulled into the clone during
the run. It ended at 06:48: the quad to its views by 04:35, the block to
GDS by 05:41, the block's sign-off by 06:26 and the own checks by 06:47.

qam_quad
--------

.. code-block:: text

   SIGNOFF PASS qam_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.38077 hold_slack_ns=0.01755 synth_cells=24413 cell_area_um2=4.5333e+05
            die_area_um2=2.9812e+06 wire_length_um=1.6033e+06 power_mw=39.634

The same figures as make-signoff-3 and make-signoff-4, to the last digit:
no quad input has changed since, and the quad flow repeats exactly at six
threads.

qam_bank
--------

Tree step (placement estimates), global route (11 rounds, 3,337,696 um,
no overflow) and the first detailed route (zero violations) ran as in
make-signoff-4. The route ECO's first pass, on the first route's
extraction:

.. code-block:: text

   eco: before     worst slack max -0.45  min -0.13  tns max -1.99   (flow reading, test controls free)
   clock: 23 gated branches trimmed on the extracted tree
          (15 event counter gates 0.21 to 0.42 ns after the median of 4.295 ns,
           CHAN_CFG gates 8 to 11 up to 0.15 ns after it, gates 12 to 15 up to 0.56 ns before it)
   clock: u_quad0 pin from 1.331 to 1.615 ns with 3 buffers (goal 1.700 ns)
   clock: u_quad1 pin from 1.336 to 1.619 ns with 3 buffers
   clock: u_quad2 pin from 1.385 to 1.668 ns with 3 buffers
   clock: u_quad3 pin from 1.355 to 1.640 ns with 3 buffers
   clock trimmed core_clk slow: top registers up to 4.394 ns (4.747 before)
   eco: axi_clk worst transfer offset 0.185 ns, 10 delay cells
   RSZ-0038 Inserted 49 buffers in 55 nets (slew, capacitance, fanout)
   RSZ-0062 Unable to repair all setup violations (u_quad0/rst_n, -0.003 ns, flow reading)
   eco: 202 nets touched, 139 routed wires taken out;  DRT-0199 Number of violations = 0.

The second pass, on the first pass's extraction: worst setup +0.05 ns and
hold -0.26 ns by the flow's reading before its repair, 402 hold buffers
(RSZ-0032), 794 nets touched, zero violations after the route.

.. code-block:: text

   SIGNOFF FAIL qam_bank (not signed off): 27 passed; failed: clocks; open: mutants, slack
   figures: setup_slack_ns=-0.006992 hold_slack_ns=0.06035 synth_cells=22849 cell_area_um2=5.4568e+05
            die_area_um2=1.5531e+07 wire_length_um=2.8034e+06 power_mw=187.86

   OPEN slack    setup/func/slow_1p08V_125C: -0.006992 ns, u_fifo_reader/entry[37]$_DFFE_PP_/Q to
                   u_packet_writer/stage_data[45]$_DFFE_PP_/D; 1 of 9036 endpoints miss
   FAIL clocks   pending/*: nothing fails under the pending row qam_bank:clocks: remove the row
   OPEN mutants  all: 83.333 % (at least 85), 25 of 30 caught

Hold passes at every corner and in both modes (+0.060 ns at the fast
corner, make-signoff-4: -0.067 ns), and so does clock slew (worst
83.8 ps against 150, make-signoff-4: 168.6 ps at one pin). The clocks
check fails only on its pending row, which stood for that slew miss. The
electrical limits, routing, antennas, DRC, LVS, the grid, IR, power,
equivalence, RTL match, gate-level simulation, crossings, coverage, the
bench and levels pass.

The setup miss is the TS FIFO to packet writer path of make-signoff-2 and
bank-route-2: 8.7 ns of logic through a nand3_1 driving 79 fF at 1.13 ns
of slew, an o21ai_1 driving 71 fF into the register and two chains of
buf_2 fanout buffers; its launch clock arrives 0.12 ns after its capture
clock.

Own checks
----------

.. code-block:: text

   qam_quad   SIGNOFF PASS
   qam_bank   SIGNOFF FAIL (not passed: mutants, slack, clocks)
   own flat_timing  FAIL (pending) func_slow_1p08V_125C: setup slack -0.0070 ns
   own clock_tree   FAIL (pending) func_slow_1p08V_125C: skew 0.8832 ns over 0.8
   own idle-power   PASS   (10.96%: 18.35 against 167.35 mW of standard cells, typical corner)
   own em           PASS   (worst segment at 0.174 of its limit)
   own ir_split     PASS   (quad 0.078%, top 0.050%, sum 0.126%)
   own outline      PASS
   own scan-shift   PASS
   own four-state   PASS
   own reference    PASS   (16 equal checksums: RTL, both IHP netlists of both levels, sky130 reference)

Flat timing: setup -0.007 ns (the block's miss), hold +0.018 ns at the
fast corner in both modes. The clock tree check:

.. code-block:: text

   session                   sinks      min     mean      max     skew  (ns, port to sink)
   func_slow_1p08V_125C      16710   3.8862   4.2403   4.7694   0.8832
   func_typ_1p20V_25C        16710   2.4294   2.7288   3.0341   0.6047
   func_fast_1p32V_m40C      16710   1.6500   1.8638   2.0559   0.4059
   quad pins 1.70 to 1.77 ns (budget 1.8), 2.28 to 2.48 ns inside; top sinks 3.89 to 4.77 ns
   AXI pair offsets 0.016 to 0.099 ns (slow), within 0.03 ns at the others

Against make-signoff-4 the skew fell from 1.29 to 0.88 ns at the slow
corner and from 0.79 to 0.60 ns at the typical one, and the quads'
registers now lie inside the top's spread. Read on the same parasitics,
the top's latest registers are event counters (gates 4 and 14 at 4.69 ns
on average, up to 4.77 ns) and its earliest a packet writer register on
the free tree (3.89 ns, the next at 3.99 ns). The trim had put the counter
gates within 0.1 ns of the median on the first route's extraction, but
their new clock wires were not yet drawn there: with no estimate set up,
the timer takes a changed net's load from the library's wire load model
(EST-0027 in the ECO's log), not from a wire. Routed, those branches came
out 0.1 to 0.2 ns later.

Development after the run
-------------------------

Two changes ran on a copy of this run's first route (not committed, not
signed off): the first ECO pass read the SDC in mode ``func``, so that its
setup repair does not stop on ``u_quad0/rst_n`` (which sign-off holds
constant), and the second pass trimmed the gated branches again on the
first pass's routed wires before its hold repair. By the flow's reading
the first pass then ended at +0.110 ns on the FIFO path and the second
moved 15 gates by 0.06 to 0.16 ns. Routed, the top's registers then
arrived at 3.88 to 4.66 ns at the slow corner, read with the clock tree
check's session (top sinks only; with this run's quads at 3.98 to 4.24 ns
that is a skew of about 0.77 ns). Sign-off timing of the result read
-0.256 ns on the same path, whose last net now had 84 fF (71 fF in this
run). The flow's reading after the ECO's changes is optimistic wherever it
times a changed net by the wire load model, and until changed nets are
estimated there, its repairs and trims on them cannot be trusted to
0.1 ns. Setting up a
placement estimate before the SPEF is read stopped the ECO at its first
buffer insertion with EST-0104, and was left there.
