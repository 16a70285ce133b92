Release 1.0
===========

Release 1.0 is commit d3ebd61. The design is **not signed off**: the quad
``qam_quad`` passes the release bars, the block ``qam_bank`` does not. Its
views and notes are released from this run's routed databases, the best
that ``make signoff`` has built.

Commands
--------

In a clean clone of d3ebd61 with an empty build folder, one after the
other except where said:

.. code-block:: text

   make signoff                                   # FLOW_CORES=6, JOBS=4 (run make-signoff-5)
   signoff run signoff/qam_quad.toml --release -j 3 --out build/signoff/qam_quad.release
                                                  # once the quad's own sign-off had started
   signoff run signoff/qam_bank.toml --release -j 3 --out build/signoff/qam_bank.release
   make views                                     # both beside the block's own sign-off

The two release runs read the same databases as ``make signoff``'s own
sign-off runs, which ran beside them.

Verdicts
--------

.. code-block:: text

   make signoff    qam_quad   SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   qam_bank   SIGNOFF FAIL: 27 passed; failed: clocks; open: mutants, slack
   --release       qam_quad   SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   qam_bank   SIGNOFF FAIL: 28 passed; failed: mutants, slack, clocks; not applicable: frozen, rebuilt, faults

With ``--release`` an open item fails. The block fails on:

* slack: setup -0.007 ns at one endpoint at the slow corner
  (``u_fifo_reader/entry[37]`` to ``u_packet_writer/stage_data[45]``);
  hold passes (+0.060 ns);
* mutants: 25 of 30 caught against 26;
* clocks: the pending row ``qam_bank:clocks`` of the release commit, under
  which nothing fails any more (clock slew passes at 83.8 ps); the row is
  removed after the release.

In the release run of the block, DRC ran without the kit's extra rules
("this is a release of over 10,000 cells") and without the density check,
as its note says; the block's DRC and LVS count the quad and the memories as
black boxes, which pass in their own runs or are the kit's. The figures of
both release runs equal those of make-signoff-5.

Own checks
----------

From make-signoff-5: clock tree (flat skew 0.883 ns against 0.8 ns at the
slow corner) and flat timing (setup -0.007 ns) fail and are pending; idle
power (10.96%), EM, IR split, outline, scan shift, four-state and the
reference checksums pass.

Views
-----

``make views`` built every view of both levels into ``build/views/`` and
read each back with its consumer without an error (exit status 0). Its
comparison of each timing model with its routed level, at the ports:

.. code-block:: text

   qam_quad  largest differences: clock to output -0.190 ns (slow, sts_live[2]), +0.047 ns (fast);
             setup -0.170 ns (slow, scan_en), +0.085 ns (fast, rst_n); hold -0.090 ns (slow, scan_in[0])
   qam_bank  outputs within 0.03 ns, other inputs within 0.06 ns, at every corner, except
             test_mode (setup +2.103 ns slow, +1.309 typical, +0.869 fast; hold +0.726 ns slow)
             and core_rst_n (setup +2.098 ns slow)

The quad's views are written on nominal parasitics, and its model is up to
0.19 ns optimistic at the slow corner. The block's model is pessimistic at
``test_mode`` and ``core_rst_n``, which reach the quads' ``rst_n`` through
the reset synchronizer's test bypass; why its arcs differ there has not
been read.

Not run
-------

* No ``--seed`` review draw of mutants.
* The kit's extra DRC rules and the density check at the block, which the
  release run leaves out at this size.
* No flat DRC or LVS of the block with the quads and memories drawn in.
