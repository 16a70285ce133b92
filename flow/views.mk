# Hand-off views of both levels from their routed databases; the top
# Makefile includes this file after flow/quad.mk and flow/bank.mk

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_SCRIPTS := $(VIEWS_ROOT)/flow/views
PYTHON ?= /usr/bin/python3
PYTHON_EXE ?= $(PYTHON)
FLOW_HOME ?= /opt/orfs/flow

VIEWS_OUT ?= $(VIEWS_ROOT)/build/views
VIEWS_THREADS ?= 3

# Routed databases. The quad's LEF and Liberty are the ones quad-views
# wrote for the top from that database, and the block's timing model reads
# the quad views that the block was built with.
VIEWS_QUAD_RESULTS ?= $(VIEWS_ROOT)/build/qam_quad/results/ihp-sg13g2/qam_quad/base
VIEWS_QUAD_ABSTRACT ?= $(VIEWS_ROOT)/build/qam_quad
VIEWS_BANK_RESULTS ?= $(VIEWS_ROOT)/build/qam_bank/results/ihp-sg13g2/qam_bank/base
VIEWS_BANK_QUAD ?= $(VIEWS_ROOT)/build/qam_quad

# The memory views mended by flow/quad.mk
VIEWS_SRAM_LIBS ?= $(VIEWS_ROOT)/build/qam_quad/kit

VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift
VIEWS_KIT_LEFS = $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(VIEWS_PLATFORM)/lef/$(VIEWS_SRAM).lef

# Corners
# The memory's fast view is characterized at -55 C, the nearest to the
# cells' -40 C.
VIEWS_CELLS_slow = sg13g2_stdcell_slow_1p08V_125C
VIEWS_CELLS_typ = sg13g2_stdcell_typ_1p20V_25C
VIEWS_CELLS_fast = sg13g2_stdcell_fast_1p32V_m40C
VIEWS_MEMORY_slow = $(VIEWS_SRAM)_slow_1p08V_125C
VIEWS_MEMORY_typ = $(VIEWS_SRAM)_typ_1p20V_25C
VIEWS_MEMORY_fast = $(VIEWS_SRAM)_fast_1p32V_m55C

# Resistance and capacitance factors on the flow's nominal extraction, the
# ones sign-off applies at each corner. quad-views writes the quad's models
# on the same extractions.
VIEWS_RC_RULES = $(VIEWS_PLATFORM)/rcx_patterns.rules
VIEWS_RC_slow = 1.0 1.12
VIEWS_RC_typ = 1.0 1.0
VIEWS_RC_fast = 1.0 0.88

VIEWS_RESULTS_qam_quad = $(VIEWS_QUAD_RESULTS)
VIEWS_RESULTS_qam_bank = $(VIEWS_BANK_RESULTS)
VIEWS_SDC_qam_quad = $(VIEWS_ROOT)/constraints/qam_quad.sdc
VIEWS_SDC_qam_bank = $(VIEWS_ROOT)/constraints/qam_bank.sdc
VIEWS_MACROS_qam_quad = $(VIEWS_SRAM)
VIEWS_MACROS_qam_bank = $(VIEWS_SRAM) qam_quad

views_libs = $(VIEWS_PLATFORM)/lib/$(VIEWS_CELLS_$(2)).lib $(VIEWS_SRAM_LIBS)/$(VIEWS_MEMORY_$(2)).lib \
  $(if $(filter qam_bank,$(1)),$(VIEWS_BANK_QUAD)/qam_quad_$(2).lib)
views_env = env VIEWS_TOP=$(1) $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)="$(call views_libs,$(1),$(corner))")
views_spef_env = $(foreach corner,$(VIEWS_CORNERS),VIEWS_SPEF_$(corner)=$(2)/$(1)_$(corner).spef)

# The routed level as the comparison reads it. The block's quads are their
# own timing models there, as in the block's flow and sign-off.
VIEWS_ROUTED_qam_quad = $(call views_env,qam_quad) VIEWS_NETLIST=$(VIEWS_OUT)/qam_quad/qam_quad.v \
  $(call views_spef_env,qam_quad,$(VIEWS_OUT)/qam_quad)
VIEWS_ROUTED_qam_bank = $(call views_env,qam_bank) VIEWS_NETLIST=$(VIEWS_OUT)/qam_bank/qam_bank.v \
  $(call views_spef_env,qam_bank,$(VIEWS_OUT)/qam_bank)

VIEWS_SESSION = bash $(VIEWS_SCRIPTS)/session.sh
VIEWS_OPENROAD = openroad -no_splash -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_STA = sta -no_splash -exit

.PHONY: views views-qam_quad views-qam_bank views-read-qam_quad views-read-qam_bank
.PHONY: views-compare-qam_quad views-compare-qam_bank views-bad views-pins

views: views-qam_quad views-qam_bank

# Read-back of a set of views in $(2) by its consumers: LEF and Liberty by
# OpenROAD, both netlists by Yosys, the GDS by KLayout, each corner's SPEF
# and each mode's SDC by OpenSTA on the netlist.
define views_read
	$(VIEWS_SESSION) $(2)/logs/read_physical.log read \
	  $(call views_env,$(1)) VIEWS_KIT_LEFS="$(VIEWS_KIT_LEFS)" VIEWS_LEF=$(2)/$(1).lef \
	  VIEWS_LIBS="$(foreach corner,$(VIEWS_CORNERS),$(2)/$(1)_$(corner).lib)" \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/read_physical.tcl
	$(VIEWS_SESSION) $(2)/logs/read_netlist.log read \
	  $(call views_env,$(1)) VIEWS_LIBS="$(call views_libs,$(1),typ)" VIEWS_SUPPLIES=0 VIEWS_NETLIST=$(2)/$(1).v \
	  yosys -c $(VIEWS_SCRIPTS)/read_netlist.tcl
	$(VIEWS_SESSION) $(2)/logs/read_pg_netlist.log read \
	  $(call views_env,$(1)) VIEWS_LIBS="$(call views_libs,$(1),typ)" VIEWS_SUPPLIES=1 VIEWS_NETLIST=$(2)/$(1).pg.v \
	  VIEWS_LEFS="$(VIEWS_KIT_LEFS) $(if $(filter qam_bank,$(1)),$(VIEWS_BANK_QUAD)/qam_quad.lef)" \
	  yosys -c $(VIEWS_SCRIPTS)/read_netlist.tcl
	$(VIEWS_SESSION) $(2)/logs/read_layout.log read \
	  $(PYTHON_EXE) $(VIEWS_SCRIPTS)/read_layout.py --gds $(2)/$(1).gds --lef $(2)/$(1).lef --top $(1) \
	  --macros $(VIEWS_MACROS_$(1))
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_SESSION) $(2)/logs/read_parasitics_$$corner.log read \
	    $(call views_env,$(1)) VIEWS_CORNERS=$$corner VIEWS_NETLIST=$(2)/$(1).v \
	    $(call views_spef_env,$(1),$(2)) VIEWS_REPORT=$(2)/logs/annotation_$$corner.txt \
	    $(VIEWS_STA) $(VIEWS_SCRIPTS)/read_parasitics.tcl || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
	  $(VIEWS_SESSION) $(2)/logs/read_constraints_$$mode.log read \
	    $(call views_env,$(1)) VIEWS_CORNERS=typ VIEWS_NETLIST=$(2)/$(1).v VIEWS_SDC=$(2)/$(1)_$$mode.sdc \
	    VIEWS_REPORT=$(2)/logs/check_setup_$$mode.txt \
	    $(VIEWS_STA) $(VIEWS_SCRIPTS)/read_constraints.tcl || exit 1; \
	done
endef

# Netlists and GDS as routed, parasitics of each corner and the constraints
# of each mode
define views_common
	@for file in $(VIEWS_RESULTS_$(1))/6_final.odb $(VIEWS_RESULTS_$(1))/6_final.gds $(VIEWS_SDC_$(1)) \
	  $(foreach corner,$(VIEWS_CORNERS),$(call views_libs,$(1),$(corner))); do \
	  test -f $$file || { echo "views: missing $$file"; exit 1; }; \
	done
	rm -rf $(VIEWS_OUT)/$(1)
	mkdir -p $(VIEWS_OUT)/$(1)/logs
	cp $(VIEWS_RESULTS_$(1))/6_final.gds $(VIEWS_OUT)/$(1)/$(1).gds
	$(VIEWS_SESSION) $(VIEWS_OUT)/$(1)/logs/netlist.log build \
	  env VIEWS_ODB=$(VIEWS_RESULTS_$(1))/6_final.odb \
	  VIEWS_NETLIST=$(VIEWS_OUT)/$(1)/$(1).v VIEWS_PG_NETLIST=$(VIEWS_OUT)/$(1)/$(1).pg.v \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/netlist.tcl
	$(foreach corner,$(VIEWS_CORNERS),\
	  $(VIEWS_SESSION) $(VIEWS_OUT)/$(1)/logs/parasitics_$(corner).log build \
	    env VIEWS_ODB=$(VIEWS_RESULTS_$(1))/6_final.odb \
	    VIEWS_CORNER=$(corner) VIEWS_RULES=$(VIEWS_RC_RULES) VIEWS_RC_FACTORS="$(VIEWS_RC_$(corner))" \
	    VIEWS_SPEF=$(VIEWS_OUT)/$(1)/$(1)_$(corner).spef \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/parasitics.tcl && ) true
	for mode in $(VIEWS_MODES); do \
	  $(VIEWS_SESSION) $(VIEWS_OUT)/$(1)/logs/constraints_$$mode.log build \
	    $(call views_env,$(1)) VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_ODB=$(VIEWS_RESULTS_$(1))/6_final.odb \
	    $(call views_spef_env,$(1),$(VIEWS_OUT)/$(1)) VIEWS_MODE=$$mode VIEWS_SDC=$(VIEWS_SDC_$(1)) \
	    VIEWS_OUT_SDC=$(VIEWS_OUT)/$(1)/$(1)_$$mode.sdc \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/constraints.tcl || exit 1; \
	done
endef

# Each level's timing model against the routed level at its ports, with the
# clocks of mode func and the test controls free, at every corner
define views_compare
	$(PYTHON) $(VIEWS_SCRIPTS)/compare.py wrapper --netlist $(VIEWS_OUT)/$(1)/$(1).v --top $(1) \
	  --out $(VIEWS_OUT)/$(1)/compare/model_top.v
	$(PYTHON) $(VIEWS_SCRIPTS)/compare.py sdc --sdc $(VIEWS_OUT)/$(1)/$(1)_func.sdc \
	  --out $(VIEWS_OUT)/$(1)/compare/ports.sdc
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_SESSION) $(VIEWS_OUT)/$(1)/logs/ports_routed_$$corner.log build \
	    $(VIEWS_ROUTED_$(1)) VIEWS_CORNERS=$$corner VIEWS_SDC=$(VIEWS_OUT)/$(1)/compare/ports.sdc \
	    VIEWS_REPORT=$(VIEWS_OUT)/$(1)/compare/routed_$$corner.tsv \
	    $(VIEWS_STA) $(VIEWS_SCRIPTS)/ports.tcl || exit 1; \
	done
	$(foreach corner,$(VIEWS_CORNERS),\
	  $(VIEWS_SESSION) $(VIEWS_OUT)/$(1)/logs/ports_model_$(corner).log build \
	    env VIEWS_TOP=$(1)_model VIEWS_CORNERS=$(corner) \
	    VIEWS_LIBS_$(corner)="$(VIEWS_PLATFORM)/lib/$(VIEWS_CELLS_$(corner)).lib $(VIEWS_OUT)/$(1)/$(1)_$(corner).lib" \
	    VIEWS_NETLIST=$(VIEWS_OUT)/$(1)/compare/model_top.v VIEWS_SDC=$(VIEWS_OUT)/$(1)/compare/ports.sdc \
	    VIEWS_REPORT=$(VIEWS_OUT)/$(1)/compare/model_$(corner).tsv \
	    $(VIEWS_STA) $(VIEWS_SCRIPTS)/ports.tcl && ) true
	$(PYTHON) $(VIEWS_SCRIPTS)/compare.py report --top $(1) --sdc $(VIEWS_OUT)/$(1)/compare/ports.sdc \
	  --corners $(VIEWS_CORNERS) \
	  --routed $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(1)/compare/routed_$(corner).tsv) \
	  --model $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(1)/compare/model_$(corner).tsv) \
	  --out $(VIEWS_OUT)/$(1)_timing_model.txt
endef

# Quad: its abstract and models come from quad-views, and must be newer
# than the database they describe
views-qam_quad:
	@for file in $(VIEWS_QUAD_ABSTRACT)/qam_quad.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_QUAD_ABSTRACT)/qam_quad_$(corner).lib); do \
	  test -f $$file || { echo "views: missing $$file (make quad-views)"; exit 1; }; \
	  test $$file -nt $(VIEWS_QUAD_RESULTS)/6_final.odb || { echo "views: $$file is older than the routed quad (make quad-views)"; exit 1; }; \
	done
	$(call views_common,qam_quad)
	cp $(VIEWS_QUAD_ABSTRACT)/qam_quad.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_QUAD_ABSTRACT)/qam_quad_$(corner).lib) \
	  $(VIEWS_OUT)/qam_quad/
	$(call views_read,qam_quad,$(VIEWS_OUT)/qam_quad)
	mkdir -p $(VIEWS_OUT)/qam_quad/compare
	$(call views_compare,qam_quad)

# Block: one corner to a session, because with several corners loaded every
# model gets the slow clock-to-output. The models are written without input
# drivers, which would otherwise count into every arc.
views-qam_bank:
	$(call views_common,qam_bank)
	( echo "# Generated by flow/views.mk from constraints/qam_bank.sdc without its input drivers"; \
	  sed '/^set_driving_cell /d' $(VIEWS_SDC_qam_bank) ) > $(VIEWS_OUT)/qam_bank/model.sdc
	test $$(grep -c '^set_driving_cell ' $(VIEWS_SDC_qam_bank)) -eq 1
	! grep -q 'set_driving_cell' $(VIEWS_OUT)/qam_bank/model.sdc
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_SESSION) $(VIEWS_OUT)/qam_bank/logs/model_$$corner.log build \
	    $(call views_env,qam_bank) SIGNOFF_MODE=views VIEWS_CORNERS=$$corner VIEWS_ODB=$(VIEWS_BANK_RESULTS)/6_final.odb \
	    $(call views_spef_env,qam_bank,$(VIEWS_OUT)/qam_bank) VIEWS_SDC=$(VIEWS_OUT)/qam_bank/model.sdc \
	    VIEWS_LIB=$(VIEWS_OUT)/qam_bank/model_$$corner.lib \
	    $$([ $$corner = typ ] && echo VIEWS_LEF=$(VIEWS_OUT)/qam_bank/qam_bank.lef) \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/abstract.tcl || exit 1; \
	  ( echo "/* Generated by flow/views.mk from the routed block, $$corner corner */"; \
	    cat $(VIEWS_OUT)/qam_bank/model_$$corner.lib ) > $(VIEWS_OUT)/qam_bank/qam_bank_$$corner.lib || exit 1; \
	  rm $(VIEWS_OUT)/qam_bank/model_$$corner.lib; \
	done
	$(call views_read,qam_bank,$(VIEWS_OUT)/qam_bank)
	mkdir -p $(VIEWS_OUT)/qam_bank/compare
	$(call views_compare,qam_bank)

# Comparison alone, on the last views
views-compare-qam_quad views-compare-qam_bank: views-compare-%:
	mkdir -p $(VIEWS_OUT)/$*/compare
	$(call views_compare,$*)

# Read-back alone, of the last views or of a copy in VIEWS_READ_DIR
views-read-qam_quad:
	$(call views_read,qam_quad,$(or $(VIEWS_READ_DIR),$(VIEWS_OUT)/qam_quad))

views-read-qam_bank:
	$(call views_read,qam_bank,$(or $(VIEWS_READ_DIR),$(VIEWS_OUT)/qam_bank))

# Damaged copies of the quad's views from the last make views: a Liberty
# model, the netlist, the GDS and a SPEF, each cut to half its length. The
# read-back must fail on each, at the step that reads the damaged view.
VIEWS_BAD = $(VIEWS_OUT)/bad
views_bad = mkdir -p $(VIEWS_BAD)/$(1)/logs && cp -s $(VIEWS_OUT)/qam_quad/*.* $(VIEWS_BAD)/$(1)/ && \
  rm $(VIEWS_BAD)/$(1)/$(2) && \
  head -c $$(( $$(stat -c %s $(VIEWS_OUT)/qam_quad/$(2)) / 2 )) $(VIEWS_OUT)/qam_quad/$(2) > $(VIEWS_BAD)/$(1)/$(2) && \
  ! $(MAKE) --no-print-directory -f $(VIEWS_ROOT)/flow/views.mk views-read-qam_quad VIEWS_READ_DIR=$(VIEWS_BAD)/$(1) \
    > $(VIEWS_BAD)/$(1).log 2>&1 && \
  grep -q -E 'views: $(3) (failed|has warnings)' $(VIEWS_BAD)/$(1).log && \
  echo "views-bad: $(2) cut in half fails at $(3)"

views-bad:
	test -s $(VIEWS_OUT)/qam_quad/qam_quad.v
	rm -rf $(VIEWS_BAD)
	$(call views_bad,liberty,qam_quad_fast.lib,read_physical)
	$(call views_bad,netlist,qam_quad.v,read_netlist)
	$(call views_bad,gds,qam_quad.gds,read_layout)
	$(call views_bad,spef,qam_quad_typ.spef,read_parasitics_typ)
	@echo "views-bad: all four damaged views failed as expected"

# The pin tables of the integration notes, from the routed block. Name the
# run that built it in VIEWS_PINS_RUN.
VIEWS_PINS_RUN ?= the routed block in $(VIEWS_BANK_RESULTS)
views-pins:
	test -f $(VIEWS_BANK_RESULTS)/6_final.odb
	$(VIEWS_SESSION) $(VIEWS_OUT)/logs/pin_table.log build \
	  env VIEWS_ODB=$(VIEWS_BANK_RESULTS)/6_final.odb VIEWS_RUN="$(VIEWS_PINS_RUN)" \
	  VIEWS_TABLE=$(VIEWS_ROOT)/doc/integration_pins.rst \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/pin_table.tcl
