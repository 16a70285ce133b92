# qam_bank on ihp-sg13g2, hardened quads as macros

export BANK_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BANK_ROOT := $(abspath $(BANK_FLOW)/../..)

export DESIGN_NAME = qam_bank
export PLATFORM = ihp-sg13g2

# Design
export VERILOG_FILES ?= $(sort $(wildcard $(BANK_ROOT)/rtl/top/*.sv)) \
                        $(sort $(wildcard $(BANK_ROOT)/rtl/quad/*.sv)) \
                        $(sort $(wildcard $(BANK_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(BANK_ROOT)/rtl/kit/ihp/*.sv))
export SDC_FILE ?= $(BANK_ROOT)/constraints/qam_bank.sdc

# Macros: the packet buffers and the placed quad's abstract. The memory's
# Liberty views are the mended run-time copies that flow/quad.mk makes.
# Synthesis keeps the quad a black box from its RTL and reads no quad view,
# so the typical list leaves it out and the corner lists take it once it
# exists.
export SRAM_CELL = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM = $(SRAM_CELL)
SRAM_LIBS ?= $(BANK_ROOT)/build/qam_quad/kit
export QUAD_ABSTRACT ?= $(BANK_ROOT)/build/qam_quad
export QUAD_LEF ?= $(QUAD_ABSTRACT)/qam_quad.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(wildcard $(QUAD_LEF))
export ADDITIONAL_TYP_LIBS = $(SRAM_LIBS)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIBS)/$(SRAM)_slow_1p08V_125C.lib $(wildcard $(QUAD_ABSTRACT)/qam_quad_slow.lib)
export ADDITIONAL_FAST_LIBS = $(SRAM_LIBS)/$(SRAM)_fast_1p32V_m55C.lib $(wildcard $(QUAD_ABSTRACT)/qam_quad_fast.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_HIER_SEPARATOR = /
export SYNTH_BLACKBOXES = qam_quad
export SYNTH_CANONICALIZE_TCL = $(BANK_FLOW)/synth_blackbox.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9708

# Floorplan
ifneq ($(wildcard $(QUAD_LEF)),)
export DIE_AREA := $(shell QUAD_LEF=$(QUAD_LEF) tclsh $(BANK_FLOW)/outline.tcl die_area)
export CORE_AREA := $(shell QUAD_LEF=$(QUAD_LEF) tclsh $(BANK_FLOW)/outline.tcl core_area)
endif
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(BANK_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(BANK_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(BANK_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(BANK_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macros.tcl
export PDN_TCL = $(BANK_FLOW)/pdn.tcl

# Placement
# The placement repair buffers high fanout with the smallest cell that the
# Liberty limits allow. In make-signoff-2 the setup misses ran through
# chains of buf_1 fanout buffers, each driving about 160 fF at 1 ns of slew,
# whose delay moved by 0.5 ns between the flow's parasitics and sign-off's.
# The block's repairs use buf_2 and up.
export DONT_USE_CELLS += sg13g2_buf_1
export PRE_GLOBAL_PLACE_TCL = $(BANK_FLOW)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW)/place.tcl
export PLACE_DENSITY = 0.55
# The placer works on wire length, and the repair after legalization takes
# care of timing, as in the quad. Timing-driven placement stops in the
# resizer's rebuffering with RSZ-2008 (wire step options empty), which the
# tool calls an internal error of its algorithm. The first time it was a
# register file net whose 11 loads still sat on one point at 63% overflow.
# With the timing-driven rounds moved to 30% and 15% overflow one placement
# went through (worst setup before repair +0.83 ns against -1.06 ns), and the
# next, with one fence changed, stopped on u_axi/core_up at 15%.
export GPL_TIMING_DRIVEN = 0
export PRE_DETAIL_PLACE_TCL = $(BANK_FLOW)/adopt.tcl
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW)/repair.tcl

# Clock tree
# The cells' fanout limit of 8 binds the tree too, so clusters stay at 8.
# The tree builder balances the quads' pins with the insertion delay their
# views give, so the top's registers wait for the quads' own trees.
export CTS_CLUSTER_SIZE = 8
# Without a list the tree builder made every one of the top's 800 clock
# buffers a buf_16. The top's sinks are mostly on the ungated clock, so
# that tree toggles in standby too. On one placement the clock group's
# power at the slow corner after the tree was 15.8 mW with buf_16, 9.6 mW
# with buf_8 and 6.6 mW with buf_4. With buf_4 the gated counters' branches
# came out up to 1.0 ns after the earliest top register, over the 0.8 ns
# skew limit, so the tree uses buf_8.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(BANK_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(BANK_FLOW)/cts.tcl
# The repairs after the tree and on the guides keep 0.3 ns of setup in hand,
# so that the routed block and its ECO see only small corrections. With
# 0.05 ns the guides of one placement read -0.16 ns, with 0.3 ns +0.12 ns
# (run bank-tree-1, dev10b and dev12).
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.04

# Routing
# The flow repairs slew, capacitance, setup and hold on the global route's
# guides, as the quad does, so the route ECO only corrects. In the first
# full run with the gated RTL the incremental global route after that
# repair's 109 buffers stopped with GRT-0116. Its repair then chased the
# test bypass from core_rst_n to the quads' rst_n pins, which sign-off
# never times; with test_mode held low in the flow's reading (constraints)
# the repair takes about 25 buffers and the incremental route ends clean.
export SKIP_ANTENNA_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/antennas.tcl
# The repair on the extracted parasitics of the first route, and the second
# route, are a stage of their own after the flow's detailed route
# (route_eco.tcl, run by flow/bank.mk's bank-route).

# Fill and GDS
# No decap cells in the fill, as in the quad. The quad's GDS is merged in.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export QUAD_GDS ?= $(QUAD_ABSTRACT)/results/ihp-sg13g2/qam_quad/base/6_final.gds
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds $(QUAD_GDS)
