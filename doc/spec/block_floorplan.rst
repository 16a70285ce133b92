Block floorplan
===============

The block ``qam_bank`` is a 3:2 rectangle with the four hardened quads in
its corners and a spine down the middle for the top's own logic and the two
packet buffers. Everything in it is derived from the quad abstract's size,
so when the quad outline moves, the flow (``flow/qam_bank/outline.tcl``)
recomputes the block and every site below. The figures in this chapter are
for the 1,942.56 x 1,534.68 um quad of the RTL freeze.

Outline
-------

Three lengths are fixed before anything else: the spine is at least 840 um
wide, because the 784.48 um packet buffers stand in it with room for routing
beside them, the mid channel between the north and south quads is at most
40 um, and the margins along the die edge are 50 to 60 um. With quad width
``w`` and height ``h``, a west and east margin ``mx``, a north and south
margin ``my`` and the channel ``c``, the block is

* height ``H = 2h + c + 2my``,
* width ``W = 1.5 H``,
* spine ``S = W - 2w - 2mx``.

Every quad corner sits on the Metal2 and Metal3 track grid (0.48 um across,
0.42 um up), so the channel comes out at 39.90 um and the west margin at
50.40 um. We start the north and south margins at 50.40 um as well and grow
them one track at a time until the spine reaches 840 um. Each track adds
0.84 um to ``H`` and so 1.26 um to ``W`` and to the spine:

.. list-table::
   :header-rows: 1

   * - ``my`` (um)
     - ``H`` (um)
     - ``W`` (um)
     - spine (um)
   * - 50.40
     - 3,210.06
     - 4,815.36
     - 829.44
   * - 52.08
     - 3,213.42
     - 4,820.16
     - 834.24
   * - 54.18
     - 3,217.62
     - 4,826.88
     - 840.96

So the block is 4,826.88 x 3,217.62 um (15.53 mm\ :sup:`2`, aspect
1.5001), with 50.40 um margins west and east, 54.18 um north and south and
an 840.96 um spine. If the margins reach 60 um first, the script widens the
block by the spine's shortfall and accepts up to half a percent off 3:2.
Beyond that it stops with an error. Rows start two rows and twenty sites inside the
die edge, and the core holds whole rows, so it is (9.60, 7.56) to
(4,817.28, 3,209.22), with 847 rows.

Quads
-----

Each quad has all its pins on its own east edge, and every quad is oriented
so that this edge faces the spine. The mirrored copies keep the sample pins
at the outer end and the symbol pins next to the mid channel.

.. list-table::
   :header-rows: 1

   * - instance
     - corner
     - orientation
     - lower left (um)
     - pin edge
     - sample pins
   * - ``u_quad0``
     - north-west
     - R0
     - (50.40, 1,628.76)
     - east
     - north end
   * - ``u_quad1``
     - north-east
     - MY
     - (2,833.92, 1,628.76)
     - west
     - north end
   * - ``u_quad2``
     - south-west
     - MX
     - (50.40, 54.18)
     - east
     - south end
   * - ``u_quad3``
     - south-east
     - R180
     - (2,833.92, 54.18)
     - west
     - south end

The spine runs from x = 1,992.96 to 2,833.92 um, and the mid channel from
y = 1,588.86 to 1,628.76 um, so the block centre is at (2,413.44, 1,608.81).
The macro script finds the quads as the instances of ``qam_quad`` and places
them by name.

Spine
-----

The packet buffers stand on the spine's centre line with their pin edges
facing each other. ``u_pbuf0`` (channels 0 to 7) is above the centre at R0,
so its pins on the macro's bottom edge face south, and ``u_pbuf1`` (channels
8 to 15) is below it at MX, with its pins facing north. Between them is the
logic band, at the height of the mid channel. It holds the units that work
on the buffers' pins or on the quads' symbol pins (the buffer ports with
their capture registers along the two pin rows, the packet writer and the
four symbol feeds) and, on its west side, the TS ingress and the register
file. The quads' symbol pins lie between 57 and 73 um from the channel on
either side, so the feeds reach them across the band.

The band's height is the cell area of these units at half density across the
spine, plus 40 um along each pin row. The buffer read data arrives 7.35 ns
after the clock at the slow corner, which leaves little for wire, so the
rows next to the pins are kept for the capture registers. The full RTL with
scan flops gives 429,552 um\ :sup:`2` for the band's units and so a band of
1,102 um, which puts ``u_pbuf1`` from y = 721.56 to 1,058.02 um and
``u_pbuf0`` from y = 2,159.64 to 2,496.10 um, both from x = 2,021.28 um.

Three units are held by exclusive fences, each sized for its cells at half
density and snapped to whole sites and rows. The boxes below are for the
full RTL.

.. list-table::
   :header-rows: 1

   * - fence
     - instances
     - place
     - box (um)
   * - ingress
     - ``u_ts_ingress``, ``u_fifo_reader``
     - west side of the band, where the TS bus leaves the mid channel
     - (2,003.04, 1,099.98) to (2,142.24, 2,116.80)
   * - registers
     - ``u_registers``, ``u_counters``
     - beside the ingress fence, across the band's full height
     - (2,152.80, 1,099.98) to (2,400.96, 2,116.80)
   * - axi
     - ``u_axi``
     - north-west corner of the spine, where the AXI bus comes in along the
       north margin
     - (2,003.04, 3,039.12) to (2,127.36, 3,160.08)

The fences hold the TS ingress and the AXI front end in the spine against
the pull of their pins, which are 2 mm away at the west edge. The other
units find their place from their connections. The AXI front end therefore
sits about 0.9 mm from the register file, and the transfer paths between them
keep 5.6 ns of slack at placement. Cells that repair adds inside a fence
join its group before each legalization, so that they are not pushed out of
it.

Pins
----

The quads block Metal1 to Metal5 everywhere except in the margins and the
mid channel, so every pin group stands at the mouth of the route it takes.
West and east pins alternate between Metal3 and Metal5 on every Metal3
track, which gives each layer a pin on every second track.

.. list-table::
   :header-rows: 1

   * - edge
     - group
     - place
     - layers
   * - west
     - AXI4-Lite (``axi_*``, 108 pins)
     - mouth of the north margin
     - Metal3, Metal5
   * - west
     - TS ingress (``ts_*``, 41 pins)
     - mouth of the mid channel
     - Metal3, Metal5
   * - east
     - sample ports 0 and 1, port 0 northmost
     - mouth of the north margin
     - Metal3, Metal5
   * - east
     - sample ports 2 and 3, port 2 northmost
     - mouth of the south margin
     - Metal3, Metal5
   * - south
     - ``core_clk``
     - spine centre line, x = 2,413 um
     - TopMetal1
   * - south
     - scan chains of quads 0 and 2, the top's ``scan_in[3:0]``,
       ``scan_en``, ``test_mode``, ``core_rst_n``
     - west of the clock, 1.92 um apart
     - Metal2, Metal4
   * - south
     - the top's ``scan_out[3:0]``, scan chains of quads 1 and 3
     - east of the clock, 1.92 um apart
     - Metal2, Metal4

Sample port routes
------------------

Each quad's sample pins are 40 to 128 um from its outer edge, so a sample
port leaves its quad at the corner next to the spine and turns into the
margin. Ports 0 and 1 run east through the north margin to the north end of
the east edge, and ports 2 and 3 do the same along the south margin. The
west column's ports cross the spine first.

.. list-table::
   :header-rows: 1

   * - port
     - from
     - route
     - length (um)
   * - 0
     - ``u_quad0``, spine side
     - across the spine, then over ``u_quad1`` in the north margin
     - about 2,900
   * - 1
     - ``u_quad1``, spine side
     - over ``u_quad1`` in the north margin
     - about 2,060
   * - 2
     - ``u_quad2``, spine side
     - across the spine, then over ``u_quad3`` in the south margin
     - about 2,900
   * - 3
     - ``u_quad3``, spine side
     - over ``u_quad3`` in the south margin
     - about 2,060

A margin is 54.18 um high and has 129 tracks on each of Metal3 and Metal5, so
the 72 sample nets of two ports and their repeaters fit in it with room to
spare. The rows under the margins hold the repeaters. The AXI bus uses the
west half of the north margin, over ``u_quad0``, so it never shares a stretch
of margin with the sample ports. The 41 TS nets have 95 tracks on each layer
in the mid channel.

Power grid
----------

The top grid is TopMetal1 and TopMetal2. Every strap comes as a VDD and VSS
pair: 3.0 um apart on TopMetal1 and 5.0 um apart on TopMetal2. The
TopMetal2 straps are wider than 5.0 um and run the block's width, so the
kit's rule TM2.bR (SG13G2 layout rules, section TopMetal2: lines beside a
line wider than 5.0 um, over a parallel run of more than 50 um, at least
5.0 um apart) sets their spacing.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - space in a pair (um)
     - pair pitch (um)
     - where
     - joins
   * - Metal1
     - 0.44
     - none (rails)
     - row
     - every row
     - TopMetal1 by via stacks
   * - Metal5
     - 2.4
     - 2.0
     - 16.8
     - over each packet buffer
     - the buffer's Metal4 pins, TopMetal1
   * - TopMetal1
     - 4.0
     - 3.0
     - 50.16
     - spine, margins and channel, never over a quad
     - TopMetal2
   * - TopMetal2
     - 6.0
     - 5.0
     - 50.4
     - the whole block, as the block's supply pins
     - TopMetal1, the quads' TopMetal1 pins

The quads' own TopMetal1 straps are their supply pins. The top reaches them
from TopMetal2 with a macro grid that adds only the vias, and the quad
abstract obstructs TopMetal1, so no top strap crosses a quad. The packet
buffers' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on
Metal4, which the stock grid never reaches, so a macro grid lays Metal5
straps across each buffer. The TopMetal1 pairs are offset to leave a 39 um
gap around the spine's centre line for the clock trunk (x = 2,362.82 to
2,401.98 um), and one TopMetal2 pair runs along the mid channel (y =
1,597.31 to 1,614.31 um, inside the channel's 1,588.86 to 1,628.76 um),
whose rows would otherwise hang only on their Metal1 rails.

The top's share of the static IR budget is 1.0% (12 mV at 1.2 V). We sized
the TopMetal2 straps for the worst feed we expect at integration, supply
from the west and east edges only. One 6 um strap across the block is
0.0145 x 4,826.88 / 6 = 11.7 ohm, and it serves a 50.4 um slice, one
64th of the block. With the slice current ``I`` spread evenly and fed at
both ends, the drop at the middle is ``I x R / 8``, so 12 mV allows 8.2 mA
a strap, 525 mA a rail, or 630 mW for the whole block. A strap then carries
at most 4.2 mA, far below the 96 mA that TopMetal2's current limit gives a
6 um strap. Fed from bumps on the straps the drop is much smaller. These
figures are estimates until the block's power is measured.

Clock tree
----------

The plan for ``core_clk`` is one trunk on TopMetal1 from the pin at the
foot of the spine up its centre line to the block centre (2,413.44,
1,608.81), branching there with equal lengths to the four quad clock pins
and to the spine's sinks. Each quad's clock pin is in the middle of its pin
edge, so the mirrored placement puts the pins at (1,992.96 or 2,833.92,
2,396.10 or 821.52), 420.48 um across and 787.29 um up or down from the
centre, and the path from the block pin to a quad pin is about 2,817 um.

The TopMetal1 trunk is not built as drawn. The flow's tree builder gives a
tree with clusters of at most eight sinks (the cells' fanout limit) and
buffers every 200 um, and balances the quad pins against the top's
registers with the insertion delay that the quad views give (2.26 to
2.40 ns at the slow corner), so the quad pins are clocked early and the
top's registers wait behind about 30 delay buffers. The builder hung the
quad pins on leaf nets shared with sinks far away, and in make-signoff-3
one of them, a buf_8 with 0.49 pF of routed wire, brought ``u_quad2``'s pin
1.8 ns later than its estimate. The plan's structure therefore comes back
in buffered form: after the tree, each quad pin leaves its leaf and gets a
branch of its own from the tree's root at the block centre, three buf_16
stages long. Each quad pin faces a packet buffer across a 28 um channel,
and the memory blocks Metal1 to Metal4 over the spine's whole width, so the
branch goes round it: one stage beside the root, one at the mouth of the
channel 15 um clear of the memory's edge, and one beside the pin in the
channel. The four branches are mirror images, about 1.2 mm each, and buf_8
delay buffers go ahead of a branch's first stage until its pin is within
about 0.05 ns of the latest of the four.

The tree's nets are routed without the builder's non-default rule (double
spacing). Over a packet buffer only TopMetal1 runs upright. In the first
global route of make-signoff-3, 29 of the 51 overflowing routing cells
after five rounds lay on two tree nets that cross a memory there, and the
30 rounds of rerouting sent signal nets round the quads on detours of
several millimetres: in the development run before bank-route-2, one
``cfg_`` net into ``u_quad3`` was estimated at 15 ns of wire delay. With
the rule taken off and the quad branches drawn round the memories, the
global route of bank-route-2 ended its rerouting after 11 rounds, with 9%
less wire (3.34 against 3.68 m), and the worst setup slack on its guides
was -1.00 ns against -8.74 ns.

Every clock buffer of the top is a buf_8 (``CTS_BUF_LIST``). Without a list
the builder made all of its 800 buffers buf_16, and since most of the top's
sinks are on the ungated clock, that tree toggles in standby as much as under
load. On one placement the clock group's power at the slow corner, right
after the tree, was 15.8 mW with buf_16, 9.6 mW with buf_8 and 6.6 mW with
buf_4 (run bank-eco-1). The buf_4 tree left the gated event counters up to
1.0 ns after the earliest top register, over the skew limit. These steps
follow the tree:

* The packet buffers' clock pins are taken off before the tree, because the
  builder puts them on the macro tree with the quads, about 2 ns ahead of
  their port registers. Afterwards each goes on the nearest register leaf
  of the gated clock that has room under the fanout limit.
* A clock net with more than eight loads is split. The builder gives the
  ``axi_clk`` root 16 branches, which are sorted along the net's longer side
  and put behind two new buffers of eight each, so every branch gains one
  buffer and the balance below holds.
* Clock buffers whose output slew is estimated over 0.15 ns at the slow
  corner go one size up, twice over, which keeps the register clock pins
  under sign-off's 150 ps at the typical corner.
* Registers that hang on a tree net whose loads span more than 400 um go
  behind a buf_8 of their own at their centre. The slew sizing reads the
  placement estimate, and in bank-route-2 a buf_16 net running 1.26 mm
  across a packet buffer to a leaf buffer also clocked two registers, one
  of them at 168.6 ps of slew at the typical corner once routed.
* The top's registers are balanced to the quads' registers. The tree
  builder balances with its own delay model and the quads' insertion delay
  from their views, and on make-signoff-5's placement it left the top's
  registers at 3.62 to 4.56 ns at the slow corner by estimate, mean
  4.21 ns, while the quads' registers came at about 3.7 to 3.9 ns. The event
  counter branches were latest, 0.2 to 0.5 ns after the others, because a
  gated branch is a gate and three buffer levels deep where a free leaf is
  one. The goal of every group of top registers is the quads' registers:
  the mean arrival of the four quad pins plus the midpoint of the minimum
  and maximum clock tree path that the quad's slow view gives (2.19 and
  2.38 ns). A group is the branch below a clock gate, a leaf of the free
  tree, or a leaf inside a gated branch. Each group whose mean arrival is
  more than 0.05 ns off its goal has its input moved to the buffer output,
  in the same clock domain, whose arrival brings it nearest, among those
  within 400 um with room under the fanout limit, and only where the move
  at least halves the error. Taps up to 1 mm away came out late once
  routed (run bank-tree-1), so only a group more than 0.2 ns off its goal
  with no tap within 400 um looks again within 800 um: the ``CHAN_CFG``
  gates 8 to 11 hang on one net of the tree builder's gate tree and stood
  0.65 ns late, with the nearest tap in time on the root's delay line
  about 800 um away (run bank-tree-2). The latency balancer's delay lines offer a
  tap every 0.1 ns. Each tap takes one new load per pass, a move that left
  its group further off is undone, and six passes alternate between gates
  and free leaves and the leaves inside gated branches. The step then
  checks that ``core_clk`` still reaches every register of the top.
* Before the balance, the AXI front end's ``core_clk`` partners get a
  subtree of their own. They are the core registers at either end of
  every timed path between the two clocks, 52 registers of the register
  file (with only the worst path to each endpoint, which launch register
  counts follows the arrivals of the moment, and 17 read data registers
  were left out). A partner more than 300 um from the others' median,
  the core reset synchronizer's second stage at the foot of the spine,
  keeps its leaf. The rest go on leaves of at most eight registers, cut
  from the partners sorted by site and row, behind one root buffer at
  their centre. The balance moves that root as one group and never the
  partners' leaves alone. Moved leaf by leaf to
  different taps, they had spread over 0.46 ns once routed (development
  run dev10d); kept on the tree builder's leaves, they came 0.5 ns after
  the top's mean and held the core reset's first stage, on one of their
  leaves, 0.59 ns from the other port registers (dev13, run bank-tree-2).
* The core reset synchronizer sits in the register file's fence. Placed by
  its input pin at the foot of the spine, its two flops had a tree branch
  of their own there, 0.5 ns later than the band's registers, which no tap
  within reach could correct.
* The ``axi_clk`` tree is balanced to its ``core_clk`` partners. A buf_8 at
  the pin drives the 2 mm wire along the north margin, and dlygate4sd2 cells
  stand just ahead of the tree's root, added one at a time while the worst
  offset between an AXI register and its register file partner falls at
  either corner. This balance rests on the placement estimate, which has
  the AXI tree about 0.5 ns later than the routed block does, while the core
  tree keeps its estimate. The route ECO below therefore sets the delay
  again on the extracted wires.
* The constraints are read again, so that the port budgets count from the
  tree's mean arrival, and timing is repaired at both corners.

The project's clock tree check on the release 1.2 block (commit b6f3169),
on sign-off's parasitics and derates, gives these arrivals from the block
pin, after the route ECO's quad pin correction (section Route ECO):

.. list-table::
   :header-rows: 1

   * - sinks
     - slow corner (ns)
     - fast corner (ns)
   * - quad clock pins
     - 1.55 to 1.63
     - 0.69 to 0.73
   * - quad registers (pin to register, inside the quad)
     - 2.28 to 2.48
     - 0.93 to 1.05
   * - top registers
     - 3.67 to 4.40, mean 3.99
     - 1.57 to 1.82, mean 1.67
   * - AXI front end (``axi_clk``), mean
     - 4.03
     - 1.77
   * - register file interface registers, mean
     - 4.03
     - 1.71

The split of the insertion budget, 1.8 ns to a quad pin and 3.0 ns inside
it, holds, and so do the insertion limit of 5.1 ns and the skew limit of
0.8 ns: the flat skew over all 16,714 sinks is 0.728 ns at the slow corner
(0.412 typical, 0.247 fast), and the AXI pairs lie between -0.0155 and
+0.0122 ns at the slow corner against 0.3 ns. Before the gathered partners
and the buffered far taps (commit e95df94) the same check read 0.883 ns in
release 1.0 and 1.51 ns in make-signoff-7 (runs release-1.0, make-signoff-7 and
bank-tree-2).

Scan chains
-----------

The top has four chains of its own, each on one clock: chains 0 and 1 take
the western and eastern halves of the ``core_clk`` registers, chain 2 the
``axi_clk`` registers and chain 3 the ``ts_clk`` registers. Flops become
scan flops after the floorplan and before the power grid, and the chains are
stitched after global placement. Each chain runs north through the western
half of its registers and back south through the eastern half, so both ends
lie towards the scan pins at the foot of the spine. The stages of each
synchronizer follow each other, and no chain ends on a synchronizer's first
stage. The quads' chains pass through the block as RTL wiring.

Placement and repair
--------------------

Global placement runs without timing weights, as in the quad. The
timing-driven mode stops in the resizer's rebuffering with RSZ-2008, which
the tool calls an internal error of its algorithm, on different nets of
different placements (run bank-tree-1). Two steps follow it
before repair. The placer pulls a port buffer with a single load towards
that load, which for the quads' scan ports is 3 mm from the pin, so every
port buffer is moved back beside its pin and repair buffers the wire behind
it. The scan chains are then stitched, each scan port with a buffer of its
own.

Repair runs with the slow and the fast corner loaded. After the design
repair of the resize step and legalization, every wire longer than 1,500 um
gets repeaters, which the resize step leaves out behind the port buffers, and
setup is repaired. Timing repair strings its own buffers into chains along
the long nets up the spine, so we remove every such buffer that drives
nothing but the next one, restore slew and capacitance, and repair setup
again before the final legalization. Hold is left for the repair after the
tree is built, which works with propagated clocks, and the repair on the
global route's guides follows. The flow's reading of the constraints holds
``test_mode`` low, because the test bypass from ``core_rst_n`` to the quads'
``rst_n`` pins, which sign-off never times, stopped each of these repairs
on the block (run bank-tree-1).

Configuration buses
-------------------

The register file drives the quads' ``cfg_`` pins straight from its own
flops, along up to 1.5 mm of the spine. In make-signoff-2 two of these
nets came out over the flops' 300 fF limit at the slow corner, 40% above
their placement estimate, which the repair's 20% margin did not cover. Each
``cfg_`` net whose quad pin lies more than 300 um from its driver therefore
gets a buf_8 beside the driver before the placement repair, and that buffer
drives the long wire.

The quads' outputs get the same treatment at the other end. A quad drives
each output from a register at its pin through its own small output
buffer, and the quad model's limits let that buffer drive a long wire: in
development run dev10d ``u_quad2``'s ``sts_rebuild[0]`` drove 202 fF to the
symbol feed at 1.04 ns of slew, and missed setup there by 0.21 ns at
sign-off (run bank-tree-1). Every quad output whose loads lie more than
300 um from its pin therefore gets a buf_8 beside the pin before the
placement repair.

Route ECO
---------

The flow repairs slew, capacitance, setup and hold on the global route's
guides, and the route ECO corrects what the routed wires change. Run in the
session of the first detailed route, the ECO's second route crashed in the
detailed router's pin access twice (make-signoff-3, and bank-route-2 with
664 touched nets), so each pass of the ECO is a session of its own on the
routed database (``flow/qam_bank/route_eco.tcl``, run by ``bank-route`` in
``flow/bank.mk``). Should a pass's incremental route fail, ``bank-route``
runs that pass again with every signal wire taken out and the block routed
again from new guides, as the quad's ECO does.

Repair before routing works on estimated wires. In make-signoff-2 the routed
block then missed setup by 0.126 ns through chains of buf_1 fanout buffers
that the estimates had passed, hold by 0.022 ns at packet buffer data pins,
and the capacitance limit on two configuration nets. The route step
therefore ends with a repair on the routed block's own parasitics
(``flow/qam_bank/eco.tcl``):

#. Each corner is extracted as sign-off extracts it, the slow one with 12%
   more capacitance than the kit's nominal rules and the fast one with 12%
   less, each in a session of its own. In one shared session the second
   corner's factor applied on top of the first, and the fast corner came
   out at 0.786 of nominal (run bank-eco-2). Extraction also takes the
   router's minimum-area patches off the wires of the database it reads,
   which the incremental route keeps, so it never runs in the ECO's own
   session. On nominal capacitance alone the ECO had passed a setup path
   that sign-off read at -0.21 ns (run bank-eco-1).
#. Every net keeps its extraction, and every net that the ECO changes is
   timed on an estimate from its pins' placement. Without that, the timer
   took a changed net's load from the library's wire load model
   (EST-0027), and a development run of make-signoff-5 read +0.110 ns on
   the FIFO path where sign-off read -0.256 ns. The resizer estimates the
   nets it changes. A net changed by a plain netlist command is estimated
   by the ECO. The estimator starts right before the first resizer
   command, because a netlist edit between ``estimate_parasitics`` and the
   next resizer command stops that command with EST-0104.
#. The first pass reads the constraints in mode func, sets the ``axi_clk``
   delay on the extracted wires, and repairs slew and capacitance with 20%
   to spare and setup with 0.1 ns. Each AXI step takes whichever move lowers
   the worst offset between an AXI register and its ``core_clk`` partner
   over both corners more: a dlygate4sd2 added next to the tree's root (or
   one removed, where the AXI tree is late), or one delay cell traded
   between dlygate4sd2 and dlygate4sd1, which differ by about 0.08 ns at
   the slow corner.
#. The second pass extracts the first pass's route and repairs hold with
   0.1 ns to spare in the flow's reading, whose hold checks are the union
   of those of func and shift, so that the hold repair is the last change
   and reads every net as routed. The packet buffers ask 0.35 ns of hold
   at their data pins.
#. Only new and resized cells move in legalization, which moved one new
   buffer by 0.33 mm in a trial. Every touched net is then estimated again
   from where its pins stand, and the repair runs again while the pass's
   worst slack stays more than 0.02 ns under its margin, three rounds at
   most.
#. Every net whose pins changed, or whose cells moved or changed type, loses
   its wires and is routed again, with every other wire left as the first
   route laid it. On a routed block ``repair_timing`` switches to routed
   parasitics and its own incremental route already takes the wires off
   the nets it changes (373 of 753 touched nets in bank-eco-2's hold pass),
   which the log counts apart. Antenna repair follows: three rounds of
   ``repair_antennas`` and detailed routing, then up to three more, with
   the global route's 30% ratio margin, while ``check_antennas`` still
   counts a violating net. ``repair_antennas`` returns true whether or not
   it found a violation, so its return cannot end the loop, and in
   development run dev20 the first three rounds left one hold buffer's
   input at a ratio of 214.84 against 200 (run bank-tree-2).
#. After each pass, ``flow/qam_bank/eco_report.tcl`` extracts the pass's
   route and sets the pass's predicted slacks and clock arrivals against
   it. On make-signoff-5's first route the clock sinks below touched clock
   nets came within -0.058 to +0.038 ns of the prediction and the 20 worst
   hold endpoints within 0.018 ns, while two FIFO nets into the packet
   writer, routed 1.5 times their estimated length, came 0.13 and 1.12 ns
   under it (run bank-eco-2).

The ECO no longer moves the top's gated branches. Before the balance at
the tree stage it moved late gated branches and delayed the quad pins on
the first route's extraction, where the moved gates' new wires were not
drawn, and routed they came out 0.1 to 0.2 ns later than the trim had them
(make-signoff-5). One correction stays, for the quad pins, whose branches
the placement estimate does not see as they route: in run bank-tree-1
(dev10b) the pins were within 0.15 ns of each other by estimate, and
extracted they spread over 0.3 ns, the north ones early, which alone took
the flat skew to 0.94 ns. The first pass therefore puts buf_8 cells beside
each quad pin while that brings the pin nearer to its goal on the
extracted wires: the top registers' mean arrival less the insertion delay
inside the quad from its slow view, and never later than 1.70 ns (1.785 ns
with the 5% late derate, under the pin budget of 1.8 ns). The nets it
changes are timed on estimates like every other change of the ECO.

Placed timing
-------------

The placed block holds 27,609 standard cells (478,029 um\ :sup:`2`, with
4,339 scan flops and 3,944 buffers). At the slow corner, with ideal clocks,
estimated wires, 5% derates, the uncertainties and the quads' placed
abstract:

.. list-table::
   :header-rows: 1

   * - SDC reading
     - setup WNS
     - setup TNS
     - hold WNS, both corners
   * - flow (test controls free)
     - -1.22 ns
     - -3.97 ns
     - +0.05 ns
   * - ``func``
     - +0.16 ns
     - 0
     - +0.05 ns
   * - ``shift``
     - +22.39 ns
     - 0
     - +0.05 ns

No pin breaks its slew, capacitance or fanout limit. In ``func`` the worst
paths stay inside the symbol feeds, and the port legs keep their margins:

.. list-table::
   :header-rows: 1

   * - leg
     - worst slack
   * - sample request, block pin to quad pin
     - 1.85 ns
   * - sample answer, quad pin to block pin
     - 1.48 ns
   * - TS ingress in and out
     - 2.06 ns and 6.28 ns
   * - AXI in and out
     - 7.81 ns and 8.68 ns

The six endpoints that miss in the flow's reading are the quads' ``scan_en``
and ``rst_n`` pins. That reading times the test controls at the functional
period from an input delay of a quarter period, and the quad abstract asks
for 6.59 ns inside the quad behind ``scan_en`` and 5.62 ns behind
``rst_n``. That leaves the top 0.39 ns for the 3.3 mm from the south edge to
the north quads' ``scan_en`` pins, which no wire meets. In ``func`` both
controls are constant, and in ``shift`` the period is 40 ns.

The quad's views give its clock pin a clock-tree path of 37.49 ns at the
slow corner, which the timer subtracts from every quad output with ideal
clocks, so the top's paths from the quads would show some 37 ns of slack
they do not have. The slacks from the quads above were read with that path
at zero, as ideal clocks have it, and the worst slack stays as in the first
table. These figures rest on the quads' placed abstract and on estimated
wires, so they are estimates.

Building
--------

The block's flow is OpenROAD-flow-scripts with the hooks in
``flow/qam_bank/`` and the common ones in ``flow/common/``. The make targets
come from ``flow/bank.mk``, and the times are for four threads.

.. list-table::
   :header-rows: 1

   * - target
     - does
     - time
   * - ``bank-synth``
     - hierarchical synthesis with the quads as black boxes
     - 0.5 min
   * - ``bank-floorplan``
     - outline, scan flops, pins, quads and buffers, rows and power grid,
       from the quad abstract in ``build/qam_quad/``
     - 0.5 min
   * - ``bank-place``
     - fences, global placement, port buffers, scan chains, design and
       timing repair at both corners, detailed placement, and the picture
       ``build/qam_bank_placed.png``
     - 3.5 min
   * - ``bank-check``
     - the flow checks of ``flow/common/check_flow.tcl`` on ``3_place.odb``
       in the flow's reading and in ``func`` and ``shift``
     - 0.5 min
   * - ``reference``
     - the sky130hd reference synthesis into ``build/reference/``
     - 2 min

Every stage leaves its database in
``build/qam_bank/results/ihp-sg13g2/qam_bank/base/``, from
``1_synth.odb`` to ``3_place.odb``.
