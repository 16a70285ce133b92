transfer-1: resets across the AXI-to-core transfer
==================================================

Release 1.1's AXI front end let a reset of one domain leave the transfer
acting on a flag that the reset had already changed on one side only. Three
cases showed it. An AXI reset dropped ``bvalid`` at once but the full flags
two edges later, so a write that had been answered was started again (after
a core reset had cleared ``CHAN_CFG``, the channel came back enabled). A
reset inside the setup window of a handshake edge could capture a mixed
address, because address, data and full flags all loaded on the falling
ready. And with ``axi_clk`` stopped through a core reset, the AXI side's
copy of the core reset was stale at the restart, so a write was answered
``SLVERR`` and applied.

The first change (255011a) stops new requests at once with ``front_up`` and
``core_up``, finishes a held transaction with ``SLVERR`` on ``core_live``,
runs the handshake on copies of ``bvalid`` and ``rvalid`` without their
asynchronous clear, loads address and data whenever they are empty, and
makes the core side take a request only after it has seen it low. Its
review found three more faults: with ``core_clk`` stopped after an AXI reset
the channel hung, or the next transaction got the answer of one that the
core side held when its clock stopped; and readies that fell between edges
at a core reset reached the master several nanoseconds late, so the two
could disagree on a handshake. The second change (dad9891) adds the link
handshake (``front_linked``, ``echo`` and the core's ``axi_up``) and moves
the readies' core reset onto the clock. Design review rows A1 to A7 list
them all.

Bench
-----

The trials that open ``resets,case=axi`` (Verification, section Transfer
trials) were written before each change and run on the RTL before it. The
first set (commit a4d66a4) ran on release 1.1's RTL, the whole set (67fa8f8,
with the stopped ``core_clk`` and first-edge trials) on 255011a:

.. code-block:: text

   RTL of 566ae9b, trials of a4d66a4   resets,case=axi  BENCH FAIL  56 errors, the eleven other runs pass
     write of CHAN_CFG[2] held through a core reset and an AXI reset: first read after the
       AXI reset at 108 reads 0000000b, expected 00000000
     write of 0000000e to CHAN_CFG[14], axi_clk restarted 3 core edges after the release:
       answered SLVERR and CHAN_CFG[14] reads 0000000e afterwards, expected 0
     write of 0000000a to CHAN_CFG[13], axi_clk restarted 4 core edges after the release:
       answered OKAY, expected SLVERR
   RTL of 255011a, trials of 67fa8f8   resets,case=axi  BENCH FAIL  90 errors, the eleven other runs pass
     write of CHAN_CFG[1] after an AXI reset with core_clk stopped (first nothing, 0 core
       edges): an AXI ready high in 3 AXI cycles after the reset with core_clk stopped
     AXI write to 11c never answered
   RTL of dad9891, trials of 67fa8f8   all twelve runs  BENCH PASS  (224,592 cycles, 7.7 s)

The registers unit bench (``tests/unit/top``) passes on dad9891 with 30,125
checks. Each changed pin rule and check was also seen to fail on a copy of
the RTL changed by hand and kept outside the repository: readies high for
one more edge (the pin rule stops six runs), a transfer taken at the first
edge of a core reset carried out after it (16 errors), and readies cleared
at once by the core reset (12 errors).

The block's mutant draw in run release-1.2 left one new survivor in
control logic, 105: the core side's ``read_armed`` set without seeing the
request low. No trial had the request already up when a core reset came
with ``axi_clk`` stopped. Commit fe0e44c adds 24 such trials (a write and
an ``ID`` read, the reset after two to five core edges from the handshake,
``axi_clk`` restarted 0, 5, 8 or 40 core edges after the release). A copy
of the RTL with both armed flags held set gave 32 errors in them, for
example ``read of ID, request up, core reset after core edge 5 from the
handshake, axi_clk restarted 40 core edges after the release: answered
OKAY with 4a383342, expected SLVERR with zero data``. On the RTL all twelve
runs pass, and the block's draw catches 27 of 30 and 19 of 20 in control
logic, with survivors 0, 21, 29 and 97 as in release 1.1.

Review simulations
------------------

The review ran a simulation of the AXI front end and the register file
alone, outside the repository, over reset timings. Runs and failures:

.. list-table::
   :header-rows: 1

   * - sweep
     - runs
     - 566ae9b
     - 255011a
     - dad9891
   * - each reset alone at 69 instants of a write or a read
     - 1,104
     - 60 (writes applied twice)
     - 0
     - 0
   * - ``axi_clk`` stopped through a core reset, restarted at each core
       edge from 4 before to 11 after the release, and later
     - 2,520
     - 456
     - 0
     - 0
   * - ``core_clk`` stopped through an AXI reset
     - 1,452
     - not run
     - 340 (268 hangs, 72 wrong answers)
     - 0
   * - a core reset with a 3 ns path from the readies to the master
     - 1,927
     - not run
     - 109 (handshakes seen differently)
     - 0

Both resets together or overlapping (840 runs) and random start states
(118 runs) gave no failure on 255011a or dad9891.

Not checked
-----------

* Metastability at the asynchronous clears of ``front_up`` and
  ``core_up``. A reset exactly at an edge is only seen in the simulator's
  order of events, and the clear arcs are not timed (design review row A7).
* The mixed address of a reset inside a setup window (row A2), which a
  simulation without delays cannot show. It rests on reading.
* An AXI reset with ``core_clk`` stopped and ``axi_clk`` running appears in
  the trials, but both clocks stopped at once does not.
