Port record
===========

The modulator bank was ported from sky130 to IHP SG13G2 with one RTL tree.
Only two files are kit-specific, the memory wrapper ``sram_1024x64`` and the
clock gate wrapper ``clock_gate``, and each kit has its own copy under
``rtl/kit/``. This record maps every reference macro and clock-cell use to
its IHP replacement and gives the synthesized area on both kits.

Memories
--------

Every memory of the design is a 1024x64 single-port array behind
``sram_1024x64``: one interleaver bank per channel inside the quads and two
packet buffers at the top.

.. list-table::
   :header-rows: 1

   * - use
     - wrappers
     - sky130 reference
     - IHP SG13G2
   * - interleaver bank (``u_bank0`` to ``u_bank3`` in each quad)
     - 16
     - four sky130_sram_2kbyte_1rw1r_32x512_8 each, 64 in all
     - one RM_IHPSG13_1P_1024x64_c2_bm_bist each, 16 in all
   * - packet buffer (``u_pbuf0``, ``u_pbuf1``)
     - 2
     - four sky130_sram_2kbyte_1rw1r_32x512_8 each, 8 in all
     - one RM_IHPSG13_1P_1024x64_c2_bm_bist each, 2 in all

On sky130 the wrapper builds the 1024x64 array from two rows of two 512x32
macros. Address bit 9 selects the row, a register remembers it for the read
data, and a 64-bit multiplexer picks the row's output a cycle later. Only the
read-write port of each macro is used, and the second read port is tied off.
On IHP the wrapper is one macro. Its bit mask is held at all ones, because
the interleaver merges symbols into a word in logic on both kits, its BIST
inputs are parked, and ``A_DLY`` is tied to 1 as the macro's datasheet asks.

The reference macro did an interleaver read and its write-back in one cycle
on its two ports. The IHP bank is single-port, so the interleaver reads,
merges and writes back each word in its own slot cycles, and the wrapper
gives both kits that same single-port behaviour.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - use
     - instances
     - sky130 reference
     - IHP SG13G2
   * - quad root gate (``u_root_gate``)
     - 4
     - sky130_fd_sc_hd__sdlclkp_1
     - sg13g2_slgcp_1
   * - packet buffer and symbol feed gate (``u_feed_gate``)
     - 1
     - sky130_fd_sc_hd__sdlclkp_1
     - sg13g2_slgcp_1
   * - event counter gate, one per channel
       (``u_counters.g_channel[c].u_gate``)
     - 16
     - sky130_fd_sc_hd__sdlclkp_1
     - sg13g2_slgcp_1
   * - ``CHAN_CFG`` gate, one per channel (``u_registers.g_config[c].u_gate``)
     - 16
     - sky130_fd_sc_hd__sdlclkp_1
     - sg13g2_slgcp_1
   * - ``MALFORMED`` gate (``u_registers.u_malformed_gate``)
     - 1
     - sky130_fd_sc_hd__sdlclkp_1
     - sg13g2_slgcp_1
   * - TS FIFO entry gate, one per entry (``u_ts_ingress.g_entry[n].u_gate``)
     - 16
     - sky130_fd_sc_hd__sdlclkp_1
     - sg13g2_slgcp_1

Both cells are latch-based gates with a test enable, which ``clock_gate``
ties to ``test_mode``. The IHP platform lists sg13g2_slgcp_1 as a cell that
synthesis must not use, so the wrapper instantiates it by name and the gate
never comes from inference. The 49 gates of the last four rows were added
after the RTL freeze to bring down the idle power (specification, Top level,
section Clock gating). Both kits take them through the same wrapper.

Synthesized area
----------------

The figures are those of the release 1.2 run (commit b6f3169), and ``make
synth-area`` (``scripts/synth_area.py``) computes them from that run's
syntheses: the cell counts of Yosys's statistics, with the
submodules included, and each cell's area from its Liberty view. The sky130
figures come from ``make reference``, which synthesizes the whole tree flat
with sky130hd at 11.111 ns (90 MHz) and writes its netlist and statistics
to ``build/reference/``. The IHP figures come from the hierarchical
syntheses of the top (``make bank-synth``) and of the quad (``make
quad-synth``), with the quads as black boxes at the top; the whole tree is
the top and four quads. Both kits use the flow's area script for ABC.
Buffers that synthesis added are counted apart, because the IHP flow
removes them before placement. Memory areas are the macros' own. Both
syntheses read the released RTL, the clock gates added after the freeze
included.

.. list-table::
   :header-rows: 1

   * - item
     - sky130 reference
     - IHP SG13G2
   * - memory macros
     - 72, 20,486,770 um\ :sup:`2`
     - 18, 4,751,031 um\ :sup:`2`
   * - clock gates
     - 54, 1,013 um\ :sup:`2`
     - 54, 1,666 um\ :sup:`2`
   * - standard cells without buffers, top
     - flat, in the whole tree
     - 21,025 cells, 360,843 um\ :sup:`2`
   * - standard cells without buffers, one quad
     - flat, in the whole tree
     - 22,164 cells, 323,863 um\ :sup:`2`
   * - standard cells without buffers, whole tree
     - 99,551 cells, 850,250 um\ :sup:`2`
     - 109,681 cells, 1,656,296 um\ :sup:`2`
   * - synthesis buffers
     - 4,288 cells, 16,750 um\ :sup:`2`
     - 1,679 at the top (17,866 um\ :sup:`2`) and 2,248 in each quad
       (23,493 um\ :sup:`2`)

One sky130 macro is 683.10 x 416.54 um (284,538 um\ :sup:`2`) and one IHP
macro 784.48 x 336.46 um (263,946 um\ :sup:`2` in its Liberty view), so the
memories shrink to 23% of their reference area, from four macros to one
for each array.

The standard cells do not compare one to one. An IHP cell is about twice the
size of its sky130hd counterpart (a two-input NAND is 7.3 against
3.8 um\ :sup:`2`, a resettable flop 49 against 25 um\ :sup:`2`), and the
IHP library has no enable flop, so every register with an enable takes a
multiplexer in front of it where sky130hd has edfxtp. The reference is flat,
while the IHP syntheses keep every module of the top and the quad's larger
modules whole. The flop counts agree to within nine (17,430 on sky130, 4,355
at the top and 3,271 in each quad on IHP, 17,439 in all), so the difference
in area lies in the logic between the flops and in the cell sizes. The flat
reference merges the two ``reset_done`` flops of the top into one.
