bank-tree-2: the present flow routed, and the AXI partners' own subtree
=======================================================================

Development runs of the block's flow, at four threads, on the RTL of
commit 503369c and the quad models of run views-models-1, each taken to
its routed and finished block and judged by sign-off's layout and timing
checks (``signoff run --only corners,parasitics,slack,clocks,electrical,
sdc,constrained,exceptions,routing,antenna,placement``, no DRC, LVS,
power or function) and the project's clock tree check. None of them is a
``make signoff``.

dev13: commit f1e3234 routed
----------------------------

dev13 is the placement and tree of run bank-tree-1 (repairs after the
tree and on the guides, quad outputs buffered at their pins, the AXI
front end's partners kept on the tree builder's leaves), routed and taken
through both passes of the route ECO. The first detailed route ended with
no violation. The ECO read, on its own per-corner extraction:

.. code-block:: text

   setup pass   before: worst slack max +0.28 ns, min -0.10 ns (flow reading)
                axi_clk worst transfer offset 0.287 ns routed, 0.295 ns after tuning
                predicted +0.279 ns at g_feed[2].u_feed/emit_byte[2]; extracted +0.270 ns
   hold pass    353 hold endpoints, 348 hold buffers (RSZ-0032), 683 nets touched
                predicted setup +0.270 ns, extracted +0.141 ns (same endpoint)
                predicted hold +0.100 ns, extracted +0.052 ns (u_pbuf0/u_macro/A_DIN[10])

The hold pass took 0.13 ns from the symbol feed's ``emit_byte`` paths in
``g_feed[2]``, which its predictions did not show; the other touched nets
came within a mean of -0.019 ns (eco_report.tcl).

Sign-off's checks on the finished block:

.. code-block:: text

   slack        setup +0.14136 ns, hold +0.05244 ns; failed only on the pending row
                qam_bank:slack, under which nothing fails
   parasitics   FAIL: 203 of 30921 loaded nets have no or partial parasitics:
                quad_output6402, quad_output6403, ... at all three corners
   clocks       FAIL port_skew/func/slow_1p08V_125C/core_clk: 0.58952 ns (at most 0.5),
                u_core_reset/stage[0] at 4.402 ns, mean 3.812 ns; 2 of 5 port registers over
   routing, antenna, placement, electrical, sdc, constrained, exceptions: pass

And the project's clock tree check (flat, with the routed quad of
make-signoff-5):

.. code-block:: text

   session                   sinks      min     mean      max     skew
   func_slow_1p08V_125C      16712   3.7492   4.0236   4.7264   0.9772
   func_typ_1p20V_25C        16712   2.3565   2.5453   2.9401   0.5836
   func_fast_1p32V_m40C      16712   1.5745   1.7069   1.9495   0.3750
   quad pins (slow)          1.550, 1.638, 1.562, 1.621 ns; inside 2.280 to 2.476 ns
   top sinks (slow)          3.749 to 4.726 ns, mean 4.003 ns
   AXI pairs (slow)          axi_clk 4.230 ns, core_clk partners 4.521 ns, offsets 0.279 to 0.315 ns

Three causes, each read on this block:

* **Partly annotated nets.** The repair's quad output buffers were
  inserted with one name for the buffer and its net. ``insert_buffer``
  numbers both from one count, so buffer ``quad_output6402`` and the next
  call's net ``quad_output6402`` coincide, and sign-off's reader left all
  but one of those nets partly annotated. With the 204 buffers renamed in
  a copy of the finished database (``quad_output_buffer``) and nothing
  else changed, sign-off's parasitics check passed at every corner.
* **The AXI partners and the core reset.** Kept on the leaves that the
  tree builder gave them, the register file's 32 interface registers came
  0.5 ns after the top's mean, and the AXI delay could not bring every
  pair within 0.3 ns at the slow corner while the fast corner stayed
  centred. The core reset synchronizer's second stage, whose output
  crosses into the AXI front end, is one of the partners that the flow
  finds, so its leaf, with the first stage and ``u_registers/reset_done``,
  was never moved either, and the first stage came 0.59 ns after the
  other core port registers. At the tree stage the partners sat at 4.15
  to 4.17 ns against the balance's goal of 3.84 ns.
* **The CHAN_CFG gates 8 to 11.** They hang on one net of the tree
  builder's gate tree (``clknet_leaf_8_core_clk``) and came out last, at
  4.66 ns in a plain routed reading, 0.66 ns after the top's mean; at the
  tree stage they were 0.65 ns late. The balance found no tap within
  400 um: the nearest tap in time is on the root's delay line, about
  800 um away.

A ``make signoff`` of commit 1bfeb56 (dev13's flow, with the pending row
for the block's setup removed) had been started; it was stopped in the
route ECO's hold pass once dev13 had shown these three misses.

dev14: commit 2294984, the AXI partners' own subtree
----------------------------------------------------

dev14 is dev13's global placement with the placement repair run again
(the quad output buffers now named ``quad_output_buffer``, their nets
``quad_output``), and the tree, global route, detailed route, route ECO
and finish of commit 2294984. Before the balance, the AXI front end's
partners, found as the core registers at the ends of the worst timed path
into each endpoint between ``axi_clk`` and ``core_clk`` (33 registers:
the register file's 32 interface registers and the core reset
synchronizer's second stage), were cut from their leaves and put on five
leaves of their own behind one root buffer, which the balance then moved
as one group.

.. code-block:: text

   tree stage     33 AXI partners on 5 leaves, root moved by the balance
                  register file's partners at 3.91 ns by estimate (goal 3.838 ns; dev13 4.15 to 4.17 ns)
                  worst AXI transfer offset 0.100 ns balanced, 0.209 ns after the repair
                  core reset synchronizer at 4.00 and 4.02 ns (dev13 4.24 ns)
                  setup +0.72 ns, hold +0.03 ns (placement estimates, repair margins 0.3 and 0.04 ns)
   global route   78 buffers in the repair on the guides, worst slack +0.041 ns in its own
                  reading at the end, no overflow
   first route    no violation
   ECO setup pass routed AXI offset 0.408 ns, 0.320 ns after tuning; quad pins from 1.23 to 1.34 ns
                  brought to 1.54 to 1.62 ns (goal 1.582 ns) with 2 to 4 buf_8 each;
                  extracted after it: setup +1.022 ns (predicted +1.021), hold -0.143 ns (predicted -0.147)
   ECO hold pass  619 hold endpoints; extracted after it: setup +0.296 ns (predicted +0.431),
                  hold +0.064 ns (predicted +0.091); 1,198 nets touched, no violation after the route

The hold repair stalled for about 300 iterations at
``u_packet_writer/upper[8]`` at -0.100 ns in its own reading, the margin of
0.1 ns in full, while the extraction afterwards read hold +0.064 ns over the
block. The setup prediction of the hold pass missed by 0.135 ns, as in
dev13, on the paths whose nets the hold buffers lengthened.

Sign-off's checks on the finished block (the same subset as dev13):

.. code-block:: text

   figures: setup_slack_ns=0.29641 hold_slack_ns=0.063715 cell_area_um2=5.5361e+05
            wire_length_um=2.7649e+06
   placement, antenna, parasitics, electrical, slack, corners, routing, constrained,
   clocks, exceptions, sdc: all pass (11 of 11)

The parasitics check passes with the renamed buffers, and the clocks check
passes with the core reset's first stage now moved by the balance. The
project's clock tree check:

.. code-block:: text

   session                   sinks      min     mean      max     skew
   func_slow_1p08V_125C      16712   3.8152   4.0769   4.8519   1.0367
   func_typ_1p20V_25C        16712   2.4235   2.6165   3.0321   0.6086
   func_fast_1p32V_m40C      16712   1.6433   1.7666   2.0225   0.3792
   quad pins (slow)          1.722, 1.624, 1.684, 1.707 ns
   AXI pairs                 -0.215 to +0.212 ns (slow), -0.154 to +0.101 (typ), -0.111 to +0.047 (fast)

The AXI pairs now pass. The skew fails on the CHAN_CFG gates 8 to 11,
whose 20 registers come last, about 0.3 ns after every other top register
(4.78 ns in a plain routed reading without derates, against 4.49 ns for the
next). The balance still found no tap for them within 400 um.

The project's flat timing check on dev14 (both netlists, the quads from
make-signoff-5) passes: setup +0.2964 ns at the slow corner in mode func,
hold +0.0176 ns at the fast corner, and the shift mode passes at both
corners.

dev15 to dev17: the AXI partners on every path, and taps in 800 um
-------------------------------------------------------------------

Two more causes were read on dev14's tree stage, and dev15 to dev17 ran
the tree again on dev14's placement:

* With the worst path of each endpoint alone, which core register counts
  as a partner follows the clock arrivals of the moment. Every path between
  the two clocks (``-endpoint_path_count 1000 -unique_paths_to_endpoint``)
  gives 53 core registers, among them 17 read data registers and the read
  and write responses, which came about 0.3 ns after the gathered partners and
  alone set the AXI centring's worst offset (0.374 ns by estimate, dev16).
  The core reset synchronizer's second stage stands 1 mm south of the
  others, so a leaf of its own at the end of that wire was 0.27 ns late;
  a partner more than 300 um from the others' median now keeps its leaf,
  and only gathered partners keep their group from moving.
* The nearest tap in time for the ``CHAN_CFG`` gates 8 to 11 lies on a
  delay line about 800 um away. A group more than 0.2 ns off with no tap
  within 400 um now looks within 800 um.

dev15 and dev16 were stopped at the tree stage once these were read.
dev17 was routed and finished with both, the far taps hung straight on
their tap nets:

.. code-block:: text

   tree stage     52 partners on 7 leaves (u_core_reset/stage[1] left on its leaf)
                  worst AXI offset 0.087 ns balanced, 0.164 ns repaired
   ECO            routed AXI offset 0.141 ns; quad pins brought to 1.53 to 1.61 ns
   sign-off       11 of 11 checks pass: setup +0.77961 ns, hold +0.061826 ns
   clock tree     skew 1.2511 ns slow (0.6916 typ, 0.4083 fast), top sinks 3.568 to 4.819 ns;
                  AXI pairs 0.153 to 0.247 ns (slow), which pass

The ``CHAN_CFG`` gates 8 to 11 came 0.6 ns earlier than in dev14 (4.07 to
4.19 ns in a plain routed reading), but 66 free registers of the packet
writer and the FIFO reader came out up to 4.82 ns. They hang below tree
nets that had taken a far group's wire: a far tap's 800 um of wire on the
tap net itself delays every other load of that net, and the balance's undo
rule only looks at the moved group. At the tree stage the latest free
registers had already moved from 4.16 ns (dev14) to 4.34 ns (dev15, the
packet writer's).

dev18 and dev19: far taps behind their own buffer (commit e95df94)
------------------------------------------------------------------

A far tap now drives the long wire through a buf_8 of its own beside the
tap's driver (``clock_reach_N``), which the estimate counts at 0.1 ns, and
an undone move takes the buffer out again. The first runs stopped after
the balance with EST-0104: the supplies of the new buffers were connected
after the last estimate; they are now connected before it. dev18 ran the
tree on dev14's placement, dev19 the whole block from synthesis with the
placement repair of commit 203d287 (``test_mode`` repaired free of its case
analysis: the pin now drives a buf_8 wire buffer and a fanout buffer).
At the tree stage, by estimate, the top's registers at the slow corner:

.. code-block:: text

   run     top registers        feed gate       free leaves     event counters  CHAN_CFG        far taps  AXI offset
   dev14   3.644 to 4.500 ns    3.743 to 4.021  3.721 to 4.157  3.644 to 3.936  3.678 to 4.500  -         0.100 / 0.209
   dev18   3.645 to 4.041 ns    3.743 to 4.021  3.668 to 4.041  3.645 to 3.936  3.697 to 3.985  25        0.066 / 0.122
   dev19   3.644 to 4.064 ns    3.746 to 3.978  3.685 to 4.064  3.685 to 4.005  3.644 to 3.947  29        0.014 / 0.089

   (AXI offset: worst transfer offset after the balance / after the repair at the tree stage)

With the quads' registers at about 3.81 to 4.08 ns by the same estimate,
the flat spread at the tree stage is about 0.44 ns in dev18 and dev19,
against about 0.86 ns in dev14, whose routed skew was 1.04 ns. Setup and
hold after the tree stage's repair are +0.87 and +0.03 ns (dev18) and +0.36
and +0.01 ns (dev19); both global routes ended without overflow. Neither
run had finished its detailed route and ECO when this record was written,
so neither has a routed figure here.

Routed afterwards (added once they finished):

.. code-block:: text

   dev18   route ECO on its own extraction: top core_clk sinks up to 4.184 ns (dev14 4.621 ns,
           make-signoff-7 4.717 ns, same reading); AXI offset 0.040 ns routed, 0.122 ns tuned;
           after the hold pass setup +0.505 ns, hold +0.009 ns (predicted +0.715 and +0.100 ns)
   dev19   sign-off's layout and timing checks: setup +0.82189 ns, hold +0.081903 ns;
           electrical passes (test_mode buffered), clocks passes (core port skew within 0.5 ns);
           parasitics FAILS: 28 nets partly annotated, clock_reach_0 ... (the far taps'
           buffers and nets had one name, the fault of dev13's quad output buffers)
           clock tree check: skew 0.7026 ns slow (0.3975 typical, 0.2578 fast), top sinks
           3.703 to 4.406 ns, quad pins 1.664 to 1.756 ns, AXI pairs -0.086 to -0.049 ns;
           flat timing setup +0.3808 ns, hold +0.0176 ns; both checks fail on the 28 partly
           annotated nets

dev19's skew and AXI figures meet their limits, but they are read with 28
far-tap nets partly annotated, so they are not a pass; the buffers now take
their own names (commit 5b09018), which has not been run. dev18's own
extraction read hold +0.009 ns after the ECO's hold pass, short of its
0.1 ns margin; its sign-off checks had not finished when this was added.

dev20: the release commit's flow at six threads (654b44e, then 27cadee)
------------------------------------------------------------------------

dev20 ran the block from synthesis at commit 654b44e (the flow of e95df94
with the far-tap buffers named ``clock_reach_buffer_N``, commit 5b09018)
with six threads, the thread count of ``make signoff``, on the quad of
make-signoff-7, beside the release run started from the same commit. At
the tree stage the top's registers spanned 3.659 to 4.008 ns at the slow
corner by estimate (goal 3.834 ns, 29 far taps kept), the AXI transfer
offset was 0.014 ns, and setup and hold after the tree's repair were
+0.36 and +0.01 ns.

Sign-off's layout and timing checks (corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, routing, antenna, placement)
then passed, parasitics included, except antenna:

.. code-block:: text

   FAIL antenna  stage_data[32] on Metal2 at u_pbuf0/hold7226/A (ratio 214.84, at most 200.00)

The net is a hold buffer's input on a scan data path that the route ECO's
hold pass had lengthened. The ECO's antenna loop repairs and routes while
``repair_antennas`` returns true, at most three times; that return is true
also after "Found 0 antenna violations" (its setup pass routed twice more
with nothing to repair), and in the hold pass the three rounds found 17,
2 and 1 violations and the last diode did not clear the net. The release
run of 654b44e was stopped in its block's first detailed route, since at
a fixed thread count it repeats dev20.

Commit 27cadee keeps the three rounds and adds up to three more while
``check_antennas`` counts a violating net, with the 30% ratio margin of
the global route's repair. dev20b ran dev20's hold pass again with it and
the rest of the flow from there: two more rounds (one diode each) left no
violation, and sign-off's checks read:

.. code-block:: text

   dev20b  sign-off's layout and timing checks: all 11 pass; setup +0.86753 ns (slow, func),
           hold +0.035469 ns (fast, u_packet_writer/stage_data[7] to u_pbuf1 A_DIN[7])
           route ECO hold pass: predicted setup +0.953 ns and hold +0.100 ns,
           extracted +0.868 and +0.035 ns
           clock tree check: PASS, skew 0.5584 ns slow (0.2943 typical, 0.2150 fast),
           top sinks 3.846 to 4.404 ns, quad pins 1.743 to 1.765 ns,
           AXI pairs +0.038 to +0.075 ns slow
           flat timing: PASS, setup +0.3808 ns, hold +0.0176 ns

The tree thus meets the flat skew limit on the routed block for the first
time in a run of the release flow, with 0.24 ns of room, and the AXI pairs
are within 0.08 ns against 0.3 ns. The release run was started again from
27cadee.
