# qam_bank flow rules through placement, and the sky130hd reference
# synthesis; the top Makefile includes this file

BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BANK_MK := $(lastword $(MAKEFILE_LIST))
FLOW_HOME ?= /opt/orfs/flow
BANK_CONFIG := $(BANK_ROOT)/flow/qam_bank/config.mk
BANK_WORK ?= $(BANK_ROOT)/build/qam_bank
BANK_RESULTS = $(BANK_WORK)/results/ihp-sg13g2/qam_bank/base
BANK_SYNTH_NETLIST = $(BANK_RESULTS)/1_2_yosys.v
BANK_CORES ?= 4
BANK_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_WORK) NUM_CORES=$(BANK_CORES)

# The routed quad's abstract and timing models, from flow/quad.mk's quad-views
QUAD_ABSTRACT ?= $(BANK_ROOT)/build/qam_quad
BANK_QUAD_VIEWS = $(QUAD_ABSTRACT)/qam_quad.lef \
  $(foreach corner,slow typ fast,$(QUAD_ABSTRACT)/qam_quad_$(corner).lib)

.PHONY: bank-synth bank-views bank-floorplan bank-place bank-image bank-check bank-clean reference
.PHONY: bank-cts bank-grt bank-route bank-final bank-report-routed

# Synthesis treats the quads as black boxes, so it needs no abstract yet.
# The memory views are flow/quad.mk's mended copies.
bank-synth: $(QUAD_SRAM_LIBS)
	$(BANK_ORFS) $(BANK_SYNTH_NETLIST)

# The block reads the routed quad's views only
bank-views:
	@for view in $(BANK_QUAD_VIEWS); do \
	  test -f $$view || { echo "bank: missing quad view $$view (make quad-views)"; exit 1; }; \
	done
	@for corner in slow typ fast; do \
	  head -n 1 $(QUAD_ABSTRACT)/qam_quad_$$corner.lib | grep -q 'from the routed quad' \
	  || { echo "bank: qam_quad_$$corner.lib is not a routed quad's view (make quad-views)"; exit 1; }; \
	done

bank-floorplan: bank-synth bank-views
	QUAD_LEF=$(QUAD_ABSTRACT)/qam_quad.lef tclsh $(BANK_ROOT)/flow/qam_bank/outline.tcl die_area spine_width margin_y aspect
	$(BANK_ORFS) floorplan

bank-place: bank-floorplan
	$(BANK_ORFS) place
	$(MAKE) --no-print-directory -f $(BANK_MK) bank-image

bank-cts: bank-place
	$(BANK_ORFS) cts

bank-grt: bank-cts
	$(BANK_ORFS) grt

# The first detailed route, then the route ECO in two passes, each in a
# session of its own (flow/qam_bank/route_eco.tcl): slew, capacitance and
# setup on the first route in mode func, then hold on the first pass's
# route in the flow's reading. The second pass writes the block's
# 5_2_route.odb again, and the flow's fill follows. The first route is kept
# as 5_2_route_first.odb. The ECO runs again whenever the first route is
# newer than its stamp. When a pass's incremental route fails, the pass
# runs once more with every signal wire taken out and the block routed
# again. After each pass, flow/qam_bank/eco_report.tcl extracts its route
# and sets the pass's predicted slacks and clock arrivals against it
# (5_2_route_eco_PASS_report.log).
BANK_ECO = $(BANK_ORFS) run RUN_SCRIPT=$(BANK_ROOT)/flow/qam_bank/route_eco.tcl
bank_eco_pass = BANK_ECO_PASS=$(1) BANK_ECO_INPUT=$(2) BANK_ECO_OUTPUT=$(3) $(BANK_ECO) RUN_LOG_NAME_STEM=5_2_route_eco_$(1) \
  || { echo "bank: the incremental route of ECO pass $(1) failed, routing every net again"; \
       BANK_ECO_REROUTE=all BANK_ECO_PASS=$(1) BANK_ECO_INPUT=$(2) BANK_ECO_OUTPUT=$(3) \
       $(BANK_ECO) RUN_LOG_NAME_STEM=5_2_route_eco_$(1)_all; }
bank_eco_report = BANK_ECO_PASS=$(1) BANK_ECO_OUTPUT=$(2) $(BANK_ORFS) run \
  RUN_SCRIPT=$(BANK_ROOT)/flow/qam_bank/eco_report.tcl RUN_LOG_NAME_STEM=5_2_route_eco_$(1)_report
bank-route: bank-cts
	$(BANK_ORFS) $(BANK_RESULTS)/5_2_route.odb
	if [ ! -f $(BANK_RESULTS)/5_2_route_eco.done ] || [ $(BANK_RESULTS)/5_2_route.odb -nt $(BANK_RESULTS)/5_2_route_eco.done ]; then \
	  cp $(BANK_RESULTS)/5_2_route.odb $(BANK_RESULTS)/5_2_route_first.odb && \
	  { $(call bank_eco_pass,setup,5_2_route_first.odb,5_2_route_setup.odb); } && \
	  $(call bank_eco_report,setup,5_2_route_setup.odb) && \
	  { $(call bank_eco_pass,hold,5_2_route_setup.odb,5_2_route.odb); } && \
	  $(call bank_eco_report,hold,5_2_route.odb) && \
	  touch $(BANK_RESULTS)/5_2_route_eco.done; \
	fi
	$(BANK_ORFS) route

# The routed quad's GDS is merged into the block's
bank-final: bank-route
	@test -f $(QUAD_ABSTRACT)/results/ihp-sg13g2/qam_quad/base/6_final.gds || { echo "bank: no quad GDS (make quad-final)"; exit 1; }
	$(BANK_ORFS) finish
	$(MAKE) --no-print-directory -f $(BANK_MK) bank-image BANK_IMAGE_ODB=$(BANK_RESULTS)/6_final.odb \
	  BANK_IMAGE=$(BANK_ROOT)/build/qam_bank_routed.png

# Routed timing in every reading, into report_routed_MODE.log. Without
# BANK_REPORT_SPEF the script extracts the database itself.
BANK_REPORT_ODB ?= $(BANK_RESULTS)/6_final.odb
BANK_REPORT_SPEF ?= $(BANK_RESULTS)/6_final.spef
bank-report-routed:
	for mode in flow func shift; do \
	  REPORT_ODB=$(BANK_REPORT_ODB) REPORT_SPEF=$(BANK_REPORT_SPEF) REPORT_MODE=$$mode \
	  REPORT_SDC=$(BANK_ROOT)/constraints/qam_bank.sdc \
	  $(BANK_ORFS) run RUN_SCRIPT=$(BANK_ROOT)/flow/qam_bank/report_routed.tcl RUN_LOG_NAME_STEM=report_routed_$$mode \
	  || exit 1; \
	done

BANK_IMAGE ?= $(BANK_ROOT)/build/qam_bank_placed.png
BANK_IMAGE_ODB ?= $(BANK_RESULTS)/3_place.odb
bank-image:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(BANK_IMAGE_ODB) IMAGE_FILE=$(BANK_IMAGE) \
	  $(BANK_ORFS) run RUN_SCRIPT=$(BANK_ROOT)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=image
	test -s $(BANK_IMAGE)

# Flow checks on the placed block (flow/common/check_flow.tcl): the SDC in
# the flow's reading and in both sign-off modes, macros and supplies
bank-check: bank-views
	for mode in flow func shift; do \
	  CHECK_ODB=$(BANK_RESULTS)/3_place.odb CHECK_MODE=$$mode CHECK_SDC=$(BANK_ROOT)/constraints/qam_bank.sdc \
	  $(BANK_ORFS) run RUN_SCRIPT=$(BANK_ROOT)/flow/common/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_$$mode \
	  || exit 1; \
	done

bank-clean:
	rm -rf $(BANK_WORK)

# sky130hd reference: the whole tree flat at 90 MHz, synthesis only
REFERENCE_WORK ?= $(BANK_ROOT)/build/reference
reference:
	mkdir -p $(REFERENCE_WORK)
	cd $(REFERENCE_WORK) && REFERENCE_ROOT=$(BANK_ROOT) REFERENCE_WORK=$(REFERENCE_WORK) FLOW_HOME=$(FLOW_HOME) \
	  yosys -q -l $(REFERENCE_WORK)/synth.log -c $(BANK_ROOT)/flow/reference/synth.tcl
