Release 1.2
===========

Release 1.2 carries the AXI-to-core transfer's repair (run transfer-1) to
the layout. Its run, release-1.2, is one ``make signoff`` of commit
b6f3169, then ``signoff run --release`` on both levels, a ``--seed 12``
mutant draw per level and ``make views``, all in one clone.

Commands
--------

The clone was made at commit 52bcd20 with an empty build folder. A first
``make signoff`` there, started at 13:40, built the quad to GDS and its
views and was stopped at 14:24 in the block's placement, once dev21 (below)
had shown that the block's ECO needed a change. The clone was moved to
b6f3169, whose quad inputs are those of 52bcd20, and everything but the
quad's flow was removed from its build folder. From 14:25:

.. code-block:: text

   make signoff FLOW_CORES=6 JOBS=4
   # once the quad's recorded sign-off had ended:
   signoff run signoff/qam_quad.toml --release -j 3 --out build/signoff/qam_quad.release
   signoff run signoff/qam_quad.toml --only mutants --seed 12 -j 3 --out build/signoff/qam_quad.seed12
   # once the block's flow had ended:
   make views
   # once the block's recorded sign-off had ended:
   signoff run signoff/qam_bank.toml --release -j 3 --out build/signoff/qam_bank.release
   signoff run signoff/qam_bank.toml --only mutants --seed 12 -j 3 --out build/signoff/qam_bank.seed12

``make signoff`` found the quad's flow up to date and ran its views, its
sign-off, the block from synthesis, the reference, the block's sign-off
and the own checks. The quad's recorded sign-off found no lock folder
beside the clone and gave lock as not applicable; the folder was put in
place before the block's sign-off and both release runs, which compared
the lock and passed it.

Verdicts
--------

``make signoff`` ended at 17:05 with both verdicts PASS and every own
check passing:

.. code-block:: text

   make signoff    qam_quad   SIGNOFF PASS: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
                   qam_bank   SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, faults, record
   --release       qam_quad   SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   qam_bank   SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults

   qam_quad figures: setup_slack_ns=0.38077 hold_slack_ns=0.01755 synth_cells=24413 power_mw=39.597
                     cell_area_um2=4.5333e+05 wire_length_um=1.6033e+06
   qam_bank figures: setup_slack_ns=0.37197 hold_slack_ns=0.058112 synth_cells=22754 power_mw=189.24
                     cell_area_um2=5.5264e+05 wire_length_um=2.767e+06

The quad repeats release 1.1's figures to the digit. The block, against
release 1.1:

.. code-block:: text

   figure                                  release 1.1        release 1.2
   setup, slow corner (func)               +0.868 ns          +0.372 ns
   hold, fast corner                       +0.035 ns          +0.058 ns
   flat core_clk skew, slow corner         0.5584 ns          0.7279 ns
   top sinks, slow corner                  3.846 to 4.404     3.669 to 4.397 ns
   quad clock pins, slow corner            1.743 to 1.765     1.553 to 1.635 ns
   AXI pairs, slow corner                  +0.038 to +0.075   -0.016 to +0.012 ns
   idle power                              11.33%             11.19%
   power, workload (typical)               189.83 mW          189.24 mW
   worst EM ratio                          0.2071             0.2350
   IR drop, top                            0.066%             0.059%
   mutants                                 27/30, 19/20       27/30, 18/20

The block's worst setup path lies inside a symbol feed
(``g_feed[0].u_feed/emit_byte[0]``), as in release 1.1 (there in
``g_feed[2]``). The top's registers now reach from 3.669 ns, 0.18 ns
earlier than in release 1.1, while the quads' registers stay at 2.28 to
2.48 ns behind pins that the route ECO brought 0.19 ns earlier, so the
flat skew rose to 0.728 ns against the limit of 0.8 ns. Its cause was not
read in this run. The block's mutant draw left the new survivor 105 (the
core side's ``read_armed`` set without seeing the request low); trials for
it came after the run (commit fe0e44c, run transfer-1), with which the
draw catches 19 of 20 in control logic.

Own checks
----------

.. code-block:: text

   own flat_timing  PASS   setup +0.372 ns (func, slow, in a symbol feed), hold +0.018 ns (fast, inside the quads);
                           slow-corner hold +0.193 ns; shift passes
   own clock_tree   PASS   skew 0.7279 ns (slow; limit 0.8), 0.4116 typical, 0.2471 fast;
                           top sinks 3.669 to 4.397 ns, quad pins 1.553 to 1.635 ns, inside 2.280 to 2.476 ns;
                           AXI pairs -0.016 to +0.012 ns (slow; limit 0.3)
   own idle-power   PASS   11.19% (18.905 against 168.962 mW of standard cells, typical; clock group 10.247 mW idle)
   own em           PASS   worst ratio 0.2350 (a top Metal1 rail at (2489.18, 1622.07) um)
   own ir_split     PASS   quad 0.078%, top 0.059%, sum 0.135%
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
   qam_bank  setup +0.079 (scan_in[13], slow), +0.043 typical, +0.019 fast (smp2_req);
             hold -0.082 (scan_en, slow), -0.043 typical, -0.020 fast;
             clock to output -0.050 to +0.027

The block model's slow-corner offset of release 1.1 (about 0.05 ns, as if
its clock came early) is still there, and its cause was not read.

Mutant review draws
-------------------

One draw with ``--seed 12`` on each level, at b6f3169, as information;
nothing was changed for them.

.. code-block:: text

   qam_quad  29 of 30 (3 proved equivalent), 16 of 20 in control logic (1 proved equivalent): PASS
   qam_bank  25 of 30, 15 of 20 in control logic: FAIL, all modules one under the bar of 26

The quad's draw repeats release 1.1's, with the same survivors. The
block's draw over all modules has release 1.1's five survivors (an
interleaver depth compare bit, a symbol feed's ``next_real``, the packet
writer's ``written_pointer`` without reset, bit 9 of an event counter of
channel 15 and a bank's write enable in its read data). In control logic
it has four of release 1.1's survivors (91, 95, 96 and 106) and a new one,
101: the core side's ``read_armed`` set while the link is down, so that it
takes a read request that was up when the link came back. It is of the
kind that the trials of fe0e44c were written for, but this draw was not
run again with them. The survivors are weaknesses of the bench, listed
here; by the draw's purpose no test was changed for them.

Not run
-------

* The density check, which every DRC run of this release reports as not
  checked, and the kit's extra DRC rules in the two release runs, which
  leave them out at this size.
* No flat DRC or LVS of the block with the quads and memories drawn in.
* The stricter antenna deck that counts only drivers joined below the
  checked layer was not run on the block's GDS.
* The quad input slews that the block gives were not read again.


dev21
-----

Development run dev21 was the block's flow at dad9891, six threads, on a
quad routed in another clone from 566ae9b with the same inputs. It passed
every layout and timing check of sign-off but one:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_axi/axi_rdata[12]$_SDFFE_PN0P_/Q 304.1 fF (at most 300)
   figures: setup_slack_ns=0.37114 hold_slack_ns=0.062736 cell_area_um2=5.5263e+05

The register (sg13g2_sdfrbpq_1) drives a buf_16 914 um away across the
spine, placed by the placement repair's wire length limit. The first route
read it under the ECO's margin. The setup pass then resized
``u_axi/write_address[0]``, whose scan input hangs on the same net, so the
net was routed again and came back a quarter longer. The hold pass read it
at its limit on the setup pass's extraction, but repaired only hold.

b6f3169 makes the hold pass take every driver over its capacitance limit
on that extraction one drive strength up before its hold repair. Run again
on dev21's setup pass (dev21b), it upsized this register to
sg13g2_sdfrbpq_2 and its extraction showed no pin over its limit (worst
setup +0.372 ns, hold +0.058 ns, against the pass's predictions of +0.413
and +0.100 ns). The release run's block repeats dev21b exactly.

