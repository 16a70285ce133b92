make signoff, seventh end-to-end run (release 1.1 attempt)
==========================================================

``make signoff`` (``FLOW_CORES=6``, ``JOBS=4``) ran in a clean clone of
commit 2294984 with an empty build folder, from 19:59, in one piece, with
both ``--release`` runs, ``make views`` and a ``--seed 11`` mutant draw of
each level beside it in the same clone. It was meant as the release run of
release 1.1. The block fails it, so no release 1.1 is cut from it; its
figures stand as the latest run of ``make signoff``.

make-signoff-6, the same command on commit 1bfeb56, had been started first
and was stopped in the block's route ECO once development run dev13 (run
bank-tree-2), routed from the same flow, had shown three misses that this
run's commit addresses.

Verdicts
--------

.. code-block:: text

   make signoff    qam_quad   SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   --release       qam_quad   SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults
   --release       qam_bank   SIGNOFF FAIL: 28 passed; failed: clocks, electrical, record;
                              not applicable: frozen, rebuilt, faults

   qam_quad figures: setup_slack_ns=0.38077 hold_slack_ns=0.01755 synth_cells=24413 power_mw=39.634
   qam_bank figures: setup_slack_ns=0.63956 hold_slack_ns=0.05996 synth_cells=22752
                     cell_area_um2=5.5448e+05 wire_length_um=2.7475e+06 power_mw=189.16

The quad repeats make-signoff-5's figures to the digit. The block's
release run fails on three checks:

.. code-block:: text

   FAIL electrical  slew/func/slow_1p08V_125C: 58 pins over; worst quad_diode_93/A 4.476 ns
                    (at most 2.507), u_axi_reset/_4_/A 4.473 ns (likewise at the typical
                    and fast corners and in mode shift)
   FAIL clocks      port_skew/func/slow_1p08V_125C/core_clk: 0.52497 ns (at most 0.5),
                    u_core_reset/stage[0] at 4.397 ns, mean 3.872 ns; 1 of 5 port registers over
   FAIL record      setup_slack_ns: 0.63956, recorded as -0.006992 (within 0.194);
                    excepted_endpoints: 222, recorded as 214

Setup (+0.640 ns) and hold (+0.060 ns) pass at every corner in both modes,
as do DRC, LVS, routing, antennas, parasitics, the grid, IR, power,
equivalence, gate-level simulation, crossings, coverage, the bench and
mutants.

* **electrical**: every pin over the limit is on ``test_mode``. The
  flow's reading of the constraints holds ``test_mode`` low (run
  bank-tree-1), and under that case analysis the resizer neither buffers
  the port nor repairs its net, so the pin drove its 63 loads, the four
  quads in the corners and the clock gates' test enables in the spine,
  directly. The development runs dev10 to dev14 had not shown this: their
  placements started from a floorplan whose copy of the constraints was
  older than the case analysis, and there the port had its buffer. The
  block model's largest differences from the routed block sit on the same
  pin (``make views``: setup +0.580 ns, hold -0.560 ns at the slow
  corner).
* **clocks**: the core reset synchronizer's first stage shares a leaf with
  its second stage, which the flow counts among the AXI front end's
  partners, so the balance never moved that leaf, and it comes 0.525 ns
  after the mean of the core port registers. dev14, which ran this commit's
  flow from legalization on dev13's global placement, had it within the
  limit.
* **record**: ``runs/signoff.csv`` of the commit holds make-signoff-5's
  figures. The release run compares the figures with it, so the file has
  to come from the release's own ``make signoff`` before the release run
  reads it.

The quad's own sign-off and both release runs read the same databases.
The block's ``make signoff`` verdict is FAIL on clocks and electrical, with
record not applicable there ("figures were written, not compared").

Own checks
----------

.. code-block:: text

   own flat_timing  PASS   setup +0.3808 ns (func, slow), hold +0.0176 ns (fast); shift passes
   own clock_tree   FAIL   skew 1.5135 ns over 0.8 (slow), 0.9120 typical, 0.5742 fast;
                           top sinks 3.439 to 4.953 ns, quad pins 1.626 to 1.716 ns, inside 2.280 to 2.477 ns;
                           axi_clk offset 0.3349 ns over 0.3 (slow; -0.2988 to +0.3349 ns)
   own idle-power   PASS   10.97% (18.534 against 168.893 mW of standard cells, typical)
   own em           PASS   worst ratio 0.1740
   own ir_split     PASS   quad 0.078%, top 0.043%, sum 0.119%
   own outline      PASS   utilization 51.92%, aspect 1.5001
   own scan-shift   PASS   24 chains
   own four-state   PASS
   own reference    PASS   the same 16 checksums from RTL, both IHP netlists and the sky130 netlist

The flat skew is wider than in any development run of the same flow
(dev14: 1.037 ns), with the top's registers over 1.5 ns; the tree that the
balance builds moves with the placement, and this placement comes from the
block's first synthesis and floorplan with the present constraints, at six
threads. A plain routed reading of the top's register clock pins (sign-off's
slow extraction, no derates) gives the ends: the ``CHAN_CFG`` gates 9 and
11 last at 4.90 ns, gate 10 first at 3.39 ns, and 107 free registers after
4.5 ns (mean of the free registers 4.32 ns, against 3.76 to 4.01 ns for the
gated groups).

Views
-----

``make views`` ended with exit status 0 and read every view back. Its
comparison of each timing model with its routed level:

.. code-block:: text

   qam_quad  within 0.014 ns at every port and corner (setup +0.014 ns slow at test_mode)
   qam_bank  clock to output within 0.045 ns; setup and hold within 0.06 ns except
             test_mode: setup +0.580 ns slow (+0.420 typical, +0.261 fast),
             hold -0.560 ns slow (-0.373 typical, -0.241 fast)

The block model's difference at ``test_mode`` comes with its unbuffered net
(electrical above).

Mutant review draws
-------------------

One draw with ``--seed 11`` on each level, at this commit, as information;
nothing was changed for it:

.. code-block:: text

   qam_quad  26 of 30 (1 proved equivalent), 16 of 20 in control logic: PASS
   qam_bank  26 of 30 (1 proved equivalent, 1 set aside), 20 of 20 in control logic: PASS

Survivors: in the quad, rounding limit, an interleaver bank's write enable,
one sample product term and one coder chunk end (all), and the framer's
coverage, the interleaver's clearing, and the symbol fetch's and trellis
mapper's unreset registers (control); in the block, an interleaver step
word and a symbol FIFO pointer without reset, the AXI write-finish
condition, and the event counters' ``reset_done`` inverted in one gate's
enable. They are weaknesses of the benches, listed here; by the draw's
purpose no test was changed for them.

Not run
-------

* The kit's extra DRC rules and the density check at the block, which the
  release run leaves out at this size.
* No flat DRC or LVS of the block with the quads and memories drawn in.
* make-signoff-6 was stopped and left no verdict.
