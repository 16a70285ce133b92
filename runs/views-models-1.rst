views-models-1: quad models on each corner's extraction
========================================================

We rewrote the quad's timing models and reran the views' comparison on the
routed databases of make-signoff-5, in a scratch copy of the quad's results
at three threads. The flow was not rerun, so the quad and block layouts are
exactly those of release 1.0.

.. code-block:: text

   make quad-views QUAD_WORK=<copy of the quad's build> QUAD_CORES=3
   make views-qam_quad views-qam_bank views-bad VIEWS_OUT=<scratch> \
     VIEWS_QUAD_RESULTS=<copy>/results/ihp-sg13g2/qam_quad/base VIEWS_QUAD_ABSTRACT=<copy> \
     VIEWS_SRAM_LIBS=<copy>/kit VIEWS_BANK_RESULTS=<make-signoff-5's block results> \
     VIEWS_BANK_QUAD=<make-signoff-5's quad views>

The block's views read the quad models of release 1.0, which the routed
block was built with.

Parasitics
----------

In release 1.0 ``quad-views`` wrote all three quad models on the flow's
nominal SPEF, and ``make views`` scaled its own slow and fast SPEF by
factors taken from the kit's maximum and minimum rules (1.026 on
resistance, 1.114 on capacitance at the slow corner). Sign-off does
neither. Its slow and fast files are its nominal extraction with the
capacitance unit set to 1.12 and 0.88 pF, and resistance as extracted.
``make views`` now uses the same factors, and ``quad-views`` writes each
corner's model on its own extraction from ``flow/views/parasitics.tcl``.

.. list-table:: Totals on the routed quad
   :header-rows: 1

   * - corner
     - sign-off (pF, Mohm)
     - views of release 1.0
     - views-models-1
   * - slow
     - 272.469, 4.7422
     - 271.009, 4.8655
     - 272.469, 4.7422
   * - typical
     - 243.276, 4.7422
     - 243.276, 4.7422
     - 243.276, 4.7422
   * - fast
     - 214.083, 4.7422
     - 214.813, 4.6189
     - 214.083, 4.7422

With the extraction fixed, the quad model was still early on every output
by the same amount at each corner (0.044 ns slow, 0.025 typical, 0.013 fast)
and asked about 0.027 ns more setup and 0.024 ns less hold at the slow
corner. The model's setup, hold and clock tree arcs are single values, and
they were computed with ideal input edges, while the comparison drives
every input with an sg13g2_buf_4, as the quad's constraints do. That gives
``core_clk`` a slew of 76 ps at the slow corner, which delays the root
buffers. With the drivers taken off both sides, the model and the routed
quad agreed within 0.002 ns at the slow corner. ``quad-views`` now measures
each input's slew under the constraints' drivers on that corner's
extraction (``flow/views/input_slews.tcl``) and writes the model with those
slews and without the drivers.

.. code-block:: text

   slews 41 inputs at the slow corner
   set_input_transition -rise -max 0.0760 [get_ports {core_clk}]
   set_input_transition -rise -max 0.1799 [get_ports {test_mode}]

Block at test_mode and core_rst_n
---------------------------------

The block's model was not wrong at these ports. Both reach the recovery
checks of the top's registers and, through the reset synchronizer's test
bypass, the setup check of every quad's ``rst_n``. The timer returns one
path for each path group, the recovery group first, and
``flow/views/ports.tcl`` took the first one:

.. code-block:: text

   path u_packet_writer/written_pointer[22]$_DFFE_PN0P_/RESET_B slack 9.518729
   path u_quad0/rst_n slack 7.455564
   Endpoint: u_quad0 (rising edge-triggered flip-flop clocked by core_clk)
                       -2.201    9.138   library setup time

It now takes the least slack over all groups, and the routed block's setup
at ``core_rst_n`` reads 2.260 ns at the slow corner instead of 0.189 ns.

Results
-------

Largest difference of model against routed level over all ports, in ns:

.. list-table::
   :header-rows: 1

   * - level, figure
     - release 1.0
     - per-corner extraction
     - views-models-1
   * - quad, clock to output, slow
     - -0.190
     - -0.045
     - +0.001
   * - quad, setup, slow
     - -0.170
     - +0.028
     - +0.014
   * - quad, hold, slow
     - -0.090
     - -0.029
     - -0.012
   * - quad, clock to output, typical
     - -0.026
     - -0.026
     - +0.001
   * - quad, setup, fast
     - +0.085
     - +0.008
     - +0.011
   * - block, setup at ``test_mode``, slow
     - +2.103
     - not run
     - +0.040
   * - block, setup at ``core_rst_n``, slow
     - +2.098
     - not run
     - +0.035
   * - block, hold at ``test_mode``, slow
     - +0.726
     - not run
     - -0.044
   * - block, any input, slow
     - +2.103
     - not run
     - +0.058 (``ts_data[28]``)

The new quad models differ from those of release 1.0 by up to 0.197 ns on
clock to output and 0.180 ns on setup at the slow corner. On the routed
block of make-signoff-5 with the views' slow SPEF, the worst setup path
through a quad (``smp1_chan[0]`` to ``u_quad1``) goes from 0.780 to
0.672 ns of slack with the new models, and the worst hold through a quad
from 0.670 to 0.762 ns at the slow corner and 0.196 to 0.209 ns at the fast
one. These were read with OpenSTA in a session of our own, not by sign-off.

Checks seen to fail
-------------------

.. code-block:: text

   make -f flow/quad.mk quad-views ...
   quad-views: no corner factors, run it from the top Makefile

   input_slews.tcl on the quad's views constraints, which set no driver
   Error: input_slews.tcl, 34 no max rise slew at core_clk (0.000000)

   do-generate_abstract with the corner's SPEF removed (exit status 0)
   estimate_parasitics -placement
   quad-views: slow model written without the extraction

``make views-bad`` still fails the read-back of each of the four damaged
views.

Tried and left out
------------------

Writing the block's models at the slews of its drivers too brought
``test_mode`` and ``core_rst_n`` within 0.014 ns at the slow corner, but
``ts_ready`` went 0.105 ns late (from 0.026 ns early), so the block's
models keep ideal input edges. A likely cause is that the block's
``ts_clk`` pin drives 0.232 pF of wire to a single buf_16, which the model
gives as one lumped pin capacitance of 0.248 pF, so the driver's delay
differs between the two sides. That was not measured.

The quad models cannot follow the slews that the block gives its inputs.
With ``u_quad2``'s slews from the routed block at the slow corner (0.05 ns
at ``core_clk``, up to 1.05 ns at ``scan_en``), the model asks 0.36 ns
less setup than the routed quad at ``scan_en``, 0.22 ns at ``sym_valid``,
0.14 ns at ``rst_n`` and 0.10 ns at ``smp_req``, and up to 0.27 ns more
hold. This is open.

Not run: the quad and block flows, sign-off of either level with the new
models, the block's comparison with the new quad models, and
``make views-pins``.
