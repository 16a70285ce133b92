Interface of the modulator bank
===============================

``qam_bank`` takes MPEG-2 transport packets for sixteen channels on one
32-bit stream and answers sample requests on four sample ports, one for each
channel-quad. Software controls it through an AXI4-Lite slave. This page gives
every port and register, and the outcome wherever two requests can meet on one
address or resource. The coding itself is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - reset
     - relation
   * - ``core_clk``
     - 103 MHz (9.708 ns)
     - ``core_rst_n``
     - main clock of the block and of every quad
   * - ``axi_clk``
     - 51.5 MHz (19.416 ns)
     - ``axi_rst_n``
     - ``core_clk`` divided by two outside the block, rising edges aligned
       at the pins
   * - ``ts_clk``
     - at most 62.5 MHz (16.0 ns or longer)
     - ``ts_rst_n``
     - asynchronous to both, any phase

Every reset is active low and is asserted asynchronously. Each is released
inside the block through a reset synchronizer in its own domain. Each reset
must be held low for at least 32 cycles of ``core_clk`` (311 ns), which is at
least 16 cycles of ``axi_clk``, and 19 cycles of ``ts_clk`` at 62.5 MHz. That
length covers the synchronized copies of each reset in the other domains and
the flush of the TS FIFO on both sides. The clocks of the other domains may run
or stop during a reset, but the clock of the domain being reset must run for
the whole minimum length.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - Clears every register of the register file (all channels disabled),
       the packet buffers' slot state, the symbol feeds, every quad, and the
       core side of the TS FIFO. Every ``smpN_valid`` is low from the first
       edge of ``core_clk`` after assertion until a channel is live again.
       ``ts_ready`` is low while it is asserted. An AXI transaction that was
       accepted and has no response yet is finished by the AXI side. Its
       response is ``SLVERR``, or ``OKAY`` when the core side had completed
       the access in the last two core cycles before the reset. Either way a
       write has no lasting effect, because the reset clears every register
       it could have written, and a read returns the register's value or its
       reset value. The same holds when ``axi_clk`` stops during the core
       reset, whenever it restarts. The transaction is then answered
       ``SLVERR`` (a read with zero data) by the second ``axi_clk`` edge after
       the restart. A write whose address or data
       had not yet arrived when the core reset asserted is carried out after
       the reset ends. A packet cut by the reset is dropped without being
       counted.
   * - ``axi_rst_n``
     - Clears the AXI front end. Register contents and traffic are untouched.
       ``axi_bvalid`` and ``axi_rvalid`` are low while it is asserted, and a
       transaction it interrupts gets no response. The AXI side raises no
       new request from the first ``axi_clk`` edge after the reset asserts,
       so a write that was answered before it is never applied again. After
       the reset it takes no transaction until ``core_clk`` has run, so that
       the core side has seen the reset. A write that reached the core side
       before the reset is either applied whole or not at all, and no other
       register changes. The core side ignores the transfer interface while
       its copy of the AXI reset is asserted.
   * - ``ts_rst_n``
     - Clears TS ingress and the TS side of the FIFO. The core side empties
       the FIFO and drops the partial packet of the packet writer, which is
       counted neither as accepted nor as malformed. Packets already in the
       buffers are kept and sent.

No port accepts a transfer while the logic behind it is in reset.
``ts_ready`` is low while either ``ts_rst_n`` or the core domain is in reset.
``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while
``axi_rst_n`` is asserted, and from the first ``axi_clk`` edge after
``core_rst_n`` asserts (the second when the assertion coincides with an edge)
until the core domain is out of reset. A transfer taken at that edge belongs
to the AXI domain, which is not in reset, and is answered as one taken
before the core reset. The readies do not fall between edges at a core
reset, because the master would see the fall late and could take a
handshake that the block refused. A quad issues no symbol request
while its ``rst_n`` is low.

TS ingress needs ``ts_rst_n`` pulsed with ``ts_clk`` running after power-up
before it takes beats. The core and AXI domains work without it.

TS ingress
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ts_clk``
     - in
     - 1
     - TS clock
   * - ``ts_rst_n``
     - in
     - 1
     - TS domain reset
   * - ``ts_valid``
     - in
     - 1
     - beat valid
   * - ``ts_ready``
     - out
     - 1
     - beat accepted when ``ts_valid`` and ``ts_ready`` are high at a rising
       edge of ``ts_clk``
   * - ``ts_data``
     - in
     - 32
     - four packet bytes, the first in bits 31:24
   * - ``ts_chan``
     - in
     - 4
     - channel (0 to 15) of the packet
   * - ``ts_sop``
     - in
     - 1
     - first beat of a packet

A packet is 188 bytes in 47 beats. The first beat has ``ts_sop`` high and its
first byte is the sync byte 0x47. ``ts_chan`` is taken from the first beat.
A packet is malformed when its first byte is not 0x47, when ``ts_sop`` rises
again before 47 beats, or when beats arrive without a preceding ``ts_sop``.
A malformed packet is dropped whole and counted in ``MALFORMED``. Beats without
a start are discarded until the next ``ts_sop`` and counted once per run, so a
packet of more than 47 beats is stored as its first 47 beats and its excess
counts once. ``ts_ready`` can be low for
a few cycles while the FIFO is full (at most 8 cycles in a row and 5% of the
cycles with ``ts_valid`` high, at the full TS rate), but the core side drains the FIFO at more
than the full TS rate, also while every channel is disabled.

A well-formed packet takes a free slot of its channel when its first beat leaves
the FIFO, and is accepted when its last word is written while the channel is
still enabled. ``PKT_IN`` counts it at that write. A packet that finds no free
slot, or whose channel is disabled at its first beat or before its last word
is written, is dropped and counted in ``PKT_DROP`` of its channel.

Sample ports
------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``smpN_req``
     - in
     - 1
     - request for the next sample of one channel of quad ``N``
   * - ``smpN_chan``
     - in
     - 2
     - local channel of the request; channel ``4N + smpN_chan``
   * - ``smpN_valid``
     - out
     - 1
     - the answer holds a sample
   * - ``smpN_i``
     - out
     - 16
     - in-phase sample, two's complement
   * - ``smpN_q``
     - out
     - 16
     - quadrature sample, two's complement

All are timed on ``core_clk``. A request presented after rising edge ``k`` is
captured at edge ``k+1``. Its answer is driven after edge ``k+4`` and is
sampled by the combiner at edge ``k+5``, so the request-to-sample latency is
exactly five cycles. A request can be presented in every cycle, for any
channel, in any order.

The answer is valid when the channel is live (enabled and not rebuilding) and
has a QAM symbol ready for the sample that is due. Each valid answer is the
channel's next sample: the four polyphase outputs of one QAM symbol come in
order on four valid answers of that channel. An answer with ``smpN_valid`` low
consumes nothing, and ``smpN_i`` and ``smpN_q`` are then zero. A cycle with
no request also gives ``smpN_valid`` low and zero samples. A request for a
disabled or rebuilding channel is answered with ``smpN_valid`` low. A request
for a live channel that finds no QAM symbol ready when one is due is answered
with ``smpN_valid`` low and counted in ``UNDERRUN`` of that channel.

When a ``CHAN_CFG`` write that disables a live channel or changes its QAM
mode or depth is applied at core edge ``W``, requests for that channel
presented after edge ``W-1`` or later are answered invalid. Of these, only
the requests presented after ``W-1`` and ``W`` that find no symbol ready when
one is due are counted in ``UNDERRUN``.

AXI4-Lite
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``axi_clk``, ``axi_rst_n``
     - in
     - 1
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2

The slave takes one outstanding write and one outstanding read. Address bits
1:0 are ignored. Write strobes apply per byte. A write to an address that maps
no register is answered ``DECERR`` (0b11), and so is a read, with zero data.
A write to a read-only register is answered ``SLVERR`` (0b10) and changes
nothing. A write of a reserved depth code is answered ``SLVERR`` and leaves
the register unchanged. Every other access is answered ``OKAY``.

Each transaction becomes one access of the register file in the core domain.
A write is applied at the fourth core edge after the later of its AW and W
handshakes, and a read samples its register at the fifth core edge after its
AR handshake. A read whose AR handshake comes at the same edge as the last
handshake of a write therefore returns the written value, and a counter read
during traffic is exact for the edge at which it samples.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4A383342
     - constant
   * - 0x010
     - ``MALFORMED``
     - RO
     - 0
     - [15:0] malformed TS packets, wrapping
   * - 0x100 + 4c
     - ``CHAN_CFG[c]``
     - RW
     - 0
     - [0] enable; [1] qam256 (0: 64-QAM, 1: 256-QAM); [4:2] depth code
   * - 0x200 + 4c
     - ``CHAN_STS[c]``
     - RO
     - 0
     - [2:0] packets buffered (0 to 4); [8] rebuilding; [9] live
   * - 0x300 + 16c
     - ``PKT_IN[c]``
     - RO
     - 0
     - [15:0] packets accepted into the buffer, wrapping
   * - 0x304 + 16c
     - ``PKT_DROP[c]``
     - RO
     - 0
     - [15:0] well-formed packets dropped (full or disabled), wrapping
   * - 0x308 + 16c
     - ``PKT_NULL[c]``
     - RO
     - 0
     - [15:0] null packets sent, wrapping
   * - 0x30C + 16c
     - ``UNDERRUN[c]``
     - RO
     - 0
     - [15:0] sample requests of a live channel that found no QAM symbol
       ready when one was due, wrapping

``c`` is the channel, 0 to 15. Unlisted bits read as zero and ignore writes. A
``CHAN_CFG`` write with ``axi_wstrb[0]`` low answers ``OKAY`` and changes
nothing. ``CHAN_STS`` packets buffered includes the packet being sent until
the next one starts. ``PKT_NULL`` counts a null packet when its first byte is
taken, so a null packet restarted by a rebuild counts again.

Depth codes select the interleaver's branch mode: 0 is 128/1, 1 is 64/2, 2 is
32/4, 3 is 16/8 and 4 is 8/16. Codes 5 to 7 are reserved.

Channel control
---------------

A channel is rebuilt when its enable rises, and when its depth code or its
qam256 bit changes while it is enabled. A change of a disabled channel's
fields takes effect at its next enable. A rebuild restarts the channel's
whole coding chain: the interleaver bank is cleared word by word (1,024
core cycles, and 1,028 cycles from the configuration change at the quad's
pins to ``sts_live``), the RS block, FEC frame, randomizer, trellis coder,
symbol FIFO and interpolator history start afresh, and the symbol feed
restarts the packet whose byte it took last from its first byte. When that
was a null packet the feed chooses afresh: the next complete buffered packet,
or else a null packet. Packets waiting in the channel's
buffer are kept. ``CHAN_STS.rebuilding`` is high during the rebuild and
``CHAN_STS.live`` rises when it ends. The three other channels of the quad
keep their slots, and their sample streams neither stall nor change.

A configuration write during a rebuild restarts the rebuild if it changes the
depth code or qam256, and the rebuild then ends 1,024 cycles after the last
such write. Disabling a channel stops it at once, discards its buffered
packets, and its next enable starts a rebuild.

The first packet a channel sends after its enable is a null packet unless a
complete packet is in its buffer when the channel's first symbol is
requested, which is at the end of the rebuild. ``sts_rebuild`` and
``sts_live`` are never high together. A null packet is also sent
whenever the channel has no complete packet buffered at the time the next
packet starts. Null packets carry PID 0x1FFF, as the specification gives.

Quad ports
----------

The quad ``qam_quad`` is hardened once and placed four times. Its ports are
registered inside it.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - clock; synchronized core reset from the block
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``cfg_enable``
     - in
     - 4
     - per local channel, from ``CHAN_CFG.enable``
   * - ``cfg_qam256``
     - in
     - 4
     - per local channel, from ``CHAN_CFG.qam256``
   * - ``cfg_depth``
     - in
     - 12
     - depth code of local channel ``c`` in bits ``3c+2:3c``
   * - ``sts_rebuild``
     - out
     - 4
     - local channel is rebuilding
   * - ``sts_live``
     - out
     - 4
     - local channel is enabled and not rebuilding
   * - ``sts_underrun``
     - out
     - 4
     - one-cycle pulse for each request of a live channel that found no QAM
       symbol ready when one was due
   * - ``sts_active``
     - out
     - 1
     - the quad's root clock gate is open
   * - ``sym_req``, ``sym_req_chan``
     - out
     - 1, 2
     - request for one 7-bit symbol of a local channel
   * - ``sym_valid``, ``sym_chan``, ``sym_data``
     - in
     - 1, 2, 7
     - one symbol answering a request
   * - ``smp_req``, ``smp_chan``
     - in
     - 1, 2
     - sample request
   * - ``smp_valid``, ``smp_i``, ``smp_q``
     - out
     - 1, 16, 16
     - sample answer

The ``cfg_`` inputs are levels that the register file holds. The symbol
interface is credit based. The quad keeps eight credits for each local
channel, spends one on each request and gets it back when it takes the symbol
out of its input FIFO. The symbol feed answers each request exactly once, in
request order for each channel, at most 64 cycles after it. It answers no
request for a channel while that channel's ``sts_rebuild`` is high or its
``cfg_enable`` is low, and then rewinds the channel to the start of its
current packet. The quad discards every symbol that arrives for a channel
that is rebuilding or disabled, and restores that channel's eight credits
when it becomes live.

Test
----

``test_mode`` and ``scan_en`` are low in functional operation. In
``test_mode`` every clock gate is open and every reset synchronizer passes its
pin reset straight through. ``scan_in[3:0]`` and ``scan_out[3:0]`` are the
block's own chains (two on ``core_clk``, one on ``axi_clk``, one on
``ts_clk``), and ``scan_in[4n+7:4n+4]`` and ``scan_out[4n+7:4n+4]`` are the
chains of quad ``n``. In the RTL the scan outputs are tied low, because the
chains are stitched in the layout. In the layout every chain ends on a
register with a reset, so each scan output is known from the first edge
after reset and then follows that register in functional operation.
