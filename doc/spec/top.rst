Top level
=========

The top level (``qam_bank``) holds everything but the quads. TS ingress checks
the packets on ``ts_clk`` and hands their beats to the core domain through an
asynchronous FIFO. The packet writer packs them into 64-bit words and stores
them in the two packet buffers. One symbol feed per quad reads the packets
back, puts in the framing checksum, fills gaps with null packets and answers
the quad's symbol requests. The AXI front end turns each AXI4-Lite transaction
into one access of the register file in the core domain. Each quad drives its
sample port directly, with no register of the top in between.

.. list-table::
   :header-rows: 1

   * - unit
     - file
     - clock
     - job
   * - TS ingress
     - ``ts_ingress.sv``
     - ``ts_clk``
     - packet check, FIFO storage and write pointer, ``ts_ready``
   * - FIFO read side
     - ``ts_fifo_reader.sv``
     - ``core_clk``
     - read pointer, flush handshake, one-entry output register
   * - packet writer
     - ``packet_writer.sv``
     - ``core_clk``
     - beat packing, slot choice, staging register, commit and drop
   * - buffer ports
     - ``buffer_port.sv`` (``u_port0``, ``u_port1``)
     - gated
     - port arbitration and read capture of ``u_pbuf0`` and ``u_pbuf1``
   * - symbol feeds
     - ``symbol_feed.sv`` (``g_feed[n].u_feed``)
     - gated
     - bytes, checksum, null packets, 7-bit symbols for quad ``n``
   * - AXI front end
     - ``axi_front_end.sv``
     - ``axi_clk``
     - AXI4-Lite slave and the AXI side of the transfer
   * - register file
     - ``register_file.sv``
     - ``core_clk``
     - core side of the transfer, ``CHAN_CFG``, ``MALFORMED``, read path
   * - counters
     - ``event_counters.sv``
     - ``core_clk``
     - ``PKT_IN``, ``PKT_DROP``, ``PKT_NULL`` and ``UNDERRUN``

"Gated" is the output of ``u_feed_gate``. The FIFO read side, the packet
writer, the register file and the counters run on ``core_clk``, so TS ingress
keeps draining and every drop is counted while every channel is disabled.
The counters, ``CHAN_CFG``, ``MALFORMED`` and the FIFO storage have clock
gates of their own, which open on their own events and never depend on the
channel enables (section Clock gating).

TS ingress and the FIFO
-----------------------

Ingress counts the beats of each packet and writes every accepted beat of a
well-formed packet into the FIFO, marked as the first, a body or the last
beat. A malformed packet leaves one abort entry in place of the beat that
showed the fault, and its further beats are discarded up to the next
``ts_sop``. The packet writer thus never has to check a length itself.

.. list-table::
   :header-rows: 1

   * - entry bits
     - content
   * - 37:36
     - mark: 01 first, 00 body, 10 last (beat 46), 11 abort
   * - 35:32
     - ``ts_chan`` of the beat
   * - 31:0
     - ``ts_data`` of the beat

.. list-table::
   :header-rows: 1

   * - beat
     - entry
     - ``MALFORMED``
   * - ``ts_sop`` with sync byte 0x47
     - first
     - +1 if a packet was still open
   * - ``ts_sop`` with another first byte
     - abort
     - +1, and +1 more if a packet was still open
   * - no ``ts_sop``, packet open
     - body, or last at beat 46
     - 0
   * - no ``ts_sop``, no packet open
     - abort for the first such beat, nothing for the rest of the run
     - +1 for the run

A packet of more than 47 beats is therefore stored from its first 47 beats,
and the beats after them count once as a malformed packet. The counting is
done by the packet writer from the marks, so ``MALFORMED`` can step by two in
one cycle.

The FIFO holds 16 entries of 38 bits in flip-flops on ``ts_clk``. Its 5-bit
pointers cross in Gray code through ``sync_bit`` instances, two stages each.
``ts_ready`` is a register that is high only if the FIFO has room for one more
entry even when this cycle writes one, so a beat is never lost. The read side
holds a one-hot copy of its pointer that selects the entry by an AND-OR, which
keeps the select fanout at one entry per bit.

The core side drains one entry per cycle unless the staging register of the
packet writer is busy. That is more than the 0.607 beats per core cycle
(62.5 / 103) that TS ingress can deliver, so in normal operation
``ts_ready`` only drops while the packet writer waits for a packet buffer
port.

A reset of either side empties the FIFO on both sides by a flush handshake,
which also works when the other side's clock stops during the reset:

1. After a core reset, or when the ingress reports its own reset by a low
   ``settled`` flag, the core side holds its read pointer at zero until step
   4, and the packet writer drops its open packet. The core side raises
   ``flush_request`` as soon as it sees ``flush_ack`` low, which after a core
   reset is no earlier than the third cycle.
2. The ingress sees the request, clears its write pointer, drops its open
   packet, sets ``settled`` and answers with ``flush_ack``.
3. The core side sees ``flush_ack`` with ``settled`` high and drops the
   request.
4. The ingress sees the request fall, drops ``flush_ack`` and accepts beats
   again. The core side reads again once it sees ``flush_ack`` fall.

The write pointer is cleared only in step 2, not by ``ts_rst_n`` itself, so
its Gray code never jumps while the core side is still reading. Every flop of
the handshake and every synchronizer stage resets to zero, so no crossing
needs a set flop, which the IHP library does not have. The ingress only lets
``ts_ready`` rise after a request that it saw since its ``ts_ready`` was last
cleared, so an old request is never taken for a new one. After a
flush the ingress discards beats silently up to the next ``ts_sop``, so a
packet cut by a reset of either domain is counted neither as accepted nor as
malformed.

``ts_clk`` may stop during a core reset (interface, section Clocks and
resets), and the ingress then wakes up with whatever its request synchronizer and
``flush_ack`` held when the clock stopped. Two rules keep that old handshake
apart from the new one. The core reset clears the request synchronizer
(``u_request_sync``) at once, together with ``link_up``,
``request_observed`` and ``ts_ready``, so the ingress only sees requests
raised after the reset. The core side waits for ``flush_ack`` low before it
raises its request, so an old acknowledge is never taken as the answer. Its
acknowledge synchronizer shows its reset value for two cycles after a core
reset, and the wait only starts once ``ack_age`` says those cycles are over.
For example, if the core reset comes while the ingress acknowledges and
``ts_clk`` stays low until the reset ends, the ingress restarts with
``flush_ack`` high and the request synchronizer clear. It drops
``flush_ack`` at its first edge, the core side raises the request once that
low has come through its synchronizer, and the handshake runs from step 2.

Packet writer
-------------

The writer takes the channel from the first entry of a packet. The packet is
accepted when the channel is enabled and has a free slot at that moment, and
the slot is then fixed for the whole packet. Two beats make one word, the
first in the upper half. Each word passes through a one-word staging register
to the port of its packet buffer. The packet is committed when its last word
is written: the channel's written pointer steps on and ``PKT_IN`` counts it.
Every other packet end goes through the staging register too, as a drop
marker that needs no port cycle, so packet events leave the writer one at a
time.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - channel disabled or full at the first entry
     - beats consumed, ``PKT_DROP`` at the last entry
   * - channel disabled while its packet is written
     - no further words, ``PKT_DROP`` at the last entry
   * - channel disabled before the last word is written
     - not committed, ``PKT_DROP``
   * - abort entry, or a first entry while a packet is open
     - open packet given up, counted in ``MALFORMED``
   * - FIFO flush
     - open packet given up, not counted

An entry that loads the staging register waits until the register is empty.
A first entry waits as well, so the commit of the previous packet has moved
the written pointer before the next slot is chosen.

The read side loads the mark of its output entry decoded, one flop per kind
(``entry_kind``: body, first, last, abort), together with the rest of the
entry, so the writer's decisions to take an entry and to stage a word start
from a register and need no decode of the mark bits. The two mark bits of
``entry`` itself are then unread, and synthesis drops their flops.

The data half of the staging register (``stage_data`` and
``stage_address``, 74 flops on the feed gate's clock) loads the next word at
every edge of that clock at which the register is empty, and holds while a
word is staged. With every channel disabled the gate is closed and the data
half holds too, so its content while the register is empty differs from a
run with the gate open (``test_mode``).
Its enable is therefore the ungated flop ``stage_valid`` and not the take
decision, which in make-signoff-5 fanned out to the 74 enables through two
chains of fanout buffers and missed setup by 0.007 ns. Whatever the data
half holds while the register is empty is never written, because a write
needs a staged word. The upper half of a beat pair is loaded the same way,
from ``entry_valid`` and the kind, because an entry that fills it never
waits. The one exception is a first entry, which loads the same data again
when it is taken. Neither change moves a write, a commit or a counter event
by a cycle.

Packet buffers
--------------

Each buffer is one ``sram_1024x64`` (``u_pbuf0`` for channels 0 to 7,
``u_pbuf1`` for channels 8 to 15). Each channel owns four slots of 32 words,
and a packet uses words 0 to 23 of its slot.

.. list-table::
   :header-rows: 1

   * - address bits
     - content
   * - 9:7
     - local channel (channel mod 8)
   * - 6:5
     - slot
   * - 4:0
     - word

Word ``w`` holds packet bytes ``8w`` to ``8w+7``, byte ``8w`` in bits 63:56.
Word 23 holds bytes 184 to 187 in bits 63:32 and zeros below. For example,
word 5 of slot 2 of channel 11 is at address 0b011_10_00101 (0x1C5) of
``u_pbuf1`` and holds bytes 40 to 47.

Each channel has two 3-bit pointers that count packets modulo 8. The writer
owns the written pointer, on the ungated clock. The feed owns the taken
pointer, on the gated clock. The writer fills slot ``written mod 4``, the feed
reads slot ``taken mod 4``, and ``written - taken`` (0 to 4) is the number of
packets buffered, which ``CHAN_STS`` shows. Each pointer has one writer, so
neither side ever needs a pulse from the other. While a channel is disabled
the writer copies the taken pointer into its written pointer in every cycle,
which discards the channel's packets.

Two feeds and the writer use each port with a fixed priority: the feed of
quad ``2n``, then the feed of quad ``2n+1``, then the writer. The bandwidth
is easily enough:

- A quad takes at most one symbol per cycle, 7 bits. A packet of 1,504 bits
  takes 24 reads, so a feed needs at most 7 x 24 / 1,504 = 0.112 reads per
  cycle, 0.22 for the two feeds of a buffer. At the full 256-QAM load a quad
  takes 0.226 symbols per cycle, so the real figure is 0.05.
- TS ingress delivers at most 0.607 beats per cycle, and 47 beats make 24
  words, so the writer needs at most 0.607 x 24 / 47 = 0.31 writes per cycle,
  even when every packet goes to one buffer.
- Together that is 0.53 of the port. A feed has one read outstanding and
  issues at most one per four cycles, so the writer gets at least two cycles
  in every four and a staged word waits at most two cycles.

Read data is registered right at the macro with no logic in front of the
capture register, because the macro's output arrives 7.35 ns after the clock
at the slow corner. The capture register loads in every gated cycle, and a
ready flag one cycle after the grant tells the feed that it holds its word.

Symbol feeds
------------

A feed visits its four local channels in turn, one per cycle. A visit answers
one pending request of its channel when the packer holds seven bits, or when
the channel's next byte is available, and the symbol leaves two cycles later
on ``sym_valid``, ``sym_chan`` and ``sym_data``. Requests are only counted, up
to the quad's eight credits per channel, because every request asks for the
channel's next symbol. Answers therefore keep request order within a
channel.

The channel's state is its byte position, the packer (the last byte taken and
the count 0 to 7 of its bits not yet sent), the checksum registers R and P of
the Coding chapter, its packet word and the taken pointer. The visit decides
the byte, and the packer, R and P are written one cycle later, two cycles
before the channel's next visit.

- Byte 0 of every packet is the checksum, R XOR 0x67 XOR M(P), and needs no
  read. P then takes that byte and R restarts at zero.
- Bytes 1 to 187 come from the packet word, or from the fixed null packet,
  and each goes through R.
- At a word boundary the feed asks for the next word and the channel waits
  for it. A read takes four to five cycles, so the channel misses at most one
  visit per word.

The next packet is chosen when its byte 0 is taken. The finished packet's
slot is released first (taken pointer +1), and the new packet is a buffered
one if ``written - taken`` is still above zero, else a null packet, which
counts in ``PKT_NULL``. The packet being sent thus keeps its slot, and its
count in ``CHAN_STS``, until the next packet starts.

While a channel is disabled (``cfg_enable`` low) or rebuilding
(``sts_rebuild`` high) its feed answers nothing, drops its pending requests
and clears the packer, R, P and the word. At the next visit after the halt the
packet choice is made afresh without a release. A buffered packet that was
being sent still holds its slot, so it is chosen again and sent from its
first byte. After a null packet the next buffered packet is chosen, or a null
packet when there is none. After a disable the writer has emptied the
channel, so the first packet is a null packet unless a packet has been
committed since the enable.

For example, take channel 5 with eight pending requests while its feed waits
at a word boundary. The visit in cycle ``t`` asks for the word and misses, the
word arrives before the visit at ``t + 8``, and that visit and the next seven
answer, the last at ``t + 36``, with its symbol at the quad's input at
``t + 39``. With one more wait at a packet start, the last of eight pending
requests is answered after at most ten visits, about 45 cycles, inside the 64
of the contract. The unit testbench measured 38 cycles at most.

A word that was read just before a halt always returns during it, because a
read takes at most five cycles and the shortest halt is a disable followed by
an enable, two AXI writes and at least eight cycles apart. The halt clears the
word's valid flag, so the late word is never used.

AXI-to-core transfer
--------------------

``axi_clk`` is ``core_clk`` divided by two with aligned rising edges, so the
transfer is an ordinary timed path of one core period in each direction. The
AXI side collects the address and data of a write (or the address of a read)
and raises a request level that holds them. The core side captures them in
its own registers, performs the access and raises an acknowledge with the
response. The AXI side takes the response, drops its request and raises
``bvalid`` or ``rvalid``. The core side drops its acknowledge when the request
falls, and the AXI side starts no new request while the acknowledge is still
high.

The request rises at the first ``axi_clk`` edge after the last handshake.

.. list-table::
   :header-rows: 1

   * - core edge after the request
     - write
     - read
   * - 1
     - capture address, data, strobe
     - capture address
   * - 2
     - register written, acknowledge up
     - address decoded
   * - 3
     -
     - register value sampled
   * - 4
     -
     - read data and acknowledge up

A read samples one edge after a write taken at the same edge is written, so
a write and a read that reach the core side in the same cycle give the read
the new value. A write needs at least three AXI cycles and a read four, from
the handshake of the address to ``bvalid`` or ``rvalid``.

Every flop that the other side reads is reset by a transfer reset that is
asserted and released on its own clock, which two ``sync_bit`` stages derive
from the domain's synchronized reset.

The two sides hold a link that each reset takes down. After its transfer
reset the AXI side clears ``front_linked``, which the core side copies into
its ``axi_up``, and the AXI side registers ``axi_up`` back as ``echo``.
``front_linked`` is set again only once ``echo`` has been seen low, and the
link is up when ``echo`` is high again. So after an AXI reset nothing is
taken until the core side has seen the reset, and a write or read that the
core side captured before its clock stopped is finished there before the
next one can start. ``echo`` resets high, so only a real sample sets
``front_linked``. The core side holds its half of the handshake idle while
``axi_up`` is low. It also takes a request only after it has seen the
request low since ``axi_up`` and its own transfer reset were last released,
because a request that is already up then was raised before the AXI side saw
the reset.

The AXI side raises a request only while the link is up and three more flags
are up. ``front_up`` clears at once with the AXI reset, which stops new
requests from the first ``axi_clk`` edge after it, before the AXI transfer
reset acts. ``core_up`` clears at once with the core reset, also while
``axi_clk`` is stopped, and is set again on ``axi_clk`` once the core
transfer reset has ended. ``core_live`` is its registered copy. When
``core_live`` is low, a transaction whose handshakes are complete and that
has no response yet is finished with ``SLVERR`` (and zero read data), and its
request falls, so the core side never takes it after the reset. A write whose
address or data is still missing at that moment is not started until the
core side is out of reset, and then it is an ordinary write. The AXI side's
own handshake runs on ``write_pending`` and ``read_pending``, copies of
``bvalid`` and ``rvalid`` without their asynchronous clear.

The ready outputs are cleared at once by the AXI reset only, when the master
is idle. A core reset reaches them through the link at the first ``axi_clk``
edge after it (the second when it coincides with an edge), so the master and
the AXI side always see the same handshake, and a transfer taken at that
edge is answered as one taken before the reset. Had they fallen at once, the
fall would reach the master several nanoseconds later, and the master could
see a handshake that the AXI side had refused. The address and data registers
load whenever their full flag is clear, so only the full flags depend on the
readies.

The ready outputs, ``bvalid``, ``rvalid``, ``front_up`` and ``core_up`` are
the only AXI flops with an asynchronous clear. ``bvalid`` and ``rvalid`` must
drop at once with the AXI reset. ``front_up`` and ``core_up`` must act at the
next ``axi_clk`` edge whenever the reset came, also after a stopped clock.
Their clear reaches ``write_request``, ``read_request`` and the readies
untimed, as a synchronizer's first stage would, and the core side samples the
requests no earlier than a core period later.

Registers
---------

.. list-table::
   :header-rows: 1

   * - register
     - source
   * - ``CHAN_CFG``
     - registers of the register file, driving ``cfg_enable``, ``cfg_qam256``
       and ``cfg_depth`` of the quads
   * - ``CHAN_STS``
     - ``written - taken``, and ``sts_rebuild`` and ``sts_live`` of the quad
   * - ``MALFORMED``
     - the packet writer's count of aborted packets
   * - ``PKT_IN``, ``PKT_DROP``
     - packet events of the staging register
   * - ``PKT_NULL``
     - the feed's null packet start, taken only for an enabled channel
   * - ``UNDERRUN``
     - ``sts_underrun`` of the quad

Every counter has its own incrementer, so events of different channels can
meet in one cycle. The read path keeps the channel and the register kind
one-hot after decoding, so the 64 counters are sampled by a plain AND-OR.

Clock gating
------------

The top has two kinds of clock gate. The feed gate stops the packet path
while every channel is disabled. The event and register gates stop flops
that keep their value in nearly every cycle, whatever the channels do. Every
gate is ``sg13g2_slgcp_1`` behind ``clock_gate``, with its test enable on
``test_mode``. Each hangs directly on its clock's tree, so no sink of the top
is behind more than one gate.

Feed gate
^^^^^^^^^

One clock gate, ``u_feed_gate``, drives the buffer ports, both packet
buffers, the staging data of the packet writer and the four feeds. Its enable
is any ``CHAN_CFG.enable`` or any quad's ``sts_active``. The gate can only
close when every channel is disabled and every quad has finished its drain,
which is at least eight cycles after the quad saw the last enable fall. In
those cycles the feeds clear the state of their halted channels, so nothing
is frozen that a later enable could use. Because ``sts_active`` resets high,
the gated logic is also clocked during a core reset.

Three rules keep the ungated logic safe from frozen gated flops:

- The writer's staging control (valid, channel, last) is ungated. A staged
  word of a channel disabled meanwhile leaves without a write.
- A write only counts as done when the gate enable is high in that cycle.
- A null packet event is only counted for an enabled channel.

Event and register gates
^^^^^^^^^^^^^^^^^^^^^^^^

The plan gated only the buffer writes and the symbol feeds. The idle power
check of run make-signoff-2 then measured 29.56 mW of standard-cell power
with every channel disabled against 181.86 mW at the paced 256-QAM load,
16.26% against the specification's 15%. The 1,024 counter flops alone took
4.54 mW, clocked in every cycle although each of them changes once in
hundreds or thousands of cycles, and their share of the core tree came on
top. The FIFO storage and the configuration registers idled on their clocks
in the same way. So, after the RTL freeze and with that report as its
reason, these flops got gates that open only when a flop behind them can
change.

.. list-table::
   :header-rows: 1

   * - gates
     - clock
     - flops behind each gate
     - enable
   * - ``u_counters.g_channel[c].u_gate``, 16
     - ``core_clk``
     - the four counters of channel ``c``, 64
     - an event of channel ``c`` in this cycle (``PKT_IN``, ``PKT_DROP``,
       ``PKT_NULL`` or ``UNDERRUN``), or ``reset_done`` low
   * - ``u_registers.g_config[c].u_gate``, 16
     - ``core_clk``
     - ``CHAN_CFG[c]``, 5
     - a write to ``CHAN_CFG[c]`` applied in this cycle (``write_apply`` and
       the channel decode), or ``reset_done`` low
   * - ``u_registers.u_malformed_gate``
     - ``core_clk``
     - ``MALFORMED``, 16
     - ``malformed_increment`` not zero, or ``reset_done`` low
   * - ``u_ts_ingress.g_entry[n].u_gate``, 16
     - ``ts_clk``
     - FIFO entry ``n``, 38
     - the entry written in this cycle is ``n`` (``entry_write`` and the
       write pointer decode)

A gate opens in every cycle in which a flop behind it can change, so each
flop holds the same value at every edge as it did on the ungated clock. When
one counter of a channel counts, the other three get the edge too and add
zero. ``test_mode`` holds every gate open, so the configuration registers
and the FIFO entries keep their write condition on the flops as well, and
scan capture and a functional run in ``test_mode`` behave as before. The
counters need no such condition, because they add zero without an event.

``reset_done`` is one flop in each of ``u_counters`` and ``u_registers``,
cleared by the core reset and set at the first edge after it. It holds the
core gates open while the reset is asserted and for one cycle after it. The
asynchronous clear needs no clock in silicon. An RTL simulation that starts
with the reset already low sees no reset edge, though, and the gated flops
would keep their random start values until their first event. The FIFO
storage has no reset and needs no such term.

The gates are cut to fit the cells' fanout limit of 8. A channel's 64
counter flops are eight times eight, so its gate drives eight leaf buffers of
eight flops each. A gate per counter would drive 16 flops through two leaf
buffers, so the 1,024 flops would still need 128 leaf buffers, and the 48
extra gates would add 1,481 um\ :sup:`2` (30.85 um\ :sup:`2` each) and 48
more gate clock pins that toggle in every cycle. What they would save is the
edge for a channel's other three counters, and at full load a channel has
about one event in 4,000 cycles. One gate for all 64 counters would open on
the events of every channel. A ``CHAN_CFG`` register has five flops, which
its gate drives directly. A FIFO entry has 38 flops behind five leaf buffers,
and its gate takes the entry decode that the write already needs.

Every enable is a register output through a few gates, except the FIFO
entry's, which starts at the TS inputs. The latch of the gate closes at the
rising edge at the gate, which comes ahead of its sinks by the tree below it,
so each enable also has to leave that margin. On the synthesized netlist at
the slow corner, with ideal clocks and no wires, the latest enables arrive as
follows:

.. list-table::
   :header-rows: 1

   * - gates
     - latest enable
     - arrival
     - setup slack at the gate
   * - counters
     - ``sts_underrun`` of ``u_quad3`` through the OR of four events
     - 1.46 ns
     - 7.74 ns
   * - ``CHAN_CFG``
     - ``write_address_core`` through the write decode
     - 1.75 ns
     - 7.54 ns
   * - ``MALFORMED``
     - ``reset_done``
     - 0.55 ns
     - 8.65 ns
   * - FIFO entries
     - ``ts_sop`` at 7.2 ns through the entry decode
     - 8.41 ns
     - 6.89 ns

Some top flops stay on their ungated clock on purpose:

- The packet writer and the FIFO read side, because they must drain the TS
  FIFO and count drops while every channel is disabled.
- The reset synchronizers and both transfer resets.
- The AXI-to-core transfer on both sides, including the register file's read
  pipeline, whose flops take the transfer reset synchronously. A gate there
  would need that reset in its enable, and it would touch the reset scheme
  that keeps a one-domain reset from corrupting a register access.
- The AXI front end. Nearly all of its 75 flops launch or capture the
  transfer, and the whole unit took 0.17 mW in the idle run. A gate would also
  sit in the ``axi_clk`` tree, which is built to the register file's core
  arrival within 0.3 ns.
- The rest of TS ingress (parser, write pointer, flush handshake and
  synchronizers, 40 flops), which is busy whenever TS packets arrive.

The gates have not been through layout yet, so their effect on idle power is
an estimate. We ran the idle power check on the top's synthesis netlist with
and without the gates, each time with the routed quads of run
make-signoff-2. That netlist has no wires and no clock tree, and its
unbuffered clock nets inflate the clock pin power of every flop, so only the
difference between the two runs means much.

.. list-table::
   :header-rows: 1

   * - top synthesis netlist
     - idle (mW)
     - load (mW)
     - idle over load
   * - without the new gates
     - 30.07
     - 180.50
     - 16.66%
   * - with them
     - 13.99
     - 164.31
     - 8.51%

The counters fell from 11.01 to 0.05 mW idle in these runs, TS ingress from
3.20 to 0.52 mW and the register file from 2.36 to 0.84 mW. The routed block
of run make-signoff-2 gave these three units 4.54, 1.91 and 0.98 mW idle.
Scaled by the same ratios, they would save about 6.7 mW both idle and at
load. With the top's clock tree and buffers kept at their routed 9.75 and
22.0 mW, that gives about 22.8 mW against 175.1 mW, or 13.0%. The tree below
the new gates no longer toggles in idle, so the routed figure should come
out lower still, but only the next full run can say by how much.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - synchronizer
     - clears
   * - ``core_rst_n``
     - ``u_core_reset``
     - register file, counters, FIFO read side, packet writer, buffer ports,
       feeds, every quad (``rst_n``), core transfer flops
   * - ``axi_rst_n``
     - ``u_axi_reset``
     - AXI front end
   * - ``ts_rst_n``
     - ``u_ts_reset``
     - TS ingress (parser and handshake flops)

The transfer resets follow their domain's synchronized reset through two
``sync_bit`` stages (``u_axi.u_transfer_reset``,
``u_registers.u_transfer_reset``). ``ts_ready``, the ingress' ``link_up`` and
``request_observed`` flags and its request synchronizer are cleared at once
by ``ts_rst_n`` or ``core_rst_n``. Their release is synchronous to the core
clock, and their D input is low for several cycles around it, because the
core side raises no flush request in the first two cycles after its reset.
The AXI ready outputs are cleared at once by ``axi_rst_n`` only and are
released on ``axi_clk``, with their D input low until the link is up.

Each reset must be held for 32 core cycles (311 ns), as the interface says.
That covers every synchronizer and handshake with a wide margin. With
``T_c`` = 9.708 ns, ``T_a`` = 19.416 ns and ``T_t`` = 16 ns, the needs are:

.. list-table::
   :header-rows: 1

   * - reset
     - what it must cover
     - time from assertion
     - least length
   * - ``core_rst_n``
     - The AXI side's ``core_up`` clears at once. ``core_live`` follows at
       the next AXI edge and the request falls at the AXI edge after, at most
       4 ``T_c`` (39 ns) from the pin. The core side takes no request that
       was up when its transfer reset ended, so a request still up then, with
       ``axi_clk`` stopped, does no harm. The core transfer reset asserts at
       the second core edge and needs one edge of its own.
     - 4 ``T_c``
     - 2 ``T_c``
   * - ``core_rst_n``
     - The core reset clears ``flush_request`` and the ingress' request
       synchronizer directly, and the core side waits for ``flush_ack`` low
       after the reset, so the flush needs no ``ts_clk`` edge during it.
     - 0
     - any pulse
   * - ``axi_rst_n``
     - The AXI transfer reset (two AXI edges) must be asserted for an edge.
       The core side must then see ``front_linked`` low for one core edge,
       but the link waits for that after the reset, so ``core_clk`` need not
       run during it. The synchronizer holds the reset for two AXI edges
       after the pin, so any pulse is enough.
     - 3 ``T_a`` + ``T_c``
     - one AXI cycle
   * - ``ts_rst_n``
     - ``settled`` stays low until the core side has answered, so the flush
       needs no length. The synchronizer needs one edge.
     - 3 ``T_c`` on the core side
     - one TS cycle

The longest need is 2 ``T_c``, so 32 cycles leave sixteen times that. The clock
of the domain being reset must run for the whole length, because the
transfer resets work on the clock. The other domains' clocks may stop. The
flush handshake waits for them, and ``core_up`` clears without a clock, so an
AXI transaction left unanswered by a core reset during which ``axi_clk``
stopped is answered ``SLVERR`` by the second ``axi_clk`` edge after the
restart. After an AXI reset during which ``core_clk`` stopped, the AXI side
waits for the link until ``core_clk`` runs again.

.. list-table::
   :header-rows: 1

   * - reset alone
     - behaviour
   * - ``core_rst_n``
     - ``ts_ready`` drops at once and the AXI readies at the next
       ``axi_clk`` edge. An unanswered AXI transaction is answered
       ``SLVERR`` within 4 ``T_c``. A read that the
       core side completes within two cycles of the assertion returns the
       reset value with ``OKAY``. After the reset the FIFO is flushed and the
       ingress skips to the next ``ts_sop``.
   * - ``axi_rst_n``
     - The AXI side is idle after the reset and raises no request from the
       first ``axi_clk`` edge after it asserts. It takes no transaction until
       the core side has seen the reset, which needs ``core_clk`` edges. A
       write that the core side had captured is applied whole. Registers and
       traffic are untouched.
   * - ``ts_rst_n``
     - The core side reads the entries written before the reset until it sees
       ``settled`` low, then flushes. Packets already committed stay buffered and
       are sent.

Timing exceptions
-----------------

The constraints need the following, each for the reason given. Everything
between ``axi_clk`` and ``core_clk`` is timed as an ordinary path.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - exception
     - reason
   * - ``u_ts_ingress.write_gray``, ``flush_ack``, ``settled``
     - first stages in ``u_fifo_reader``
     - max delay ``T_c``, no hold
     - Gray pointer and level handshake into two-stage synchronizers
   * - ``u_fifo_reader.read_gray``, ``flush_request``
     - first stages in ``u_ts_ingress``
     - max delay ``T_c``, no hold
     - as above, the other way
   * - ``u_ts_ingress.storage``
     - ``u_fifo_reader.entry`` and ``entry_kind``
     - max delay ``T_c``, no hold
     - FIFO word read two or more core cycles after it was written
   * - ``u_core_reset`` output
     - clear of ``u_ts_ingress.ts_ready``, ``link_up``,
       ``request_observed`` and ``u_request_sync``
     - max delay ``T_c``, no removal
     - release asynchronous to ``ts_clk`` while D is low

Unit testbenches
----------------

The units are tested on their own before the block's testbench sees them.
``python3 tests/unit/top/run.py`` builds each bench with Verilator into
``build/unit/top`` (or the folder given by ``--build``) and runs it, some runs
from a random start state. The expected symbol and sample streams come from
the reference model (``tests/unit/top/vectors.py``).

.. list-table::
   :header-rows: 1

   * - bench
     - units
     - cases
   * - ``tb_ts_path``
     - TS ingress, FIFO, packet writer, buffer ports
     - well-formed packets against the stored words, malformed packets of
       every kind, full and disabled channels, a disable at every cycle around
       a commit, a full FIFO, each reset alone and both in every other beat of
       a packet, three phases of ``ts_clk``
   * - ``tb_registers``
     - AXI front end, register file, counters
     - every register, ``DECERR`` and ``SLVERR`` rules, write strobes, a
       write and a read in one cycle, each reset alone at every half core
       cycle of a write and of a read, a write, half a write or a read
       presented around the first ``axi_clk`` edge of a core reset, both
       resets in a write, the first access after each reset
   * - ``tb_feed``
     - two symbol feeds on one buffer port
     - symbol streams against the model, rewind inside a buffered and a null
       packet, disable, the shortest disable with a read in flight, packets
       committed at random times, every request answered once, in order and
       within 64 cycles, the gate closing and opening
   * - ``tb_bank``
     - the whole block with the quads
     - two channels (64-QAM depth 0, 256-QAM depth 4), 2,000 samples each
       against the model

Decisions on the contract
-------------------------

The interface leaves these points open, and we settled them as below.

.. list-table::
   :header-rows: 1

   * - point
     - decision
   * - beats after 47 without ``ts_sop``
     - the first 47 beats are a packet, the rest count once in ``MALFORMED``
   * - a run of beats without ``ts_sop``
     - counts once in ``MALFORMED``
   * - packet cut by a core reset
     - dropped silently, like one cut by ``ts_rst_n``
   * - channel disabled after the first beat of its packet
     - packet dropped and counted in ``PKT_DROP`` unless its last word was
       written while the channel was enabled
   * - time of counting
     - ``PKT_IN`` when the last word is written, ``PKT_DROP`` at the packet's
       end, ``PKT_NULL`` when a null packet's byte 0 is taken
   * - ``CHAN_STS`` packets buffered
     - include the packet being sent until the next one starts
   * - packet being sent at a rebuild
     - the packet of the last byte the feed took; after a null packet the
       choice is made afresh
   * - ``CHAN_CFG`` write with ``wstrb[0]`` low
     - ``OKAY``, no change
   * - write with address or data still missing at a core reset
     - performed after the reset
   * - access completed by the core side within two cycles of a core reset
     - answered ``OKAY``; a write has no lasting effect, a read returns the
       reset value
