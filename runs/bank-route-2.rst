bank-route-2: quad clock branches, tree nets without the spacing rule, and the route ECO in a session of its own
===============================================================================================================

Development runs of the block's flow at commit 3d30e46 (the flow changes
were tried in a copy of make-signoff-3's checkout before that commit), from
make-signoff-3's placed block and quad views. The tree and the global route
ran at eight threads; the placement that a rerun rebuilt at eight threads
gave the same global route wire length to the micron (3,341,944 um). None of
these runs is a sign-off of the block.

Quad clock pins
---------------

In make-signoff-3 ``u_quad2``'s clock pin came out at 3.40 ns at the slow
corner after routing, against 1.58 ns estimated after the tree. The tree
builder had hung it on ``clknet_leaf_9_core_clk``, a buf_8 with 0.49 pF of
routed wire, and ``u_quad1`` and ``u_quad3`` on one buf_16 leaf. Each quad pin
now leaves its leaf after the tree and gets a branch of three buf_16 stages
from the tree's root (flow/qam_bank/clock_tree.tcl, ``build_quad_branches``).

A first try put the middle stage where the spine's centre line meets the
pin's row. That row runs through a packet buffer, so the stage was
legalized elsewhere and the branch crossed the memory, where only TopMetal1
runs upright. The first global route's report after five rounds then named
the two new branch nets and the port's root wire in 141 of 144 overflowing
routing cells (another tree net in the other three), and the rerouting sent signal nets on long detours: the
guides gave ``net6417`` (``u_registers`` to ``u_quad3/cfg_enable[1]``) a path
east along the mid channel to the block's east edge, down it, west along the
south edge and back, 0.90 pF and 15.3 ns of wire delay, and the worst setup
slack on the guides was -8.74 ns. The same report in make-signoff-3 had 29
of 51 cells on two tree nets crossing a memory.

The branch now goes round the memory: its middle stage stands at the mouth
of the 28 um channel between memory and quad, 15 um clear of the memory's
edge, and its last stage beside the pin in the channel. The tree's nets lose
the builder's double-spacing rule before global routing.

.. code-block:: text

   clock: u_quad0 on its own branch with 0 delay cells, ... from the tree's mean of 1.505 ns
   clock: u_quad2 on its own branch with 0 delay cells, 0.017 ns from the tree's mean of 1.505 ns
   clock: u_quad3 on its own branch with 0 delay cells, 0.029 ns from the tree's mean of 1.505 ns
   grt: non-default rule taken off 179 clock nets

.. list-table::
   :header-rows: 1

   * - global route
     - first try, branches across the memory
     - branches round the memory, no spacing rule
   * - rerouting rounds
     - 30 of 30
     - 11
   * - wire length
     - 3.68 m
     - 3.34 m
   * - worst setup slack on the guides (slow)
     - -8.74 ns
     - -1.00 ns
   * - quad clock pins on the guides (slow)
     - 1.27 to 1.39 ns
     - 2.12 to 2.23 ns

After the first detailed route, the route ECO's own extraction read:

.. code-block:: text

   eco: before
   worst slack max -0.54
   worst slack min -0.10
   tns max -1.97
   clock routed core_clk slow: u_quad0 at 1.311 ns
   clock routed core_clk slow: u_quad1 at 1.328 ns
   clock routed core_clk slow: u_quad2 at 1.385 ns
   clock routed core_clk slow: u_quad3 at 1.331 ns
   clock routed axi_clk: worst transfer offset 0.417 ns
   clock tuned axi_clk: worst transfer offset 0.172 ns

The four quad pins now lie within 0.08 ns of each other after routing,
against 2.1 ns in make-signoff-3.

Route ECO
---------

Run in the first route's session (``POST_DETAIL_ROUTE_TCL``), the ECO
touched 664 nets, and the second detailed route stopped with signal 11 in
``drt::FlexPA::genInstRowPattern``, as in make-signoff-3 with 1,168 nets.
The ECO is now a stage of its own (flow/qam_bank/route_eco.tcl, run by
bank-route in flow/bank.mk): it loads the first route's database in a fresh
session and extracts it in another, so that extraction does not take the
router's minimum-area patches off the wires that the incremental route
keeps. From the same database it touched the same 664 nets, and the
incremental route converged:

.. code-block:: text

   RSZ-0038 Inserted 62 buffers in 67 nets        (repair_design: 27 slew, 6 fanout, 48 capacitance)
   RSZ-0062 Unable to repair all setup violations (-0.230 ns at u_quad0/rst_n, 4 endpoints)
   RSZ-0032 Inserted 240 hold buffers             (hold -0.098 to +0.100 ns)
   eco: 664 nets touched, 360 routed wires taken out
   DRT-0199 Number of violations = 0.
   GRT-0012 Found 0 antenna violations.

The setup repair left the four paths from ``core_rst_n`` through the reset
synchronizer's test bypass into the quads' ``rst_n`` at -0.23 ns in the
flow's reading, where ``test_mode`` is free. Sign-off holds ``test_mode``
constant in both modes.

Sign-off timing of the routed block
-----------------------------------

The block went on to GDS (``make bank-final``), and ``signoff run
signoff/qam_bank.toml --only timing`` read it:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        38 of 42 items passed
           fail hold/func/fast_1p32V_m40C: -0.066928 ns (at least 0),
             u_registers/read_data[6]$_SDFFE_PN0P_/Q to g_feed[1].u_feed/word[132]$_DFFE_PP_/SCD;
             3 of 9023 endpoints miss, by 0.1527 ns in all
           (and -0.020 ns at the typical corner, the same path, in both modes)
   PASS  corners      12 of 12 items passed
   FAIL  clocks       20 of 22 items passed
           fail slew/func/typ_1p20V_25C: 168.62 ps (at most 150), u_packet_writer/stage_keep$_DFF_PN0_/CLK
   PASS  constrained, exceptions, sdc
   figures: setup_slack_ns=0.15619 hold_slack_ns=-0.06693

Setup passes (+0.156 ns) and the electrical check passes, where make-signoff-2
missed both. Two causes were found for the rest:

* Hold. The same path on the first route, extracted as the ECO extracts it,
  reads +0.233 ns: ``read_data[6]/Q`` then drove a long net (0.379 ns). The
  ECO's ``repair_design`` split that net, and the hold repair that followed
  in the same pass still read the whole net's first-route parasitics, so it
  saw the scan input late. Once routed, the scan input hangs on a short net
  and the path misses by 0.067 ns. The ECO now runs in two passes, each in
  a session of its own: slew, capacitance and setup first, then hold alone
  on the first pass's routed and extracted wires.
* Clock slew. ``clknet_4_1_0_core_clk_regs``, a buf_16 tree net, runs 1.26 mm
  to a leaf buffer across a packet buffer (0.36 pF of routed wire) and also
  clocks two registers directly. The slew sizing after the tree reads the
  placement estimate, which passed it. Registers on a tree net whose loads
  span more than 400 um now go behind a buf_8 of their own.

Two-pass ECO
------------

The flow after make-signoff-4 was run on the same placed block from the
tree step on, at eight threads: registers on tree nets spanning more than
400 um behind a buffer of their own (nine nets, among them
the two of ``clknet_4_1_0_core_clk_regs``), then the first route, then the
ECO in two passes, each in a session of its own.

.. code-block:: text

   clock: 9 long tree nets with registers split
   pass setup: eco: 166 nets touched, 115 routed wires taken out     DRT: 0 violations
   pass hold:  eco: before  worst slack max -0.26  min -0.25          (flow reading, test controls free)
               repair_timing -hold: final +0.097 ns, RSZ-0064 (not all within margin)
               eco: 510 nets touched, 0 routed wires taken out       DRT: 0 violations

``signoff run signoff/qam_bank.toml --only timing,routing`` on its GDS:

.. code-block:: text

   PASS  parasitics, electrical, corners, routing, constrained, clocks, exceptions, sdc
   FAIL  slack  setup/func/slow_1p08V_125C: -0.02114 ns, u_fifo_reader/entry[37]$_DFFE_PP_/Q to
                  u_packet_writer/stage_data[45]$_DFFE_PP_/D; 2 of 9036 endpoints miss, by 0.03449 ns in all
   figures: setup_slack_ns=-0.02114 hold_slack_ns=0.058384

Hold now passes (+0.058 ns) and so do the clock pins' slew and the routing
check. Setup misses by 0.021 ns on two endpoints of the TS FIFO to packet
writer path that missed in make-signoff-2; the one-pass ECO of
make-signoff-4 had it at +0.156 ns. A second run with ``-setup_margin 0.1``
on the hold repair gave the same figures to the digit, so the hold buffers
are not what took the margin; the cause is not yet read. The hold pass
reports no routed wires taken out on the 510 nets it touched, where the
setup pass took out 115 of 166; the routing check passes on the result,
but why those nets had no wires when the hold pass looked is not
understood. No ``make signoff`` has run this flow.
