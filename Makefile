# Guadalupe-QAM build

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
JOBS ?= 4
export TMPDIR ?= /tmp

.PHONY: all ci test model-test deck-test coeffs vectors bench mutants coverage early place signoff signoff-quad own-checks synth-area clean

all: quad-place bank-place

# Sign-off runs and the project's own checks read from here
SIGNOFF_OUT ?= build/signoff
QUAD_RUN ?= $(SIGNOFF_OUT)/qam_quad
BANK_RUN ?= $(SIGNOFF_OUT)/qam_bank
CHECKS_OUT ?= build/checks
# The flows repeat exactly only at one thread count, and the recorded
# make signoff ran with six.
FLOW_CORES ?= 6

include flow/quad.mk
include flow/bank.mk
include flow/views.mk
include $(sort $(wildcard checks/*.mk))

# Reference model and generated tables
model-test:
	$(PYTHON) -m pytest model -q

# The own DRC deck on small layouts: markers where the rule is broken, none
# where it is met
deck-test:
	bash tests/deck/run.sh build/deck-test

coeffs:
	$(PYTHON) scripts/gen_srrc_coeffs.py

vectors:
	$(PYTHON) -m model vectors tests/cases/model

# Testbench on the RTL, at both levels
bench:
	$(SIGNOFF) run signoff/qam_quad.toml --only lock,design,bench -j $(JOBS) --out build/signoff/qam_quad.bench
	$(SIGNOFF) run signoff/qam_bank.toml --only lock,design,bench -j $(JOBS) --out build/signoff/qam_bank.bench

mutants:
	$(SIGNOFF) run signoff/qam_quad.toml --only mutants -j $(JOBS) --out build/signoff/qam_quad.mutants
	$(SIGNOFF) run signoff/qam_bank.toml --only mutants -j $(JOBS) --out build/signoff/qam_bank.mutants

coverage:
	$(SIGNOFF) run signoff/qam_quad.toml --only coverage -j $(JOBS) --out build/signoff/qam_quad.coverage
	$(SIGNOFF) run signoff/qam_bank.toml --only coverage -j $(JOBS) --out build/signoff/qam_bank.coverage

# Constraints and taps before routing
early: quad-ci bank-synth
	$(SIGNOFF) run signoff/qam_quad.toml --early $(QUAD_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out build/signoff/qam_quad.early
	$(SIGNOFF) run signoff/qam_bank.toml --early $(BANK_SYNTH_NETLIST) -j $(JOBS) --out build/signoff/qam_bank.early

place: quad-place bank-place

# Both levels to GDS, sign-off on the quad and then on the block, and the
# project's own checks on the result. A failing verdict or check does not
# stop the rest, and the summary at the end gives the exit status.
OWN_CHECKS = check-flat-timing check-clock-tree check-idle-power check-em check-ir-split \
  check-outline check-scan-shift check-four-state check-reference

# The quad's sign-off runs beside the block's flow and the reference, and the
# own checks three at a time, which with the defaults keeps about eleven
# cores busy.
signoff:
	$(MAKE) --no-print-directory quad-final QUAD_CORES=$(FLOW_CORES)
	$(MAKE) --no-print-directory quad-views
	$(MAKE) --no-print-directory -j 3 signoff-quad bank-final reference BANK_CORES=$(FLOW_CORES)
	-$(SIGNOFF) run signoff/qam_bank.toml -j $(JOBS) --record --out $(BANK_RUN)
	-$(MAKE) --no-print-directory -k -j 3 own-checks
	$(PYTHON) scripts/signoff_summary.py $(QUAD_RUN) $(BANK_RUN) $(CHECKS_OUT)

signoff-quad:
	-$(SIGNOFF) run signoff/qam_quad.toml -j $(JOBS) --record --out $(QUAD_RUN)

own-checks: $(OWN_CHECKS)

# Synthesized cells and area by kind on both kits, for the port record, from
# the syntheses that make signoff ran (both levels and the reference)
PDK_ROOT ?= /opt/pdk
IHP_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SKY130_LIB = $(PDK_ROOT)/sky130A/libs.ref
synth-area:
	$(PYTHON) scripts/synth_area.py \
	  --ihp-top build/qam_bank/reports/ihp-sg13g2/qam_bank/base/synth_stat.txt \
	  --ihp-quad build/qam_quad/reports/ihp-sg13g2/qam_quad/base/synth_stat.txt \
	  --reference $(REFERENCE_WORK)/stat.txt \
	  --liberty $(IHP_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --liberty $(IHP_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
	  --liberty $(SKY130_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  --liberty $(SKY130_LIB)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# What CI runs on every landing
ci: model-test deck-test bench mutants coverage early

test: ci

clean:
	rm -rf build/*
