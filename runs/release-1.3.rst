Release 1.3
===========

Release 1.3 moves the block's TopMetal2 supply straps apart to meet the
kit's rule TM2.bR and adds an own DRC deck for that rule to the block's
sign-off. Its run, release-1.3, is one ``make signoff`` of commit 69bf6f0,
then ``signoff run --release`` on both levels, a ``--seed 12`` mutant
draw of the quad and ``make views``, all in one clone.

The fault
---------

Every TopMetal2 strap of the block is 6.0 um wide and runs the block's
full width of 4,826.88 um, in VDD and VSS pairs on a 50.4 um pitch. The
pairs stood 3.0 um apart. The kit's rule TM2.bR (SG13G2 layout rules,
section TopMetal2) asks 5.0 um between TopMetal2 lines where one of them
is wider than 5.0 um and their parallel run exceeds 50 um, so all 63
pairs broke it, at x = 2,413.44 um and y = 43.41 + 50.4 k um (the gap of
each pair).

The sign-off's DRC runs the kit's deck with its extra rules and passed
release 1.2. The kit's deck writes TM2.bR as a separation between
TopMetal2 and its own wide parts, with KLayout's default shielding. With
KLayout 0.30.8, the kit's deck run on its topmetal2 table alone gave no
marker for two 6.0 um lines 3.0 um apart over 100 um, and the same
separation with shielding turned off gave two. The likely reason is that
the wide part's edge, which lies on the measured line's own edge, counts
as a shield; this was not traced inside KLayout.

The repair
----------

* ``flow/qam_bank/pdn.tcl``: the TopMetal2 pairs are 5.0 um apart
  (``tm2_spacing``), the TopMetal1 pairs stay 3.0 um apart. Each pair
  keeps its old centre line; straps, width and pitch are otherwise
  unchanged. The lowest ``VSS`` strap is now centred at 37.91 um and the
  lowest ``VDD`` strap at 48.91 um (release 1.2: 38.91 and 47.91).
* ``signoff/rules/tm2_wide_space.drc``: an own deck, listed under
  ``[decks] own`` in ``signoff/qam_bank.toml``, that measures TopMetal2
  edges against TopMetal2 parts wider than 5.0 um, closer than 5.0 um,
  over a projected run of more than 50 um, without shielding. Its items
  are ``own/tm2_wide_space/TM2.bR``.
* ``make deck-test`` (part of ``make ci``) runs the deck on eight small
  layouts (``tests/deck/layouts.rb``): four that break the rule (3.0 um
  and 4.99 um apart, a run of 50.01 um, a 2.0 um line beside a wide one)
  each give markers, and four that meet it (5.0 um apart, both lines 5.0
  um wide, a run of exactly 50 um, a single line) give none. With the
  deck's space cut to 3.0 um the four bad cases passed and the test
  failed, and a deck that cannot be read fails every case.

Signal routing ends on TopMetal1, so the change moves only TopMetal2
straps and their TopVia2 cuts. The block's placed picture is release
1.2's byte for byte, but the routed block is not quite the same: setup
and hold read 3 ps better and the cell area is 6 um2 smaller (below).
Which later step the moved straps changed was not traced.

Commands
--------

The clone was made at commit b521a89 with an empty build folder, and at
05:00 its quad flow started (``make quad-final QUAD_CORES=6``, then ``make
quad-views``). While that ran, the clone was moved to 69bf6f0, whose quad
inputs are those of b521a89. Once the quad's views were written:

.. code-block:: text

   make signoff FLOW_CORES=6            # 06:20 to 10:24
   # once the quad's recorded sign-off had ended:
   signoff run signoff/qam_quad.toml --release -j 3 --out build/signoff/qam_quad.release
   signoff run signoff/qam_quad.toml --only mutants --seed 12 -j 3 --out build/signoff/qam_quad.seed12
   # once the block's flow had ended:
   make views
   make views-pins VIEWS_PINS_RUN="the release 1.3 run (commit 69bf6f0)"
   # once the block's recorded sign-off had ended:
   signoff run signoff/qam_bank.toml --release -j 4 --out build/signoff/qam_bank.release

``make signoff`` found the quad's flow up to date and ran its views, its
sign-off, the block from synthesis, the reference, the block's sign-off
and the own checks. The block's ``--seed 12`` draw of earlier releases
was not run, to leave the cores to the block's release run.

Verdicts
--------

.. code-block:: text

   make signoff    qam_quad   SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   qam_bank   SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, faults, record
   --release       qam_quad   SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   qam_bank   SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults

   qam_quad figures: setup_slack_ns=0.38077 hold_slack_ns=0.01755 synth_cells=24413 power_mw=39.597
                     cell_area_um2=4.5333e+05 wire_length_um=1.6033e+06
   qam_bank figures: setup_slack_ns=0.375405 hold_slack_ns=0.061303 synth_cells=22754 power_mw=189.243
                     cell_area_um2=5.5264e+05 wire_length_um=2.767e+06

The block's drc check in ``make signoff``:

.. code-block:: text

   own/tm2_wide_space   pass   1 rules ran
   gds/wires            pass   0 shapes of the database are missing from the GDS
   gds/cells            pass   0 cells differ between the GDS and the database
   deck                 pass   ran 862 KLayout rules; markers in build/signoff/qam_bank/drc
   note: density was not checked

In the block's ``--release`` run the drc check ran 590 of the kit's
rules (its extra rules left out at this size) and the own deck, and
passed with 0 markers. The same deck, run by hand on the block's GDS of
this run, gave no marker
in 11 s; the GDS holds 126 TopMetal2 straps, each pair 5.0 um apart.

The quad repeats release 1.2's figures to the digit. The block, against
release 1.2:

.. code-block:: text

   figure                                  release 1.2        release 1.3
   setup, slow corner (func)               +0.372 ns          +0.375 ns
   hold, fast corner                       +0.058 ns          +0.061 ns
   cell area                               552,641 um2        552,635 um2
   flat core_clk skew, slow corner         0.7279 ns          0.7292 ns
   top sinks, slow corner                  3.669 to 4.397     3.670 to 4.399 ns
   quad clock pins, slow corner            1.553 to 1.635     1.554 to 1.636 ns
   AXI pairs, slow corner                  -0.016 to +0.012   -0.015 to +0.013 ns
   power, workload (typical)               189.24 mW          189.24 mW
   worst EM ratio                          0.2350             0.2357
   IR drop, top (VDD, VSS)                 0.055%, 0.059%     0.056%, 0.059%
   mutants                                 27/30, 18/20       27/30, 19/20

The block's worst setup path is ``g_feed[0].u_feed/slot[1]`` to
``emit_byte[0]`` in a symbol feed, as in release 1.2. The block's mutant
draw now runs the trials of fe0e44c and catches survivor 105 of release
1.2 (19 of 20 in control logic).

The grid's log shows two places where a TopMetal2 ``VSS`` strap and a
TopMetal1 strap overlap too little for a via (PDN-0110 at (2,001.30,
2,504.51) and (2,815.26, 2,504.51) um). Whether release 1.2 had them was
not read; the IR and EM figures above include their effect.

Own checks
----------

.. code-block:: text

   own flat_timing  PASS   setup +0.375 ns (func, slow, in a symbol feed), hold +0.018 ns (fast, inside the quads);
                           slow-corner hold +0.193 ns; shift passes
   own clock_tree   PASS   skew 0.7292 ns (slow; limit 0.8), 0.4123 typical, 0.2474 fast;
                           top sinks 3.670 to 4.399 ns, quad pins 1.554 to 1.636 ns, inside 2.280 to 2.476 ns;
                           AXI pairs -0.015 to +0.013 ns (slow; limit 0.3)
   own idle-power   PASS   11.19% (18.905 against 168.964 mW of standard cells, typical; clock group 10.247 mW idle)
   own em           PASS   worst ratio 0.2357 (a top Metal1 rail at (2489.18, 1622.07) um)
   own ir_split     PASS   quad 0.078%, top 0.059%, sum 0.136%
   own outline      PASS   utilization 51.92%, aspect 1.5001
   own scan-shift   PASS   24 chains
   own four-state   PASS
   own reference    PASS   the same 16 checksums from RTL, both IHP netlists of both levels and the sky130 netlist

Views
-----

``make views`` ended with exit status 0 and read every view back. Its
comparison of each timing model with its routed level gives the same
largest differences as release 1.2 (ns, model less routed):

.. code-block:: text

   qam_quad  setup +0.014 (test_mode, slow), hold -0.012 (smp_chan[1], slow),
             clock to output +0.001; within 0.014 ns at every port and corner
   qam_bank  setup +0.079 (scan_in[13], slow), +0.043 typical, +0.019 fast (smp2_req);
             hold -0.082 (scan_en, slow), -0.043 typical, -0.020 fast;
             clock to output -0.050 to +0.027

``make views-pins`` wrote the pin table of the integration notes from this
run's block: no signal pin moved, and the supply rows give the new strap
centres.

Mutant review draw
------------------

One draw with ``--seed 12`` on the quad, at 69bf6f0, as information:

.. code-block:: text

   qam_quad  29 of 30 (3 proved equivalent), 16 of 20 in control logic (1 proved equivalent): PASS

It repeats release 1.2's quad draw. The block's ``--seed 12`` draw was not
run; release 1.2's (25 of 30, 15 of 20, survivor 101) came before the
trials of fe0e44c and has not been repeated with them.

Not run
-------

* The density check, which every DRC run of this release reports as not
  checked, and the kit's extra DRC rules in the two release runs, which
  leave them out at this size.
* The old layout was not run through the own deck: release 1.2's GDS was
  no longer on this machine, so the deck's markers on a broken layout come
  from the test layouts only.
* No flat DRC or LVS of the block with the quads and memories drawn in.
* The stricter antenna deck that counts only drivers joined below the
  checked layer was not run on the block's GDS.
* The quad input slews that the block gives were not read again.
