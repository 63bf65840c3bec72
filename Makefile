# =============================================================================
# Makefile
# Implementation flow of the stim block
# =============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
NUM_CORES ?= 8
PYTHON    ?= python3
export FLOW_HOME PDK_ROOT

ROOT := $(abspath .)

BUILD := $(ROOT)/build/flow

RESULTS = $(BUILD)/results/sky130hd/stim/base
REPORTS = $(BUILD)/reports/sky130hd/stim/base
LOGS    = $(BUILD)/logs/sky130hd/stim/base

export OMP_NUM_THREADS = $(NUM_CORES)
export TMPDIR          = /tmp
export QT_QPA_PLATFORM = offscreen

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(BUILD) \
  NUM_CORES=$(NUM_CORES) YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta)

OPENROAD_GUI = OPENROAD_CMD="$(shell command -v openroad) -no_init -gui -exit"

.PHONY: all synth floorplan place cts grt route finish signoff ci-place congestion images images-final cells check-cells-selftest \
        check-floorplan-selftest check-constraints-selftest selftest test clean
all: place

# -----------------------------------------------------------------------------
# Approved cells
# -----------------------------------------------------------------------------

CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELLS    = $(BUILD)/cells

$(CELLS)/dont_use.txt $(CELLS)/approved.txt &: scripts/approved_cells.py scripts/liberty.py $(CELL_LIB)
	mkdir -p $(CELLS)
	$(PYTHON) scripts/approved_cells.py $(CELL_LIB) --dont-use $(CELLS)/dont_use.txt \
	  --approved $(CELLS)/approved.txt --report $(CELLS)/banned.txt

cells: $(CELLS)/dont_use.txt

# -----------------------------------------------------------------------------
# SRAM views
# -----------------------------------------------------------------------------

SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS    = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS    = $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lef $(BUILD)/views/$(sram)_TT_1p8V_25C.lib)

# The 40 ps limit on address and mask pins stops repair at the slow corner.
# The SDC sets its own limit on those pins instead.
$(BUILD)/views/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -E '/^\s*max_transition\s*:\s*0\.04\s*;/d' $< > $@
	! grep -q 'max_transition *: *0.04' $@

# The LEF has no antenna data, so the flow would not protect the inputs.
$(BUILD)/views/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@
	test $$(grep -c 'DIRECTION INPUT' $@) -eq $$(grep -c 'ANTENNAGATEAREA 0.06' $@)

# -----------------------------------------------------------------------------
# Flow stages
# -----------------------------------------------------------------------------

FLOW_INPUTS = $(CELLS)/dont_use.txt $(VIEWS)

synth: $(FLOW_INPUTS)
	$(ORFS) synth
	$(PYTHON) scripts/cell_report.py $(RESULTS)/1_2_yosys_hier.v --approved $(CELLS)/approved.txt \
	  --liberty $(CELL_LIB) $(foreach sram,$(SRAMS),--macro $(sram)) --units --top stim \
	  | tee $(REPORTS)/synth_cells.txt

$(BUILD)/floorplan/floorplan.mk: $(RESULTS)/1_2_yosys.v scripts/floorplan.py
	$(PYTHON) scripts/floorplan.py --netlist $< --liberty $(CELL_LIB) \
	  --lef $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lef) --out $(BUILD)/floorplan

floorplan: synth $(BUILD)/floorplan/floorplan.mk
	$(ORFS) floorplan

# Checks of a placed database: constraints of every mode, macros, supplies,
# then the floorplan and scan targets
MODES = $(notdir $(basename $(wildcard constraints/stim_*.sdc)))
MODES := $(filter-out stim_common,$(MODES))

define place_checks
	mkdir -p $(BUILD)/checks
	for mode in $(MODES); do \
	  STIM_CHECK_ODB=$(1).odb STIM_CHECK_SDC=$(ROOT)/constraints/$$mode.sdc \
	    $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=$(1)_checks_$$mode \
	    > /dev/null || exit 1; \
	done
	$(PYTHON) scripts/check_log.py $(foreach mode,$(MODES),$(LOGS)/$(1)_checks_$(mode).log)
	STIM_CHECK_ODB=$(1).odb STIM_CHECK_JSON=$(BUILD)/checks/$(1).json \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/dump_design.tcl RUN_LOG_NAME_STEM=$(1)_dump > /dev/null
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk --build $(BUILD) --stage $(1) $(2)
endef

place: floorplan
	$(ORFS) place
	for stage in 3_3_place_gp 3_place; do \
	  STIM_CHECK_ODB=$$stage.odb $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/report_place.tcl \
	    RUN_LOG_NAME_STEM=$${stage}_timing > /dev/null || exit 1; \
	  grep -A4 '^=== summary' $(LOGS)/$${stage}_timing.log; \
	done
	$(call place_checks,3_place)

# Global route of the legal placement, for its overflow and congestion map
congestion: place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/congestion.tcl RUN_LOG_NAME_STEM=3_congestion $(OPENROAD_GUI) > /dev/null
	grep -A10 'Final congestion report' $(LOGS)/3_congestion.log

images: place
	STIM_IMAGE_STAGE=3_place $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/images.tcl RUN_LOG_NAME_STEM=3_images \
	  $(OPENROAD_GUI) > /dev/null

images-final: finish
	STIM_IMAGE_STAGE=6_final $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/images.tcl RUN_LOG_NAME_STEM=6_images \
	  $(OPENROAD_GUI) > /dev/null

# -----------------------------------------------------------------------------
# Clock tree, routing and the final database
# -----------------------------------------------------------------------------

cts: place
	$(ORFS) cts
	grep -E '^(worst slack|tns)' $(LOGS)/4_1_cts.log | tail -3

grt: cts
	$(ORFS) grt
	grep -A10 'Final congestion report' $(LOGS)/5_1_grt.log | tail -11

# The routed-layout repair runs with STIM_ROUTED_REPAIR=1, the default. On
# third-pass-e's routed database its single round of sizing kept routing, DRC
# and LVS clean but left setup 0.12 ns worse and four antenna nets (third-pass-g
# against -f). On seventh-pass-d's routed database, with its extraction, the
# sizing rounds, net splits and the reroute of the SRAM outputs took the slew
# and capacitance misses from 1,372 pins to 518 and the worst setup slack from
# -0.23 to -0.16 ns in the func mode at ss, and left one antenna pin after one
# round of diodes. Its first and second rounds (eco.tcl), its third round
# (eco_third.tcl), its fourth (eco_fourth.tcl) and its fifth (eco_fifth.tcl)
# run in sessions of their own, each writing its database, and then the
# filler cells (fill.tcl); a stage runs again when its input database is
# newer than its result. The flow's own route target then only copies the
# result to 5_route.odb.
STIM_ROUTED_REPAIR ?= 1
FILL_INPUT = $(if $(filter 1,$(STIM_ROUTED_REPAIR)),5_2_eco_fifth.odb,5_2_route.odb)

$(RESULTS)/5_2_eco_second.odb: $(RESULTS)/5_2_route.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco > /dev/null
	test -f $@

$(RESULTS)/5_2_eco_third.odb: $(RESULTS)/5_2_eco_second.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_third.tcl RUN_LOG_NAME_STEM=5_2_eco_third > /dev/null
	test -f $@

$(RESULTS)/5_2_eco.odb: $(RESULTS)/5_2_eco_third.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_fourth.tcl RUN_LOG_NAME_STEM=5_2_eco_fourth > /dev/null
	test -f $@

$(RESULTS)/5_2_eco_fifth.odb: $(RESULTS)/5_2_eco.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_fifth.tcl RUN_LOG_NAME_STEM=5_2_eco_fifth > /dev/null
	test -f $@

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/$(FILL_INPUT)
	STIM_FILL_INPUT=$(FILL_INPUT) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/fill.tcl \
	  RUN_LOG_NAME_STEM=5_3_fillcell > /dev/null

route: grt
	$(ORFS) $(RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory $(RESULTS)/5_3_fillcell.odb
	$(ORFS) route

finish: route
	$(ORFS) finish

# -----------------------------------------------------------------------------
# Sign-off: the command, then the own checks of the final layout
# -----------------------------------------------------------------------------

OWN_CHECKS = check-cells-final check-hold-share check-utilization check-clock-slew \
             check-scan-shift check-reset-x \
             check-layout-selftest check-scan-shift-selftest check-reset-x-selftest \
             check-views-selftest formal-offset formal-catch

# Every own check runs even after a failure, so that one run shows every miss.
# SIGNOFF_FLAGS = --record renews runs/signoff.csv after a change that moves
# the figures.
SIGNOFF_FLAGS ?=

signoff: finish
	status=0; \
	signoff run signoff/stim.toml -j $(NUM_CORES) --out build/signoff/stim $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# -----------------------------------------------------------------------------
# CI: synthesis to global placement, with its checks
# -----------------------------------------------------------------------------

ci-place: floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call place_checks,3_3_place_gp,--global-placement)

# -----------------------------------------------------------------------------
# Self-tests of the project's own checks
# -----------------------------------------------------------------------------

check-cells-selftest: $(CELLS)/approved.txt
	! $(PYTHON) scripts/cell_report.py tests/cases/banned_cells.v --approved $(CELLS)/approved.txt \
	  > $(CELLS)/selftest.txt
	for cell in and4_1 a2111oi_0 mux4_1 dlygate4sd3_1 buf_16 o41ai_1; do \
	  test $$(grep -c "^FAIL.*__$$cell " $(CELLS)/selftest.txt) -eq 1 || exit 1; done
	! $(PYTHON) scripts/approved_cells.py tests/cases/mislabeled_cells.lib \
	  --dont-use /dev/null --approved /dev/null 2> $(CELLS)/selftest_lib.txt
	grep -q 'a21o_1.*does not match' $(CELLS)/selftest_lib.txt
	grep -q 'wideand_1.*unexpected name' $(CELLS)/selftest_lib.txt
	@echo "check-cells-selftest: the checks failed on every planted fault"

check-floorplan-selftest:
	! $(PYTHON) scripts/check_floorplan.py --config tests/cases/wrong_config.mk --build $(BUILD) \
	  --stage 3_place > $(BUILD)/check_floorplan_selftest.txt
	for fault in 'MAX_ROUTING_LAYER is not met4' 'SCAN_CHAINS is not 8' 'MACRO_PLACE_HALO' \
	             'CORNERS is not slow and fast' 'CORE_UTILIZATION overrides' 'DONT_USE_CELLS is not set'; do \
	  grep -q "^FAIL $$fault" $(BUILD)/check_floorplan_selftest.txt || exit 1; done
	@echo "check-floorplan-selftest: the check failed on the wrong settings"

check-constraints-selftest: floorplan
	STIM_CHECK_ODB=2_floorplan.odb STIM_CHECK_SDC=$(ROOT)/tests/cases/unmatched_names.sdc \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=selftest_checks > /dev/null
	! $(PYTHON) scripts/check_log.py $(LOGS)/selftest_checks.log > $(BUILD)/check_log_selftest.txt
	grep -q "instance 'u_no_such_unit.\*' not found" $(BUILD)/check_log_selftest.txt
	grep -q "port 'no_such_port' not found" $(BUILD)/check_log_selftest.txt
	grep -q "unconstrained endpoints" $(BUILD)/check_log_selftest.txt
	@echo "check-constraints-selftest: the check failed on the unmatched names"

selftest: check-cells-selftest check-floorplan-selftest check-constraints-selftest

# -----------------------------------------------------------------------------
# Project tests: the model, the vectors against their generator, the own checks
# -----------------------------------------------------------------------------

VECTORS = $(ROOT)/build/vectors

test: check-cells-selftest
	rm -rf $(VECTORS)
	mkdir -p $(VECTORS)
	cp tests/cases/*.scn $(VECTORS)/
	$(PYTHON) model/gen_vectors.py $(VECTORS)/*.scn > /dev/null
	for exp in tests/cases/*.exp; do \
	  cmp -s $$exp $(VECTORS)/$$(basename $$exp) || { echo "stale vectors: $$exp"; exit 1; }; done
	$(PYTHON) -m pytest -q model/

clean:
	rm -rf $(BUILD)

-include mk/*.mk
