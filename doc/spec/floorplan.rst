Quad floorplan, clocking and budgets
====================================

The quad is laid out around its four interleaver banks. Each bank is a
784.48 x 336.46 um macro with all of its signal pins on one long edge, and
together they take 1.06 mm\ :sup:`2`, about 60% of what the quad places.
We stand the banks in two rows against the west part of the quad, so that the
logic forms one band between the rows and one strip along the east edge,
where every pin of the quad is. The data flow runs from the symbol pins at
the south end of the east edge, through the symbol fetch and the RS encoder
in the strip, the interleaver with its banks and the framer and trellis
coder in the band, to the interpolator and the sample pins at the north end.
The interpolator has more than half of the quad's cells and fills the middle
of the band, east of the interleaver.

Outline
-------

The outline follows from the routed area at 52% utilization, counting the
standard cells without fill and the four banks over the core. It also has to
fit the block, which is a 3:2 rectangle holding the quads 2x2 around an
840 um spine, with a 40 um channel between the north and south quads and
margins of 50 um (east and west) and 50 to 60 um (north and south). For a
quad of width ``W`` and height ``H`` the block is ``2W + 940`` wide and
``2H + 40 + 2m`` tall, so the 3:2 ratio asks for ``W = 1.5 H - 440 + 1.5 m``,
that is ``W = 1.5 H - 359.75`` at ``m = 53.5``. The core sits 10.08 um
inside the die on the east and west sides (21 sites) and 11.34 um on the
north and south sides (three tracks), which leaves room for the pins and for
the top's straps at the edge.

The outline was fixed at RTL freeze from the first routed quad (run
qam_quad-final), whose areas were these:

.. list-table::
   :header-rows: 1

   * - item
     - cells
     - area (um\ :sup:`2`)
   * - routed standard cells without fill, with scan flops, the clock
       tree, port, repair, hold and tie cells
     - 28,860
     - 451,310
   * - four banks
     - 4
     - 1,055,785

The core must then hold (451,310 + 1,055,785) / 0.52 = 2.898 mm\ :sup:`2`.
Solving ``(W - 20.16)(H - 22.68) = 2.898 mm2`` together with the block
relation gives H = 1,532.9 um. Rounding up to a whole number of rows (400
rows of 3.78 um) gives H = 1,534.68 um, and then W = 1,942.27 um, which
rounds up to the 0.48 um site:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die
     - 1,942.56 x 1,534.68 um
   * - core
     - (10.08, 11.34) to (1,932.48, 1,523.34), 1,922.40 x 1,512.00 um, 400 rows
   * - utilization of the first pass's routed area
     - 51.85%
   * - block outline
     - 4,826.88 x 3,217.62 um, worked out in the block floorplan chapter

Before the freeze the quad was 1,913.76 x 1,515.78 um, sized from the placed
area (401,552 um\ :sup:`2`) of an earlier RTL. Routing it added the clock
tree, hold buffers and repair, 1.4 points of utilization in all, and took it
to 53.3%. The new outline allows for that growth, so the placed quad now
reads about 50.5% and the routed one about 52%.

The outline is fixed in ``flow/qam_quad/config.mk``. The floorplan check
fails once the placed utilization leaves 49.5 to 53%, and the project's
outline check holds the routed quad to the same figures.

Banks
-----

``u_bank0`` and ``u_bank1`` stand at the north edge of the core in R0, with
their pins facing south. ``u_bank2`` and ``u_bank3`` stand at the south edge
mirrored about the x axis (MX), with their pins facing north. Every pin row
therefore faces the logic band, which holds 800 um of rows between the
halos. Bank 0 and bank 2 stand at the west edge of the core, and the banks of
a row sit 20 um apart. The macro placer moves each bank by up to 0.42 um so
that its pins meet the routing tracks.

Every bank has a 10 um halo on all sides, in which no row is left, so no
cell is placed there and the router has a clear channel along each pin row.
Between the two banks of a row the two halos meet, which leaves no row in
the gap. The read data of a bank arrives 7.35 ns after the clock at the slow
corner and goes straight into its capture register, so that register must
stand within about 100 um of the pin row. The placer puts those registers
in a thin strip right along the halo.

East of the banks a strip of 295 um runs the full height of the quad. It
holds the symbol fetch, the RS encoder, the quad control and the ports'
first and last registers, next to their pins.

Pins
----

Every signal pin is on Metal3 on the east edge, in this order from north to
south. Pins of one group are 2.52 um apart (six Metal3 tracks).

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - position of the first pin
   * - sample port
     - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_req``, ``smp_chan``
     - 40 um below the north edge
   * - scan and test
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 20 um below the sample port
   * - clock and reset
     - ``core_clk``, ``rst_n``
     - ``core_clk`` at the middle of the edge
   * - configuration and status
     - ``cfg_enable``, ``cfg_qam256``, ``cfg_depth``, ``sts_rebuild``,
       ``sts_live``, ``sts_underrun``, ``sts_active``
     - 40 um below the middle
   * - symbol interface
     - ``sym_req``, ``sym_req_chan``, ``sym_valid``, ``sym_chan``,
       ``sym_data``
     - ending 40 um above the south edge

In the block the quads are placed R0, MY, MX and R180. The pin edge of every
quad then faces the spine, its sample pins lie at its outer end and its
symbol pins next to the mid channel, where the symbol feeds are.

The supply pins are the TopMetal1 straps of the grid. Signals use Metal2 to
Metal5 only, so the top can route over the quad on TopMetal1 and TopMetal2.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - where
   * - Metal1
     - horizontal
     - 0.44
     - 3.78 (every row)
     - rails under the cells
   * - Metal5
     - horizontal
     - 0.8
     - 102.06 (pair)
     - over the logic, midway between two rails
   * - Metal5
     - horizontal
     - 2.0
     - 25.2 (pair)
     - over the banks, across their Metal4 supply pins
   * - TopMetal1
     - vertical
     - 2.2
     - 75.6 (pair)
     - the whole core; these are the block's supply pins

The rails are joined to the TopMetal1 straps by via stacks. Over the banks
the Metal5 straps cross the macros' upright Metal4 pins ``VDD!``,
``VDDARRAY!`` and ``VSS!`` and are joined to them and to TopMetal1, because
the stock grid never reaches those pins. ``VDDARRAY!`` is tied to ``VDD``.
Over the logic the Metal5 straps only tie the TopMetal1 straps together. We
keep them at 0.8 um, because wider straps block the rails' via stacks
beside them and leave rows unconnected.

The quad takes 2.0% of the 3% static drop and the top 1.0%. At the quad's
estimated 55 mW (fast corner, placed, before the tree, with an activity of
0.2 at the inputs) the logic draws about
24 mA/mm\ :sup:`2`. A rail then carries 0.09 uA per um and is fed every
75.6 um, so its own drop is 0.307 ohm/um x 0.09 uA/um x (37.8 um)\ :sup:`2`
/ 2 = 0.02 mV. The via stack at each feed carries 6.8 uA through about
20 ohm (four via levels of about five 20 ohm cuts, and TopVia1), another
0.14 mV. Even at three times the mean density in the packed middle of the
band, the quad's drop stays near 0.5 mV, 0.04% of 1.2 V. The budget is meant
for the top, whose TopMetal2 straps feed these pins only where they cross.

Clock structure
---------------

``core_clk`` enters at the middle of the east edge. The root clock gate
(``u_root_gate``) is fixed ten sites from the east end of the row at the
clock pin before global placement, so the ungated control island
(configuration capture, enable and rebuild state, the gate-enable register,
the symbol request flops and the sample pipeline's valid bits) gathers
beside it. Everything else hangs below the gate. The gate's test enable is
``test_mode``, which the floorplan check traces back to its port.

The tree is built later with a cluster size of 8 at most, because the
cells' fanout limit of 8 also binds the tree. Its budget is 3.0 ns of
insertion inside the quad and the top's 1.8 ns from the block pin to the
quad's clock pin, within the 5.1 ns for the whole block, and the skew of
0.8 ns is shared over the flat design.

Clock tree
----------

The tree is built with clusters of at most 8 sinks within 60 um and a
repeater every 200 um (``CTS_BUF_DISTANCE``), all of ``sg13g2_buf_16``.
From the clock pin, two buffers lead to ``u_root_gate``, and the gated side
holds 3,089 sinks, the four banks among them, 7 to 8 buffers below the
gate. No sink is behind more than the one gate. The ungated island (184
sinks) hangs on the other branch of the pin behind a string of delay
buffers, which the tree builder adds to balance it against the gated side.
With 100 um between repeaters the latest sinks came at 3.35 ns, over the
budget.

The builder sizes that string with its own delay model and leaves the
island about 0.3 ns late at the slow corner. The tree step's hook measures
the mean arrival of both groups and takes out as many buffers of the
string as the excess covers (0.094 ns each). The route stage's hook does
the same once more on the extracted first route, because extraction makes
the gated side about 0.25 ns faster than the placement estimate while the
string keeps its delay.

Insertion is counted from the quad's clock pin, and skew is the spread of
every sink's arrival, the banks included:

.. list-table::
   :header-rows: 1

   * - stage
     - insertion, slow
     - skew, slow
     - insertion, fast
     - skew, fast
   * - tree, placement parasitics
     - 2.40 to 2.64 ns
     - 0.24 ns
     - 1.10 to 1.27 ns
     - 0.17 ns
   * - first route, extracted
     - 2.15 to 2.49 ns
     - 0.34 ns
     - 0.91 to 1.09 ns
     - 0.18 ns
   * - final, extracted
     - 2.14 to 2.34 ns
     - 0.20 ns
     - 0.91 to 1.02 ns
     - 0.11 ns

That leaves 0.66 ns of the 3.0 ns budget inside the quad and 0.6 ns of the
0.8 ns skew for the top. The banks are clocked at 2.23 ns (slow), 0.06 ns
ahead of the mean. The routed views give the top a clock-tree path of
2.25 ns for a rising and 2.41 ns for a falling edge at the slow corner, and
1.01 and 1.07 ns at the fast one.

After the tree the constraints are read again with the tree marked as
built, so the port budgets count from its mean arrival, and timing is
repaired at both corners with margins of 0.05 ns (setup) and 0.04 ns
(hold). Most of the 271 hold buffers of that step sit in front of the
banks' ``A_DIN``, whose hold time is 0.98 ns at the slow corner. The same
hook renames the scan port buffers (``scan_in_1_scan_buffer`` for
``scan_in[1]_scan_buffer``), because the parasitics writer escapes a bus
index inside an instance name but not in its nets.

Scan
----

The quad has four full-scan chains. Every flop is swapped for its scan twin
right after the floorplan, before the power grid exists, and the chains are
stitched by location after global placement. The flops are cut into four
bands of equal count from north to south. Chain ``n`` takes band ``n``,
runs west along the upper half of the band and back east along its lower
half, so both of its ends are near the scan pins. In the routed quad of
the first full pass the chains are 815 to 818 flops long (3,269 flops). A synchronizer's stages are kept in order next to each other,
so no chain ends on a first stage (the quad itself has no synchronizer).
``scan_en`` and each scan port get a port buffer of their own.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers. At the
block pins they are the specification's. The quad's budgets add the top's
own part to the block's, so that the top and the quad together use exactly
one period on each leg. The top's wire delay over the largest distance, up to
2.7 mm in the margins with repeaters, is 1.2 ns.

.. list-table::
   :header-rows: 1

   * - interface
     - outside the block
     - top
     - quad's delay at its pins
     - left inside the quad
   * - sample request and answer
     - 4.9 ns
     - 1.2 ns
     - 6.1 ns
     - 3.3 ns
   * - ``sym_``, ``cfg_``, ``sts_``, ``scan_``
     -
     - half a period
     - 4.854 ns
     - 4.55 ns
   * - ``rst_n``
     -
     - register and 1.2 ns
     - 3.0 ns
     - 6.4 ns for the reset tree
   * - every port in shift (40 ns)
     - 10 ns
     - up to 2 ns
     - 12 ns
     - 27.7 ns

The values after the uncertainty of 0.3 ns are 9.708 - 6.1 - 0.3 = 3.3 ns on
the sample legs and 9.708 - 4.854 - 0.3 = 4.55 ns on the others. The symbol
feeds and the register file sit in the spine next to the quads' symbol and
configuration pins, within about 1 mm of them, so half a period is ample on
the top's side. The reset is distributed like a clock from the top's reset
synchronizer at the spine. The top needs its register and 1.2 ns of wire,
and the quad keeps the rest of the period for a tree to its 3,400 flops.
Every input is driven by ``sg13g2_buf_4`` and every output loaded with 20 fF.

The test controls are held by case analysis in the two modes, ``func``
(``test_mode`` and ``scan_en`` low) and ``shift`` (both high, every clock at
40 ns). The flow reads the same file with no mode set and leaves both free,
so that the shift paths get hold repair in the same run. It then gives them
no outside delay, because they change only between slow tester cycles.

At the top level the AXI clock is declared on its own port with its edges
at zero, so it stays related to ``core_clk`` and the transfer between the
AXI front end and the register file is timed as an ordinary path. The TS
FIFO's crossings in both directions are bounded to one core period without
the trees' latency, and their hold checks are removed.

Placed timing
-------------

The quad was placed with both the slow and the fast corner loaded, and
repaired for setup at both. At the slow corner, with the scan flops, the
clock gate, 5% derates and the uncertainty in, and with ideal clocks:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS
     - setup TNS
     - hold WNS, fast corner
     - hold WNS, slow corner
   * - ``func``
     - +0.17 ns
     - 0
     - -0.20 ns
     - -0.47 ns
   * - ``shift``
     - +21.8 ns
     - 0
     - -0.20 ns
     - -0.47 ns

The worst setup paths run from the interpolator's request channel register
through the history select into the products (``u_interpolator/product_*``).
In the first placement, before the leaves were flattened, the worst of
them had 32 gates and 14 buffers in 8.9 ns and repair left it 0.08 ns. With
the coefficient tables folded into the products it keeps 0.17 ns, which is
still too little for the wire and clock tree effects still to come, so the
channel select behind the request register must be made shallower before
routing.
Every hold miss is at a bank's write data input (``A_DIN``), whose hold time
is 0.41 ns at the fast corner and 0.99 ns at the slow one, behind registers
that stand close to the pin row. They are left for the hold repair after the
tree is built, which will add a delay cell to most of the 256 data inputs.
These figures rest on estimated wires and ideal clocks.

Routing
-------

Signals are routed on Metal2 to Metal5. Global routing keeps 65% of
Metal2, 50% of Metal3 and 15% of the layers above in reserve, which leaves
every layer without overflow. Antennas are repaired right after global
routing with a ratio margin of 30%, and again after each detailed route.
The repair at global route keeps 20% margin on slew and capacitance, since
sign-off extracts the slow corner with 12% more capacitance than the flow.
The fill uses ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only, without decap
cells.

The route stage's hook extracts the first route, balances the island
again, repairs slew, capacitance and hold on the extracted parasitics
(setup margin 0.2 ns, hold margin 0.08 ns) and routes the whole quad once
more. Routing only the touched nets again is not possible, because the
router does not read back its own wires at the bank pins (DRT-1010). The
hook does not extract after its last route, because extraction drops the
router's minimum-area patches from the database.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow
     - hold WNS, fast
     - hold WNS, slow
     - overflow
     - router violations
     - time
   * - placement, ideal clocks
     - +0.40 ns
     - -0.46 ns at the worse corner
     -
     -
     -
     - 2.1 min
   * - tree
     - +0.34 ns
     - +0.04 ns at the worse corner
     -
     -
     -
     - 1.0 min
   * - global route
     - +0.47 ns
     - +0.04 ns at the worse corner
     -
     - 0
     -
     - 1.8 min
   * - first detailed route, extracted
     - +0.76 ns
     - -0.10 ns at the worse corner
     -
     - 0
     - 0
     - 7.4 min
   * - hook and second route, final
     - +0.59 ns
     - +0.06 ns
     - +0.15 ns
     - 0
     - 0
     - 10.4 min

The slacks before routing rest on estimated parasitics. Setup TNS is zero
at every stage. The routed quad has 28,860 standard cells in
451,310 um\ :sup:`2`, which with the banks is 53.3% of the core, and 179
antenna diodes. Its worst static drop is 6.5 mV on ``VDD`` and 4.0 mV on
``VSS``.

``make quad-views`` writes the routed quad's views into
``build/qam_quad/``, one corner to a session, from the extracted
parasitics and with the tree marked as built. It fails when a view gives
the clock pin a clock-tree path over 3.0 ns. The placed views had 37.5 ns
there, because the gate's output net then still drove every gated sink as
one unbuffered wire. Behind ``scan_en`` and ``rst_n`` the slow view asks
for 2.82 ns and 2.35 ns inside the quad, where the placed view asked for
6.59 ns and 5.62 ns, since the tree's latency now counts.

Views for the top
-----------------

The top reads only the routed quad's views, which ``quad-views`` writes
into ``build/qam_quad/``, one corner to a session:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``qam_quad.lef``
     - abstract with pins, supply straps and obstructions
   * - ``qam_quad_slow.lib``, ``qam_quad_typ.lib``, ``qam_quad_fast.lib``
     - timing models at each corner, libraries ``qam_quad_slow`` and so on

The timing models are written without input drivers, since the top supplies
its own, from the extracted parasitics with the tree built: the clock path
is then 2.25 ns (rise) and 2.41 ns (fall) at the slow corner. Each model's
first line names the routed quad as its source, and the top's flow stops
on a view without that line. Views of the placed quad were used while the
top's floorplan was first laid out. With ideal clocks the root gate's
output drove every gated sink there as one unbuffered wire, which showed as
a clock path of about 37 ns, so those views are no longer written.

Building and checking
---------------------

The quad's flow is OpenROAD-flow-scripts with the hooks in
``flow/qam_quad/`` and ``flow/common/``, driven by these make targets. The
times are for four threads on the full RTL.

.. list-table::
   :header-rows: 1

   * - target
     - does
     - time
   * - ``quad-synth``
     - hierarchical synthesis with the area script, ABC buffers counted out
     - 1 min
   * - ``quad-floorplan``
     - outline, scan flops, pins, banks, rows and power grid
     - 0.5 min
   * - ``quad-place``
     - global placement, scan stitching, repair at both corners, detailed
       placement
     - 5 min
   * - ``quad-check``
     - the flow checks and the floorplan check on ``3_place.odb``
     - 1 min
   * - ``quad-ci``
     - ``quad-place`` followed by ``quad-check``, as CI runs it
     - 7 min
   * - ``quad-report``
     - placed timing in ``func`` and ``shift``, setup at the slow corner and
       hold at both
     - 15 s
   * - ``quad-image``
     - ``build/qam_quad/qam_quad_placed.png``
     - 2 s

The flow checks (``flow/common/check_flow.tcl``) read the committed SDC in
the flow's reading and in both sign-off modes. They fail on any timer
warning while the SDC is read, such as a pattern that matches nothing, and
on every finding of the timer's own setup check (unconstrained endpoints,
ports without delays, unclocked registers, loops). In the flow's reading
they also fail on a macro that is loose, off the manufacturing grid, outside
the core, over a row or over another macro, and on a supply pin that is not
on its net or a supply net that ``check_power_grid`` rejects.

The floorplan check (``flow/check_floorplan.tcl``) holds the placed quad to
this chapter: a placed utilization of 49.5 to 53%, the banks' orientation and
edges, no row and no cell in a halo, every signal pin on Metal3 on the east
edge in the group order above with ``core_clk`` in the middle, supply pins on
TopMetal1 only, signal layers Metal2 to Metal5 in the settings and in any
wiring, and four chains from ``scan_in[n]`` to ``scan_out[n]`` that hold every
flop once, enabled from ``scan_en``, with no chain ending on a synchronizer's
first stage and the clock gate's test enable on ``test_mode``.
