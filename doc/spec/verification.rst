Verification
============

The top-level testbench (``tb/qam_bank_tb.sv``) puts ``qam_bank`` between
three models of its neighbours: the channel combiner on the four sample
ports, a TS source on the ingress and a CPU on the AXI4-Lite slave. It knows
the design only through its ports and registers. Every sample that a port
answers valid is compared with the bench's own model of the channel chain,
which we wrote from the Coding chapter and the interface description. One
build serves twelve runs, chosen with ``+test=NAME`` (and ``+case=NAME`` for
the reset runs). Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and a
count of errors, and every error line before it names the channel, the
sample or the register and the values seen and expected.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tb/qam_bank_tb.sv``
     - clocks, resets, combiner, TS source, AXI master, pacing, bookkeeping
       and the comparison with the model
   * - ``tb/qam_bank_runs.svh``
     - the runs and the model self-check, included in the bench module
   * - ``tb/qam_model_pkg.sv``
     - the channel model, one fresh start at a time
   * - ``tb/qam_tb_pkg.sv``
     - register map, packet contents, CRC-32
   * - ``tb/qam_port_rules.sv``
     - assertions on the pins

Clocks and sampling
-------------------

``core_clk`` runs at ``+period_ns`` (9.708 ns at 103 MHz, 11.111 ns for the
sky130 reference). ``axi_clk`` is made in the same process at twice that
period, so its rising edges fall exactly on every second ``core_clk`` rising
edge. ``ts_clk`` runs on its own at 16.0 ns with its first edge at 11.217 ns,
a phase that drifts against the core clock over the run. Every reset is
held for 32 core cycles rounded up to the next nanosecond (311 ns at
103 MHz), the minimum that the interface gives, except the first one of a
run, which is 400 ns.

The bench drives and samples every port half a cycle away from the edge
that matters. Requests and TS beats are driven on the falling edge of their
clock, AXI signals on the ``core_clk`` falling edge just before each
``axi_clk`` rising edge, and outputs are read at the same instants, when
nothing in the design moves. We do it this way because Verilator lets a bench
process woken by a clock edge see the registers that this very edge updates,
so sampling on the edge would read the next cycle's values. The pin rules
sample another half nanosecond later, after the bench has driven its inputs.

A core reset in traffic is asserted just after a ``ts_clk`` edge in the high
half of ``core_clk``, AXI resets 1.3 ns after a ``core_clk`` edge and TS
resets 1.3 ns after a ``ts_clk`` falling edge. The reset then reaches every
port it holds before the next sampling instant, so no handshake is half
seen. The AXI readies are the exception. A core reset drops them only at the
first ``axi_clk`` rising edge after it asserts, and a reset that asserts at
an edge counts as asserted after it. A ready that the bench samples high is
therefore still high at the edge that follows.

The bench can also stop ``axi_clk``, as the interface allows during a core
reset. It is then held low from the next ``core_clk`` rising edge and rises
again at a chosen ``core_clk`` rising edge, so its rising edges stay aligned
with those of ``core_clk``. Restarting at an even or an odd number of core
edges puts it in either phase against the one it had. No AXI signal is
driven or sampled while the clock is stopped, because the sampling instants
of the AXI pins come from ``axi_clk`` itself.

``core_clk`` can be stopped in the same way while ``axi_clk`` runs on, as the
interface allows during an AXI reset. The generator keeps counting the core
edges that it leaves out, so ``axi_clk`` keeps its period and stays on the
grid of the stopped clock, and ``core_clk`` comes back at a chosen edge of
that grid, in phase with ``axi_clk`` or one core cycle after it. The AXI
sampling instants go on, while the combiner and the core pin rules pause
with ``core_clk``.

Combiner
--------

Each port has a request schedule: a request in every cycle, five requests in
every six cycles (none when the cycle count is 5 mod 6), a random half of
the cycles, or none. The channels of a port take turns among the local
channels of the schedule's mask, and a favoured channel can be given every
other request. Following the interface, a request driven
after edge ``k`` is answered at edge ``k+5``, and the combiner checks there:

- an answer with ``smpN_valid`` low has zero ``smpN_i`` and ``smpN_q``,
- no request gives no valid answer,
- a request of a disabled channel, of a channel in the first 984 cycles of
  its rebuild, or one made after a core reset and before the channel's next
  enable gets no valid answer (984 is 1,024 less 40 cycles of margin for the
  crossing and the configuration capture),
- a valid answer is appended to its channel's stream.

When the run ends, every segment of a stream (see below) that was live for
more than 400 cycles must have given at least one sample for every 16 of
them, so a channel that stops answering fails even when nothing it gave was
wrong. Samples are judged only once the first reset has acted, so a
gate-level run from a random state has no false errors.

TS source and pacing
--------------------

Packet ``n`` of channel ``c`` is built from ``(c, n)`` alone: byte 0 is 0x47,
bytes 1 and 2 give PID 0x100 + c, byte 3 holds the continuity count and the
payload is a hash of the channel, the number and the byte position. No
random generator is involved, because gate-level runs reseed ``$urandom``
and the checksum lines must not change. The source can also send packets
with a wrong sync byte, short packets, beats without a start and packets of
more than 47 beats, and it can hold ``ts_valid`` low inside a packet.

Null packets depend on timing, so the bench keeps them out of the middle of
a stream. A pacer reads ``PKT_IN`` and then ``CHAN_STS`` of each enabled
channel and sends it one packet when fewer than three are buffered or on
their way. One packet per channel and pass shares the TS stream out fairly
while the buffers fill. A 256-QAM channel at a quarter of its port uses one
packet in about 3,300 cycles, and a pass takes about 300, so a buffer never
runs empty. Nulls are then sent only before a channel's first real packet,
and ``PKT_NULL`` tells how many.

Expected streams
----------------

The stream of a channel is cut into segments at every fresh start: an
enable, a change of depth or qam256, and a core reset. For each segment the
bench keeps its mode, its first packet and the number of leading nulls, and
compares its samples with the model, given the leading nulls and then every
packet accepted from the first one on. The model sends nulls when the list
runs out. With the pacing the first packet is buffered within about 1,300
cycles of an enable and a null packet lasts at least 870 cycles, so a
segment with more than two leading nulls fails: its real packets were
accepted but never sent.

.. list-table::
   :header-rows: 1

   * - fresh start
     - first packet
     - leading nulls
   * - enable
     - the first packet accepted after the enable, with the channel's TS held
       until its earlier packets are counted
     - ``PKT_NULL`` read before the enable, subtracted from the count read
       at the end of the segment
   * - change of depth or qam256
     - the packet ``CHAN_STS`` buffered places back from the last accepted
       one, read during the rebuild with the channel's TS held
     - ``PKT_NULL`` read during the rebuild, as above
   * - after a core reset
     - the first packet after the reset
     - counted from zero

The second row follows the interface. The feed restarts the packet whose
byte it took last, and ``CHAN_STS`` counts that packet until the next one
starts, so it is the oldest of the buffered ones. When the last packet taken
was a null, the count holds only real packets and the feed chooses afresh,
which gives the same packet or a new leading null that ``PKT_NULL`` counts.
At the end of a run ``PKT_IN`` of every channel must equal the packets sent
and ``PKT_DROP`` the packets the bench meant to be dropped.

Model
-----

``qam_model_pkg`` follows the Coding chapter step by step: checksum with the
divider and the M(P) term, 7-bit packing, RS(128,122) with the extension
symbol at :math:`\alpha^6`, the interleaver from cleared FIFOs, the
randomizer and trailer, the trellis coder with its precoder, and the
interpolator with ``TAPS`` = 10 and the sum halved with rounding. The chapter
prints the coefficient tables for 12 taps only, so the bench reads the tables
of the design's ``TAPS`` from ``srrc_coeff_rom``, the generated ROM module,
at time zero. The bench's ``TAPS`` must match the ROM's own, or the build
fails on the port width.

Every run that compares samples starts with a self-check of the model. It
checks the chapter's examples (the first six null-packet checksums, the
first seven symbols, the check symbols of the first RS block and the first
five QAM symbols of a 64-QAM fresh start) and then the first 4,000 samples of
each of the five vector files of the Python model in ``tests/cases/model/``.
A disagreement, or a missing file, fails the run before the design is
started. The example samples of the chapter are left out, because they were
worked out for 12 taps and the sum over sixteen.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - checks
   * - ``workload``
     - sixteen 256-QAM channels at depth 0, a request at every port in every
       cycle; after the figures, 300 cycles in which each port asks one
       channel every cycle, then a quiet core reset and a round in which each
       quad has a live channel, a channel of null packets only, a disabled
       channel and a full channel, with one malformed packet and a burst at a
       ``ts_clk`` of 2.4 ns that fills the TS FIFO
     - every sample, ``FIGURE pairs_per_kcycle``, the checksum lines, every
       event counter and ``MALFORMED`` exactly as the bench predicts them
       after the workload and after the round (``UNDERRUN`` equal to the
       invalid answers seen, ``PKT_NULL`` from the sample positions)
   * - ``load``
     - as ``workload`` with five requests in six cycles (0.83 pairs per cycle
       per quad, the full 256-QAM load); the run for full-load power
     - every sample, no answer in the cycles without a request
   * - ``idle``
     - every channel disabled, 64 packets back to back over the sixteen
       channels, a request at every port in every cycle; the run for idle
       power
     - no valid answer and zero samples, ``ts_ready`` held low in at most 5%
       of the offered cycles and never more than 8 in a row, ``PKT_DROP`` of
       4 on every channel, every other counter zero
   * - ``modes``
     - all ten pairs of mode and depth over the sixteen channels, with
       256-QAM at depth 4 in every quad, full rate; that channel takes every
       other request of its port until it has given 4,000 samples
     - every sample, the checksum lines, the check symbols of the first RS
       blocks through the interleaver
   * - ``depth_change``
     - sixteen channels at full rate; channel 5 changes from depth 1 to 4,
       then to 3 after 300 cycles of that rebuild, and gets the same value
       again 300 cycles later; channel 10 changes to 64-QAM in its second
       packet and gets the same value again 500 cycles later
     - both segments of channels 5 and 10 and every other stream,
       ``CHAN_STS`` rebuilding 20 cycles
       before and live 40 cycles after 1,024 cycles from the last changing
       write, the other three channels of the quad as fast during the
       rebuild as in the 1,024 cycles before
   * - ``drain``
     - one channel per quad (0, 5, 10 and 15), each asked every cycle so its
       symbol requests are always in flight; four rounds disable the four
       channels one by one, each round starting with the next quad and
       stepping the disable time by one AXI cycle, then enable them again
       after 3 to 18 cycles, or 600 in the last round; then a core reset in
       traffic and a fresh enable with one packet per channel, so that the
       streams run on into null packets; then four idle trials (see Idle
       phase below)
     - every segment, no valid answer for any request after the disable's
       response, ``PKT_DROP`` zero; in the idle trials, every answer equal
       to the first trial's in every cycle
   * - ``regs``
     - register accesses with every channel disabled, then channel 1 in a
       rebuild and live
     - reset values of all 98 registers, unaligned addresses, ``DECERR`` with
       zero data on 14 unmapped addresses, ``SLVERR`` on writes to read-only
       registers and of depth codes 5 to 7, unlisted bits, byte strobes,
       ``bready`` and ``rready`` held low, a read and a write presented in
       one cycle, ``PKT_DROP`` for a disabled and a full channel, all four
       kinds of malformed packet, ``ts_valid`` gaps, ``CHAN_STS`` in and after
       a rebuild, no ``UNDERRUN`` for requests in a rebuild, ``UNDERRUN``
       equal to the invalid answers of a live channel asked every cycle, a
       disable emptying the buffer
   * - ``frame``
     - channel 0 alone, 64-QAM at depth 4, one test packet and then nulls,
       asked every cycle until it has given 40,000 samples
     - every sample, past the end of the first FEC frame (its trailer and
       the randomizer's reseeding)
   * - ``resets,case=traffic``
     - sixteen channels at full rate; an AXI reset while the pacer reads, a
       TS reset at beat 23 of a packet, a core reset, then a fresh enable
     - all segments, a write in the first AXI cycle and a packet in the first
       TS cycle after the resets, ``CHAN_CFG`` kept through the AXI reset,
       every counter and ``CHAN_CFG`` zero after the core reset, drops for
       exactly the whole packets sent to disabled channels
   * - ``resets,case=axi``
     - the transfer trials (see Transfer trials below) with no traffic; then
       twelve channels in traffic, an AXI reset in each cycle of a write and
       of a read, then a core reset in each cycle of a write and of a read
     - see the tables below
   * - ``resets,case=ts``
     - sixteen channels at full rate; 47 packets to channel 0 back to back,
       packet ``k`` cut by a TS reset after ``k`` beats, then one whole
       packet; then a TS reset 0 to 7 TS cycles after the last beat of a
       packet on eight channels, each followed by a whole packet; then a TS
       reset followed by a core reset a few TS cycles later, with ``ts_clk``
       stopped until the core reset ends and a packet in the first TS cycle
       after it (4 trials in ``func``, 8 in ``test_mode``)
     - no cut packet counted, the packet after each reset accepted or
       dropped exactly once, ``MALFORMED`` unchanged, all streams, every
       counter after each core reset
   * - ``resets,case=start``
     - random values on every input for 60 cycles with the resets high, then
       all three resets together, each alone in traffic, and all three
       together again; then a ``test_mode`` phase with traffic, all four
       channels of a quad disabled for 600 cycles and enabled again
     - an AXI read, a TS packet and sample requests in the first cycle after
       each reset, the streams of channels 0, 5, 10 and 15 after each
       core reset

The AXI reset and core reset cases of ``resets,case=axi`` step the reset by
one core cycle from before the transaction until its response has come
twice. A response counts as given before a reset when the ``axi_clk`` edge
that launched it came first. In the first two steps of each core reset case
the reset asserts before the ``axi_clk`` edge at which the transaction is
taken, which is the first edge after the assertion, so on the present RTL
two writes and two reads are taken at that edge.

.. list-table::
   :header-rows: 1

   * - reset
     - transaction
     - expected
   * - ``axi_rst_n``
     - write to a disabled channel's ``CHAN_CFG``
     - no response once the reset is asserted; the register holds the old or
       the new value, and the new one if the response came first; every other
       ``CHAN_CFG`` unchanged; a read in the first cycle after the reset
       answered ``OKAY``
   * - ``axi_rst_n``
     - read of ``CHAN_CFG``
     - the right data if answered first; every ``CHAN_CFG`` unchanged; a
       write in the first cycle after the reset answered ``OKAY``
   * - ``core_rst_n``
     - write
     - ``OKAY`` if answered first, ``SLVERR`` or ``OKAY`` if taken first and
       answered after, and the register zero in both cases; ``SLVERR`` and
       the register zero if its last handshake came at the first ``axi_clk``
       edge after the reset asserted; a write whose address or data was taken
       after the reset is carried out; nothing else is taken while the core
       is in reset; an ``ID`` read in the first cycle after the reset answered
       ``OKAY``
   * - ``core_rst_n``
     - read
     - the right data if answered first, ``SLVERR`` or ``OKAY`` with the value
       or zero if taken first, ``SLVERR`` with zero data if taken at the first
       ``axi_clk`` edge after the reset asserted, zero or the value of the
       write issued right after the reset if taken after it; nothing else is
       taken while the core is in reset

Transfer trials
---------------

These trials open ``resets,case=axi`` and can be run alone with
``+test=resets +case=transfer``. They look at the transfer between the AXI
front end and the register file when one domain is reset while a
transaction is still open, which the cycle-by-cycle steps of the table above
do not reach. There are four kinds.

In the first kind a write or a read of ``CHAN_CFG`` is answered ``OKAY`` and
the bench holds ``bready`` or ``rready`` low, so the response waits. After 5
to 25 core cycles a core reset of 32 to 42 cycles is applied with both
clocks running, and 10 to 50 cycles after its release an AXI reset of 32 to
42 cycles. The ready is raised 10 to 50 cycles after the AXI reset ends.
Each length is drawn from the bench's own generator. Three trials of each
direction take this path, and a fourth skips the core reset, with every
``CHAN_CFG`` set to a known value first. These core resets are asserted
1.3 ns after the core falling edge before an ``axi_clk`` rising edge, so an
``axi_clk`` edge always comes before the next sampling instant.

In the second kind a write of ``CHAN_CFG`` (enable low, 256-QAM, depth codes
1 to 4), a read of ``CHAN_CFG`` or a read of ``ID`` completes all its
handshakes at an ``axi_clk`` edge H. At 1.3 ns after the next core falling
edge, before the next ``axi_clk`` edge, the core reset is asserted and
``axi_clk`` stops. The reset is released 1.3 ns after core edge 35 counted
from H, 34.5 core cycles after it asserted, and ``axi_clk`` rises again at
core edge 36 + d. The restart d (0 to 8, and 40 for a late restart) is the
number of core edges between the release and the restart edge, and the
error lines give it. The same three transactions are also run with
``axi_clk`` running and the reset asserted 1.3 ns after the core falling
edge before the next ``axi_clk`` rising edge (33.5 core cycles long), which
makes 33 trials.

In 24 more trials of the second kind the request is already up when the
core reset asserts. The AXI side raises it at core edge 2 counted from H,
and the core side captures it at edge 3 and answers a write at edge 4 and a
read at edge 6. The reset asserts 1.3 ns after core edge 2 or 3 for a write
of ``CHAN_CFG`` and after core edge 2, 3, 4 or 5 for a read of ``ID``, and
``axi_clk`` stops with it as above. The reset lasts 34 core cycles, and
``axi_clk`` restarts 0, 5, 8 or 40 core edges after the release. The core
side must not take the request after its reset, because the AXI side raised
it before it could see the reset.

The third kind stops ``core_clk`` through an AXI reset. In four trials the
transfer is idle, the AXI reset asserts 1.3 ns after a core edge, and
``core_clk`` stops at once or after 12 more core edges, when the core side
has seen the reset. In 14 more, a write of ``CHAN_CFG`` or a read of ``ID``
completes its handshakes at an ``axi_clk`` edge H, the AXI reset asserts
1.3 ns after core edge 2, 3 or 4 counted from H (for the write) or 3 to 6
(for the read), and ``core_clk`` stops from the next core edge on. The
write is then up as a request, captured, or applied, and the read is
anywhere in the register file's pipeline. The AXI reset lasts its 311 ns
with ``axi_clk`` running, and ``core_clk`` restarts ten AXI cycles after
its release. A second transaction, a write or a read of another
``CHAN_CFG``, is presented in the first AXI cycle after the release.

The fourth kind presents a transaction just before the first ``axi_clk``
edge E1 after a core reset asserts. The reset asserts at the ``axi_clk``
edge E0 before it, 1.3 ns after E0, 1.3 ns after the core edge between, or
1.3 ns after the sampling instant before E1, and at that sampling instant
the bench presents a write of ``CHAN_CFG``, a read of ``ID``, or the
address or the data of a write alone, with the other half one AXI cycle
later. That makes 16 trials, each with a 311 ns reset.

.. list-table::
   :header-rows: 1

   * - trial
     - expected
   * - write answered and held, then a core reset and an AXI reset
     - ``bvalid`` kept through the core reset, ``CHAN_CFG`` zero after it;
       no ``bvalid`` from the AXI reset until the next write; ``CHAN_CFG``
       still zero after the AXI reset, because the write is not applied
       again; a next write answered ``OKAY``
   * - read answered and held, then a core reset and an AXI reset
     - ``rvalid`` and its data kept through the core reset; no ``rvalid``
       from the AXI reset until the next read; the next read answered
       ``OKAY`` with the value of the last write
   * - write or read held through an AXI reset alone
     - as above, with every ``CHAN_CFG`` keeping its value
   * - write taken before the core reset, ``axi_clk`` stopped or running
     - ``SLVERR``, and ``CHAN_CFG`` zero in the first read after the
       restart and afterwards
   * - read of ``CHAN_CFG`` or ``ID`` taken before the core reset,
       ``axi_clk`` stopped or running
     - ``SLVERR`` with zero data; the next read of the same register
       answered ``OKAY`` with its value (zero, or the ``ID`` constant)
   * - either of the two above
     - the response launched by the second edge of the restarted
       ``axi_clk`` (the restart edge being the first), or within four core
       cycles of the reset with ``axi_clk`` running
   * - write or ``ID`` read with its request up at the core reset
     - as the three rows above with ``axi_clk`` stopped, whatever the
       restart
   * - AXI reset with ``core_clk`` stopped past its release, transfer idle
     - every AXI ready low until ``core_clk`` restarts and the second
       transaction taken only after the restart, then answered ``OKAY``, a
       write applied and a read with the register's value
   * - the same with a write or an ``ID`` read left in the transfer
     - as above, with no ``bvalid`` or ``rvalid`` from the first
       transaction and the second one answered with its own data; the first
       write's register holds the old or the written value, and every other
       ``CHAN_CFG`` is unchanged
   * - write or ``ID`` read presented before E1
     - taken at E1 and answered ``SLVERR`` (a read with zero data) within
       four core edges of the reset; ``CHAN_CFG`` zero afterwards
   * - address or data alone presented before E1
     - that half taken at E1, the other half after the reset, then answered
       ``OKAY`` and applied
   * - any of the two above with the reset at E0
     - as above, or taken after the reset and answered ``OKAY``, because the
       readies may also fall at E0 itself

In the first 33 trials of the second kind the core reset asserts before the
``axi_clk`` edge at which the AXI side could raise its request, so the core
side cannot have completed the transaction. In the other 24 it asserts
before the core side answers, and the interface requires ``SLVERR`` when
``axi_clk`` stops through a core reset. ``SLVERR`` is therefore the only
response that the interface allows in this kind. Every trial of the first
two kinds also checks every ``CHAN_CFG``, and makes an access in the first
AXI cycle after each reset,
or after the restart edge of a stopped ``axi_clk``: a read of the register
under test in a write trial and a write of another ``CHAN_CFG`` in a read
trial, which must be answered ``OKAY`` with the right data. The last two
kinds check every ``CHAN_CFG`` after each trial. On the present RTL the
write left in the transfer is applied when ``core_clk`` stopped after core
edge 3 or 4 and not applied after core edge 2, and all eight complete
transactions of the fourth kind are taken at E1, the four with the reset at
E0 included.

Idle phase
----------

With every channel disabled the specification closes the feed gate and the
root gate of every quad (Clock gating in the top and quad chapters), and the
ungated logic around them waits for an enable, a packet or an access. The
feeds and the quads therefore come out of an idle phase in the state in which
they entered it, however long it lasted. The bench cannot see a gated clock
at the pins, but it can see this consequence.

The last part of ``drain`` makes four trials. Each starts with a core reset
that is asserted and released 1.3 ns after the ``core_clk`` falling edge
before an ``axi_clk`` rising edge, so every trial leaves the reset at the
same phase of both clocks. The bank then idles for 300 cycles and one to
four more AXI cycles, one more in each trial, and channels 0, 5, 10 and 15
are enabled as 64-QAM at depth 0 without packets. Cycles are counted from
the start of the first enable write. Each channel is asked every cycle from
cycle 900, and the valid bit and sample of every answer from cycle 1,000 to
1,300 must be the same as in the first trial. The null-packet streams are
also compared with the model as segments.

A feed and its quad each step through the four channels by a two-bit slot
count on their own gated clocks, so a feed that kept running through the
idle phase would meet its quad two cycles off in every other trial. On the
RTL the first valid answers come at cycles 1,069, 1,084, 1,091 and 1,102
after the enable in all four trials. With the feed gate held open (the
``|active`` term of its enable stuck at 1) channels 0 and 10 answer four
cycles later and channels 5 and 15 four cycles earlier in the second and
fourth trials, and the run fails.

Pin rules
---------

``qam_port_rules`` holds the rules that the interface states at the pins, as
concurrent assertions, armed once the first reset has acted:

- ``smpN_valid`` low gives zero ``smpN_i`` and ``smpN_q``,
- a cycle with no request gives no valid answer five edges later,
- every ``smpN_valid`` is low from the first edge after a core reset asserts,
- ``ts_ready`` is low while ``ts_rst_n`` or ``core_rst_n`` is low,
- ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while
  ``axi_rst_n`` is low, and while ``core_rst_n`` is low once an ``axi_clk``
  rising edge has come after its assertion (an edge at the moment of the
  assertion does not count),
- ``axi_bvalid`` and ``axi_rvalid`` are low while ``axi_rst_n`` is low,
- a response held by ``bready`` or ``rready`` keeps its valid, response and
  data.

The AXI master also fails a response that comes before its address and data
were taken, and every ``CHAN_STS`` read in which rebuilding and live are
high together.

Throughput and checksum lines
-----------------------------

``workload`` counts the valid answers of each port from cycle 2,800 to 6,800,
when every channel has been live for at least 400 cycles and its symbol FIFO
has filled, and prints the least of the four counts per 1,000 cycles as
``FIGURE pairs_per_kcycle``. The goal is 833. With a request in every cycle
the most a port can give is 1,000.

``workload`` and ``modes`` print one line per channel, ``CHECKSUM chan C
XXXXXXXX``, the CRC-32 of IEEE 802.3 (reflected, polynomial 0xEDB88320,
initial value and final XOR 0xFFFFFFFF) over the first 1,500 valid samples
of the channel, each fed as its four bytes ``I[15:8]``, ``I[7:0]``,
``Q[15:8]``, ``Q[7:0]``. The same lines must come out of the RTL, the IHP
netlists and the sky130 reference netlist. A channel with fewer samples fails
the run. To make the lines independent of the core period, these runs enable
each channel just before its first packet goes out on TS, so the packet is
buffered long before the rebuild ends and no stream starts with a null. The
lines are the same at 9.708 ns and at 11.111 ns.

Idle power
----------

With every channel disabled, the standard-cell power of the whole block
must be at most 15% of its standard-cell power at the full 256-QAM load.
Both figures come from the same method: the ``idle`` and ``load`` runs on
the final netlists of both levels, with the extracted parasitics, at the
typical corner, over 4,000 core cycles each (cycles 2,800 to 6,800 of
``load``, the window of ``workload``, and cycles 1,000 to 5,000 of ``idle``).
The memories' own power is left out of both.

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - finding
     - covered by
   * - R1, gate closed before an enable
     - ``drain`` (enable after 600 idle cycles with every channel disabled,
       after a core reset, and the idle trials), ``resets,case=start``
   * - R2, gate closed with transfers in flight
     - ``drain`` (no valid answer after a disable, bit-exact streams after
       every enable, 16 disable times)
   * - R3, six-cycle sample path
     - every run (the combiner takes each answer five edges after its
       request, and a stray valid fails)
   * - R4, one-domain reset of the AXI-to-core transfer
     - ``resets,case=axi``
   * - R5, pointer words at group boundaries
     - ``modes`` (all five branch modes at full rate); the one-access
       assertion is in the interleaver unit bench
   * - R6, gated packet writer in standby
     - ``idle``
   * - R7 to R10
     - flow and scan runs, not this bench
   * - second review, case 1 (feeds gated while a quad drains)
     - ``drain``: in every round the last channel of the whole bank is
       disabled with requests in flight, and its stream after the next
       enable is compared
   * - second review, case 2 (core reset with an AXI transaction open)
     - ``resets,case=axi``, ``resets,case=traffic``
   * - second review, case 3 (full-load power at 0.83 pairs per cycle)
     - ``load``

Points the bench settled
------------------------

The interface leaves a few points open that the bench has to decide. We
chose the reading below, and these points should move into the interface
description.

.. list-table::
   :header-rows: 1

   * - point
     - reading of the bench
   * - a read and a write of one register presented in the same cycle
     - when both are taken at one ``axi_clk`` edge they reach the register
       file in one core cycle, so the read returns the new value; when they
       are taken at different edges either value is accepted
   * - the ``OKAY`` window after a core reset
     - any transaction taken before the reset and answered after it may be
       ``OKAY`` or ``SLVERR``, because the bench cannot see when the core side
       completed it, except in the second kind of transfer trials, where
       the reset asserts before the core side can have answered and only
       ``SLVERR`` is accepted
   * - responses during an AXI reset
     - ``bvalid`` and ``rvalid`` are low, as AXI requires, and an interrupted
       transaction gets no response
   * - "a few cycles" of ``ts_ready`` low while every channel is disabled
     - at most 5% of the offered cycles and at most 8 cycles in a row
   * - end of a rebuild at the block pins
     - 1,024 cycles after the response of the last changing write, within
       40 cycles
   * - "neither stall nor change" for the other channels of the quad
     - their valid pairs per cycle during the rebuild are no fewer than in
       the 1,024 cycles before it, less two

Results
-------

The figures below are from a sign-off run of the bench (``signoff run --only
lock,design,bench``) on the present RTL, with the readies that fall at the
first ``axi_clk`` edge of a core reset and the link handshake after an AXI
reset. The bench passes every run.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - result
   * - ``workload``
     - 18,700
     - pass, 1,000 pairs per 1,000 cycles on every port
   * - ``load``
     - 10,529
     - pass
   * - ``idle``
     - 6,171
     - pass, 4 of 3,012 offered TS cycles held off
   * - ``modes``
     - 12,039
     - pass
   * - ``depth_change``
     - 9,167
     - pass
   * - ``drain``
     - 21,268
     - pass, the four idle trials alike
   * - ``regs``
     - 5,359
     - pass
   * - ``frame``
     - 49,639
     - pass, 40,000 samples of channel 0
   * - ``resets,case=traffic``
     - 10,065
     - pass
   * - ``resets,case=axi``
     - 41,458
     - pass, the 8 held-response, 57 stopped-clock (24 with the request up),
       18 stopped-core and 16 first-edge transfer trials in its first 26,926
       cycles, then 2 writes and 2 reads of the core reset steps taken at the
       first ``axi_clk`` edge of the reset
   * - ``resets,case=ts``
     - 31,593
     - pass, all eight packets cut after their last beat were kept
   * - ``resets,case=start``
     - 15,158
     - pass

All twelve runs simulate in about 4.8 s (231,146 core cycles) in that run.
The cycles of ``resets,case=axi`` leave out the time in which ``core_clk``
is stopped. ``resets,case=ts`` and ``resets,case=axi`` also pass with
``+period_ns`` at 10.5, 11.111 and 12.5 ns. The other runs were last run at
11.111 ns before the counter checks were added.

To see the bench fail, we ran it on copies of the RTL with one edit each.

.. list-table::
   :header-rows: 1

   * - edit
     - runs that fail
   * - depth codes 5 to 7 accepted
     - ``regs``
   * - packet writer on the gated clock (R6)
     - ``idle``, ``regs``, ``resets,case=traffic``, ``resets,case=start``
   * - symbol feed keeps its packet open through a halt
     - ``depth_change``, ``drain``
   * - feed clock gate enable without ``sts_active`` (second review, case 1)
     - none
   * - quad drain time of zero cycles (R2)
     - none
   * - last sample stage not qualified by ``live`` (R2)
     - none
   * - write answered ``OKAY`` in place of ``SLVERR`` after a core reset
     - ``resets,case=axi``
   * - AXI side raising a request in the two edges before its transfer reset
       acts, and on its copy of the core reset held while ``axi_clk`` is
       stopped
     - ``resets,case=axi``
   * - AXI readies held high one ``axi_clk`` edge longer after a core reset
     - ``workload``, ``drain`` and every ``resets`` run, each at its first
       core reset in traffic or in a transfer trial
   * - AXI readies cleared at once by the core reset
     - ``resets,case=axi``
   * - a transaction taken at the first ``axi_clk`` edge of a core reset
       carried out after the reset
     - ``resets,case=axi``
   * - the AXI side as it was before the link handshake, which takes new
       transactions on its stale copy of the core side
     - ``resets,case=axi``
   * - the core side taking a request as soon as the link is up, without
       having seen it low since its reset
     - ``resets,case=axi``

The feed edit first passed as well, because the channel simply went silent
after its rebuild and no wrong sample was seen. The sample count rule of the
combiner section was added for it. The three edits for R2 and the feed gate
are each covered by another safeguard of the design: the feed halts and
rewinds a disabled or rebuilding channel, the quad discards its symbols and
restores its credits, and the rebuild keeps the channel invalid for 1,024
cycles, so at the pins the streams stay right. The ``OKAY`` edit passed
until the transfer trials were added, because the interface allows ``OKAY``
when the core side completed the access in the two cycles before the reset,
and the bench cannot see that moment. The stopped-clock trials assert the
reset before the AXI side can raise its request, where only ``SLVERR`` is
allowed, and all eleven write trials fail on it. The last edit gave 56
errors: each held write that a core reset had cleared came back after the
AXI reset, the write at restart 3 was answered ``SLVERR`` and applied, and
from restart 4 on the write was answered ``OKAY`` and applied and both
reads ``OKAY``, all later than the second ``axi_clk`` edge.

The readies held one edge longer fail the pin rule at the first core reset
of each run (at 971 ns in ``resets,case=axi``). With the pin rule set to
report and go on, that run also gives 26 errors. In 12 stopped-clock trials
the first access after the restart is taken while the core side is still in
reset and answered ``SLVERR``, which gives 18 errors with the ``CHAN_CFG``
checks that follow, and in 8 first-edge trials the second half of the write
is taken at the second edge of the reset. Readies cleared
at once give 12 errors, all in the first-edge trials. With the reset before
the sampling instant the transaction is taken only after the reset. With
the reset after it, the bench sees a handshake that the slave has refused,
no response comes, and the write channel stays blocked. The carried-out
edit gives 16 errors, four in the core reset steps (``OKAY`` in place of
``SLVERR`` at the first edge) and the rest in the first-edge trials, where
the write also changes its register. The last edit is the RTL of the
transfer before the link handshake. It fails with 90 errors. After an AXI
reset with ``core_clk`` stopped it takes the next write three AXI cycles
before the restart, with a ready high while the clock is stopped, and once
the core side has seen the reset the channel hangs, so every later access
is lost. Run without the four stopped-core trials with an idle transfer,
the trials with a read left in the register file's pipeline answer the next
``CHAN_CFG`` read with the ``ID`` value, and those with a write left in the
transfer answer the next write ``OKAY`` without applying it.

The edit to the core side sets ``write_armed`` and ``read_armed`` as soon as
the link is up. It passed every run until the trials with the request up
were added, because every other trial asserts the core reset before the
request rises or keeps ``axi_clk`` running through it. It now gives 32
errors, all in those trials. The core side takes the old request a few
cycles after its reset. At restart 5 the write is answered ``SLVERR`` but applied, and from
restart 8 on it is answered ``OKAY`` at the restart edge and applied, while
the ``ID`` read is answered ``OKAY`` with the ``ID`` value. At restart 0 the
request falls before the core side is out of reset, so nothing shows.

.. list-table::
   :header-rows: 1

   * - restart
     - write, reset after core edge 2 or 3
     - ``ID`` read, reset after core edge 2 to 5
   * - 0
     - pass
     - pass
   * - 5
     - ``SLVERR``, register written
     - pass
   * - 8
     - ``OKAY`` at the restart edge, register written
     - ``OKAY`` with the ``ID`` value
   * - 40
     - ``OKAY`` at the restart edge, register written
     - ``OKAY`` with the ``ID`` value at the restart edge

Mutants
-------

The mutants check of ``signoff`` draws 30 mutants over all modules of a
level and 20 more in its control logic, and the benches must catch 26 and 14
of them. The block's draw covers the quads' RTL as well. The release 1.2
run used the present RTL with the bench from before the trials with the
request up, so the block's control mutant 105 (below) survived there.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all modules
     - control logic
   * - ``qam_quad``
     - release 1.2
     - 26 of 30 (two more proved equivalent, one set aside)
     - 19 of 20
   * - ``qam_bank``
     - release 1.2
     - 27 of 30
     - 18 of 20
   * - ``qam_bank``
     - mutants-s6, the same draw on the bench without the idle trials
     - 26 of 30
     - 19 of 20
   * - ``qam_bank``
     - the present RTL and bench
     - 27 of 30
     - 19 of 20

The feed gate's ``|active`` term held at 1 survived mutants-s6 and is
caught since then by the idle trials of ``drain``. On the present RTL the
draw of the block has control mutant 105, ``~read_request`` held low in
``read_armed`` of the register file, so that the core side takes a read
request that is already up when its reset ends. It survived until the
trials with the request up were added and now fails ``resets,case=axi``
with 12 errors, in the eight ``ID`` reads restarted 8 or 40 core edges after
the release. The block's other survivors are those of release 1.2.

The quad's survivors are a coder's block register bit held low while its
channel is not live (mutant 8), the sample rounding's limit select inverted
(12), the
interleaver's ``lookup_base_lane`` without reset (29) and one framer chunk
term held low (32), and in control logic a bit of the drain counter (106).
The block's survivors are the ones below. The proofs of 0, 29 and 97 stayed
undecided on the whole block. That of 21 reports a difference on a model
without flops, which is the gated clock itself. None of them changes what
the pins show under the interface's rules (resets of 32 cycles with their
clock running, clocks at their stated periods).

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port sequence shows it
   * - 0, the read pointer of ``u_quad2``'s channel 2 fetch FIFO without
       reset
     - The quad's root gate enable resets high, so the FIFO is clocked
       during a core reset, and its clear input (``live`` low) is high
       because ``live`` resets low. The pointer is zero from the first edge
       inside the reset and stays zero until the channel turns live. Before
       that edge the FIFO's count is already zero, so no symbol is read.
   * - 21, test enable of the event counter gate of channel 11 inverted
     - In functional operation the gate then opens in every cycle, and the
       counters add zero in a cycle without an event, so they count the
       same and only power rises. In ``test_mode`` the gate follows its
       functional enable, which again counts the same, and the RTL has no
       scan chain through the counters. The bench cannot see a gated clock
       inside the block.
   * - 29, channel 3 term of ``frame_live`` in ``u_quad3``'s framer held
       at 1
     - Tokens enter the interleaver only for live channels, so a channel 3
       token reaches the framer with ``live`` low only in the few cycles
       after a disable or a mode change. The randomizer state and the
       accumulator that it would write are reseeded or cleared while
       ``live`` is low, which takes priority, and ``live`` stays low for the
       1,024 cycles of the rebuild.
   * - 97 (control), the packet writer's ``beat`` without reset
     - ``beat`` is read only while a packet is open, or to hold a body entry
       while the staging register is full. Both of these reset low, only a
       first entry opens a packet, and it loads ``beat`` with 1 in the same
       edge, so the value left from before the reset is never used.

The review draws of the release 1.2 run with ``--seed 12`` were made as
information, and no test was changed for them. They caught 29 of 30 (three
more proved equivalent) and 16 of 20 (one more proved equivalent) in the
quad, and 25 of 30 and 15 of 20 in the block. The block's draw over all
modules is one under the bar of 26, so a mutants check at that seed would
fail. The survivors stand as weaknesses of the benches:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change
   * - ``qam_quad``
     - 24
     - the RS coder's ``extension`` with channel 1's ``live`` held at 1
   * - ``qam_quad``
     - 92 (control)
     - a framer ``reserved`` bit inverted
   * - ``qam_quad``
     - 94 (control)
     - the interleaver's ``switching`` condition held low
   * - ``qam_quad``
     - 99 (control)
     - the RS coder's ``write[2]`` condition held low
   * - ``qam_quad``
     - 100 (control)
     - a framer ``covered`` term held low
   * - ``qam_bank``
     - 3
     - a depth compare bit of ``u_quad2``'s interleaver held low
   * - ``qam_bank``
     - 6
     - ``next_real`` of symbol feed 1 held at 1 in its byte marking
   * - ``qam_bank``
     - 11
     - the packet writer's ``written_pointer`` without reset
   * - ``qam_bank``
     - 17
     - bit 9 of an event counter of channel 15 held low
   * - ``qam_bank``
     - 19
     - the write enable of an interleaver bank in ``u_quad2`` held at 1 in
       its read data
   * - ``qam_bank``
     - 91 (control)
     - a symbol FIFO's ``take`` held low in its ``put`` (``u_quad3``,
       channel 2)
   * - ``qam_bank``
     - 95 (control)
     - ``reset_done`` inverted in the event counter gate enable of channel 5
   * - ``qam_bank``
     - 96 (control)
     - ``read_request`` of symbol feed 3 without reset
   * - ``qam_bank``
     - 101 (control)
     - the register file's ``read_armed`` set instead of cleared while the
       link is down
   * - ``qam_bank``
     - 106 (control)
     - an RS coder's trailer condition inverted (``u_quad0``, channel 1)

Limits
------

The bench sees only the pins, so some rules are argued rather than measured.
The idle trials see the feed gate and the quads' root gates only through the
slot counts behind them. Whether an event counter or register gate closes
cannot be seen at the pins, because the flops behind it keep their value
either way, so only the idle power check measures those gates.
The drain run places its 16 disables at different core cycles, but it cannot
tell where each one falls in the symbol request round trip. Nulls between
two real packets are kept out by the pacing, so only leading nulls and the
nulls after a channel's last packet are checked. Counters are
never taken past 16 bits. Verilator simulates two states, so unknowns are
left to the gate-level runs from random starts. The RTL runs of
``workload``, ``drain`` and ``resets,case=start`` start from random register
and memory contents (``+verilator+rand+reset+2``, so their run names carry
these arguments), the others from zeros.

A write held through an AXI reset alone would leave the same value if it
were applied a second time, so the trial without a core reset cannot see a
repeated write. The stopped-clock transfer trials stop ``axi_clk`` only
during a core reset, and the stopped-core trials stop ``core_clk`` only
during an AXI reset, always ten AXI cycles past its release. The two
clocks are never stopped together. The first-edge trials present a whole transaction or one half of a
write before E1, but never the second half of a write whose first half was
taken before the reset asserted. A request that is already up when the core
reset asserts is tried only with ``axi_clk`` stopped. With the clock
running, where the interface also allows ``OKAY``, it is reached only by
the core reset steps of ``resets,case=axi``.

The stopped-clock trials of ``resets,case=ts`` always start ``ts_clk`` again
in the cycle in which the core reset ends. A restart later than that, which
the core side's wait for a low acknowledge is there for, was run only on a
copy of the bench while the fault was mended, and is not one of the runs. A
TS reset while ``core_clk`` is stopped has not been simulated at all.

The check symbols of an RS block stay in the interleaver for over 1,280
symbols at depth codes 0 to 3, so at those depths the runs compare mostly
data symbols and zeros from the cleared banks. Only the depth 4 channels of
``modes`` carry whole blocks to the ports. Only ``frame`` goes past the end
of an FEC frame (about 38,000 samples at 64-QAM and 41,000 at 256-QAM), and
only at 64-QAM, so the 256-QAM trailer is left to the quad's unit bench.
