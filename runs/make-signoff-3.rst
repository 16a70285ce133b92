make signoff, third end-to-end run
==================================

``make signoff FLOW_CORES=6 JOBS=4`` ran in a clean clone of commit 87632a1
with an empty build folder, from 17:18. The quad went to GDS and its routed
views in 40 minutes, and its sign-off ran beside the block's flow. The run
did not go through in one piece, and two block-only commits were taken into
the clone on the way:

* 158bbe8 (the flow's reading of the block SDC leaves out the test
  controls' own pin paths) was pulled at 18:07, after the block's synthesis
  and floorplan had copied the old SDC forward. The tree step reads the SDC
  file itself, so the new reading took effect from the tree on. Placement
  repair ran on the old reading.
* The block's global route then stopped with GRT-0116 in the incremental
  route after the guide repair, which had inserted 109 buffers (the first
  global route had ended with no overflow). ef9bac7 leaves that repair out,
  since the route ECO repairs on extracted wires, and the block was resumed
  with ``make bank-final BANK_CORES=8`` from its tree-step database, followed
  by ``signoff run signoff/qam_bank.toml --record``, the own checks and the
  summary, run one by one in the same clone.

Neither commit touches a quad input, so the quad's results are those of the
whole run. The block's placement is 87632a1's, its tree step ran with
158bbe8's SDC, and its routing with ef9bac7.

The resumed block route then stopped as well: the detailed router crashed
(signal 11, in pin access) during the route ECO's second route. The block
of this run therefore has no GDS and no sign-off run, and the own checks,
which read the block's sign-off outputs, were not run.

qam_quad
--------

.. code-block:: text

   SIGNOFF PASS qam_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.38077 hold_slack_ns=0.01755 synth_cells=24413 cell_area_um2=4.5333e+05
            die_area_um2=2.9812e+06 power_mw=39.634 bench_pairs_per_kcycle=1000

The quad's hold miss of make-signoff-2 (-0.030 ns at a bank data pin) is
closed by the route ECO's hold repair on the second route's guides: the
worst hold is now +0.018 ns at the fast corner. The figures equal those of
the earlier run qam_quad-final-3 on the same quad flow, so the quad flow
repeats exactly at six threads. Mutants, coverage, DRC, LVS, gate-level
simulation and crossings all pass.

qam_bank
--------

Placement (old SDC reading), 87632a1:

.. code-block:: text

   repair: 80 configuration nets given a buf_8 at their driver

Tree step (estimates, slow corner):

.. code-block:: text

   clock: clknet_0_axi_clk split from 16 loads into 2 groups
   clock: 6 tree buffers sized up for slew
   clock: 13 gated branches moved up the tree
   clock repaired core_clk slow: 3622 sinks, insertion 1.348 to 4.484 ns
   clock repaired axi_clk: worst transfer offset 0.195 ns

The global route without the guide repair ended with no overflow. After
the first detailed route the ECO extracted the block:

.. code-block:: text

   eco: before
   worst slack max -13.68
   worst slack min -1.10
   clock routed core_clk slow: u_quad0 at 1.376 ns
   clock routed core_clk slow: u_quad1 at 1.300 ns
   clock routed core_clk slow: u_quad2 at 3.396 ns
   clock routed core_clk slow: u_quad3 at 1.444 ns
   clock routed axi_clk: worst transfer offset 0.572 ns
   clock tuned axi_clk: worst transfer offset 0.124 ns
   eco: 1168 nets touched, 695 routed wires taken out
   Signal 11 received ... drt::FlexPA::genInstRowPattern

``u_quad2``'s clock pin came out 1.8 ns later than the tree step's
estimate (1.58 ns), and the other three quads' pins stayed near theirs. A
quad clock pin that late makes every path into and out of that quad wrong
by the same amount, which is where the -13.68 ns and the hold misses at
``u_quad2``'s sample pins come from. The net from the tree to that pin has
not been looked at yet. The AXI tuning worked as on the trial block (0.572
to 0.124 ns). Setup repair ended at -3.46 ns and hold repair at -0.67 ns,
both on ``u_quad2``'s paths. The crash came in the detailed router's pin
access for the second route, with more than twice the touched nets of the
trial block (1,168 against 493) and with the incremental route allowed to
leave overflow.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - make-signoff-2
     - make-signoff-3
   * - qam_quad verdict
     - OPEN, hold -0.030 ns
     - PASS, hold +0.018 ns, setup +0.381 ns
   * - qam_bank verdict
     - FAIL (setup -0.126 ns, hold -0.022 ns, two nets over 300 fF, AXI root fanout 16)
     - no GDS: the route ECO's second route crashed
   * - AXI transfer offset, worst
     - 0.517 ns (clock tree check)
     - 0.124 ns in the ECO's own reading, not checked
   * - own checks
     - flat timing, clock tree and idle power fail
     - not run

Next
----

* The clock to ``u_quad2``'s pin. A look at the global route database
  (``estimate_parasitics -global_routing``) after the run shows the tree
  builder put each quad pin on a leaf net with other sinks far away:
  ``u_quad2/core_clk`` hangs on ``clknet_leaf_9_core_clk``, a buf_8 at
  (2,143, 1,130) with 0.49 pF of wire, and ``u_quad1`` and ``u_quad3`` share
  a buf_16 leaf with 0.57 pF. The slew sizing step works on the placement
  estimate, which did not see that load. Each quad pin needs a driver of its
  own beside the pin, fed from the trunk, which is the plan's structure.
* The global route repair's incremental route (GRT-0116) and the ECO's
  second route (a crash) both stopped on this block, and the trial block,
  with the placement of make-signoff-2, passed both. Try the guide repair
  again with the ``u_quad2`` clock mended, and the ECO with fewer touched
  nets.
