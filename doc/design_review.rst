Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in writing it. Each row is a fault they could show
with a concrete case. The fix is now part of the specification, and the last
column names the testbench run or flow run that shows it. A second reading of
the plan added rows S1 to S3.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After reset, or once software disables every channel of a quad, the
       root clock gate closes. An enable written later never reaches the
       quad's configuration register, because that register sits behind the
       same gate, so the gate never reopens and the port stays silent.
     - serious
     - The configuration capture, enable and rebuild state and the gate
       enable register form an ungated island at the clock pin. The gate is
       also open while ``rst_n`` is asserted.
     - bench run ``drain`` (enable after an all-disabled idle and after a
       core reset)
   * - R2
     - The last channel of a quad is disabled under full-rate requests. The
       frozen sample stages still hold valid bits, so the ungated output
       register repeats a stale pair, and stale entries come out after the
       next enable. A symbol request frozen high loses a credit.
     - serious
     - Valid bits ride on ungated flops and are qualified by the live enable
       at every stage. The gate stays open for eight cycles after its enable
       falls, and symbol requests are held low during that drain.
     - bench run ``drain``
   * - R3
     - With a separate select stage the quad launched its answer at the
       combiner's edge 5, so the combiner took each channel's neighbour's
       sample.
     - serious
     - Four registers on the sample path: the request register at the pin,
       two stage registers and the output register at the pin. Select is
       merged into the product stage.
     - every bench run (the combiner model samples five edges after each
       request); placed timing of the sample port legs
   * - R4
     - ``axi_rst_n`` falls 1 ns before the core edge that captures a write.
       Strobe, address and data clear at different times, so the core can
       write a half-cleared address and rebuild an unrelated bank. The
       reverse holds for ``core_rst_n`` and read data.
     - serious
     - Every flop of the AXI-to-core transfer takes a reset asserted and
       released synchronously in its own domain. Each side ignores the
       transfer while its copy of the other side's reset is asserted.
     - bench run ``resets`` (each reset alone in each cycle of a register
       write and read)
   * - R5
     - In mode 128/1 the pointer word of the next group of nine branches is
       needed one slot after the last branch of the previous group. Read in
       a spare cycle, it arrives a cycle late and the channel slips its slot
       fourteen times per commutator turn.
     - moderate
     - The pointer word is read three cycles before the slot and the previous
       word is written back one cycle before it, with two pointer-word
       registers per channel. The schedule uses all four bank cycles of a
       slot at group boundaries and relies on no spare cycle.
     - bench run ``modes`` (all five branch modes at full rate); interleaver
       unit test with its one-access-per-cycle assertion
   * - R6
     - With every channel disabled the gated packet writer stopped popping the
       TS FIFO, which filled in 16 beats. ``ts_ready`` then stayed low through
       the standby and no drop was counted.
     - moderate
     - The FIFO read side, the packet writer and its counters run on the
       ungated clock. Only buffer writes and the symbol feeds are gated.
     - bench run ``idle``
   * - R7
     - The spine width followed from the 3:2 outline only for an average cell
       of 25 um2. At 20 um2 the same arithmetic gave a spine of 578 um, which
       is narrower than the 784.48 um packet buffer.
     - moderate
     - The spine is fixed first at 840 um or more. The quad outline is derived
       from its measured area, and the block outline from the quad, the
       spine, the channels and the margins.
     - floorplan computation of the first full pass, recorded in the
       specification
   * - R8
     - The farthest sink lies about 5 mm of wire from the clock pin. With
       Metal3 repeaters every 200 um and three gate levels the insertion
       delay came to 5.2 ns, and 5.5 ns with derate, over the 5.1 ns limit.
     - moderate
     - The top trunk runs on TopMetal1, no sink is behind more than two gates,
       and the budget is split 1.8 ns to the quad's clock pin and 3.0 ns
       inside the quad.
     - clock tree runs at both levels and the flat skew and insertion report
   * - R9
     - The register file's ``core_clk`` arrives near 4.5 ns while a small
       ``axi_clk`` tree arrives near 1.4 ns. About 80 synchronous bits then
       need 1.3 to 2 ns of hold buffering each, and setup loses the same.
     - moderate
     - The AXI front end sits beside the register file's core-side registers,
       and its tree is built to the core arrival there within 0.3 ns.
     - flat timing after clock tree synthesis, with the offset and the hold
       buffers on those paths
   * - R10
     - The platform maps inferred clock gates to a cell without a test enable.
       In ``test_mode`` such a gate stays closed while its enable is low, so
       its registers do not shift.
     - moderate
     - Every clock gate is ``sg13g2_slgcp_1`` behind the ``clock_gate``
       wrapper, with its test enable on ``test_mode``. Synthesis infers no
       other gate.
     - scan shift simulation through every chain with functional enables low
   * - S1
     - Only channel 0 is enabled and quad 0 has a symbol request in flight
       when software disables it. The quad keeps its clock for the eight-cycle
       drain, but the top's symbol feeds were gated by "any channel enabled"
       alone and stopped at once. The answer was then either repeated on
       every drain cycle or held and delivered after the next enable as an
       old symbol in the new stream.
     - serious
     - The feeds' gate enable is "any channel enabled or any quad's
       ``sts_active``", so the feed runs until every quad has drained. A
       feed answers no request of a disabled channel and rewinds it, and the
       quad discards symbols for it.
     - bench run ``drain`` (the last active channel disabled in each cycle of
       a request round trip)
   * - S2
     - A read is accepted and passed to the core, and ``core_rst_n`` is then
       asserted alone. The core forgets the access, the AXI side waits for a
       result that never comes, ``rvalid`` never rises and ``arready`` stays
       low until an AXI reset. A write waiting for ``bvalid`` hangs the same
       way.
     - serious
     - While its copy of the core reset is asserted the AXI side answers
       every accepted transaction with ``SLVERR`` and restarts the transfer
       handshake. A write answered so has no lasting effect, because the core
       reset clears every register.
     - bench run ``resets`` (core reset in each cycle of a write and a read)
   * - S3
     - The full-load power was taken from a run with a request at every port
       in every cycle, which is 1.0 pair per cycle instead of the 0.83 of
       sixteen 256-QAM channels. Idle power then reads as a smaller share of
       the load than it is, and a part over the standby budget can pass.
     - moderate
     - Full-load power comes from the run ``load``, whose requests are paced
       at five in six cycles (0.83 pairs per cycle per quad). The every-cycle
       run ``workload`` measures throughput only.
     - bench runs ``load`` and ``idle``; idle power script of the full pass

Clock gates after the RTL freeze
--------------------------------

The idle power check of run make-signoff-2 missed its limit (16.26% of the
load power, against 15%), and most of the excess at the top was flops that
are clocked in every cycle but change only on an event. So the event
counters, ``CHAN_CFG``, ``MALFORMED`` and the TS FIFO storage got clock gates
of their own (specification, Top level, section Clock gating). This is an RTL
change after the freeze, made because idle power missed, and it changes the
plan's top gating, which gated only the buffer writes and the symbol feeds.
On the top's synthesis netlist the idle power check gives 8.51% with the
gates against 16.66% without them, an estimate without wires or clock tree
(specification, Top level, section Clock gating). The rows below are the
cases that the change was tried against. G1 and G2
are faults found in its first version.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A simulation from a random start state holds the core reset low from
       time zero. With gates that opened on events alone, the counters,
       ``CHAN_CFG`` and ``MALFORMED`` saw neither a clock edge nor a reset
       edge and kept their random values, so ``MALFORMED`` read 0x4547 after
       the reset. Silicon clears them by level, so the simulation no longer
       matched it.
     - moderate
     - ``reset_done``, cleared by the core reset, holds every core gate of
       the change open during the reset and for one cycle after it.
     - unit testbench ``registers`` from a random start (66 errors before
       the fix, none after); bench run ``resets`` case ``start`` (all 65
       event counters after each core reset, random start)
   * - G2
     - ``test_mode`` holds every gate open. With the write condition taken
       off the flops, the FIFO entries stored ``ts_data`` in every cycle of
       a functional run in ``test_mode``, and ``CHAN_CFG`` would have loaded
       the write data in every cycle.
     - serious
     - The FIFO entries and ``CHAN_CFG`` keep their write condition on the
       flops, so a gate only decides whether a clock edge arrives.
     - bench run ``resets`` case ``ts`` (its test-mode part showed 8 errors
       on the first version; its log is now the same as on the frozen RTL,
       whose own errors in that run are open)
   * - G3
     - An underrun pulse in the first cycle after the core reset is
       released.
     - none
     - ``reset_done`` is still low in that cycle, so the gate is open anyway,
       and from the next cycle the event alone opens it. The count is the one
       the ungated clock gave.
     - no directed run; the block testbench does not yet check the counters
       in the first cycles after a reset
   * - G4
     - A counter event in the same cycle as the read that samples that
       counter.
     - none
     - The counter changes at the same edge as on the ungated clock, so the
       read returns the value before the event. Its clock now comes through
       a gate, later than that of the sampling register, which is a hold
       margin and not a setup loss.
     - no directed run yet; hold by the flow's timing after the clock tree
   * - G5
     - Scan shift with every functional enable held low, as the scan check
       forces it.
     - none
     - Every gate has its test enable on ``test_mode``, so the 1,728 gated
       flops shift. The flow's floorplan check fails any gate whose test
       enable does not come from ``test_mode``.
     - scan shift check and floorplan check (not yet run on this change)
   * - G6
     - A ``CHAN_CFG`` write in the cycle its gate opens, and a null packet
       event of that channel in the same cycle.
     - none
     - The gate's enable is the write condition of that cycle, so its first
       edge is the one that applies the write, as before. The event is taken
       with the enable as it was before that edge.
     - bench run ``regs``; unit testbench ``registers`` (every register,
       strobes, a write and a read in one cycle, random events)
   * - G7
     - A flush request seen in the ``ts_clk`` cycle in which a beat is
       written.
     - none
     - The entry gate follows the same write and pointer as the store, so
       the entry is written and the pointer restarts, as before.
     - unit testbench ``ts_path`` (each reset alone and both in every other
       beat, three ``ts_clk`` phases); bench runs ``resets``
   * - G8
     - With every channel disabled, packets keep arriving (the case of R6).
       A counter gate that followed the channel enables would lose the
       drops.
     - none
     - The counter gates open on the events themselves, which the ungated
       packet writer still raises.
     - bench run ``idle``

TS flush handshake after the RTL freeze
---------------------------------------

The block testbench found a fault in the flush handshake of the TS FIFO when
``ts_clk`` stops during a core reset, as the interface allows. The fix
changes the frozen RTL of the ingress and the FIFO read side (specification,
Top level, section TS ingress and the FIFO).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A TS reset is followed by a core reset 1.3 ns after the sixth
       ``ts_clk`` edge after its release, and ``ts_clk`` stays low until the
       core reset ends. The ingress wakes up with the old request in its
       synchronizer and takes it for the new one, so ``ts_ready`` rises for
       one cycle before the new request flushes the beat taken then. The
       packet sent in the first TS cycle is lost (``PKT_DROP`` 0 instead
       of 1). At a core period of 11.111 ns the core side also takes the old
       acknowledge and reads stale FIFO entries, and the packet is counted
       twice. In ``test_mode`` the same happens four and five TS cycles after
       the TS reset.
     - serious
     - The core reset also clears the ingress' request synchronizer. The core
       side raises its request only once it sees ``flush_ack`` low, and not
       before its acknowledge synchronizer has refilled after its own reset.
     - bench run ``resets`` case ``ts`` (4 errors before the fix, none
       after); the same run by hand at core periods of 10.5, 11.111 and
       12.5 ns (4, 4 and 5 errors before, none after). The core-side rule is
       not covered by the testbench, whose ``ts_clk`` restarts as the core
       reset ends. A copy of the run changed by hand to restart it 40 to
       300 ns later kept ``ts_ready`` low for 400 cycles without the rule
       (18 errors) and passed with it.

Packet writer staging after the RTL freeze
------------------------------------------

The timing report of make-signoff-5 showed the path from the FIFO read
side's output register through the take decision into the 74 enables of the
staging data 0.007 ns short of setup. The change decodes the entry's mark
into one flop per kind at the read side and loads the staging data whenever
the register is empty (specification, Top level, section Packet writer).
Its plan review worked every row of the writer's case table through it
cycle by cycle, together with waits, back-to-back packets, flushes in each
cycle of a beat pair, the closed feed gate, a busy buffer port, the first
cycles after a core reset, the crossing, scan and idle power. It also
compared the writer before and after the change on random traffic with
resets and flushes, output by output in every cycle, and found no
difference in any write, commit or counter event. The rows below are what
it found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Every channel is disabled while TS packets still arrive. The feed
       gate is closed, so the staging data holds instead of following the
       entry as the specification said, and its content then differs from
       a run with the gate open.
     - low
     - The specification says that the data half loads at the edges of its
       own clock, and why its content while empty never matters.
     - bench runs ``idle`` and ``drain``
   * - P2
     - The timing exception for the FIFO words named ``entry`` only, and
       ``entry_kind`` is loaded from the same ``ts_clk`` flops.
     - low
     - The exception and the crossing list name both. The constraint
       itself bounds every ``ts_clk`` to ``core_clk`` path and needed no
       change.
     - sign-off checks ``crossings`` and ``exceptions``
   * - P3
     - The mutant draw follows each expression's text, so the edit moves it:
       the survivor ``u_fifo_reader.entry_valid`` without reset leaves the
       draw and a caught mutant of ``entry_kind`` takes its place. The count
       rises with no better test, and the old survivor is still in the
       design.
     - low
     - The verification chapter and the open items say so, and keep the
       argument for that survivor.
     - sign-off check ``mutants``

AXI-to-core transfer after release 1.1
--------------------------------------

Three faults of the transfer were found after release 1.1, where a reset of
one domain left the handshake acting on a flag that the reset had already
changed on one side only. The change that mends them (specification, Top
level, section AXI-to-core transfer) was reviewed like the plan. Its review
worked each reset alone and both together at every half core cycle of a
write and of a read, ``axi_clk`` stopped through a core reset and restarted
at each core edge of the first cycles after the release, ``core_clk``
stopped through an AXI reset, and random start states, in a simulation of
the AXI front end and the register file. It found rows A4 to A7 in the
first version of the change.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - A write to ``CHAN_CFG`` is answered and ``bready`` held low. A core
       reset clears the register, then an AXI reset drops ``bvalid`` at
       once while the full flags wait two edges for the transfer reset. In
       between the held write is started again, so the channel comes back
       enabled.
     - serious
     - ``front_up`` stops new requests from the first edge after the AXI
       reset, and the handshake runs on copies of ``bvalid`` and ``rvalid``
       without the asynchronous clear.
     - bench run ``resets`` case ``axi``, transfer trials with a held
       response
   * - A2
     - A reset falls inside the setup window of the edge at which the
       master presents AW or W. The address, data and full flags all load
       on the handshake, so a mixed address is captured and carried out
       after a core reset.
     - serious
     - The address and data registers load whenever their full flag is
       clear, so only the full flags depend on the readies, and the readies
       no longer fall between edges at a core reset (row A6).
     - by reading; a simulation without delays cannot show it
   * - A3
     - ``axi_clk`` stops through a core reset. The AXI side's copy of the
       core reset, sampled only on ``axi_clk``, still shows the core side
       up at the restart, so a request rises, the core side takes it and
       the AXI side answers ``SLVERR`` for a write that was applied.
     - serious
     - ``core_up`` clears at once with the core reset. A complete,
       unanswered transaction that finds its registered copy low is
       answered ``SLVERR``. The core side takes a request only after it has
       seen it low since its reset.
     - bench run ``resets`` case ``axi``, stopped-clock transfer trials
   * - A4
     - ``core_clk`` stops during an AXI reset and stays stopped after it.
       The AXI side takes a new write on its stale copy of the core side,
       and the core side, which cleared its armed flag during the reset,
       finds the request already up, so the channel hangs.
     - serious
     - The link handshake: after its reset the AXI side takes nothing until
       the core side has shown it down and up again through ``axi_up``.
     - bench run ``resets`` case ``axi``, stopped ``core_clk`` trials
   * - A5
     - As A4, but the core side holds a captured write or a read in its
       pipeline when its clock stops. The next transaction gets the old
       one's answer.
     - serious
     - The link handshake of row A4 lets the core side finish the old
       transfer before a new one starts.
     - bench run ``resets`` case ``axi``, stopped ``core_clk`` trials
   * - A6
     - The readies fell at once with a core reset. The fall reaches the
       master several nanoseconds later, so in that part of every AXI cycle
       the master sees a handshake that the block refused, and the write
       channel hangs or applies the next write's data to the old address.
     - moderate
     - The readies fall at the first ``axi_clk`` edge after a core reset,
       through the link, and a transfer taken at that edge is answered as
       one taken before the reset. The interface says so.
     - bench run ``resets`` case ``axi`` (the outcome at that edge); the
       late fall itself by reading
   * - A7
     - ``front_up`` and ``core_up`` take an asynchronous clear that is not
       a port's, against the plan's rule that every change on the transfer
       paths is timed. Their clear reaches the requests and the readies
       untimed.
     - low
     - Kept, because both must act at the next ``axi_clk`` edge after a
       stopped clock. The requests they feed are sampled by the core side a
       core period later at the earliest. The specification states the
       exception.
     - none (the clear arcs are not timed)
