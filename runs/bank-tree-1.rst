bank-tree-1: the block's repair stages and its clock tree at the tree stage
==========================================================================

Development runs of the block's flow on the RTL of commit 503369c (the
packet writer's decoded entry kind and staging enable), from synthesis to
global route, at four to six threads, with the quad models of run
views-models-1. They decided where the block repairs timing, why two stops
of make-signoff-5's flow happened, and how the top's clock tree is
balanced. They are judged at placement, the tree and global route. No
detailed route of these runs is a sign-off.

Timing-driven placement
-----------------------

make-signoff-5 placed with ``GPL_TIMING_DRIVEN = 0`` because the resizer
stopped with RSZ-2008. The stop repeats on this RTL:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 234, overflow: 0.633, keep resizer changes at: 1
   [CRITICAL RSZ-2008] buffering pin u_registers/_4509_/Y: wire step options empty

The resizer's rebuffering trace at that pin (``set_debug_level RSZ
rebuffer 3``) shows eleven of its 22 loads on one point, with the driver's
fanout limit of 8, and no buffer option for the wire step that the
rebuffering chose from its smallest buffer. The tool's own source calls an
empty set there an internal error of the algorithm. With the timing-driven
rounds moved to 30% and 15% overflow
(``-timing_driven_net_reweight_overflow {30 15}``) one placement went
through, with the worst setup slack before repair at +0.83 ns against
-1.06 ns on wire length alone and +0.87 ns after it. The next placement,
with one fence changed, stopped the same way on ``u_axi/core_up`` at 15%
overflow. Timing-driven placement therefore stays off, and the block
repairs setup after legalization, after the tree with propagated clocks and
on the global route's guides, as the quad does.

Repair on the guides
--------------------

The repair on the guides was left out after make-signoff-3, whose
incremental route after 109 buffers stopped with GRT-0116. With the repair
back on this RTL, the worst setup path on the guides was the test bypass
from ``core_rst_n`` through the core reset synchronizer's mux to every
quad's ``rst_n`` (-0.14 ns, RSZ-0062), timed at the functional period in
the flow's reading, where the test controls are free. Sign-off never times
it: mode func holds ``test_mode`` low, and mode shift holds ``core_rst_n``
high. The same path had stopped the route ECO's setup repair in
make-signoff-5. The flow's reading now holds ``test_mode`` low too. Every
path that only ``test_mode`` opens starts at a pin that shift mode holds
constant (the reset bypasses and the clock gates' test enables), so no
path that sign-off times is lost. The repair on the guides then inserts 23
to 26 buffers for slew and capacitance, and its incremental routes end
without overflow in every run below.

Clock tree
----------

At make-signoff-5's tree stage the top's registers came at 3.62 to 4.56 ns
at the slow corner on the placement estimate, mean 4.21 ns, with the event
counter branches latest (4.09 to 4.56 ns). The quads' registers, from
their pins' arrival and the insertion delay inside the quad that the new
slow view gives (2.19 to 2.38 ns), came at about 3.67 to 3.91 ns. The
tree builder balances with its own delay model, and a counter branch is a
gate and three buffer levels deep where a free leaf is one. The lift of
late gates by whole buffer levels, which the flow had, left the counters
0.3 ns late on this RTL's first placement (dev9: top registers 3.54 to
4.32 ns).

The balance that replaced it moves every group of top registers (a gated
branch, a free leaf, a leaf inside a gated branch) to the tap of the same
clock domain that brings the group's mean to the quads' registers
(``balance_branches`` in ``flow/qam_bank/clock_tree.tcl``). Its first form
had two faults. It took a tap below the moving buffer itself, which cut 66
registers off the clock (the step now checks that ``core_clk`` reaches
every register), and with taps up to 1 mm away and every group moving at
once it did not converge (groups at 2.95 to 4.35 ns in the fifth pass). A
tap now takes one new load a pass, taps lie within 400 um, and a move that
leaves its group further off is undone. Two of the top's registers, the
core reset synchronizer at the foot of the spine beside its pin, had a
tree branch of their own 0.5 ns late and no tap within reach; they now sit
in the register file's fence. The quad pins came 0.15 ns apart on one
placement, north against south, and get buf_8 delay buffers (0.1 ns each)
up to the latest pin, where one dlygate4sd1 had added 0.22 ns.

Results
-------

Slow corner, placement estimates at the tree, the guides' estimate at
global route. Flat skew at the tree is the spread over the top's registers
and the quads' registers as their views give them.

.. list-table::
   :header-rows: 1

   * - run
     - setup after placement repair
     - top registers at the tree
     - quad pins
     - flat skew at the tree
     - setup, hold at the tree
     - setup after global route
   * - make-signoff-5 (d3ebd61)
     - +0.27 ns
     - 3.62 to 4.56 ns
     - 1.48 to 1.54 ns
     - 0.94 ns
     - -0.19, -0.07 ns
     - -1.03 ns, no repair
   * - dev9 (lift, flow reading with test controls free)
     - +0.12 ns
     - 3.54 to 4.32 ns
     - 1.47 to 1.50 ns
     - 0.78 ns
     - +0.08, -0.09 ns
     - -0.14 ns (core_rst_n bypass)
   * - dev10b (balance, test_mode held low)
     - +0.06 ns
     - 3.67 to 4.25 ns
     - 1.53 to 1.68 ns
     - 0.59 ns
     - +0.48, -0.16 ns
     - -0.16 ns
   * - dev10c (and quad pins to the latest)
     - +0.06 ns
     - 3.55 to 4.17 ns
     - 1.54 to 1.57 ns
     - 0.62 ns
     - +0.50, -0.17 ns
     - -1.91 ns (see below)

   * - dev12 (packet writer in room of its own between the fences)
     - +0.08 ns
     - 3.65 to 4.50 ns
     - 1.51 to 1.58 ns
     - 0.80 ns
     - +0.84, +0.03 ns
     - +0.12 ns
   * - dev12b (dev12's placement, taps up to 1 mm)
     - +0.08 ns
     - 3.59 to 4.32 ns
     - 1.51 to 1.58 ns
     - 0.72 ns
     - +0.80, +0.02 ns
     - -0.05 ns
   * - dev13 (dev12, quad outputs buffered at their pins, AXI partners kept, 0.3 ns setup margin)
     - +0.08 ns
     - 3.65 to 4.49 ns
     - 1.51 to 1.58 ns
     - 0.79 ns
     - +0.84, +0.03 ns
     - +0.51 ns, hold +0.012 ns

In dev10c the guides' estimate put the packet writer's ``beat[0]`` net at
0.22 pF. Its cells had been placed in the 10 um gap between the ingress and
register file fences, and the legalization after the repair on the guides
moved them up to 200 um. In the ingress fence (dev11) the writer missed
setup by 0.47 ns after the tree on the written pointers that the feeds
read, and in a fence of its own, 41 um wide over the band's height, the
placement missed by 2.2 ns before repair. The flow now leaves room for it
between the two fences at the band's density, without a fence (dev12).

The balance does not yet meet its goal on every placement. In dev12 four
``CHAN_CFG`` branches stayed at 4.47 to 4.50 ns, 0.6 ns late, because no
tap within 400 um lay early enough, and with taps up to 1 mm (dev12b) the
latest register was a free leaf of the register file at 4.32 ns, whose
leaf buffer had taps 0.1 mm away at 3.6 ns that the step did not take; why
has not been read. The flat skew at the tree stage came to 0.59 to 0.80 ns
against the 0.6 ns aimed at, and make-signoff-5's tree to 0.94 ns.

Not run on these databases: detailed routing, the route ECO, sign-off, the
project's clock tree check on extracted wires.

Route, route ECO and sign-off's timing on dev10b
-------------------------------------------------

dev10b (the balance with undo, quad pins brought to the latest by one
dlygate4sd1, the packet writer still unfenced in the 10 um gap) was routed
(24.7 minutes at five threads, zero violations), put through both passes of
the route ECO of run bank-eco-2 without its skew trims, finished, and then
judged by ``signoff run --only`` with the timing, electrical and layout
checks that need no DRC deck, and by the project's clock tree check.

.. code-block:: text

   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.082396 ns, u_quad2/sts_rebuild[0]
         to g_feed[2].u_feed/pending[3]$_DFF_PN0_/D; 1 of 9040 endpoints miss
   PASS  clocks, electrical, sdc, constrained, exceptions, corners,
         parasitics, routing, antenna, placement
   CHECK clock_tree FAIL func_slow_1p08V_125C: skew 0.9420 ns over 0.8

The ECO's own report had predicted exactly that endpoint at -0.082 ns.
Hold passes at +0.077 ns. The FIFO path of make-signoff-5 is gone. The new
worst path starts at a quad's status output, which the quad's new slow
model puts 0.2 ns later than release 1.0's, and runs through eight levels
of the feed's logic.

.. list-table:: Clock tree check, slow corner, sign-off's extraction
   :header-rows: 1

   * - sinks
     - make-signoff-5
     - dev10b
   * - quad pins
     - 1.70 to 1.77 ns (after the ECO's delay)
     - 1.28 and 1.35 ns north, 1.56 and 1.60 ns south
   * - top registers
     - 3.89 to 4.77 ns
     - 3.91 to 4.50 ns
   * - flat skew (slow, typical, fast)
     - 0.883, 0.605, 0.406 ns
     - 0.942, 0.577, 0.383 ns
   * - worst AXI and core pair
     - 0.099 ns
     - 0.377 ns (limit 0.3)

The top's own spread fell from 0.88 to 0.59 ns, but the quad pins, which
the placement estimate had within 0.15 ns of each other with the south
ones later, came out 0.3 ns apart with the north ones earlier, and the
north quads' registers set the earliest sink. The route ECO's first pass
now brings every quad pin to within 0.05 ns of the latest on the
extracted wires (``align_quad_pins``), a correction by buffers ahead of
each branch whose nets the ECO times on estimates. The AXI pairs spread
over 0.48 ns at the slow corner, as the balance moved register file
leaves, and the ECO's AXI delay left them centred 0.13 ns off; that was
not read further.

dev12b, routed
--------------

dev12b (taps up to 1 mm) was routed to zero violations. Read on the
extracted first route at the start of the route ECO, without derates, its
quad pins came at 1.21 to 1.32 ns against 1.51 to 1.58 ns by estimate, and
its latest top register at 4.63 ns against 4.32 ns, so the 1 mm taps were
dropped again. The worst setup slack on the extracted first route was
-1.72 ns, in the register file (``u_registers/counter_sample[4]``). The
ECO's setup pass then stopped in ``repair_timing`` with GRT-0703 (no
segment connects to the pin position), after a first form of the quad pin
alignment had put buffers ahead of the branches' first stages on the
routed root net. The alignment now puts its buffers beside the quad pins,
as the earlier trim did, and this database was not taken further.

dev10d: dev10b's first route with the quad pin alignment
--------------------------------------------------------

dev10b's first detailed route was put through both passes of the route ECO
with ``align_quad_pins`` (commit 13e3293), finished, and judged as dev10b.
The alignment put 4, 5, 2 and 2 buf_8 beside the four quad pins, which it
read at 1.64 to 1.70 ns on the extracted wires.

.. code-block:: text

   clock: u_quad0 pin from 1.263 to 1.644 ns with 4 buffers (goal 1.664 ns)
   clock: u_quad1 pin from 1.206 to 1.680 ns with 5 buffers (goal 1.664 ns)
   clock: u_quad2 pin from 1.503 to 1.697 ns with 2 buffers (goal 1.664 ns)
   clock: u_quad3 pin from 1.472 to 1.667 ns with 2 buffers (goal 1.664 ns)
   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.21045 ns, u_quad2/sts_rebuild[0]
         to g_feed[2].u_feed/pending[3]$_DFF_PN0_/D; 3 of 9040 endpoints miss
   PASS  clocks, electrical, sdc, constrained, exceptions, corners,
         parasitics, routing, antenna, placement
   CHECK clock_tree FAIL func_slow_1p08V_125C: axi_clk offset 0.3621 ns over 0.3

.. list-table:: Clock tree check, sign-off's extraction
   :header-rows: 1

   * - figure
     - make-signoff-5
     - dev10b
     - dev10d
   * - flat skew, slow
     - 0.883 ns
     - 0.942 ns
     - 0.582 ns
   * - flat skew, typical and fast
     - 0.605 and 0.406 ns
     - 0.577 and 0.383 ns
     - 0.363 and 0.254 ns
   * - quad pins, slow (budget 1.8 ns)
     - 1.70 to 1.77 ns
     - 1.28 to 1.60 ns
     - 1.75 to 1.80 ns
   * - top registers, slow
     - 3.89 to 4.77 ns
     - 3.91 to 4.50 ns
     - 3.91 to 4.49 ns
   * - worst AXI and core pair (limit 0.3 ns)
     - 0.099 ns
     - 0.377 ns
     - 0.362 ns
   * - setup, hold (sign-off)
     - -0.007, +0.060 ns
     - -0.082, +0.077 ns
     - -0.210, +0.053 ns

The flat skew limit is met with 0.22 ns to spare, and the ECO's
predictions held: clock arrivals over all 4,351 top sinks within -0.001 to
+0.076 ns of the fresh extraction, and the worst setup slack predicted at
-0.141 ns in the hold pass and read at -0.210 ns by sign-off. Two items
remain, each with a cause read here:

* The AXI pairs. The balance moves register file leaves to different taps,
  and the register file's interface registers, the AXI front end's
  partners, now spread over 0.46 ns at the slow corner. The ECO's AXI delay
  centres the offsets only within about 0.1 ns, so the worst pair is 0.362
  ns. The interface registers want to move as one group in the balance.
* The quad status path. ``u_quad2/sts_rebuild[0]`` drives 202 fF of wire
  from the quad's pin to the feed at 1.04 ns of slew, and arrives at
  6.12 ns; the pin alignment put that quad's clock 0.2 ns later. No repair
  buffers a quad's output at its pin, because the quad model's output
  limits allow the load. A buffer beside each quad output pin, as the
  configuration buses have at their drivers, is the next change.

Not run on dev10d: DRC, LVS, the flat timing check's judgement (started
after the record), power, IR and the rest of make signoff.

dev13: quad outputs buffered, AXI partners kept, setup margin 0.3 ns
--------------------------------------------------------------------

The two causes that dev10d left were taken into the flow before routing.
Every quad output whose loads lie more than 300 um from its pin gets a
buf_8 beside the pin in the placement repair (204 outputs), the register
file's interface registers keep the leaves that the tree builder gave
them, and the repairs after the tree and on the guides keep 0.3 ns of setup
in hand (``SETUP_SLACK_MARGIN``) instead of 0.05 ns. On dev12's
floorplan the placement repair ended at +0.08 ns, the tree stage at
+0.84 ns setup and +0.03 ns hold, and the global route at +0.51 ns setup
and +0.012 ns hold on its guides, with no overflow and no slew,
capacitance or fanout violation. The four ``CHAN_CFG`` branches 8 to 11
still came out 0.6 ns late by estimate (4.49 ns), with no tap within
400 um early enough. dev13 was not routed in this record.
