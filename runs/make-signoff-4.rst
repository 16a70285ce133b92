make signoff, fourth end-to-end run
===================================

``make signoff`` (defaults: ``FLOW_CORES=6``, ``JOBS=4``) ran in a clean
clone of commit 3d30e46 with an empty build folder, from 22:11, in one piece:
the quad to GDS and its routed views, then the quad's sign-off beside the
block's flow and the reference, then the block's sign-off, the own checks
and the summary. Nothing was pulled into the clone during the run.

qam_quad
--------

.. code-block:: text

   SIGNOFF PASS qam_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.38077 hold_slack_ns=0.01755 synth_cells=24413 cell_area_um2=4.5333e+05
            die_area_um2=2.9812e+06 power_mw=39.634

The figures equal make-signoff-3's to the last digit: the quad flow repeats
exactly at six threads, and no quad input changed between the runs.

qam_bank
--------

Tree step (placement estimates):

.. code-block:: text

   clock: u_quad0 on its own branch with 0 delay cells, -0.029 ns from the tree's mean of 1.505 ns
   clock: u_quad3 on its own branch with 0 delay cells, 0.029 ns from the tree's mean of 1.505 ns
   clock repaired core_clk slow: u_quad0 .. u_quad3 at 1.483 to 1.536 ns
   worst slack max -0.15   worst slack min -0.07   (flow reading, test controls free)

Global route: the non-default rule came off 179 tree nets, the rerouting
ended after 11 rounds with no overflow and 3,341,944 um of wire. First
detailed route: 24 minutes, zero violations. Route ECO (one pass, in a
session of its own on the first route's database, as at 3d30e46):

.. code-block:: text

   eco: before     worst slack max -0.54  min -0.10  tns max -1.97
   clock routed core_clk slow: u_quad0 1.311, u_quad1 1.328, u_quad2 1.385, u_quad3 1.331 ns
   clock routed axi_clk: worst transfer offset 0.417 ns  ->  tuned 0.172 ns
   RSZ-0038 Inserted 62 buffers in 67 nets
   RSZ-0062 Unable to repair all setup violations (u_quad0/rst_n, -0.230 ns, flow reading)
   RSZ-0032 Inserted 240 hold buffers
   eco: 664 nets touched, 360 routed wires taken out
   DRT-0199 Number of violations = 0.

These are the figures of the development run bank-route-2 from the same
placed block, so the block flow too repeated exactly. Sign-off:

.. code-block:: text

   SIGNOFF FAIL qam_bank (not signed off): 25 passed; failed: clocks, electrical, levels; open: mutants, slack
   figures: setup_slack_ns=0.15619 hold_slack_ns=-0.06693 synth_cells=22849 cell_area_um2=5.4281e+05
            die_area_um2=1.5531e+07 wire_length_um=2.7593e+06 power_mw=187.64

   FAIL electrical  pending/*: nothing fails under the pending row qam_bank:electrical: remove the row
   OPEN slack       hold/func/fast_1p32V_m40C: -0.066928 ns, u_registers/read_data[6]$_SDFFE_PN0P_/Q to
                      g_feed[1].u_feed/word[132]$_DFFE_PP_/SCD; 3 of 9023 endpoints miss, by 0.1527 ns in all
                    (the same path at -0.020 ns at the typical corner; the same in mode shift)
   FAIL clocks      slew/func/typ_1p20V_25C: 168.62 ps (at most 150), u_packet_writer/stage_keep$_DFF_PN0_/CLK;
                      1 of 4343 pins over (and in mode shift)
   OPEN mutants     all: 83.333 % (at least 85), 25 of 30 caught
   FAIL levels      pending/*: nothing fails under the pending row qam_bank:levels: remove the row

Every other check passes: setup (+0.156 ns at the slow corner), the
electrical limits themselves, routing, antennas, DRC, LVS, the grid, IR,
power, equivalence, RTL match, gate-level simulation, crossings, coverage
and the bench. The electrical and levels failures are the pending file's:
the rows ``qam_bank:electrical`` and ``qam_bank:levels`` stood for misses that
this run no longer has, and the tool fails a row under which nothing fails.
The levels check's own item passed.

Against make-signoff-2, the last block sign-off (frozen RTL): setup went
from -0.126 to +0.156 ns, the two register file nets over 300 fF and the
``axi_clk`` root's fanout of 16 are gone, and block power under load went
from 202.5 to 187.6 mW. Hold went from -0.022 ns at packet buffer data
pins to -0.067 ns at three scan inputs, and one register clock pin is over
the slew limit.

Causes of what is left, and the flow at the present commit
----------------------------------------------------------

Both were found on the development copy bank-route-2, whose block is this
run's to the digit (run bank-route-2):

* Hold: in the ECO's single pass, ``repair_design`` split the net of
  ``read_data[6]/Q``, and the hold repair after it still read that whole
  net's first-route parasitics, so it saw the scan input +0.23 ns clear.
* Clock slew: ``clknet_4_1_0_core_clk_regs`` runs 1.26 mm across a packet
  buffer to a leaf buffer and also clocks two registers directly; the slew
  sizing after the tree reads the placement estimate.

The flow after this run runs the route ECO in two passes, each in a session
of its own (setup, then hold alone on the first pass's routed wires, with
0.1 ns of setup kept), and puts registers on long tree nets behind a
buffer of their own. On the same placed block in development, those changes
gave hold +0.058 ns, clock slew and routing passing, and setup -0.021 ns on two
endpoints (run bank-route-2, section Two-pass ECO). No
``make signoff`` has run the present flow.

Own checks
----------

.. code-block:: text

   qam_quad   SIGNOFF PASS
   qam_bank   SIGNOFF FAIL (not passed: mutants, slack, clocks, electrical, levels)
   own flat_timing  FAIL (pending) func_fast_1p32V_m40C: hold slack -0.0669 ns
   own clock_tree   FAIL (pending) func_slow_1p08V_125C: skew 1.2926 ns over 0.8
   own idle-power   PASS   (10.87%: 18.16 against 167.14 mW of standard cells, typical corner)
   own em           PASS   (worst segment at 0.174 of its limit)
   own ir_split     PASS   (quad 0.078%, top 0.049%, sum 0.125%)
   own outline      PASS
   own scan-shift   PASS
   own four-state   PASS
   own reference    PASS   (16 equal checksums: RTL, both IHP netlists of both levels, sky130 reference)

The clock tree check, slow corner:

.. code-block:: text

   session                   sinks      min     mean      max     skew  (ns, port to sink)
   func_slow_1p08V_125C      16710   3.6527   3.9882   4.9453   1.2926
   func_typ_1p20V_25C        16710   2.3511   2.5692   3.1370   0.7859
   func_fast_1p32V_m40C      16710   1.5959   1.7531   2.1210   0.5251
   quad pins 1.38 to 1.46 ns, 2.27 to 2.47 ns inside; top sinks 3.90 to 4.95 ns
   AXI pair offsets 0.019 to 0.114 ns (slow), within 0.03 ns at the others

The quad pins now keep their budget and balance (1.38 to 1.46 ns), and the
AXI front end meets its 0.3 ns (make-signoff-2: 0.517 ns). The skew comes
from the top's own tree: read on the same parasitics without derates, half
of its 3,618 sinks arrive at 4.2 to 4.3 ns, about 800 at 4.5 to 4.7 ns with
event counter registers behind their gates the latest, and the register
file first at 3.7 to 3.9 ns. The step that lifts late gated branches reads
the placement estimate, after which the routed gated branches came out
later. Idle power passes with the new clock gates (make-signoff-2: 16.26%).

The run took three hours: the quad to its views in 45 minutes, the block
to GDS by 23:56, the block's sign-off by 00:44 (45 minutes, with gate-level simulation and DRC the longest), and
the own checks by 01:09.

Hand-off views
--------------

``make views`` ran afterwards in the same clone, on this run's routed
databases. The quad's views were built, read back by their consumers
without a warning, and compared with the routed quad at its ports: the
largest differences are 0.19 ns at the slow corner (the model's
clock-to-output faster, at ``sts_live[2]``) and 0.085 ns at the fast corner,
the quad's views being written on nominal parasitics. The block's
comparison then failed: its timing model was written on the flow's reading
of the SDC, which since 158bbe8 leaves out the test controls' own paths, so
``scan_en`` and ``test_mode`` had arcs on the routed side only. The block SDC
now has a mode ``views`` (the flow's reading with those paths kept), which
the block's model sessions use. ``make views-qam_bank`` with that change,
again on this run's databases, built and read back every view and compared
them: every port agrees within 0.05 ns at every corner except
``test_mode`` and ``core_rst_n``, whose model is pessimistic in setup by up
to 2.44 ns at the slow corner (``test_mode`` also by 0.48 ns in hold). Both
reach the quads' ``rst_n`` through the reset synchronizer's test bypass;
why the model's arcs differ there has not been read.
