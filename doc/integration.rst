=================
Integration notes
=================

``qam_bank`` is a hard block of 4,826.88 x 3,217.62 um in IHP SG13G2. It
holds the top level of the modulator bank and four copies of the hardened
channel-quad ``qam_quad``, and the chip places it as one macro. The chip
sees its pins on three edges, two supply nets on TopMetal2, three clocks and
the views listed at the end. This page gives what the chip team needs to
place, supply, clock and time the block. The behaviour at the ports is in
the interface description (Interface of the modulator bank).

Both levels are signed off in release 1.3. Every figure below names the
run that produced it. The release 1.3 run is one ``make signoff`` of commit
69bf6f0, with both ``--release`` runs and ``make views`` on its routed
databases (records in ``runs/``, ``runs/release-1.3.rst``). Its quad flow
stages were built from commit b521a89, whose quad inputs are those of
69bf6f0. The quad and the block give SIGNOFF PASS with and without
``--release``, and every own check of the project passes. The views of
this page were built from that run's routed databases. Figures that come
from an earlier run say so.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - size
     - 4,826.88 x 3,217.62 um (15.53 mm\ :sup:`2`), origin at the lower
       left corner, aspect 1.5001
   * - signal routing inside
     - Metal1 to TopMetal1 at the top level, Metal2 to Metal5 inside the
       quads
   * - supply grid inside
     - Metal1 rails, TopMetal1 and TopMetal2 straps, Metal5 straps over the
       memories
   * - block pins
     - signals on Metal2 to Metal5 and ``core_clk`` on TopMetal1, supplies
       on TopMetal2

The four quads stand in the corners of the block and the top's logic and the
two packet buffers in a spine of 840.96 um down the middle (Block floorplan,
section Outline). None of this is visible in the abstract, which
obstructs every layer over the whole block.

Pins
----

Every pin stands at the mouth of the route it takes inside the block,
because the quads block Metal1 to Metal5 everywhere except in the margins
and the mid channel. The AXI4-Lite pins sit at the north end of the west
edge and the TS ingress pins at the middle of the west edge. Sample ports 0
and 1 sit at the north end of the east edge and ports 2 and 3 at its south
end, port 0 northmost in each pair. On the west and east edges the pins are
0.42 um apart and alternate between Metal3 and Metal5, so each layer carries
a pin on every second track. The south edge carries ``core_clk`` on
TopMetal1 at the foot of the spine, with the test controls, the core reset
and the scan ports 1.92 um apart on Metal2 and Metal4 on either side of it.
The quads' scan chains lie on the side of their own column, and the scan
ports of each chain come in groups of four, so ``scan_in`` and ``scan_out``
interleave.

Signal pins are 0.72 um deep and 0.20 um wide, and ``core_clk`` is a
1.64 um square. The table below is generated from the routed block of
the release 1.3 run by ``flow/views/pin_table.tcl`` (``make views-pins``),
because the block has 337 signal pins. Positions are the pin centres along the edge, ``y`` on the
west and east edges and ``x`` on the south edge, and the bits are listed in
the order in which they stand.

.. include:: integration_pins.rst

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are the block's only supplies. Both are pins on
TopMetal2: 63 straps of each net, 6.0 um wide, in pairs 50.4 um apart, with
each ``VSS`` strap 11.0 um below its ``VDD`` strap, 5.0 um of space between
them as the kit's rule TM2.bR asks (supply table above). The straps run
across the whole width of the block and end on the west and east edges.
TopMetal2 is the kit's top metal, so the chip joins every strap at one or
both of these edges, or from bumps placed on the straps. Inside the
block, TopMetal2 feeds the top's TopMetal1 straps and the quads' TopMetal1
supply pins.

The static IR budget is 3% of 1.2 V per rail from the block's TopMetal2
pins to any cell. The quad takes 2.0% of it and the top level 1.0%, because
the two drops add for a cell inside a quad. The drop in the chip's own grid
up to the block's pins is outside this budget, and the specification gives
it no figure.

.. list-table::
   :header-rows: 1

   * - rail
     - quad (limit 2.0%)
     - top (limit 1.0%)
     - sum (limit 3%)
   * - ``VDD``
     - 0.078%
     - 0.056%
     - 0.133%
   * - ``VSS``
     - 0.076%
     - 0.059%
     - 0.136%

These are the release 1.3 run's figures (the project's IR split check on the
sign-off IR runs of both levels), at the typical corner and the workload
power. The sign-off IR run feeds each net over the whole length of its
TopMetal2 pins, so it counts no drop along the straps themselves. Fed from
the west and east edges alone, a strap of 11.7 ohm (0.0145 ohm per square
over 4,826.88 um at 6 um) that carries one 63rd of the block's 189.2 mW
(release 1.3, typical corner, 2.50 mA at 1.2 V) drops ``I x R / 8`` =
3.65 mV, 0.30%, in its middle. That is an estimate with the current spread
evenly along the strap, and it stays within the top level's 1.0%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - relation
   * - ``core_clk``
     - south, TopMetal1, x = 2,413.70 um
     - 9.708 ns (103 MHz)
     - main clock of the top and of every quad
   * - ``axi_clk``
     - west, Metal3, y = 3,213.42 um
     - 19.416 ns (51.5 MHz)
     - ``core_clk`` divided by two outside the block, rising edges aligned
       at the two pins
   * - ``ts_clk``
     - west, Metal3, y = 1,617.42 um
     - 16.0 ns (62.5 MHz) or longer
     - asynchronous to both, any phase

In the ``shift`` mode the tester runs all three clocks at 40 ns. The chip
must deliver ``axi_clk`` with its rising edges on those of ``core_clk`` at
the two pins, because the transfers between the AXI front end and the
register file are timed as ordinary paths. The block builds its ``axi_clk``
tree to the ``core_clk`` arrival at the AXI front end, and any skew between
the two pins adds to the offset in the last row below.

Insertion delays from the pin, from the release 1.3 run at each corner:

.. list-table::
   :header-rows: 1

   * - figure
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``core_clk``, all 16,714 sinks of the flat block, least to most
     - 3.67 to 4.40
     - 2.31 to 2.73
     - 1.57 to 1.82
   * - ``core_clk``, mean over the flat block
     - 4.02
     - 2.54
     - 1.71
   * - ``core_clk``, skew over the flat block (limit 0.8)
     - 0.73
     - 0.41
     - 0.25
   * - ``axi_clk``, mean over the top's port registers
     - 3.84
     - 2.46
     - 1.69
   * - ``ts_clk``, mean over the top's port registers
     - 1.83
     - 1.14
     - 0.76
   * - ``axi_clk`` against ``core_clk`` at the transfer registers, worst
       pair (limit 0.3)
     - 0.02
     - 0.06
     - 0.07

The ``core_clk`` rows and the transfer pairs come from the project's clock
tree check on the flat block (both levels' netlists and sign-off
parasitics). The ``axi_clk`` and ``ts_clk`` rows are the sign-off figures of
the top at its port registers. The limits of 5.1 ns on insertion and of 0.8 ns on
skew hold at every corner. The Liberty models
already contain these delays in their arcs, so the chip adds none of its
own for the block.

Resets
------

``core_rst_n`` is on the south edge (Metal2, x = 2,393.28 um), and
``axi_rst_n`` and ``ts_rst_n`` are on the west edge with their clocks'
groups. Every reset is active low and is asserted asynchronously. Each is
released inside the block through a synchronizer in its own domain, so the
chip needs no synchronizer of its own.

Each reset must be held low for at least 32 cycles of ``core_clk``
(311 ns), which is at least 16 cycles of ``axi_clk``, and 19 of ``ts_clk``
at 62.5 MHz. The clock of the domain being reset must run for that whole
length, and the other clocks may run or stop. That length covers the
synchronized copies of each reset in the other domains and the flush of the
TS FIFO on both sides. The interface description gives the effect of each reset alone
(Interface, section Clocks and resets) and states no order among the three,
so they can be released in any order. While a domain is in reset, the ports
behind it accept nothing: ``ts_ready`` is low while ``ts_rst_n`` or
``core_rst_n`` is asserted, the AXI ready outputs are low while
``axi_rst_n`` is asserted and from the first ``axi_clk`` edge after
``core_rst_n`` asserts (the second when it coincides with an edge), and
every ``smpN_valid`` is
low from the first ``core_clk`` edge after ``core_rst_n`` falls. In the
``shift`` mode the tester holds ``core_rst_n`` high.

Sample ports and the combiner
-----------------------------

The chip's channel combiner pulls samples from the four sample ports, each
on its own schedule. A request (``smpN_req`` with the local channel on
``smpN_chan``) driven after rising edge ``k`` of ``core_clk`` is captured at
edge ``k+1``, its answer is driven after edge ``k+4``, and the combiner
samples it at edge ``k+5``. The request-to-sample latency is therefore
exactly five cycles, and the combiner's schedule can be fixed around it.
The quad registers the request and the answer right at its own pins, and
the top adds no register on the way, so each leg between the combiner and
the quad has one cycle.

A port takes a request in every cycle, for any of its four channels, in any
order. A 256-QAM channel of J.83 Annex B needs 5.360537 Msymbol/s at four
samples per symbol, 21.44 Msample/s, so a port with four such channels must
be pulled for 0.833 valid pairs per cycle. The testbench's workload run
requests in every cycle on every port and gets 1,000 valid pairs per 1,000
cycles on each (make-signoff-2). An answer with ``smpN_valid`` low carries
zero samples and consumes nothing. It comes back for a disabled or
rebuilding channel, for a live channel with no QAM symbol ready when one is
due, and for requests cut by a configuration change. The interface
description says which of them ``UNDERRUN`` counts (Interface, section
Sample ports). Each valid answer is the channel's next sample, and the four
polyphase samples of one symbol come in order.

Port budgets
------------

The constraints give each interface a budget outside the block, counted
from the mean arrival of its clock at the block's registers. An input budget
of 4.9 ns, for example, means that the chip's path from its launching
register to the block pin may take up to 4.9 ns after the edge at which the
block's registers are clocked on average, which is the pin's edge plus the
mean insertion delay above. The rest of the period, less the uncertainty,
belongs to the block.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``, in and out (ns)
     - ``shift``, in and out (ns)
   * - ``ts_*`` (TS ingress)
     - ``ts_clk``
     - 7.2
     - 10.0
   * - ``axi_*`` (AXI4-Lite)
     - ``axi_clk``
     - 7.8
     - 10.0
   * - ``smpN_*`` (sample ports)
     - ``core_clk``
     - 4.9
     - 10.0
   * - ``core_rst_n``, ``test_mode``, ``scan_en``, scan ports of the core
       chains
     - ``core_clk``
     - 2.427 (a quarter period)
     - 10.0
   * - ``scan_in[2]``, ``scan_out[2]``
     - ``axi_clk``
     - 4.854
     - 10.0
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``ts_clk``
     - 4.0
     - 10.0

Every minimum delay is 0. Every input is driven by an sg13g2_buf_4 and every
output is loaded with 20 fF. The setup uncertainty is 0.3 ns on
``core_clk``, 0.6 ns on ``axi_clk`` and 0.5 ns on ``ts_clk``, and the hold
uncertainty 50 ps on each. The 4.9 ns of a sample port leave the combiner
one cycle for each leg across the die. ``test_mode`` and ``scan_en`` are
held low in ``func`` and high in ``shift``.

Keep-outs and routing over the block
------------------------------------

The abstract obstructs Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
and TopMetal2 over the block, from its south edge to 4.06 um below its north
edge. In that strip the GDS holds only the die boundary (``prBoundary``).
The chip therefore routes nothing over the block and reaches every pin from
outside the outline, on the pin's own layer. The abstract sets no halo.

Views
-----

``make views`` writes the hand-off views of both levels into
``build/views/qam_bank/`` and ``build/views/qam_quad/`` from the routed
databases. The quad's set holds the abstract and models that
``quad-views`` wrote, which the block's flow and sign-off read, and the
chip places only the block.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corners or modes
     - written by
   * - layout
     - ``qam_bank.gds``
     - none
     - the flow's final GDS, with the routed quad's GDS merged in
   * - abstract
     - ``qam_bank.lef``
     - none
     - ``write_abstract_lef`` with occupied layers obstructed
   * - timing models
     - ``qam_bank_slow.lib``, ``qam_bank_typ.lib``, ``qam_bank_fast.lib``
       (libraries ``qam_bank_slow`` and so on)
     - slow, typical, fast
     - ``write_timing_model``, one corner to a session
   * - netlist
     - ``qam_bank.v``, and ``qam_bank.pg.v`` with ``VDD`` and ``VSS``
     - none
     - ``write_verilog``, without fill and other cells that have no signal
       pin
   * - parasitics
     - ``qam_bank_slow.spef``, ``qam_bank_typ.spef``, ``qam_bank_fast.spef``
     - slow, typical, fast
     - OpenRCX on the routed database
   * - constraints
     - ``qam_bank_func.sdc``, ``qam_bank_shift.sdc``
     - ``func``, ``shift``
     - the committed constraints as read on the routed block, written out
       whole by ``write_sdc``

The corners are the kit's: slow at 1.08 V and 125 C, typical at 1.20 V and
25 C, fast at 1.32 V and -40 C. The memories have no -40 C view, so their
-55 C view stands in at the fast corner. The written constraints keep the
register that the committed constraints pick as the clock's mean arrival
for each port budget (``-reference_pin``), so they are read with the
block's netlist.

The parasitics need no sign-off run, because they are extracted the way
sign-off extracts them. The flow's OpenRCX rules are nominal and give the
typical SPEF, and the slow and fast files scale the coupling and ground
capacitance by 1.12 and 0.88 and keep the resistance. On the routed quad of
make-signoff-5 the slow, typical and fast files hold 272.47, 243.28 and
214.08 pF of net capacitance and 4.742 Mohm of summed resistance at every
corner, the same totals as sign-off's own files of that run. Sign-off
extracts afresh and does not read these files.

The timing models are written from the routed database with the tree built
and one corner to a session, because with several corners loaded every
model would get the slow clock-to-output. Each corner's model reads that
corner's SPEF above, at both levels. They are written without input
drivers, since a driver's delay would count into every arc and the chip
supplies its own. They are written with the test controls free, so one
model serves both modes.

Note that the models' setup, hold and clock tree arcs are single values,
which do not follow the slew at the pin, while the output arcs follow the
load. The quad's models are therefore written at the input slews that its
own constraints give (an sg13g2_buf_4 at every input, for example 76 ps at
``core_clk`` and 180 ps at ``test_mode`` at the slow corner), and the
driver's delay is left out. The block's models are written with ideal
input edges. Writing them at the slews of their own drivers brought
``test_mode`` and ``core_rst_n`` from 0.04 to 0.014 ns at the slow corner,
but put ``ts_ready`` 0.105 ns late, so we left them as they were.

The models carry no OCV derate, and a chip-level analysis applies its own.
With no derate on either side the quad's model and the routed quad agree
within 0.014 ns at every corner, where a derate of 5% would show about
0.1 ns. Each model lists ``VDD`` and ``VSS`` as plain inputs without
timing, which a netlist without supply pins leaves open.

Every view is read back by the tool that uses it, and ``make views`` fails
on any error or warning there: LEF and Liberty by OpenROAD, which also
checks that every model has exactly the abstract's pins; both netlists by
Yosys against the cells' Liberty and, for the supply netlist, their LEF
supply pins; the GDS by KLayout, which checks the top cell, its extent
against the abstract and that every placed cell has shapes; each SPEF by
OpenSTA on the netlist, where only pins that drive no load may be left
without parasitics; each SDC by OpenSTA on the netlist, where
``check_setup`` must be clean. ``make views-bad`` cuts a copy of the quad's
fast Liberty, its netlist, its GDS and its typical SPEF in half, and the
read-back fails on each at the step that reads it.

Timing models against the routed block
--------------------------------------

``make views`` times every port of each level twice at each corner, once on
the routed netlist with its parasitics and once on its timing model, with
the ``func`` clocks and drivers, every outside delay at zero, no
uncertainty and the test controls free. Each figure is taken between a port
and its own clock, over every check that the port reaches, recovery and
removal included. The report is ``build/views/qam_bank_timing_model.txt``
and ``build/views/qam_quad_timing_model.txt``. A positive difference means
that the model asks more, or answers later, than the routed level.

The figures below come from the release 1.3 run's ``make views``, on that
run's routed databases. Each cell gives the largest difference over all
ports, in ns, and the port that shows it. The block's models were written
with the quad models that the block was built with, those of the same run.

.. list-table:: ``qam_quad``, quad model against the routed quad
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup at inputs
     - +0.014 (``test_mode``)
     - +0.013 (``test_mode``)
     - +0.011 (``test_mode``)
   * - hold at inputs
     - -0.012 (``smp_chan[1]``)
     - -0.011 (``smp_chan[1]``)
     - -0.011 (``test_mode``)
   * - clock to output, latest
     - +0.001 (``sts_live[0]``)
     - +0.001 (``sts_live[2]``)
     - +0.001 (``sts_underrun[1]``)
   * - clock to output, earliest
     - +0.001 (``sts_live[3]``)
     - +0.001 (``sts_live[2]``)
     - +0.001 (``smp_i[2]``)

.. list-table:: ``qam_bank``, block model against the routed block with the quads as their models
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup at inputs
     - +0.079 (``scan_in[13]``)
     - +0.043 (``scan_in[17]``)
     - +0.019 (``smp2_req``)
   * - hold at inputs
     - -0.082 (``scan_en``)
     - -0.043 (``smp2_req``)
     - -0.020 (``smp3_chan[1]``)
   * - clock to output, latest
     - -0.050 (``smp0_q[15]``)
     - -0.024 (``smp0_q[15]``)
     - +0.027 (``ts_ready``)
   * - clock to output, earliest
     - -0.050 (``scan_out[13]``)
     - -0.024 (``scan_out[16]``)
     - +0.025 (``ts_ready``)

A few of the block's arcs at the slow corner, routed and modelled:

.. list-table::
   :header-rows: 1

   * - port
     - figure
     - routed (ns)
     - model (ns)
   * - ``smp0_req``
     - setup
     - -1.732
     - -1.663
   * - ``smp0_valid``
     - clock to output, latest
     - 5.406
     - 5.360
   * - ``axi_wdata[0]``
     - setup
     - -2.262
     - -2.261
   * - ``axi_rdata[0]``
     - clock to output, latest
     - 5.597
     - 5.621
   * - ``ts_data[0]``
     - setup
     - 0.645
     - 0.687
   * - ``ts_ready``
     - clock to output, latest
     - 3.289
     - 3.274
   * - ``core_rst_n``
     - setup
     - 4.009
     - 4.084
   * - ``test_mode``
     - setup
     - 5.540
     - 5.506

The quad's model follows the routed quad within 0.014 ns at every port and
corner. The block's model follows the routed block within 0.050 ns on every
output and within 0.082 ns on every input, ``test_mode`` included, whose
difference was 0.58 ns in make-signoff-7 while its net was unbuffered. Its
differences are mostly one offset. At the slow corner it asks a median of
0.043 ns more setup and 0.048 ns less hold at the inputs and answers a
median of 0.045 ns early at the outputs, as if its clock arrived about
0.045 ns before the routed block's. At the fast corner the medians lie
within 0.005 ns of zero. The cause of that offset has not been read. The
model is optimistic for setup at the block's inputs by 0.034 ns at the slow
corner, at ``test_mode`` alone, and by up to 0.012 ns at the fast corner.
It is optimistic for hold at the inputs by up to 0.082 ns at the slow
corner (``scan_en``) and 0.020 ns at the fast corner, for setup at a chip
register that a block output feeds by up to 0.050 ns at the slow corner,
and for hold there by up to 0.025 ns at the fast corner (``ts_ready``).

Release 1.0 showed the block's model up to 2.1 ns pessimistic in setup at
``test_mode`` and ``core_rst_n``. The model was right there. Both ports
reach the recovery checks of the top's registers and, through the reset
synchronizer's test bypass, the quads' ``rst_n``, which needs 2.2 ns of
setup at the slow corner. The comparison took the first path group that
the timer returned, which holds the recovery checks, and so missed the
quads' setup on the routed side. It now takes the least slack of all
groups, and the routed block needs 2.260 ns at ``core_rst_n`` where the
release report showed 0.189 ns.

The comparison times the block with the quads as their models. The
project's flat checks (``checks/timing``) time the block with each quad's
netlist linked below it, reading the block's SPEF first and then each
quad's SPEF with ``read_spef -path``, and check that every loaded driver is
annotated: that is a tested recipe for a chip-level analysis that reads
the block's SPEF below its own hierarchy.

Figures that rest on an abstract or a typical model
---------------------------------------------------

The following figures are estimates, not measurements of the routed
design:

* The block's timing models, and the block's own sign-off timing, see each
  quad through its timing model. An arc through a quad, such as a sample
  port's, carries the quad model's error of the table above besides the
  block model's own.
* The quad's models are exact at the slews of its own drivers, but in the
  block its inputs see other slews, up to 1.05 ns at the slow corner
  (``u_quad2/scan_en``, make-signoff-5's block, run views-models-1), and
  the models' setup and hold arcs do not follow them. At the slews that
  make-signoff-5's routed block gave ``u_quad2`` at the slow corner, the
  model asks less setup than the routed quad by up to 0.36 ns
  (``scan_en``), 0.22 ns at ``sym_valid``, 0.14 ns at ``rst_n`` and
  0.10 ns at ``smp_req``, and more hold by up to 0.27 ns, while its clock
  to output is 0.017 ns late. These slews have not been read on the
  release 1.3 block. The block's sign-off timing carries this error
  into the quads. The flat checks do not, since they time the quads'
  netlists.
* The power figures (the workload power of 189.2 mW and the idle-power
  ratio of 11.19%), and the IR drop and the strap estimate built on them,
  are at the typical corner only. The memories enter them through their typical
  Liberty view, and the idle-power check runs its activity on a behavioural
  memory model.
* At the top level the IR run sees the quads as abstracts, and inside each
  quad it feeds the grid from ideal pins.

Open items
----------

Sign-off leaves none: the release 1.3 run passes every check at both
levels with ``--release``, and the project's list of open items is empty.
What was not run, and the weaknesses that the records list, stand in
``runs/release-1.3.rst`` and the verification chapter of the
specification. The kit's DRC deck, as the sign-off runs it here, reports
nothing for its rule TM2.bR (TopMetal2 space beside lines wider than
5.0 um), so the block's sign-off runs an own deck for that rule
(``signoff/rules/tm2_wide_space.drc``), which passes. The kit's other
extra DRC rules and the density check were left out of the release runs
at this size (the block's sign-off in ``make signoff`` ran the extra rules
and passed), no flat DRC or LVS of the block with the quads and memories
drawn in has been run, and the stricter antenna deck has not been run on
the block's GDS.
