Channel-quad
============

The quad (``qam_quad``) runs the coding chain of four channels on one
pipeline. A free-running 2-bit ``slot`` counter gives each local channel one
cycle in four at every stage, so a stage that works on channel ``c`` in cycle
``t`` works on ``c + 1`` in cycle ``t + 1``. Per-channel state therefore sits
in small register banks next to a single copy of the logic. The chain is the
one that the Coding chapter defines, and this chapter says how the quad
schedules it, how it stops and restarts a channel, and how its clock is gated.

Every port of the quad is registered inside it, as the Interface of the
modulator bank (section Quad ports) asks. The control island runs on
``core_clk`` itself. Everything else hangs below one clock gate at the clock
pin (``u_root_gate``), which closes after every channel has been disabled.

Pipeline and slot schedule
--------------------------

``slot`` names the channel at the interleaver input. A stage ``s`` cycles
further down the chain works on channel ``slot - s``. Every unit keeps its own
one-hot copy of its channel, a 4-bit register that rotates with the counter,
so no stage decodes ``slot`` on its critical path. All copies rely on the
counter being 0 after reset and stepping in every cycle of the gated clock,
which the interleaver relies on as well.

.. list-table::
   :header-rows: 1

   * - stage
     - channel in the cycle
     - unit
     - work
   * - -1
     - ``slot + 1``
     - RS encoder
     - picks a data symbol from the input FIFO, a check symbol or a trailer
       chunk, updates the RS and frame state, registers the token
   * - 0
     - ``slot``
     - symbol fetch
     - request decision, registered onto ``sym_req``
   * - 0
     - ``slot``
     - interleaver input
     - ``in_valid`` and ``in_symbol`` from the token register, trailer
       chunk onto the delay line, accumulator room reserved
   * - 1, 2
     - 
     - interleaver
     - bank read, capture and merged write-back (chapter Convolutional
       interleaver)
   * - 3
     - ``slot - 3``
     - framer
     - randomizer or trailer bits, chunk register
   * - 4
     - ``slot``
     - framer
     - chunk pushed into the channel's bit accumulator
   * - 5
     - ``slot - 1``
     - trellis coder
     - takes a group and codes it, or sends one stored symbol record
   * - 6
     - ``slot - 2``
     - mapper
     - differential precoder, level map, write into the symbol FIFO

Take one symbol of channel 2. In the cycle with ``slot`` = 1 the RS encoder
serves channel 2 and registers its token. With ``slot`` = 2 the token is at
the interleaver input. Three cycles later (``slot`` = 1 again) the
interleaved symbol leaves and the framer randomizes it. It is pushed into the
accumulator with ``slot`` = 2. With ``slot`` = 3 the trellis stage sees the
new count, and with ``slot`` = 0 the mapper writes a QAM symbol into channel
2's FIFO. Because the push (stage 4) and the take of a group (stage 5) sit in
different cycles of the slot window, a channel's accumulator is never written
by both in one cycle.

The input FIFOs are written whenever a symbol arrives, for any channel in any
cycle, and the symbol FIFOs are read whenever the interpolator asks. These two
ends are the only places where the slot schedule does not apply.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - file
     - per-channel state
   * - quad control
     - ``quad_control.sv``
     - configuration in use, rebuild phase
   * - symbol fetch
     - ``quad_symbol_fetch.sv``
     - 8 credits, 8-entry input FIFO
   * - RS encoder and frame scheduler
     - ``quad_rs_encoder.sv``
     - five check symbols, extension symbol, position, block, trailer chunk
   * - interleaver
     - ``quad_interleaver.sv`` (chapter Convolutional interleaver)
     - one bank
   * - randomizer, framer and accumulator
     - ``quad_framer.sv``
     - three randomizer symbols, 44-bit accumulator, reservation count
   * - trellis coder and mapper
     - ``quad_trellis_mapper.sv``
     - five symbol records, both coder memories, precoder quadrant
   * - symbol FIFO
     - ``quad_symbol_fifo.sv``
     - 8 QAM symbols
   * - interpolator
     - ``quad_interpolator.sv`` (chapter Interpolator unit)
     - phase and history

``quad_channel_fifo.sv`` is the small FIFO that both FIFO units use, and
``quad_gf128_scale.sv`` multiplies by a constant of GF(128).

**Symbol fetch.** A live channel with at least one credit requests a symbol in
its own slot, so the quad asks for at most one symbol per cycle. The credit is
spent with the request and comes back when the RS encoder takes the symbol out
of the input FIFO. The answer is registered at the pin and written into the
channel's FIFO in the next cycle. Answers for a channel that is not live are
dropped. While a channel is not live its credits are held at eight and its
FIFO is empty, so a channel always becomes live with eight credits. The pop of
the RS encoder is applied one cycle late to keep it off the encoder's path,
which is harmless because the channel's next pop comes four cycles later.

**RS encoder and frame scheduler.** The interleaver has a fixed latency and no
stall, so every slot's content is chosen before it. The encoder therefore
counts the frame at the interleaver input. Each symbol that goes in comes out
exactly three cycles later, so 7,680 (64-QAM) or 11,264 (256-QAM) symbols in
are the same as that many out. After the last check symbol of the frame's last
block the encoder fills the channel's next six slots with trailer chunks,
which pass the interleaver on a delay line of the same three cycles. The
encoder keeps phase flags beside its counters (data, last position, last
block, last chunk), so the slot decision needs no compare. A slot carries a
data symbol only when the input FIFO has one, and any slot is used only when
the accumulator has room.

**Framer and accumulator.** A data symbol is XORed with the channel's
randomizer, and a trailer chunk is taken from the sync pattern and the control
word of the channel's depth code. A trailer chunk also sets the randomizer
back to its seed. The 42 bits of the 64-QAM trailer are six chunks of seven,
and the 40 bits of the 256-QAM trailer are five of seven and one of five. The
chunk goes MSB first into the channel's accumulator, from the current count
on.

The RS encoder reserves room for every token as it enters the interleaver, and
the reservation is given back when the trellis coder takes the group, so
nothing in flight can overflow the accumulator. A token may be sent while the
reservation is at most 37 bits. The fullest an accumulator then gets is 44
bits, one bit short of a 256-QAM group plus a whole chunk, and that is its
size. It never deadlocks, because the encoder stops only at 38 bits or more,
which is a whole group at either mode.

**Trellis coder and mapper.** When a channel has no symbol left of its last
group and its accumulator holds a group (28 or 38 bits), the trellis stage
takes the group, runs both punctured coders over their four inputs at once and
stores five symbol records. A record holds the precoder inputs W and Z, the
uncoded bits and the two coded bits. In each later slot one record goes on to
the mapper, if the channel's symbol FIFO has room. The mapper steps the
quadrant, forms the values and writes the 5-bit levels into the FIFO. A channel
thus makes at most five QAM symbols in six slots.

**Symbol FIFO.** Each channel has eight QAM symbols of room. The interpolator
sees the head of every channel at once and pops any channel in any cycle. The
pop is registered before it moves the FIFO, because it comes late in the
interpolator's cycle. The interpolator takes a symbol only in phase 0 of a
channel, at most once in four requests of that channel, so the FIFO has moved
on before the channel's next phase 0.

Backpressure and throughput
---------------------------

Each stage advances a channel only when the next one has room for it, and the
chain of checks runs back from the symbol FIFO. A full symbol FIFO holds the
channel's records, the accumulator then fills, the RS encoder stops sending
tokens, the input FIFO fills and the channel runs out of credits. Every
resource on the way is per channel, so one channel that stops never holds up
another.

The sample port asks for one I/Q pair per cycle, 250 per 1,000 cycles for each
channel when all four are served in turn. That is one QAM symbol every 16
cycles, or every four slots. At 256-QAM a QAM symbol takes 7.6 frame bits,
about 1.1 slots of 7 bits, and a channel can make 5 symbols in 6 slots, so the
chain runs at roughly a quarter of its capacity. The credit loop also has
room. The symbol feed answers within 64 cycles, the answer reaches the FIFO
two cycles later and the RS encoder takes it within four, so eight credits
give at least 0.11 symbols per cycle against the 0.065 that a 256-QAM channel
needs.

The unit testbench measures 1,000 valid pairs in every window of 1,000 cycles
with a request in every cycle and four 256-QAM channels, and 833 with a
request in five cycles of six, which is everything that was asked.

Stage timing
------------

We plan 6.5 ns of cell delay per stage at the slow corner. The table gives the
longest path into each unit of the chain after Yosys synthesis on the slow
library with fanout repair in OpenROAD and no placement. These are estimates
before placement.

.. list-table::
   :header-rows: 1

   * - unit
     - longest path into it
     - delay with setup
   * - quad control
     - mode compare into the mode registers
     - 2.1 ns
   * - symbol fetch
     - ``live`` into the credit counters
     - 2.9 ns
   * - RS encoder
     - channel select, feedback and GF(128) products into the extension symbol
     - 5.2 ns
   * - framer
     - ``live`` into the accumulator bits
     - 5.5 ns
   * - trellis coder
     - ``live`` into the record counters
     - 4.7 ns
   * - symbol FIFO
     - channel select of the mapper into the FIFO entries
     - 5.1 ns

The first synthesis had 9.4 ns from the slot counter through the RS
decision into the input FIFO, and 7.9 ns from the interpolator's request
register into the symbol FIFO. The one-hot slot copies, the phase flags, the
per-channel write enables of the RS encoder and the two registered pops
brought them down to the figures above. Note that fanout repair before
placement leaves some nets of 50 to 80 loads unbuffered, so these figures
move by a few hundred picoseconds from one synthesis to the next. The paths
that start or end in the interleaver and the interpolator are in their own
chapters.

Control island and clock gating
-------------------------------

The gate enable must be computed by logic that never stops, or a quad whose
gate has closed could not see the next enable. These registers therefore run
on ``core_clk``:

.. list-table::
   :header-rows: 1

   * - registers
     - unit
   * - ``cfg_`` capture
     - quad control
   * - rebuild phase, mode in use, rebuild pulse, ``live``
     - quad control
   * - gate enable and drain counter (``sts_active``)
     - quad control
   * - ``sts_underrun`` register
     - quad control
   * - ``sym_req`` and ``sym_req_chan``
     - symbol fetch
   * - valid bits, phase and fresh flags of the sample pipeline
     - interpolator

The gate enable is high while any channel is enabled, rebuilding or clearing
its bank, and for eight cycles after that. It resets high, so the gated logic
is clocked during reset. ``test_mode`` drives the gate's test enable, so the
gate is open throughout scan. ``sts_active`` is the enable register itself.

The eight-cycle drain covers the four registers of the sample path and lets
every gated per-channel state clear itself, because all of it is cleared while
its channel is not live. Symbol requests need no rule of their own during the
drain. The drain starts only when no channel is enabled, and a request needs a
live channel.

For example, let every channel be disabled with ``cfg_enable`` changing after
edge D. The capture register falls at edge D+1, ``live`` falls at D+2 and the
last symbol request leaves the pin at D+2. The gate enable stays high through
edge D+9 and falls at D+10, so the gated clock gives its last edge at D+10.
Because the sample pipeline checks ``live`` again on the way out (chapter
Interpolator unit, section Sample pipeline), a sample request presented after
edge D-1 or later is answered invalid, and earlier requests are answered as
usual. When a channel is enabled after such an idle, the capture register
sees it at the next edge, the gate enable rises at the edge after that, and
the rebuild pulse of the same edge reaches the interleaver at the first gated
edge.

Rebuild sequencing
------------------

Each channel has a small sequencer in the control island.

.. list-table::
   :header-rows: 1

   * - phase
     - ``sts_rebuild``
     - ``sts_live``
     - leaves when
   * - off
     - 0
     - 0
     - the channel is enabled
   * - armed
     - 1
     - 0
     - the interleaver's ``clearing`` is seen high
   * - clearing
     - 1
     - 0
     - ``clearing`` is seen low
   * - live
     - 0
     - 1
     - the channel is disabled or its mode changes

A rebuild starts when the enable rises, and when the captured depth code or
qam256 bit of an enabled channel differs from the one in use. In that cycle
the sequencer takes the new mode into use, pulses ``rebuild`` to the
interleaver and ``restart`` to the interpolator (the same register), and
drops ``live``. The new depth code reaches the interleaver with the pulse and
stays until the next one. The sequencer waits for ``clearing`` to rise and
then to fall, because ``clearing`` can still be high from an earlier pulse.
A disable sends any phase back to off at once, and the interleaver then
finishes its clear with the gate held open.

Every per-channel state of the chain is held at its start value while the
channel is not live. That covers the credits, both FIFOs, the RS encoder and
frame position, the randomizer, the accumulator and its reservation, the
symbol records, both coder memories and the precoder quadrant. A symbol of the
channel that is still on its way through the pipeline when ``live`` falls is
dropped at the next stage. The three other channels keep every slot, so their
streams neither stall nor change.

Here is a rebuild in the unit testbench, counted in edges after the
configuration changes at the pin:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 1
     - new mode captured
   * - 2
     - phase armed, ``rebuild`` pulse, ``live`` low, ``sts_rebuild`` high
   * - 3
     - the interleaver takes the pulse and raises ``clearing``
   * - 1,027
     - ``clearing`` falls
   * - 1,028
     - ``sts_live`` high, the first symbol request follows
   * - about 1,140
     - first valid sample, with a symbol feed that answers in 2 to 64 cycles

A change during a rebuild starts it again, so the channel becomes live 1,028
cycles after the last change.

Reset
-----

``rst_n`` comes from the block's core reset synchronizer and clears every
register of the quad asynchronously, with release on the clock. The gate
enable is high during reset, and after it the quad behaves as after an
all-disabled idle. No symbol request and no valid sample leaves the quad while
``rst_n`` is low, and every channel has to be enabled, and so rebuilt, before
it sends anything.

Decisions on the port contract
------------------------------

The port table leaves the following open, and we settled them as below.

.. list-table::
   :header-rows: 1

   * - subject
     - decision
   * - ``test_mode``
     - drives the root gate's test enable directly and is not registered
   * - ``scan_en``, ``scan_in``
     - unread in the RTL, where ``scan_out`` is tied low; the layout
       stitches the chains
   * - ``sts_rebuild``
     - high from the second edge after a configuration change to the edge
       at which ``sts_live`` rises, never together with ``sts_live``
   * - rebuild length
     - 1,028 cycles from the configuration change at the pin to
       ``sts_live``, not 1,024
   * - configuration of a disabled channel
     - no effect until the channel is enabled
   * - clock gate
     - also held open while any bank is still clearing
   * - ``sts_underrun``
     - the interpolator's ``underrun`` through one register
   * - symbol FIFO pop
     - the FIFO moves on one edge after ``fifo_pop``, not at the edge that
       ends it, so a channel must not pop twice within four cycles
   * - ``out_channel`` of the interleaver
     - unused, since the framer's own slot copy gives the same channel

Unit checks
-----------

``tests/unit/quad/run.sh`` lints the quad, runs the unit testbench, runs each
injected fault, synthesizes every unit on the slow library and estimates the
timing. The testbench plays the symbol feed, with every request answered once,
in order, after 2 to 64 cycles, and plays the combiner, which samples each
answer five edges after its request. Every flop starts from a random value.
``make_vectors.py`` writes the stimulus and the expected streams from the
reference model. In every test the bench compares each RS symbol at the
interleaver input (the first 4,000 of each start), each QAM symbol written
into a symbol FIFO and each valid sample with the model, and checks in every
cycle that each live channel holds exactly eight credits between its counter,
its FIFO, the wires and the feed.

.. list-table::
   :header-rows: 1

   * - test
     - what it runs
     - result
   * - ``throughput``
     - four 256-QAM channels, a request in every cycle
     - 1,000 pairs in the worst 1,000 cycles, no underrun once filled
   * - ``paced``
     - the same with a request in five cycles of six
     - 833 pairs per 1,000 cycles, no underrun
   * - ``drain``
     - every channel disabled under full-rate requests, 500 idle cycles,
       enabled again
     - gate open 9 edges after the disable, no gated edge while idle, fresh
       streams after the enable
   * - ``rebuild``
     - depth and mode change on channel 2 while all four stream
     - no underrun and no stall on the other three, channel 2 live after
       1,028 cycles
   * - ``reset``
     - core reset for 32 cycles in mid-traffic, then a fresh start
     - quiet during reset, fresh streams after it
   * - ``frames``
     - one 64-QAM and one 256-QAM channel, each through two FEC frames
     - trailers and randomizer restarts match the model
   * - ``random``
     - requests for random channels in nine cycles of ten
     - every channel's streams match the model

.. list-table::
   :header-rows: 1

   * - fault
     - injected into
     - caught by
   * - ``corrupt``
     - one data symbol of the feed
     - RS and QAM symbol compare
   * - ``slow``
     - feed answers after 200 cycles
     - throughput figure
   * - ``credit``
     - one answer sent twice
     - credit count
   * - ``nodrain``
     - drain counter forced to zero
     - gate open check after a disable
   * - ``island``
     - capture register forced low after the idle
     - channels live after an enable
   * - ``disturb``
     - a second channel changed during the rebuild
     - no-stall check
   * - ``trailer``
     - trailer chunk index forced to zero
     - QAM symbol compare across the frame end

Synthesized on the IHP slow library with the banks as black boxes, counted
without buffers, the units come to:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
   * - quad control
     - 181
     - 65
   * - symbol fetch
     - 952
     - 301
   * - RS encoder and frame scheduler
     - 1,273
     - 272
   * - randomizer, framer and accumulator
     - 2,091
     - 354
   * - trellis coder and mapper
     - 1,219
     - 226
   * - symbol FIFO
     - 1,037
     - 364
   * - interleaver
     - 4,276
     - 879
   * - interpolator (``TAPS`` = 12)
     - 7,441
     - 900
   * - whole quad, flat
     - 18,893
     - 3,329

Bit-exactness of the sample streams at block level, scan and gate-level runs
belong to the top-level testbench and the sign-off flow and are not run here.
