bank-eco-2: the route ECO times every net it changes on an estimate
====================================================================

Development runs of the block's route ECO (``flow/qam_bank/eco.tcl``,
``route_eco.tcl`` and the new ``eco_report.tcl``) on a copy of
make-signoff-5's first route, ``5_2_route_first.odb``, with that run's quad
and memory views. Both passes ran at four threads with the commands of
``bank-route`` in ``flow/bank.mk``, each followed by its report. The flow's
fill and finish, and sign-off, did not run on the result, so none of this is
a sign-off of the block.

Changed nets and the wire load model
------------------------------------

The ECO reads one SPEF per corner and then changes the netlist: the skew
trim moves clock gates onto other tree nets, and the repairs insert and
resize cells. No parasitics source was set, so a net that the ECO changed
had no parasitics at all, and the timer took its load from the library's
wire load model (EST-0027, twice in make-signoff-5's setup pass). Its
repairs and trims on those nets were optimistic. On make-signoff-5's first
route the old ECO put the top's latest register at 4.394 ns after the trim,
and the next pass's extraction read 4.503 ns.

Every net now keeps its SPEF, and every changed net is estimated. In the
setup pass the source is placement, so the resizer estimates each net it
changes from its pins' placement. A net changed by a plain netlist command
(the trim's ``connect_pin``, the AXI delay cells taken out with odb calls) is
estimated by the ECO itself after each of the procedures from
``clock_tree.tcl``, which are called as before. With a routed source,
``repair_design`` stopped with RSZ-0074 (no tree from the global routes that
``global_route -start_incremental`` loads). In the hold pass ``repair_timing``
finds the block routed and sets detailed routing as the source by itself,
so the nets it changes get global-route parasitics. After legalization every
touched net is estimated again where its pins now stand, the log says how
many touched nets still lack parasitics (none, in both passes), and the
pass's figures are written for the report step.

Three more faults turned up on the way. ``est::estimate_parasitic_net`` does
not tell the timer, so after it the ECO invalidates every delay. Without
that, the setup pass's log read +0.544 ns on the FIFO path where a full
update read +0.050 ns. Path ends from ``find_timing_paths`` go stale at the
next timing query, and reading slacks between them aborted the session
(``TableBlock<Edge>`` index out of range), so their pins are collected
first. And the resizer legalizes inserted buffers when the source is a
route, which needs the detailed placer's grid: without ``check_placement``
first, ``insert_buffer`` stopped with signal 8 in
``dpl::Opendp::pointOffMacro``.

The block is dense, and legalization moved one of the setup repair's
buffers by 331 um. The repair ends at +0.544 ns in its own view and at
+0.050 ns once its cells stand legally and every touched net is estimated
again, so repair, legalization and estimate now run in rounds while the
worst slack stays more than 0.02 ns under the 0.1 ns margin, three at
most. The second round resized one cell and reached +0.284 ns.

EST-0104
--------

``estimate_parasitics`` registers the estimator's database callback, which
stays until the next resizer command ends. A netlist change made in between
marks its net for an update that only the resizer makes, and the next
resizer command refuses to start with such nets pending (EST-0104,
inconsistent parasitics state, raised where OpenROAD's ``est`` module opens
its incremental parasitics guard). In the development run, the skew trim's
``connect_pin`` calls came between ``estimate_parasitics -placement`` and
``delay_quad_pins``'s first ``insert_buffer``. The ECO now starts the
estimator after the trim with ``est::estimate_parasitics_cmd
detailed_routing ""``, which estimates no net (``estimate_parasitics
-placement`` would replace every SPEF), and sets the source with
``est::set_parasitics_src``. No netlist change comes before the next
resizer command, and the trim, ``delay_quad_pins`` and ``tune_axi_delay``
(which takes cells out with odb calls between its insertions) ran without
EST-0104.

Where the hold pass's wires went
--------------------------------

The hold pass of make-signoff-5 found "0 routed wires taken out" of 794
touched nets. Its steps were repeated on make-signoff-5's setup output,
counting signal nets with wires after each:

.. list-table::
   :header-rows: 1

   * - after
     - signal nets with wires
     - of the nets wired at load, without
   * - ``read_db``
     - 29,898 of 29,934
     - 0
   * - ``read_spef``
     - 29,898 of 29,934
     - 0
   * - ``global_route -start_incremental``
     - 29,898 of 29,934
     - 0
   * - ``repair_timing -hold``
     - 29,506 of 30,336
     - 392
   * - ``detailed_placement``
     - 29,506 of 30,336
     - 392

``repair_timing`` removes them. On a routed block it makes detailed routing
the parasitics source (its Tcl wrapper calls ``est::set_parasitics_src
detailed_routing`` when ``design_is_routed``), and the incremental global
route that it then keeps up to date for the changed nets takes their
detailed wires off. In the same probe 37 changed nets kept their old SPEF
without the new hold buffer's pin (partly unannotated drivers) after the
repair. make-signoff-5's setup pass lost no wires, because after
the trim's new buffers the block was no longer routed and the source stayed
unset. The ECO now records which nets had
wires at load and counts each touched net as new or unrouted, as having
lost its wires in the repair's global route, or as taken out by the ECO,
and it counts untouched nets that lost their wires too.

SDC reading
-----------

The setup pass reads mode func, as sign-off does, so that its repair no
longer chases the test controls' paths to the quads' ``rst_n`` and
``scan_en`` pins, which sign-off holds constant. It found 4 violating
endpoints, against 13 and RSZ-0062 at ``u_quad0/rst_n`` in make-signoff-5's
flow reading, and ended without RSZ-0062. Shift runs at 40 ns and needs no
setup repair. The hold pass keeps the flow's reading with the test controls
free. Its hold checks are those of func and shift together (the scan and
functional data pins, both reset paths), and every clock edge pair is the
same in both modes, so one hold repair covers shift hold as well. The cost
is that the hold repair also protects the setup of paths that sign-off never
times. ``route_eco.tcl`` now loads the database without the flow's
``5_1_grt.sdc``, so the pass's reading is the only one in the session.

The fast corner's SPEF
----------------------

The ECO extracted both corners one after the other in one session. The
second ``adjust_rc`` then scaled the fast corner to 0.88/1.12 of the kit's
nominal rules, not 0.88: on make-signoff-5's setup output the SPEFs held
488.9 pF (slow), 342.9 pF (fast) and 436.5 pF (nominal) of net capacitance.
Each corner now has a session of its own, and the fast SPEF of the first
route holds 385.3 pF against 490.4 pF slow. The hold repair of
make-signoff-5 ran on the light fast corner.

Results
-------

The report step (``eco_report.tcl``, run by ``bank-route`` after each pass)
extracts the pass's routed output as the ECO extracts its input, reads it in
the pass's mode, and sets the pass's predictions against it. Setup pass:

.. code-block:: text

   eco: round 1, worst max slack 0.050 ns with 197 touched nets on estimates
   eco: round 2, worst max slack 0.284 ns with 199 touched nets on estimates
   eco: 199 nets touched, 0 of them without parasitics
   eco: 199 nets touched: 64 new or unrouted, 0 lost their wires in the repair's
        global route, 135 routed wires taken out here; 0 untouched nets lost their wires
   eco report: worst max slack predicted 0.284 ns, extracted 0.077 ns
   eco report: 1232 clock sinks below touched clock nets, slow corner, extracted less
        predicted arrival: mean +0.008 ns, -0.058 to +0.038 ns
   eco report: 1232 clock sinks below touched clock nets, fast corner, extracted less
        predicted arrival: mean -0.005 ns, -0.032 to +0.015 ns

   predicted extracted   change  endpoint (max slack, ns)
      0.284    0.151   -0.133  u_packet_writer/stage_data[45]$_DFFE_PP_/D
      0.569    0.436   -0.132  u_packet_writer/stage_data[13]$_DFFE_PP_/D
      0.663    0.687    0.024  g_feed[0].u_feed/emit_byte[0]$_DFF_PN0_/D
      0.736    0.809    0.073  u_quad1/smp_chan[0]
      1.082    1.072   -0.010  u_port0/read_word[13]$_DFF_P_/D
      1.196    0.077   -1.120  u_packet_writer/upper[6]$_DFFE_PP_/D

The hold pass, on the setup pass's route, in the flow's reading:

.. code-block:: text

   eco: before (flow reading)   worst slack max 0.08, min -0.35
   [INFO RSZ-0046] Found 405 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 239 hold buffers.
   eco: round 1, worst min slack 0.100 ns with 753 touched nets on estimates
   eco: 753 nets touched, 0 of them without parasitics
   eco: 753 nets touched: 380 new or unrouted, 373 lost their wires in the repair's
        global route, 0 routed wires taken out here; 1 untouched nets lost their wires
   eco report: worst max slack predicted 0.077 ns, extracted 0.051 ns
   eco report: worst min slack predicted 0.100 ns, extracted 0.048 ns
   eco report: 4349 clock sinks in all, slow corner, extracted less predicted arrival:
        mean +0.016 ns, -0.033 to +0.051 ns

   predicted extracted   change  endpoint (min slack, ns)
      0.100    0.095   -0.005  u_counters/counters[180]$_DFF_PN0_/SCD
      0.101    0.087   -0.014  u_counters/counters[685]$_DFF_PN0_/SCD
      0.102    0.085   -0.017  u_counters/counters[647]$_DFF_PN0_/SCD
          -    0.048        -  u_pbuf0/u_macro/A_DIN[59]

The 20 worst hold endpoints moved by -0.018 to +0.007 ns. The worst one
after the route, ``A_DIN[59]``, was not among the 200 that the pass listed.
The pass added 380 nets, one for each buffer, although RSZ-0032 reports
239: the repair ran in several rounds and its count restarts. Run again on
the final route with a copy of the hold pass's predictions set to mode func
and then shift, the report script read setup +0.051 ns and hold +0.048 ns
in func, and hold +0.048 ns in shift (setup +7.12 ns), on its own
extraction. Each pass took 23 minutes, and each report under a minute.

.. list-table::
   :header-rows: 1

   * - item
     - make-signoff-5's ECO
     - this ECO
   * - nets changed and timed without an estimate
     - every one in the setup pass (EST-0027 twice), 37 in the hold pass
     - none
   * - latest top register, slow corner, after the trim against extracted
     - 4.394 against 4.503 ns
     - 4.476 against 4.505 ns
   * - clock sinks below touched clock nets, extracted less predicted
     - not measured
     - -0.058 to +0.038 ns slow, -0.032 to +0.015 ns fast
   * - setup repair
     - 13 endpoints, RSZ-0062 at ``u_quad0/rst_n``
     - 4 endpoints (func), no RSZ-0062
   * - worst setup slack, predicted against extracted
     - +0.110 against -0.256 ns (development run, sign-off)
     - +0.284 against +0.077 ns (func)
   * - fast SPEF, share of nominal capacitance
     - 0.786
     - 0.88
   * - hold buffers (RSZ-0032)
     - 402
     - 239 (380 new nets)
   * - hold pass, touched nets
     - 794, "0 routed wires taken out"
     - 753: 380 new, 373 wires lost in the repair, 0 taken out
   * - final route, worst setup and hold in func (extraction above)
     - -0.007 and +0.060 ns (sign-off)
     - +0.051 and +0.048 ns

Failed or unchecked
-------------------

The clock arrivals agree within 0.06 ns and most worst endpoints within a
few tens of picoseconds, but the FIFO paths into the packet writer do not.
Two nets there were routed half as long again as their pins' spanning tree
(``u_packet_writer/_1188_``, 124 fF nominal against 82 fF estimated, and
``net7060``, 119 fF against 81 fF), one of them driven by an o21ai_1 across
470 um to a buffer that legalization had moved away from both its driver
and its loads. ``upper[6]`` lost 1.12 ns against the prediction and
``stage_data[45]`` 0.13 ns. Over the whole block the estimate matches the
nominal extraction on average (0.96 for signal nets), but one net in ten
is more than 1.14 to 1.39 times its estimate, depending on its size, and
the repair has no margin for that on long nets in the crowded packet
writer. The estimate also uses the kit's
nominal wire resistance and capacitance at both corners, not 1.12 and
0.88 times them.

Antenna repair after the setup pass's route hung eight diodes on the
output of ``u_axi/wire7016``, a buf_16 that ``repair_design`` had inserted
on a long wire, so that net has two cells and eight diodes, a fanout of 10
against the limit of 8 in both reports. The ECO's own check before routing
read no fanout violation. Whether sign-off counts the diodes was not
checked.

The extraction leaves 284 drivers unannotated at load: 250 ``clkload``
dummy loads with no load of their own and 34 AXI inputs whose port nets
have no SPEF entry. None is touched by the ECO, and they stay without
parasitics as before.

Not run: sign-off on either pass's output (timing, electrical, DRC, LVS),
the flow's fill and finish after the ECO, ``make bank-route`` as a whole
(its two passes and reports ran through the same ORFS ``run`` commands from
a script), and the fallback with ``BANK_ECO_REROUTE=all``. The report
step reads only its pass's own reading. Func and shift on the final route
were read once, by hand, as above.
