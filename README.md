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

![routed qam_bank, release 1.3](runs/qam_bank_routed.png)

Both levels are **signed off** in release 1.3 (section Release 1.3 below).
Its run, release-1.3, is one `make signoff` of commit 69bf6f0, then
`signoff run --release` on both levels, `make views` and a `--seed 12`
mutant draw of the quad in the same clone (record: `runs/release-1.3.rst`).
`qam_quad` and `qam_bank` give SIGNOFF PASS, with and without
`--release`, and every own check of the project passes. `signoff/pending`
is empty. Releases 1.2 (b6f3169's run), 1.1 (commit f696945) and 1.0
(commit d3ebd61) are kept below as history.

### Since release 1.2

Release 1.3 changes only the block's top power grid. Its TopMetal2
supply straps, 6.0 um wide and running the whole width of the block, stood
in VDD and VSS pairs 3.0 um apart, which broke the kit's rule TM2.bR
(TopMetal2 lines beside a line wider than 5.0 um, over a parallel run of
more than 50 um, at least 5.0 um apart) at all 63 pairs. The sign-off's
DRC did not report it: with the KLayout of this machine, the kit's deck
reports nothing for that rule even on 6.0 um lines 3.0 um apart.

* The pairs now stand 5.0 um apart, each pair about its old centre line
  (Block floorplan, section Power grid). Strap width and pitch, and every
  other layer, are unchanged.
* The block's sign-off runs an own deck for the rule
  (`signoff/rules/tm2_wide_space.drc`, items `own/tm2_wide_space/TM2.bR`),
  which measures the pairs without the kit deck's shielding. `make
  deck-test`, part of the test command, shows it giving markers on four
  small layouts that break the rule and none on four that meet it.

### Since release 1.1

Release 1.2 mends the AXI-to-core transfer, whose handshake could act on a
flag that a reset of one domain had changed on one side only (record
`runs/transfer-1.rst`, design review rows A1 to A7):

* An AXI reset no longer starts an answered write again. A transaction
  left open by a core reset is answered `SLVERR` and never reaches the core
  side afterwards, also when `axi_clk` stops through the core reset. After
  an AXI reset, no transaction is taken until the core side has seen the
  reset, so a stopped `core_clk` can neither hang the channel nor give one
  transaction another's answer. The readies fall at the first `axi_clk`
  edge after a core reset instead of between edges, so the master and the
  block always see the same handshake. The interface's reset table and
  the specification state the outcomes, and the transfer latency is
  unchanged.
* The bench's `resets,case=axi` run opens with transfer trials: responses
  held through a core and an AXI reset, `axi_clk` stopped through a core
  reset and restarted at each of the first core edges after it,
  `core_clk` stopped through an AXI reset, and transfers presented at the
  first `axi_clk` edge of a core reset. The first set of them gave 56
  errors on release 1.1's RTL.
* The route ECO's hold pass first takes every driver over its
  capacitance limit one drive strength up, after development run dev21
  read 304.1 fF against 300 fF at a register whose net the setup pass had
  routed again.
* Six corrections to the documents: answers cut by a disable and by a
  configuration change (and which `UNDERRUN` counts), when a write is
  applied and a read samples, the interpolator's headroom from the
  TAPS = 10 tables, the `ts_clk` range and the TS reset after power-up.

### Since release 1.0

Release 1.1 closes the block at the causes that release 1.0's records
name (runs bank-tree-1, bank-eco-2, views-models-1, bank-tree-2,
make-signoff-7 and release-1.1):

* The packet writer's staging was changed after the RTL freeze (decoded
  entry kind, staging data loaded whenever the register is empty). The
  FIFO to packet writer path no longer exists, and on the synthesized
  netlist the worst path into the staging data is 2.93 ns against 8.90 ns.
  Its plan review is in `doc/design_review.rst` (rows P1 to P3).
* The bench's `drain` run ends with four idle trials that catch the feed
  gate held open: 27 of 30 mutants and 19 of 20 in control logic, against
  the bar of 26.
* The block repairs setup and hold after the tree and on the global
  route's guides again, with 0.3 ns of setup in hand, and every quad
  output with a long wire is buffered at its pin. Release 1.1's setup is
  +0.868 ns, against -0.007 ns in release 1.0. The placement repair runs
  its design repair with `test_mode` free of the flow's case analysis, so
  that net is buffered (make-signoff-7 had it unbuffered at 4.48 ns of
  slew). Timing-driven placement stays off: the resizer stops in it with
  RSZ-2008 on different nets of different placements (run bank-tree-1).
* The route ECO times every net it changes on an estimate instead of the
  wire load model and reports its predictions against a fresh extraction
  (run bank-eco-2). In release 1.1 its setup pass predicted the extracted
  slack to the picosecond; its hold pass predicted hold at +0.100 ns where
  extraction read +0.035 ns. Its antenna repair now loops on the count of
  violating nets (commit 27cadee), after the first three rounds had left
  one net over the ratio in development run dev20.
* The top's clock tree is balanced to the quads' registers at the tree
  stage instead of trimmed in the route ECO. The AXI front end's partners
  are every core register on any path between the clocks and hang on a
  subtree of their own, and a late group with no tap within 400 um takes
  one up to 800 um away behind a buf_8 of its own. The flat `core_clk`
  skew is 0.558 ns at the slow corner, against 0.883 ns in release 1.0 and
  1.51 ns in make-signoff-7 (runs bank-tree-2 and release-1.1).
* The quad's timing models are written on each corner's own extraction,
  one corner to a session, and follow the routed quad within 0.014 ns at
  every corner (runs views-models-1 and release-1.1).

| run | qam_quad | qam_bank | own checks |
|---|---|---|---|
| release-1.3 (69bf6f0) | PASS: setup +0.381 ns, hold +0.018 ns, 29 checks pass (release run PASS, 30) | PASS: setup +0.375 ns, hold +0.061 ns, 30 checks pass, with the own deck for TM2.bR (release run PASS, 31) | all nine pass: clock tree (skew 0.729 ns, AXI pairs within 0.068 ns), flat timing (setup +0.375 ns, hold +0.018 ns), idle power (11.19%), EM, IR split, outline, scan shift, four-state, reference |
| release-1.2 (b6f3169) | PASS: setup +0.381 ns, hold +0.018 ns, 28 checks pass (release run PASS, 30) | PASS: setup +0.372 ns, hold +0.058 ns, 30 checks pass (release run PASS, 31) | all nine pass: clock tree (skew 0.728 ns, AXI pairs within 0.068 ns), flat timing (setup +0.372 ns, hold +0.018 ns), idle power (11.19%), EM, IR split, outline, scan shift, four-state, reference |
| dev21 (dad9891, block only) | not run (quad of another clone) | layout and timing checks only: electrical fails, one pin at 304.1 fF against 300 fF; setup +0.371 ns, hold +0.063 ns | not run |
| release-1.1 (27cadee; release 1.1 is f696945) | PASS: setup +0.381 ns, hold +0.018 ns, 29 checks pass (release run PASS) | PASS: setup +0.868 ns, hold +0.035 ns, 30 checks pass (release run PASS) | all nine pass: clock tree (skew 0.558 ns, AXI pairs within 0.075 ns), flat timing (setup +0.381 ns, hold +0.018 ns), idle power (11.33%), EM, IR split, outline, scan shift, four-state, reference |
| make-signoff-7 (2294984, first release 1.1 attempt) | PASS: setup +0.381 ns, hold +0.018 ns, 29 checks pass (release run PASS) | FAIL: setup +0.640 ns, hold +0.060 ns; electrical (`test_mode` slew 4.48 ns) and clocks (core port skew 0.525 ns) fail; release run also fails record | clock tree fails (skew 1.51 ns, AXI pair 0.335 ns); flat timing (setup +0.381 ns, hold +0.018 ns), EM, IR split, outline, scan shift, four-state, idle power (10.97%) and reference pass |
| make-signoff-6 (1bfeb56) | stopped in the block's route ECO once dev13 had shown its misses | | |
| make-signoff-5 (d3ebd61, release 1.0) | PASS: setup +0.381 ns, hold +0.018 ns, 29 checks pass (release run PASS) | FAIL: setup -0.007 ns (1 endpoint), hold +0.060 ns; mutants 25 of 30; one stale pending row (clocks) | clock tree (skew 0.883 ns) and flat timing (setup -0.007 ns) fail; idle power (10.96%), EM, IR split, outline, scan shift, four-state and reference pass |
| make-signoff-4 (3d30e46) | PASS: the same figures | FAIL: setup +0.156 ns, hold -0.067 ns (3 endpoints), one clock pin at 168.6 ps; mutants 25 of 30; two stale pending rows (electrical, levels) | clock tree (skew 1.29 ns) and flat timing (hold -0.067 ns) fail; the seven others pass |
| make-signoff-3 (87632a1; the block resumed at ef9bac7, see its record) | PASS: the same figures | no GDS: the route ECO's second route crashed in the detailed router | not run |
| make-signoff-2 (fdc9924) | OPEN: hold -0.030 ns on two bank data pins, all else passes | FAIL: setup -0.126 ns (2 endpoints), hold -0.022 ns (8), two nets over 300 fF, `axi_clk` root fanout 16, a stale pending row; mutants and levels open | flat timing (setup -0.126 ns), clock tree (AXI pair 0.517 ns apart) and idle power (16.26%) fail; the six others pass |

## Targets

Figures name the run (records in `runs/`) and the commit of the flow that
made it. All come from release-1.3, the `make signoff` of commit 69bf6f0
from which release 1.3 was cut, unless a row says otherwise. Timing is at
the slow corner (1.08 V, 125 C) for setup and at the fast corner (1.32 V,
-40 C) for hold, with 5% OCV derates and the specification's uncertainty,
on sign-off's own extraction.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock, quad | 103 MHz (9.708 ns), setup and hold at every corner | setup +0.381 ns, hold +0.018 ns | release-1.3, 69bf6f0 | met |
| core clock, block | 103 MHz, setup and hold at every corner | setup +0.375 ns, hold +0.061 ns, by the quads' views | release-1.3, 69bf6f0 | met |
| flat timing, both levels | setup and hold in both modes, slow and fast | setup +0.375 ns (in a symbol feed of the top), hold +0.018 ns (inside the quads); slow-corner hold +0.193 ns | release-1.3, 69bf6f0 | met |
| clock skew and insertion, flat | at most 0.8 ns and 5.1 ns over every `core_clk` sink | skew 0.729 ns at the slow corner (0.412 typical, 0.247 fast), insertion 3.67 to 4.40 ns (16,714 sinks); quad pins at 1.55 to 1.64 ns (budget 1.8), 2.28 to 2.48 ns inside a quad (budget 3.0) | release-1.3, 69bf6f0 | met |
| AXI and core trees | within 0.3 ns at the AXI front end | -0.015 to +0.013 ns at the slow corner, -0.058 to -0.037 typical, -0.068 to -0.050 fast | release-1.3, 69bf6f0 | met |
| throughput | at least 833 pairs per 1,000 cycles per quad | 1,000 on the RTL (bench, both levels), and on both IHP netlists of both levels and the sky130 reference netlist (reference check) | release-1.3, 69bf6f0 | met |
| request-to-sample latency | 5 cycles | 5 (the bench's combiner samples five edges after every request) | release-1.3, 69bf6f0 | met on RTL and gates |
| bit-exact streams | equal to the reference model and across netlists | the same 16 checksums from the RTL, both IHP netlists of both levels and the sky130 reference netlist; every valid sample checked against the model by the bench | release-1.3, 69bf6f0 | met |
| idle power | at most 15% of full 256-QAM load, standard cells | 11.19%: 18.91 against 168.96 mW of standard cells at the typical corner (clock group 10.25 mW idle) | release-1.3, 69bf6f0 | met |
| full-load power | none | block 189.2 mW, quad 39.6 mW, on the paced load run (sign-off power, typical) | release-1.3, 69bf6f0 | |
| static IR drop | 2.0% quad, 1.0% top | quad 0.078%, top 0.059%, 0.136% for a quad under the top | release-1.3, 69bf6f0 | met |
| DC electromigration | no grid segment over the technology's limit | worst segment at 0.236 of its limit (a top Metal1 rail, typical currents) | release-1.3, 69bf6f0 | met |
| quad utilization | 52% | 51.92% routed | release-1.3, 69bf6f0 | met |
| block outline | 3:2, spine of 840 um or more, 40 um channel | 4,826.88 x 3,217.62 um, aspect 1.5001, margins 50.40 and 54.18 um, checked against the layout | release-1.3, 69bf6f0 | met |
| quad size | about 17,000 cells | 24,413 synthesized | release-1.3, 69bf6f0 | over plan |
| top size | about 12,000 cells | 22,754 synthesized (quads as black boxes) | release-1.3, 69bf6f0 | over plan |
| scan | four chains a level, one clock each | shift through all 24 chains passes with functional gate enables low | release-1.3, 69bf6f0 | met |
| reset | no control output unknown after reset | four-state simulation of the block's final netlists passes | release-1.3, 69bf6f0 | met |
| mutants | 26 of 30 and 14 of 20 caught | quad 26 of 30 and 19 of 20, block 27 of 30 and 19 of 20; with `--seed 12`, for information, quad 29 of 30 and 16 of 20 (the block's `--seed 12` draw was not run: release-1.2's gave 25 of 30 and 15 of 20 before the trials of fe0e44c) | release-1.3, 69bf6f0 | met |
| coverage | 90% of lines and branches | both levels pass (block: 100% of lines, 99.6% of branches) | release-1.3, 69bf6f0 | met |
| DRC, LVS, routing, antennas | clean, no waiver | both levels pass (the block's DRC and LVS with the quad and the memories as black boxes, which pass in their own runs or are the kit's); the block's DRC includes the own deck for the kit's rule TM2.bR, which the kit's deck does not report here | release-1.3, 69bf6f0 | met |
| electrical | Liberty and SDC limits | both levels pass | release-1.3, 69bf6f0 | met |
| sign-off | SIGNOFF PASS at every level | quad PASS, 29 checks, and PASS with `--release`, 30 checks; block PASS, 30 checks, and PASS with `--release`, 31 checks, the own deck for TM2.bR in both | release-1.3, 69bf6f0 | met |

`signoff/pending` is empty. The plan's `core_clk` trunk on TopMetal1 is
built in buffered form: each quad clock pin has a branch of three buf_16
stages of its own from the tree's root, drawn round the packet buffers
(Block floorplan, section Clock tree). The top's registers are balanced to
the quads' registers at the tree stage, and the route ECO brings the quad
pins to the top's extracted mean (Block floorplan, sections Clock tree and
Route ECO).

## Release 1.3

Release 1.3 is the commit that records its run (`runs/release-1.3.rst`):
the flow and every sign-off ran at commit 69bf6f0, and the release commit
adds that run's `runs/signoff.csv`, records, pictures and documents. In a
clone of b521a89 the quad's flow was started at 05:00; the clone was moved
to 69bf6f0, whose quad inputs are the same, while it ran, and `make
signoff` ran from 06:20 to 10:24 (six flow threads, four sign-off cores).
Both release runs, `make views` and one `--seed 12` draw of the quad ran
in the same clone beside it, each once the stage it reads had ended.

| level | `make signoff` | `--release` |
|---|---|---|
| `qam_quad` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `qam_bank` | SIGNOFF PASS, 30 checks (DRC with the own deck for TM2.bR) | SIGNOFF PASS, 31 checks (the own deck passes; the kit's extra rules are left out at this size) |

The quad repeats release 1.2 to the digit. The block's placement, tree and
routing follow release 1.2's, but not exactly: setup reads +0.375 ns
against +0.372 ns, hold +0.061 ns against +0.058 ns, and the cell area is
6 um2 smaller, so the moved TopMetal2 straps changed some step of the flow
(not traced). The block's mutant draw catches 27 of 30 and 19 of 20 in
control logic, with the trials of fe0e44c. The block's timing model
follows the routed block within 0.082 ns, as in release 1.2.

## Release 1.2

Release 1.2 is the commit that records its run (`runs/release-1.2.rst`):
the flow and every sign-off ran at commit b6f3169, and the release commit
adds that run's `runs/signoff.csv`, its records and pictures, and 24 bench
trials (commit fe0e44c) written after the run for the one new mutant that
its draw left (the core side's `read_armed` set without seeing the
request low). The RTL and the flow are those of b6f3169. In a clone of
52bcd20 the quad was built to GDS; the clone was then moved to b6f3169,
whose quad inputs are the same, and `make signoff` ran from 14:25 to
17:05 (six flow threads, four sign-off cores), followed by both release
runs, `make views` and one `--seed 12` draw per level.

| level | `make signoff` | `--release` |
|---|---|---|
| `qam_quad` | SIGNOFF PASS, 28 checks (lock not applicable, see the record) | SIGNOFF PASS, 30 checks |
| `qam_bank` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

With the trials of fe0e44c the block's mutant draw catches 27 of 30 and
19 of 20 in control logic, and the whole bench passes (run transfer-1 and
the verification chapter). The hand-off views are built by `make views`
from the run's routed databases and read back by their consumers. The
quad's timing models follow the routed quad within 0.014 ns at every port
and corner, the block's within 0.082 ns (hold at `scan_en` and setup at
the scan inputs, slow corner). `doc/integration.rst` gives the block's
figures for the chip, and the port record (`doc/port_record.rst`) the
synthesized area of both kits from the same run.

## Release 1.1

Release 1.1 is commit f696945: commit 27cadee with the `runs/signoff.csv`
of its own `make signoff`. In a clean clone of 27cadee, `make signoff` ran
once (2 h 38 min, six flow threads, four sign-off cores), then `signoff
run signoff/qam_quad.toml --release` and `signoff run
signoff/qam_bank.toml --release` on the same build, `make views`, and one
`--seed 12` mutant draw per level for information (record:
`runs/release-1.1.rst`).

| level | `make signoff` | `--release` |
|---|---|---|
| `qam_quad` | SIGNOFF PASS | SIGNOFF PASS |
| `qam_bank` | SIGNOFF PASS | SIGNOFF PASS |

The hand-off views (GDS, LEF abstracts, Liberty models at three corners,
netlists, SPEF and the SDC of each mode, for both levels) are built by
`make views` from that run's routed databases and read back by their
consumers. Each timing model follows its routed level: the quad's within
0.014 ns at every port and corner, the block's within 0.073 ns (at the
scan inputs, slow corner) and within 0.036 ns at `test_mode`, whose
difference was 0.58 ns while its net was unbuffered.

## Release 1.0

Release 1.0 is commit d3ebd61, cut from make-signoff-5 with the block not
signed off. In a clean clone of that commit, `make signoff` ran once, then
`signoff run signoff/qam_quad.toml --release` and `signoff run
signoff/qam_bank.toml --release`, and `make views` (record:
`runs/release-1.0.rst`).

| level | `make signoff` | `--release` |
|---|---|---|
| `qam_quad` | SIGNOFF PASS | SIGNOFF PASS |
| `qam_bank` | SIGNOFF FAIL: slack and mutants open, clocks failed on its stale pending row | SIGNOFF FAIL: mutants, slack, clocks |

The hand-off views (GDS, LEF abstracts, Liberty models at three corners,
netlists, SPEF and the SDC of each mode, for both levels) are built by
`make views` from that run's routed databases and read back by their
consumers; they were released with the open items of that release, which
the integration notes and the pending list of d3ebd61 list. The block's timing model
follows the routed block within 0.06 ns at every port except `test_mode`
and `core_rst_n`, where the comparison read it pessimistic by up to 2.1 ns
in setup; run views-models-1 found that a fault of the comparison, which
took the first path group's path only. The port record
of d3ebd61 (`doc/port_record.rst`) gives the synthesized area of both kits
from the same run.

## RTL freeze

The RTL was frozen after the first full pass. The outlines were fixed at the
freeze from the routed area of that pass, as the specification derives them
(Quad floorplan, section Outline; Block floorplan, section Outline):

| level | outline | notes |
|---|---|---|
| `qam_quad` | 1,942.56 x 1,534.68 um, core 1,922.40 x 1,512.00 um (400 rows) | (451,310 + 1,055,785 um2) / 0.52 = 2.898 mm2 of core, with W = 1.5 H - 359.75 for the block's 3:2 |
| `qam_bank` | 4,826.88 x 3,217.62 um, aspect 1.5001 | spine 840.96 um, mid channel 39.90 um, margins 50.40 um west and east, 54.18 um north and south |

Four RTL changes have been made since, each for a reason from a report or
a failing test, named in its commit. All are in the top level only.

| change | reason |
|---|---|
| clock gates for the 64 event counters (one per channel), `CHAN_CFG`, `MALFORMED` and the TS FIFO entries | the idle power check of make-signoff-2 gave 16.26% against 15%, with 4.5 mW in the ungated counters; this changes the plan's top gating (specification, Top level, section Clock gating; design review rows G1 to G8) |
| TS flush handshake: the request synchronizer also clears on the core reset, and the core side raises a request only once the acknowledge is low | the bench run `resets,case=ts` lost or doubled a packet when `ts_clk` stopped through a core reset (design review row T1) |
| packet writer staging: decoded entry kind, staging data loaded whenever the register is empty | the FIFO to packet writer path missed setup in make-signoff-5 (design review rows P1 to P3) |
| AXI-to-core transfer: requests stopped at once by either reset, `SLVERR` for a transaction open at a core reset, a link handshake after an AXI reset, readies that take the core reset on the clock | a reset of one domain re-applied an answered write, could capture a mixed address, or answered `SLVERR` for an applied write (design review rows A1 to A7, run transfer-1) |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `top/`, `quad/`, `common/` (synchronizers), `kit/ihp/` and `kit/sky130/` (the only kit-specific files: SRAM and clock-gate wrappers) |
| `model/` | bit-exact Python reference model of the coding chain, with its tests |
| `scripts/` | generator of the SRRC coefficient ROM (`rtl/quad/srrc_coeff_rom.sv`), the summary of `make signoff`, and the synthesized area by kind (`make synth-area`) |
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
(with `read_slang`), Verilator, Icarus Verilog, KLayout, the IHP SG13G2 and
sky130A PDKs in `$PDK_ROOT`, and Python 3 with NumPy and pytest. `.ci/run` installs
the Debian packages it needs.

## Use

The test command, which CI runs on every landing:

    bash .ci/run

It runs the model tests, the own DRC deck on its test layouts
(`deck-test`), `signoff run --only lock,design,bench`, the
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
`signoff/pending`. It takes about three hours with six flow threads and four
sign-off cores (release-1.1: 2 h 38 min; release-1.2: 40 min for the quad's
flow, then 2 h 40 min for the rest; release-1.3: 80 min for the quad's
flow, then 4 h 4 min for the rest; the block's sign-off took 72 minutes,
its DRC check with the extra rules ending after 66). It writes the figures of
both levels to `runs/signoff.csv`, which `signoff run --release` compares
with the run it judges, so a release commits that file from its own `make
signoff` before the release runs. Other targets:

| target | what it does |
|---|---|
| `make model-test` | reference model tests |
| `make deck-test` | the own DRC deck `signoff/rules/tm2_wide_space.drc` on eight small TopMetal2 layouts: markers on the four that break the rule, none on the four that meet it |
| `make coeffs` | regenerate the SRRC coefficient ROM |
| `make vectors` | regenerate the model's reference vectors in `tests/cases/model` |
| `make bench`, `make mutants`, `make coverage` | testbench, mutants and coverage on the RTL at both levels |
| `make quad-place` | quad through placement |
| `make quad-final`, `make quad-views` | quad through clock tree, routing, fill and GDS, and its routed views, one corner to a session |
| `make bank-place`, `make bank-final` | top level through placement, and through clock tree, routing, fill and GDS |
| `make quad-report-routed`, `make bank-report-routed` | routed timing of a level in every reading |
| `make reference` | sky130hd synthesis of the reference |
| `make own-checks` | the own checks on the sign-off runs under `build/signoff` |
| `make views` | hand-off views of both levels from the routed databases into `build/views/`, each read back by its consumer, and each timing model compared with its routed level |
| `make synth-area` | synthesized cells and area by kind on both kits, for the port record |
