Interpolator unit
=================

The interpolator (``quad_interpolator``) answers the channel combiner's
sample requests for the four local channels of a quad. One datapath serves
all four. A request reads its channel's phase and symbol history, takes the
channel's next QAM symbol from its FIFO when the phase is 0, and forms
``TAPS`` products for I and ``TAPS`` for Q. The products are then summed in
carry-save form, rounded and saturated as the Coding chapter (section
Interpolator) defines, and the pair leaves the quad four edges after the
request was captured. The unit has no stall and no bypass, so a request can
come in every cycle for any channel in any order.

The RTL is ``rtl/quad/quad_interpolator.sv`` with three small submodules:
``quad_sample_product`` (one product), ``quad_sample_compressor`` (the
carry-save tree) and ``quad_sample_round`` (final add and saturation).

Channel state
-------------

.. list-table::
   :header-rows: 1

   * - state
     - size per channel
     - clock
     - after reset or ``restart``
   * - phase
     - 2 bits
     - ``clk_free``
     - 0
   * - fresh flag
     - 1 bit
     - ``clk_free``
     - set
   * - history, I and Q
     - ``TAPS`` x 2 x 5 bits
     - ``clk`` (gated)
     - unchanged, read as zero while fresh
   * - window controls (phase 0, shift, hold)
     - 3 bits
     - ``clk_free``
     - phase 0 set, shift and hold clear
   * - coefficient table, one-hot
     - 8 bits
     - ``clk_free``
     - the phase 0 table of the channel's roll-off

History entry k holds the level of the symbol k symbols old (entry 0 is the
newest), so ``coeff[k]`` of the coefficient ROM multiplies entry k. Levels
are odd, so bit 0 of a stored level is 1 for every real symbol. A level of
zero is the only even value the datapath ever sees, and the product logic
gives zero for it.

We never clear the history flops. A restart or a reset sets the phase to 0
and the fresh flag, and a fresh channel's window reads zero in every entry
but the newest. Its first symbol is therefore filtered against zeros, as the
Coding chapter requires, and writing that window back fills the whole
history. The phase and the flag sit on the free clock, so a restart that
arrives while the root clock gate is closed still takes effect. The history
is written by every request that finds its channel in phase 0 with a symbol
waiting, also when the request is refused because the channel is not live
or restarts. Those writes are never read, because such a channel is fresh
again before its next answer. Leaving ``live`` and ``restart`` out of the
write enable keeps its 100 or more loads per channel off ``fifo_pop``. The
480 history flops (at ``TAPS`` = 12) need no reset this way.

The window controls and the one-hot table hold nothing new. They are the
phase, the fresh flag and ``qam256`` decoded for the channel's next request,
and they are loaded from the next state at the same edge as the phase. The
window controls say whether the next request takes a symbol (phase 0),
shifts its history (phase 0 and not fresh) or holds it (phases 1 to 3). The
table has one bit for each of the eight coefficient rows (two roll-offs
times four phases), so a 256-QAM channel at phase 2 holds 0100 0000. Stage 1 therefore
never decodes a phase. Because the table is loaded a cycle ahead, it holds
``qam256`` of the cycle before the request, which is why the rule on
``qam256`` below mentions ``restart``.

Sample pipeline
---------------

The combiner presents a request after its edge k. The quad has exactly four
registers on the path, and the combiner samples the answer at edge k+5.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
     - clock
     - logic in the cycle before the edge
   * - k+1
     - request register (``smp_req``, ``smp_chan`` and its copies)
     - ``clk_free``
     - none, the pins drive the register directly
   * - k+2
     - product register, and the channel's phase, fresh flag, window
       controls, table and history
     - products and history on ``clk``, the rest on ``clk_free``
     - stage 1: decision, ``fifo_pop`` and ``underrun``, one-hot window and
       table select, 2 x ``TAPS`` products
   * - k+3
     - partial-sum register
     - sums on ``clk``, valid and channel on ``clk_free``
     - stage 2: 3:2 compression of the products and the rounding constant,
       add of bits 10:0
   * - k+4
     - output register (``smp_valid``, ``smp_i``, ``smp_q``)
     - ``clk_free``
     - stage 3: add of bits 20:11, saturation, zero for an invalid answer

**Request register and stage 1.** Besides ``smp_req`` and ``smp_chan``, the
request register holds one more copy of ``smp_chan`` for every tap
(``tap_chan``). Each copy is decoded one-hot behind its register and drives
only the selects of its own tap: the four channels' history entries for
that tap, their window controls and the eight lines of the tap's one-hot
table. Every select in stage 1 is then an AND-OR of a one-hot channel with
per-channel values that were ready at the clock edge. A tap's table line
picks the table bit of the request channel, and a bit of
c, 3c, -c or -3c of that tap is the OR of the lines whose row has the bit
set. For example, bit 13 of c (its sign) at tap k is the OR of the lines of
the rows in which coefficient k is negative.

The copies exist for the fanout. Every cell of the kit has a fanout limit of
8, and the placement repair meets it with a chain of buffers in which each
buffer drives seven loads and the next buffer. A select that drives all
taps therefore sat behind five buffers in series in the placed quad, and a
copy used by two taps still sat behind five. With one copy per tap the
tree moves to the pin side of the request register, where the request leg
has more than a nanosecond to spare. Each copy carries ``keep``, because
synthesis would otherwise merge the copies back into one register. There
is no logic in front of them, so the pins still drive the request register
directly.

Stage 1 decides for a request of channel c as follows. The request register
holds the request during this cycle, so ``fifo_pop[c]`` and ``underrun[c]``
are high in the cycle after the request was captured, and the FIFO moves on
at the edge that ends it.

.. list-table::
   :header-rows: 1

   * - condition in stage 1
     - answer
     - ``fifo_pop[c]``
     - ``underrun[c]``
     - channel state
   * - ``live[c]`` low
     - invalid
     - 0
     - 0
     - unchanged
   * - ``restart[c]`` high
     - invalid
     - 0
     - 0
     - cleared by the restart
   * - phase 0, ``fifo_ready[c]`` low
     - invalid
     - 0
     - 1
     - unchanged
   * - phase 0, ``fifo_ready[c]`` high
     - valid, new symbol as entry 0
     - 1
     - 0
     - symbol shifted in, phase 1
   * - phase 1 to 3
     - valid, stored history
     - 0
     - 0
     - phase + 1

The phase and the history are updated at edge k+2, which is the edge that
captures the next request. A second request for the same channel in the next
cycle therefore reads the new state with no bypass. For example, with a
symbol waiting in channel 2's FIFO:

.. list-table::
   :header-rows: 1

   * - request after edge
     - channel
     - phase read
     - in stage 1
     - answer driven after edge
   * - 0
     - 2
     - 0
     - ``fifo_pop[2]`` high, symbol taken
     - 4, sample 0 of the symbol
   * - 1
     - 2
     - 1
     - history only
     - 5, sample 1
   * - 2
     - 0
     - any
     - channel 0's own state
     - 6
   * - 3
     - 2
     - 2
     - history only
     - 7, sample 2
   * - 4
     - 2
     - 3
     - history only
     - 8, sample 3
   * - 5
     - 2
     - 0
     - FIFO empty, ``underrun[2]`` high
     - 9, invalid

The valid bit of each stage is on the free clock and is ANDed with the
channel's ``live`` bit again at edges k+3 and k+4, so an answer whose channel
stops being live on the way is dropped and a stage frozen by the closed gate
never shows as valid. Such an answer has already advanced the phase and may
have taken a symbol. That is harmless, because ``live`` only falls when the
channel is disabled or rebuilt, and both restart it before it is live
again. The output register loads zero for every invalid answer, so
``smp_i`` and ``smp_q`` are zero whenever ``smp_valid`` is low.

The unit relies on its neighbours for the following.

.. list-table::
   :header-rows: 1

   * - signal
     - rule
   * - ``live``, ``qam256``, ``restart``
     - from registers of the quad control, timed as arriving 0.6 ns after
       the clock
   * - ``qam256[c]``
     - changes only in a cycle in which channel c is not live or
       ``restart[c]`` is high (the quad control changes it together with
       the rebuild pulse), so no answered request sees it differ from the
       cycle before
   * - ``restart[c]``
     - a pulse of one or more cycles in any cycle, gated clock running or not
   * - ``fifo_ready``, ``fifo_i``, ``fifo_q``
     - the head from a register, arriving 0.6 ns after the clock, showing
       the next symbol from the edge that ends the pop cycle
   * - ``clk``
     - runs in every cycle in which any ``live`` bit is high

Arithmetic
----------

**Products.** A 5-bit odd level L splits into its low three bits, read as a
signed value r of 1, 3, -3 or -1, and a digit d = L[3] + L[2] - 2 L[4] from
-2 to 2, so that L = r + 8d. A product is then c·r + 8·c·d, where c·r is one
of c, 3c, -3c and -c and c·d one of 0, ±c and ±2c. The ROM is instantiated
once for each of the eight tables with constant inputs, so c, 3c, -c and -3c
of every tap fold to constants at elaboration and a request only selects
among them. The I and Q products of a tap use the same multiples.
Because 8·c·d has three zero bits at the bottom, each product needs one
13-bit adder on bits 15:3.

For example, tap 6 of the 0.12 table at phase 1 is 755, and a level of -15
is 10001 in binary. The low bits 001 give r = 1, so the first term is
c = 755, and the digit is 0 + 0 - 2 = -2, so the second term is
8 x (-1,510) = -12,080. Their sum is -11,325, which is 755 x (-15).

A zero level (a cleared entry) has r and d both zero, so its product is zero
with no extra gate in the path.

**Sums.** The ``TAPS`` products, sign-extended to 21 bits, and the rounding
constant 8 form ``TAPS`` + 1 rows. Levels of full adders reduce them to a
sum row and a carry row, dropping the carry out of bit 20. The total is
exact, because the sum of the products fits in 20 bits signed and adding 8
cannot leave 21 bits.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - rows
     - rows after each 3:2 level
   * - 10
     - 11
     - 8, 6, 4, 3, 2
   * - 12
     - 13
     - 9, 6, 4, 3, 2
   * - 14
     - 15
     - 10, 7, 5, 4, 3, 2

Stage 2 also adds bits 10:0 of the two rows and keeps bits 10:1 of that sum
and its carry. Stage 3 adds bits 20:11 of the rows with that carry, which
gives (sum + 1) >>> 1 as bits 20:1 of the total, and saturates to 16 bits
when bits 20 to 16 are not all equal.

.. list-table::
   :header-rows: 1

   * - value
     - width (bits, signed)
   * - level
     - 5
   * - coefficient c
     - 12
   * - c, 3c, -c, -3c
     - 14
   * - product
     - 16
   * - rows, sum and carry
     - 21
   * - product register
     - 2 x ``TAPS`` x 16
   * - partial-sum register, per axis
     - 10 + 10 + 11
   * - sample
     - 16

Note that the saturation cannot act with the tables of the Coding chapter
at any ``TAPS`` from 10 to 14, as its section Interpolator shows. It guards
the output against a table with a larger gain, but no test of the design can
reach it.

**A whole sample.** A 256-QAM channel at phase 1 with ``TAPS`` = 12 uses the
0.12 table row -12, 24, -43, 77, -148, 431, 755, -204, 111, -69, 44, -27.
With the history 15, -13, 9, 11, -1, 3, -15, 7, 5, -3, 1, -9 (newest first)
the products are -180, -312, -387, 847, 148, 1,293, -11,325, -1,428, 555,
207, 44 and 243. Their sum is -10,295, the total with the rounding constant
is -10,294, and the sample is -10,294 >>> 1 = -5,147. In 21 bits the total is
1111111010 11111001010. Stage 2 registers its bits 10:1 (1111100101) with the
carry out of its low add, and stage 3 completes the top ten bits
(1111111010). Bits 20:1 read 11111110101111100101, which is -5,147.

Stage timing
------------

Every stage is planned at 6.5 ns of cell delay at the slow corner. The
figure that counts is the placed quad, timed by the quad flow at the slow
corner with 0.3 ns of setup uncertainty and 5% derates, before the clock
tree. There the first stage of the earlier RTL was the worst path of the
quad. It ran from ``request_chan[1]`` through a decoder and five buffers,
the channel select of the phase, the decode of the 3-bit table select with
its own buffer chains, the multiple select and the product add, 24 gates
and 10 buffers in all. With the one-hot copies and the per-channel controls
described above, the same kind of path (``TAPS`` = 10) compares as follows.

.. list-table::
   :header-rows: 1

   * - placed quad, ``TAPS`` = 10
     - earlier RTL
     - this RTL
   * - worst slack into the product register
     - 0.17 ns
     - 1.64 ns
   * - worst slack from the request register into it
     - 0.17 ns
     - 2.15 ns
   * - that path, arrival and depth
     - 8.77 ns, 24 gates and 10 buffers
     - 6.88 ns, 20 gates and 6 buffers
   * - worst slack of the request leg (pin to request register)
     - 2.15 ns
     - 1.46 ns
   * - worst slack of stages 2 and 3
     - 3.96 ns and 4.05 ns
     - 4.19 ns and 3.18 ns
   * - interpolator after synthesis
     - 7,988 cells, 778 flip-flops, 102,970 um2
     - 9,068 cells, 840 flip-flops, 118,420 um2
   * - placed quad area
     - 1,457,337 um2 (51.5%)
     - 1,467,942 um2 (51.9%)

The worst path into the product register now starts in the symbol FIFO.
Its head reaches ``fifo_i`` and ``fifo_q`` 3.1 ns after the clock, through
the FIFO's own read-pointer buffers and output mux, instead of the 0.6 ns
that the table of neighbours allows, and then goes through the newest window
entry and one product. Most of the request path is now the function itself:
the one-hot selects, the multiple select and the 13-bit product add, which
alone takes about 1.5 ns. What went is the buffering of the selects and the
decode of a binary table select, which the register copies and the one-hot
table moved out of the stage. The gain costs 1,080 cells, mostly the table
lines and window controls of every tap, and 62 flip-flops. Sharing each
copy between two taps saves about 600 of those cells but left 1.27 ns of
slack only, because the placement repair then again puts five buffers in
series on every select line.

The unit alone gives the depth of each stage without wires. We synthesized
it for each ``TAPS`` with Yosys (``read_slang``, ``synth -flatten``,
``dfflibmap`` and ``abc`` on the sg13g2_stdcell_slow_1p08V_125C library)
and timed it with ideal clocks at 9.708 ns, with 0.6 ns of input delay on
the inputs from the quad control and the FIFO. The figures were taken after
OpenROAD's ``repair_design -pre_placement`` had buffered the nets of high
fanout. They are the data arrival at the capturing register, before setup.

.. list-table::
   :header-rows: 1

   * - stage
     - ``TAPS`` = 10
     - ``TAPS`` = 12
     - ``TAPS`` = 14
     - worst path
   * - 1
     - 4.63 ns
     - 4.57 ns
     - 4.78 ns
     - window controls or request copy, window select, multiple select,
       product add
   * - 2
     - 4.15 ns
     - 4.39 ns
     - 4.79 ns
     - product register, five or six 3:2 levels, low add
   * - 3
     - 3.60 ns
     - 3.45 ns
     - 3.22 ns
     - partial sum, high add, saturation, output select
   * - ``fifo_pop``, ``underrun``
     - 1.51 ns
     - 1.51 ns
     - 1.51 ns
     - request register, ``live`` and ``fifo_ready``

Without wires the earlier RTL arrived at 5.01 ns, 4.97 ns and 4.80 ns in
stage 1, so the unit alone shows little of the gain. Most of it is buffering
that only the placed netlist has. The worst paths are about 20 cells deep, more
than the usual 10 to 14 levels, because the mapper builds the adders from
fast two-input and AOI gates of 0.15 to 0.25 ns.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cells
     - flip-flops
     - area
     - cells after buffering
   * - 10
     - 6,688
     - 840
     - 101,351 um2
     - 7,478
   * - 12
     - 8,020
     - 972
     - 117,511 um2
     - 8,952
   * - 14
     - 9,201
     - 1,098
     - 131,770 um2
     - 10,248

The history takes 480 of the 972 flip-flops at ``TAPS`` = 12 and the product
register 312. Yosys merges product bits that the constant tables make equal,
so the product register is smaller than 2 x 12 x 16.

Verification
------------

The unit testbench (``tests/unit/interp/tb_quad_interpolator.sv``) drives the
unit with a clock-gate model like the quad's root gate and checks every
answer against a cycle model in the bench. The model keeps its own phase and
history per channel, clears the history on a restart, reads the coefficients
from the same ROM module and computes each sample with integer arithmetic.
It checks ``smp_valid``, ``smp_i`` and ``smp_q`` at the combiner's sampling
edge, and ``fifo_pop`` and ``underrun`` in every cycle. The run starts from
a random register state and goes through these phases:

.. list-table::
   :header-rows: 1

   * - cycles
     - traffic
   * - 0 to 4,000
     - a request in every cycle, random channel order
   * - 4,000 to 8,000
     - random gaps, channels disabled and re-enabled, restarts of live
       channels, one-cycle drops of ``live``
   * - 8,000 to 11,000
     - FIFOs nearly empty, many underruns
   * - 11,000 to 14,000
     - runs of up to twelve requests for one channel
   * - 14,000 to 17,000
     - 5 requests in 6 cycles, channels in turn (the power workload's pace)
   * - 17,000 to 20,000
     - every channel disabled until the gate closes, requests and restarts
       behind the closed gate, then all channels back
   * - 20,000 to 22,000
     - long runs of levels of ±15, the largest sums
   * - 22,000 to 26,000
     - all of the above mixed, with resets in mid-traffic and a request in
       the first cycle after each release

The bench fails when any case was not reached. ``tests/unit/interp/run.sh``
lints the RTL with ``verilator -Wall`` and builds and runs the bench for
``TAPS`` 10, 12 and 14 with three seeds each. The build goes to
``build/unit/interp`` unless ``BUILD_DIR`` says otherwise, and a run takes
under a minute.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - seeds
     - result
     - valid answers per run
     - underruns per run
   * - 10, 12, 14
     - 1 to 20
     - pass
     - 15,837 to 17,156
     - 202 to 975

In the paced phase every request is answered, which is 833 valid pairs per
1,000 cycles. The bench also passes on the Yosys generic netlist of the unit
for all three values of ``TAPS`` (seeds 1 to 3). We checked the bench against the reference
model as well, by replaying a trace of its symbols and answers through
``model.interpolator``, and found no difference in 16,775 answers per
``TAPS``.

To see the bench fail, we ran it on seventeen altered copies of the RTL, with
``verilator -Wall`` switched off because it already rejects five of them.
Fifteen failed: a wrong rounding constant, each of the two live qualifications
removed, the fresh flag ignored, the restart rule removed, the phase on the
gated clock, the output not zeroed, a cleared entry read as a symbol, an
unshifted carry row, the roll-off tables swapped, the low carry lost, a wrong
digit sign, the pop in the wrong phase, a stale newest entry, and underruns
for channels that are not live. Two survived, as expected. Writing the
history on every valid answer is equivalent to the RTL, because phases 1 to
3 write back the same values, and removing the saturation cannot be seen for
the reason given above.

The first stage was later rebuilt around the one-hot copies and the
per-channel controls, with the bench unchanged. The new RTL also ran cycle
by cycle against the previous version of the file, both instances on the
same random traffic (enables, restarts, resets, a gated clock and random
FIFO contents), for 200,000 cycles with two seeds at each ``TAPS``. Every
output agreed in every cycle. Seven more altered copies tried the new
structure. Five failed: the table loaded from the present phase instead of
the next one, the shift control taken from the present fresh flag, the
table taking the roll-off of the neighbouring channel, the newest entry
chosen by the shift control instead of phase 0, and one tap's copy a cycle
late. Two survived, as expected. A copy that loads only on a request is
equivalent, because a copy is only read for a request, and a history write
in phases 1 to 3 writes back the same values.

The IHP gate-level netlist with cell models and the power figures are left
to the quad and block testbenches.

Decisions
---------

The interface description leaves these points open. We settled them as
follows.

.. list-table::
   :header-rows: 1

   * - point
     - decision
   * - cycle of ``underrun``
     - high in the same cycle as ``fifo_pop`` would be, while the request
       register holds the request, not registered
   * - request meeting its channel's ``restart``
     - answered invalid, takes no symbol and gives no underrun
   * - answer dropped in stage 2 or 3 because ``live`` fell
     - counted as neither valid nor underrun, its phase step and symbol are
       not given back
   * - clearing the history
     - by the fresh flag on the free clock, so ``restart`` may come while the
       gate is closed
   * - levels of a 64-QAM channel
     - handled up to ±15 like 256-QAM, the unit does not depend on the mode
       except for the table
