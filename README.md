# Guadalupe-QAM

A sixteen-channel ITU-T J.83 Annex B QAM modulator bank in IHP SG13G2 at
103 MHz. The top level `qam_bank` takes MPEG-2 transport packets for sixteen
cable channels on one 32-bit stream, stores them in two SRAM packet buffers,
inserts null packets, puts in the framing checksum and cuts the bytes into
7-bit symbols. Four copies of the channel-quad `qam_quad`, hardened once and
placed four times, each serve four channels by time slot with RS(128,122)
coding, convolutional interleaving in one SRAM bank per channel, randomizing,
FEC framing, trellis-coded 64/256-QAM mapping and a square-root raised-cosine
polyphase interpolator. An outside channel combiner pulls 16-bit I/Q samples
from each quad, four samples per symbol. A sky130hd build of the same RTL is
kept as the reference.

![routed qam_bank, make-signoff-2](runs/qam_bank_routed.png)

The design is **not signed off**. The quad `qam_quad` is: make-signoff-3
(a `make signoff` run from a clean clone of commit 87632a1) gives SIGNOFF
PASS for it, with every check passing. The block `qam_bank` is not. Since
make-signoff-2 the top's RTL has two changes (clock gates for idle power, and
a fix of the TS flush handshake that the bench found), and the block flow has
a new clock tree, a route ECO on extracted wires and a better AXI balance.
In make-signoff-3 the block's route ECO stopped when the detailed router
crashed, after the first route had come out with `u_quad2`'s clock pin
1.8 ns late, so the present block has no GDS and no sign-off run, and the
own checks, which read the block's sign-off outputs, were not run. The
block's figures below are therefore those of make-signoff-2, on the frozen
RTL. Every open item stands in `signoff/pending`. Records of the runs are in
`runs/`.

| run | qam_quad | qam_bank | own checks |
|---|---|---|---|
| make-signoff-3 (87632a1; the block resumed at ef9bac7, see its record) | PASS: setup +0.381 ns, hold +0.018 ns, 29 checks pass | no GDS: the route ECO's second route crashed in the detailed router; before it, setup -13.68 ns and hold -1.10 ns on the flow's extraction, from `u_quad2`'s late clock pin | not run |
| make-signoff-2 (fdc9924) | OPEN: hold -0.030 ns on two bank data pins, all else passes | FAIL: setup -0.126 ns (2 endpoints), hold -0.022 ns (8), two nets over 300 fF, `axi_clk` root fanout 16, a stale pending row; mutants and levels open | flat timing (setup -0.126 ns), clock tree (AXI pair 0.517 ns apart) and idle power (16.26%) fail; the six others pass |
| make-signoff-1 | FAIL: hold -0.024 ns on two bank data pins; stale pending rows | FAIL: setup -0.639 ns (3 endpoints), hold -0.023 ns (8), one clock pin at 153 ps slew, 5 nets over 300 fF, `axi_clk` root fanout 16, levels; mutants open | flat timing (setup -0.639 ns), clock tree (AXI pair 0.482 ns apart) and idle power (16.26%) fail; EM, IR split, outline, scan shift, four-state and reference pass |

## RTL freeze

The RTL was frozen after the first full pass. The outlines were fixed at the
freeze from the routed area of that pass, as the specification derives them
(Quad floorplan, section Outline; Block floorplan, section Outline):

| level | outline | notes |
|---|---|---|
| `qam_quad` | 1,942.56 x 1,534.68 um, core 1,922.40 x 1,512.00 um (400 rows) | (451,310 + 1,055,785 um2) / 0.52 = 2.898 mm2 of core, with W = 1.5 H - 359.75 for the block's 3:2 |
| `qam_bank` | 4,826.88 x 3,217.62 um, aspect 1.5001 | spine 840.96 um, mid channel 39.90 um, margins 50.40 um west and east, 54.18 um north and south |

Two RTL changes have been made since, each for a reason from a report or a
failing test, named in its commit. Both are in the top level only.

| change | reason |
|---|---|
| clock gates for the 64 event counters (one per channel), `CHAN_CFG`, `MALFORMED` and the TS FIFO entries | the idle power check of make-signoff-2 gave 16.26% against 15%, with 4.5 mW in the ungated counters; this changes the plan's top gating (specification, Top level, section Clock gating; design review rows G1 to G8) |
| TS flush handshake: the request synchronizer also clears on the core reset, and the core side raises a request only once the acknowledge is low | the bench run `resets,case=ts` lost or doubled a packet when `ts_clk` stopped through a core reset (design review row T1) |

## Targets

Figures name the run (records in `runs/`) and the commit of the flow that
made it. The quad's come from make-signoff-3. The block's and the own
checks' come from earlier runs on the frozen RTL, before the two RTL changes
and the block flow's closure work, because the present block has not reached
sign-off. Timing is at the slow corner (1.08 V, 125 C) for setup and at the
fast corner (1.32 V, -40 C) for hold, with 5% OCV derates and the
specification's uncertainty, on sign-off's own extraction.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock, quad | 103 MHz (9.708 ns), setup and hold at every corner | setup +0.381 ns, hold +0.018 ns | make-signoff-3, 87632a1 | met |
| core clock, block | 103 MHz, setup and hold at every corner | setup -0.035 ns (one endpoint), hold -0.068 ns (seven endpoints at the packet buffers' data pins), by the quads' views | qam_bank-final-1, 4a8bb4a | open |
| flat timing, both levels | setup and hold in both modes, slow and fast | the block's own misses and no others: setup -0.035 ns (one endpoint), hold -0.068 ns (seven endpoints); the quads' paths hold | qam_bank-final-1, 4a8bb4a | open |
| clock skew and insertion, flat | at most 0.8 ns and 5.1 ns over every `core_clk` sink | skew 0.458 ns, insertion 3.33 to 3.79 ns (16,706 sinks, slow); quad pins at 1.12 to 1.16 ns (budget 1.8), at most 2.63 ns inside a quad (budget 3.0) | qam_bank-final-1, 4a8bb4a | met |
| AXI and core trees | within 0.3 ns at the AXI front end | 0.15 to 0.25 ns at every corner | qam_bank-final-1, 4a8bb4a | met |
| throughput | at least 833 pairs per 1,000 cycles per quad | 1,000 on the RTL and on every netlist the reference check ran | qam_bank-final-1, 4a8bb4a | met |
| request-to-sample latency | 5 cycles | 5 (the bench's combiner samples five edges after every request) | qam_bank-final-1, 4a8bb4a | met on RTL and gates |
| bit-exact streams | equal to the reference model and across netlists | every valid sample checked against the model; the same 16 checksums from the RTL, both IHP netlists of both levels and the sky130 reference netlist | qam_bank-final-1, 4a8bb4a | met |
| idle power | at most 15% of full 256-QAM load, standard cells | 16.25% (29.57 against 181.98 mW) on the frozen RTL; with the new clock gates 8.51% on the top's synthesis netlist (an estimate without wires or clock tree) | qam_bank-final-1, 4a8bb4a; synthesis of 2307ffd | open |
| full-load power | none | block 202.6 mW, quad 39.6 mW, on the paced load run (sign-off power, typical) | qam_quad-final-2, qam_bank-final-1 | |
| static IR drop | 2.0% quad, 1.0% top | quad 0.081%, top 0.073%, 0.148% for a quad under the top | qam_quad-final-2, qam_bank-final-1 | met |
| DC electromigration | no grid segment over the technology's limit | worst segment at 0.238 of its limit (both levels, typical currents) | qam_bank-final-1, 4a8bb4a | met |
| quad utilization | 52% | 51.85% routed, 50.5% placed | qam_quad-final-2, 6caef2b | met |
| block outline | 3:2, spine of 840 um or more, 40 um channel | 4,826.88 x 3,217.62 um, aspect 1.5001, spine 840.96 um, channel 39.90 um, checked against the layout | qam_bank-final-1, 4a8bb4a | met |
| quad size | about 17,000 cells | 24,413 synthesized, 22,153 logic cells, 28,892 routed | qam_quad-final-2, 6caef2b | over plan |
| top size | about 12,000 cells | 22,846 synthesized, 21,122 logic cells, 29,735 routed (quads as macros) | qam_bank-final-1, 4a8bb4a | over plan |
| scan | four chains a level, one clock each | shift through all 24 chains passes with functional gate enables low | qam_bank-final-1, 4a8bb4a | met |
| reset | no control output unknown after reset | four-state simulation of the block's final netlists passes | qam_bank-final-1, 4a8bb4a | met |
| mutants | 26 of 30 and 14 of 20 caught | quad passes (make-signoff-3); block 25 of 30 with the present bench and RTL, the five survivors argued in `signoff/pending` | make-signoff-3; development run on 1d077b2 | block open |
| coverage | 90% of lines and branches | quad 100% and 99.6%; block passed; run in CI | qam_quad-final-2, qam_bank-final-1 | met |
| DRC, LVS, routing, antennas | clean, no waiver | quad passes (make-signoff-3); block passed in qam_bank-final-1 on the frozen RTL | make-signoff-3; qam_bank-final-1 | quad met |
| electrical | Liberty and SDC limits | quad passes (make-signoff-3); block: one output at 319 fF (limit 300), 16 sinks on the `axi_clk` root (limit 8) | make-signoff-3; qam_bank-final-1 | block open |
| sign-off | SIGNOFF PASS at every level | quad PASS, 29 checks pass; block: no sign-off run of the present design (make-signoff-3 stopped in its route ECO) | make-signoff-3, 87632a1 | quad signed off, block not |

Open items stand in `signoff/pending`, each with its figure. The plan's
`core_clk` trunk on TopMetal1 is not built: the tree comes from the flow's
tree builder (Block floorplan, section Clock tree).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `top/`, `quad/`, `common/` (synchronizers), `kit/ihp/` and `kit/sky130/` (the only kit-specific files: SRAM and clock-gate wrappers) |
| `model/` | bit-exact Python reference model of the coding chain, with its tests |
| `scripts/` | generator of the SRRC coefficient ROM (`rtl/quad/srrc_coeff_rom.sv`), and the summary of `make signoff` |
| `checks/` | the project's own sign-off checks, each with its page (index in `checks/README.rst`) |
| `tb/` | self-checking top-level testbench |
| `tests/` | `cases/` (inputs the project writes, such as model vectors), `unit/` (unit testbenches) |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks, by level |
| `signoff/` | sign-off configuration of each level, the locked limits and `pending` |
| `doc/` | specification, interface, design review and port record (reStructuredText) |
| `runs/` | table of runs, records of the runs that decided something, layout pictures |

## Tools

The project needs the installed tools of its machine: the sign-off command
`signoff`, OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys
(with `read_slang`), Verilator, Icarus Verilog, the IHP SG13G2 and sky130A
PDKs in `$PDK_ROOT`, and Python 3 with NumPy and pytest. `.ci/run` installs
the Debian packages it needs.

## Use

The test command, which CI runs on every landing:

    bash .ci/run

It runs the model tests, `signoff run --only lock,design,bench`, the
mutants and the coverage check at both levels, the quad's flow through
placement with its flow and floorplan checks, and `signoff run --early` on
the placed quad and the synthesized top.

    make signoff

builds both levels from synthesis to GDS (the quad, its routed views, the
block with the quad's GDS merged in, and the sky130 reference), runs
`signoff run --record` on `qam_quad` beside the block's flow and then on
`qam_bank`, runs the own
checks on the result and prints a summary whose exit status is 0 only if
both verdicts are PASS or OPEN and every failing own check has its row in
`signoff/pending`. It takes about four hours with six flow
threads and four sign-off cores. Other targets:

| target | what it does |
|---|---|
| `make model-test` | reference model tests |
| `make coeffs` | regenerate the SRRC coefficient ROM |
| `make vectors` | regenerate the model's reference vectors in `tests/cases/model` |
| `make bench`, `make mutants`, `make coverage` | testbench, mutants and coverage on the RTL at both levels |
| `make quad-place` | quad through placement |
| `make quad-final`, `make quad-views` | quad through clock tree, routing, fill and GDS, and its routed views, one corner to a session |
| `make bank-place`, `make bank-final` | top level through placement, and through clock tree, routing, fill and GDS |
| `make quad-report-routed`, `make bank-report-routed` | routed timing of a level in every reading |
| `make reference` | sky130hd synthesis of the reference |
| `make own-checks` | the own checks on the sign-off runs under `build/signoff` |
