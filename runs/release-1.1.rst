Release 1.1
===========

Release 1.1 is commit f696945. Both levels are signed off: ``qam_quad``
and ``qam_bank`` give SIGNOFF PASS with and without ``--release``, and
every own check of the project passes. f696945 is commit 27cadee, from
which the run below was made, with ``runs/signoff.csv`` as that run's
``make signoff`` wrote it.

Commands
--------

In a clean clone of 27cadee with an empty build folder. ``make signoff``
ran from 01:33 to 04:11 (2 h 38 min), with exit status 0:

.. code-block:: text

   make signoff FLOW_CORES=6 JOBS=4
   # once the quad's recorded sign-off had ended:
   signoff run signoff/qam_quad.toml --release -j 3 --out build/signoff/qam_quad.release
   signoff run signoff/qam_quad.toml --only mutants --seed 12 -j 3 --out build/signoff/qam_quad.seed12
   # once the block's recorded sign-off had ended, beside make signoff's own checks:
   signoff run signoff/qam_bank.toml --release -j 3 --out build/signoff/qam_bank.release
   signoff run signoff/qam_bank.toml --only mutants --seed 12 -j 3 --out build/signoff/qam_bank.seed12
   make views

Each level's release run started once that level's ``signoff run
--record`` inside ``make signoff`` had written its figures to
``runs/signoff.csv``, so the release runs compared against the file that
f696945 commits. All runs read the same databases. A first release run of
commit 654b44e, started at 00:13, was stopped at 01:30 in its block's first
detailed route: development run dev20, the same flow at the same thread
count, had shown one antenna violation after the route ECO, which 27cadee
mends (run bank-tree-2).

Verdicts
--------

.. code-block:: text

   make signoff    qam_quad   SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   qam_bank   SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, faults, record
   --release       qam_quad   SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   qam_bank   SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults

   qam_quad figures: setup_slack_ns=0.38077 hold_slack_ns=0.01755 synth_cells=24413 power_mw=39.634
                     cell_area_um2=4.5333e+05 wire_length_um=1.6033e+06
   qam_bank figures: setup_slack_ns=0.86753 hold_slack_ns=0.035469 synth_cells=22752 power_mw=189.83
                     cell_area_um2=5.5415e+05 wire_length_um=2.7708e+06

The quad repeats make-signoff-5's and make-signoff-7's figures to the
digit. The block, against make-signoff-7:

.. code-block:: text

   figure                                  make-signoff-7     release 1.1
   setup, slow corner (func)               +0.640 ns          +0.868 ns
   hold, fast corner                       +0.060 ns          +0.035 ns
   test_mode slew, slow corner             4.476 ns (FAIL)    buffered, worst pin in the block 0.164 ns
   core port skew, slow corner             0.525 ns (FAIL)    0.060 ns
   antenna                                 pass               pass (two more rounds in the ECO's hold pass)
   flat core_clk skew, slow corner         1.5135 ns (FAIL)   0.5584 ns
   AXI pairs, slow corner                  -0.299 to +0.335   +0.038 to +0.075 ns
   power, workload (typical)               189.16 mW          189.83 mW
   mutants                                 27/30, 19/20       27/30, 19/20

The block's worst setup path lies inside a symbol feed
(``g_feed[2].u_feed/slot[1]`` to ``emit_byte[2]``), its worst hold at a
packet buffer's data pin (``u_packet_writer/stage_data[7]`` to ``u_pbuf1``
``A_DIN[7]``, fast corner). In the release run of the block, DRC ran
without the kit's extra rules ("this is a release of over 10,000 cells")
and without the density check, as its note says; ``make signoff``'s own
sign-off ran 862 rules, extra rules included, and passed. The block's DRC
and LVS count the quad and the memories as black boxes, which pass in
their own runs or are the kit's.

Own checks
----------

.. code-block:: text

   own flat_timing  PASS   setup +0.3808 ns (func, slow, inside the quads), hold +0.0176 ns (fast); shift passes
   own clock_tree   PASS   skew 0.5584 ns (slow; limit 0.8), 0.2943 typical, 0.2150 fast;
                           top sinks 3.846 to 4.404 ns, quad pins 1.743 to 1.765 ns, inside 2.280 to 2.477 ns;
                           AXI pairs +0.038 to +0.075 ns (slow; limit 0.3)
   own idle-power   PASS   11.33% (19.216 against 169.553 mW of standard cells, typical; clock group 10.551 mW idle)
   own em           PASS   worst ratio 0.2071 (a top Metal1 rail at (2283.13, 2131.92) um)
   own ir_split     PASS   quad 0.078%, top 0.066%, sum 0.142%
   own outline      PASS   utilization 51.92%, aspect 1.5001
   own scan-shift   PASS   24 chains
   own four-state   PASS
   own reference    PASS   the same 16 checksums from RTL, both IHP netlists of both levels and the sky130 netlist

Views
-----

``make views`` ended with exit status 0 and read every view back. Its
comparison of each timing model with its routed level, largest
differences over all ports (ns, model less routed):

.. code-block:: text

   qam_quad  setup +0.014 (test_mode, slow), hold -0.012 (smp_chan[1], slow),
             clock to output +0.001; within 0.014 ns at every port and corner
   qam_bank  setup +0.073 (scan_in[13], slow), +0.045 typical, +0.033 fast (test_mode);
             hold -0.073 (scan_in[11], slow), -0.052 typical, -0.036 fast (test_mode);
             clock to output -0.045 to +0.016

The block model's difference at ``test_mode``, +0.58 ns of setup in
make-signoff-7, is now +0.036 ns at the slow corner, with the net buffered.

Mutant review draws
-------------------

One draw with ``--seed 12`` on each level, at this commit, as information;
nothing was changed for it:

.. code-block:: text

   qam_quad  29 of 30 (3 proved equivalent), 16 of 20 in control logic (1 proved equivalent): PASS
   qam_bank  25 of 30, 16 of 20 in control logic: FAIL, all modules one under the bar of 26

Survivors in the quad: the RS coder's ``extension`` with channel 1's
``live`` held at 1 (all), and in control logic a framer ``reserved`` bit
inverted, the interleaver's ``switching`` condition held low, the RS
coder's ``write[2]`` condition held low and one framer ``covered`` term
held low. Survivors in the block: an interleaver depth compare bit in
``u_quad2`` held low (3), a symbol feed's ``next_real`` held at 1 in its
byte marking (6), the packet writer's ``written_pointer`` without reset
(11), bit 9 of an event counter of channel 15 held low (17) and an
interleaver bank's write enable held at 1 in its read data (19), all; and
in control logic a symbol FIFO's ``take`` held low in its ``put`` (90),
``reset_done`` inverted in an event counter gate's enable (94), a symbol
feed's ``read_request`` without reset (95) and an RS coder's trailer
condition inverted (105). With this seed the block's draw over all
modules catches 25 of 30, one under the bar of 26, so a mutants check at
seed 12 would fail; the release's own draw passes with 27. The survivors
are weaknesses of the benches, listed here; by the draw's purpose no test
was changed for them.

Not run
-------

* The kit's extra DRC rules and the density check in the release runs,
  which leave them out at this size; ``make signoff``'s own sign-off of
  the block ran the extra rules and passed.
* No flat DRC or LVS of the block with the quads and memories drawn in.
* The stricter antenna deck that counts only drivers joined below the
  checked layer was not run on the block's GDS.
