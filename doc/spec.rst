==========================================
Guadalupe-QAM modulator bank specification
==========================================

The modulator bank turns MPEG-2 transport packets for sixteen cable channels
into sixteen streams of 16-bit I/Q samples, four samples per QAM symbol, coded
as ITU-T J.83 Annex B specifies for 64-QAM and 256-QAM. It is built in IHP
SG13G2 and runs at 103 MHz. The top level ``qam_bank`` stores the packets in
two packet buffers, inserts null packets when a channel runs dry, puts in the
framing checksum and cuts the bytes into 7-bit symbols. Four copies of the
channel-quad ``qam_quad`` each serve four channels by time slot with
Reed-Solomon coding, convolutional interleaving, randomizing, FEC framing,
trellis coding, QAM mapping and square-root raised-cosine interpolation. An
outside channel combiner pulls samples from each quad on its own schedule.

The ports, registers and the outcome of colliding requests are given in the
interface description (doc/interface.rst). This document gives the coding,
the units, the floorplan, the clocking and the budgets behind them.

Levels and sizes
================

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - memories
   * - top
     - ``qam_bank``
     - 1
     - 12,000
     - two packet buffers (``u_pbuf0``, ``u_pbuf1``)
   * - partition
     - ``qam_quad``
     - ``u_quad0`` to ``u_quad3``
     - 17,000 each
     - four interleaver banks (``u_bank0`` to ``u_bank3``)

Channel ``c`` (0 to 15) is served by quad ``c / 4`` as its local channel
``c % 4``, and quad ``n`` drives sample port ``n``. Every memory is an
RM_IHPSG13_1P_1024x64_c2_bm_bist single-port macro behind the wrapper
``sram_1024x64``. The only other kit-specific file is the clock gate wrapper
``clock_gate``. Both have a sky130hd copy for the reference build.

The interpolator's taps per polyphase branch, ``TAPS``, may be 10 to 14. It
was set after the first synthesis of the full RTL to bring the quad nearest
its planned 17,000 cells. The flow's hierarchical synthesis (slow corner
library, units kept, leaves flattened) gave these counts, without buffers and
with the banks as macros:

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - quad cells
     - buffers left out
     - interpolator cells
   * - 10
     - 19,175
     - 4,160
     - 7,977
   * - 12
     - 20,313
     - 4,452
     - 9,422
   * - 14
     - 21,324
     - 4,738
     - 10,662

``TAPS`` is therefore 10. The quad is still 13% over its plan at that
setting, because no unit was shrunk to meet it. The top level synthesized to
15,465 cells against 12,000 planned, mostly in the four symbol feeds' word
registers and the 64 status counters. With 10 taps the 0.12 roll-off filter
spans ten symbols, which limits its stopband. Its error against an ideal
matched filter is larger than with 12 taps, so a 256-QAM channel has less
modulation-error margin than the planned design would have.

Throughput
==========

A 256-QAM channel of ITU-T J.83 Annex B runs at 5.360537 Msymbol/s, so at
four samples per symbol a quad of four such channels must deliver
4 x 4 x 5.360537 = 85.77 Msample/s, which is 0.833 I/Q pairs per cycle of
the 103 MHz clock. Each quad answers one sample request per cycle, so the
full load uses 83% of its sample port.

The coding chain needs much less than its capacity. A 256-QAM FEC frame holds
88 RS blocks of 128 7-bit symbols and a 40-bit trailer, 78,888 bits in all,
which the trellis coder turns into 2,076 groups of five QAM symbols (10,380
symbols). A channel therefore consumes 88 x 128 / 10,380 = 1.085 RS symbols
per QAM symbol, or 5.82 M RS symbols/s, and a quad 0.226 RS symbols per
cycle against its capacity of one. The transport payload is 88 x 122 x 7 =
75,152 bits per frame, 38.81 Mbit/s per channel and 621 Mbit/s for sixteen
channels, while TS ingress carries up to 2 Gbit/s (32 bits at 62.5 MHz).

.. include:: spec/coding.rst

.. include:: spec/top.rst

.. include:: spec/quad.rst

.. include:: spec/interleaver.rst

.. include:: spec/interpolator.rst

.. include:: spec/floorplan.rst

.. include:: spec/block_floorplan.rst

.. include:: spec/verification.rst

RTL freeze
==========

The RTL is frozen from the first full pass on, in which both levels went
through layout to GDS and sign-off. That pass made no RTL change. Its
timing, scan and electrical misses were in the flow, such as a scan chain
that ended on a register without a reset, and those that were mended were
mended there. The last RTL change before the freeze made the interpolator's
first stage shallower.

One change has been made since, with the idle power check as its reason:
with every channel disabled the block drew 16.26% of its load power, against
15%, and 4.5 mW of that were the event counters on the ungated core clock.
The counters, ``CHAN_CFG``, ``MALFORMED`` and the TS FIFO storage now have
clock gates that open only when they change (Top level, section Clock
gating). This changes the plan's top gating, which gated only the buffer
writes and the symbol feeds. What is seen at the ports and registers stays as
the interface gives it.

The outlines were fixed at the freeze from the routed area of that pass.

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - derived in
   * - ``qam_quad``
     - 1,942.56 x 1,534.68 um, core 1,922.40 x 1,512.00 um, 52% of the
       routed cell and bank area
     - Quad floorplan, clocking and budgets, section Outline
   * - ``qam_bank``
     - 4,826.88 x 3,217.62 um, aspect 1.5001, spine 840.96 um, mid channel
       39.90 um, margins 50.40 um west and east and 54.18 um north and south
     - Block floorplan, section Outline

After the freeze every RTL change needs a reason from a report, a review
finding or a failing test, and its commit names that reason.
