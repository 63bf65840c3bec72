# =============================================================================
# layout.mk
# Own checks of the routed layout, and hand-off views
# =============================================================================

.PHONY: check-cells-final check-hold-share check-utilization check-clock-slew views check-layout-selftest \
        check-views-selftest cells-report

LAYOUT_CHECKS   = $(ROOT)/build/layout_checks
HANDOFF         = $(ROOT)/build/views
LAYOUT_THREADS ?= 3

FINAL_ODB     ?= $(RESULTS)/6_final.odb
FINAL_DEF     ?= $(RESULTS)/6_final.def
FINAL_NETLIST ?= $(RESULTS)/6_final.v
FINAL_SPEF    ?= $(RESULTS)/6_final.spef
FINAL_GDS     ?= $(RESULTS)/6_final.gds
SYNTH_NETLIST ?= $(RESULTS)/1_2_yosys.v

KIT_CELLS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_LEFS    = $(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef
SRAM_LEFS   = $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lef)
SRAM_LIBS   = $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram)_TT_1p8V_25C.lib)
PLATFORM_RC = $(FLOW_HOME)/platforms/sky130hd/setRC.tcl

LAYOUT_OPENROAD = OMP_NUM_THREADS=$(LAYOUT_THREADS) $(shell command -v openroad) -no_init -no_splash \
  -threads $(LAYOUT_THREADS) -exit

# -----------------------------------------------------------------------------
# Cell list, hold buffers and utilization
# -----------------------------------------------------------------------------

LAYOUT_INPUTS = --def $(FINAL_DEF) --lef $(KIT_LEFS) $(SRAM_LEFS)
CELL_INPUTS   = $(LAYOUT_INPUTS) --netlist $(FINAL_NETLIST) --synthesized $(SYNTH_NETLIST) \
                --liberty $(CELL_LIB) --clock clk --clock pclk

check-cells-final: $(CELLS)/approved.txt
	mkdir -p $(LAYOUT_CHECKS)
	$(PYTHON) scripts/layout_report.py cells $(CELL_INPUTS) --approved $(CELLS)/approved.txt \
	  $(foreach sram,$(SRAMS),--macro $(sram)) | tee $(LAYOUT_CHECKS)/cells_final.txt

check-hold-share:
	mkdir -p $(LAYOUT_CHECKS)
	$(PYTHON) scripts/layout_report.py hold $(CELL_INPUTS) | tee $(LAYOUT_CHECKS)/hold_share.txt

check-utilization:
	mkdir -p $(LAYOUT_CHECKS)
	$(PYTHON) scripts/layout_report.py utilization $(LAYOUT_INPUTS) --synthesized $(SYNTH_NETLIST) \
	  --liberty $(CELL_LIB) | tee $(LAYOUT_CHECKS)/utilization.txt

# -----------------------------------------------------------------------------
# Clock-tree slew, one OpenROAD run for each mode and corner
# -----------------------------------------------------------------------------

# CLOCK_PARASITICS=placement estimates the wires of a placed database instead.
CLOCK_MODES      = func shift
CLOCK_CORNERS    = ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
CLOCK_PARASITICS ?= $(FINAL_SPEF)
SLEW_ODB         ?= $(FINAL_ODB)
SLEW_REPORTS     ?= $(LAYOUT_CHECKS)
SLEW_LIST        ?= 10

# Six macros, each with a clock pin on both ports
MACRO_CLOCK_PINS = 12

check-clock-slew:
	mkdir -p $(SLEW_REPORTS)
	rm -f $(SLEW_REPORTS)/clock_slew_*.rpt
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  stem=$(SLEW_REPORTS)/clock_slew_$${mode}_$$corner; \
	  STIM_SLEW_ODB=$(SLEW_ODB) STIM_SLEW_SDC=$(ROOT)/constraints/stim_$$mode.sdc \
	  STIM_SLEW_LIBS="$(KIT_CELLS)/lib/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
	  STIM_SLEW_PARASITICS=$(CLOCK_PARASITICS) STIM_SLEW_RC=$(PLATFORM_RC) \
	  STIM_SLEW_MODE=$$mode STIM_SLEW_CORNER=$$corner STIM_SLEW_REPORT=$$stem.rpt \
	    $(LAYOUT_OPENROAD) flow/clock_slew.tcl > $$stem.log 2>&1 || echo "openroad failed: $$stem.log"; \
	done; done
	$(PYTHON) scripts/layout_report.py clock-slew --reports $(SLEW_REPORTS) --corners $(CLOCK_CORNERS) \
	  $(foreach mode,$(CLOCK_MODES),--mode $(mode)=constraints/stim_$(mode).sdc) \
	  --macro-pins $(MACRO_CLOCK_PINS) --list $(SLEW_LIST) | tee $(SLEW_REPORTS)/clock_slew.txt

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

VIEW_CORNERS = $(CLOCK_CORNERS)
VIEW_MODES   = $(CLOCK_MODES)
VIEW_SDC    ?= $(ROOT)/flow/views_func.sdc
PIN_PLAN    ?= $(BUILD)/floorplan/pins.tcl
SIGNOFF_RUN ?= $(ROOT)/build/signoff/stim

# Each corner is timed with the sign-off's own extraction of that corner where
# its run left one, else with the flow's single extraction.
VIEW_EXTRACTIONS = $(foreach corner,$(VIEW_CORNERS),$(if $(wildcard $(SIGNOFF_RUN)/parasitics/$(corner).spef),$(corner)))

VIEW_FILES = stim.gds stim.lef stim.v stim_pwr.v stim.spef $(foreach corner,$(VIEW_EXTRACTIONS),stim_$(corner).spef) \
             $(foreach corner,$(VIEW_CORNERS),stim_$(corner).lib) $(foreach mode,$(VIEW_MODES),stim_$(mode).sdc)

# One OpenROAD run for each view: kind, corner, constraints and file
VIEW_RUNS = lef:-:-:stim.lef verilog:-:-:stim_pwr.v \
            $(foreach corner,$(VIEW_CORNERS),liberty:$(corner):$(VIEW_SDC):stim_$(corner).lib) \
            $(foreach mode,$(VIEW_MODES),sdc:ss_100C_1v60:$(ROOT)/constraints/stim_$(mode).sdc:stim_$(mode).sdc)

VIEW_CHECK = --def $(FINAL_DEF) --pins $(PIN_PLAN) --pdn flow/pdn.tcl --constraints constraints/stim_common.sdc \
             --odb $(FINAL_ODB) --signoff-report $(SIGNOFF_RUN)/report.json $(foreach sram,$(SRAMS),--macro $(sram))

views:
	mkdir -p $(HANDOFF) $(LAYOUT_CHECKS)
	rm -f $(addprefix $(HANDOFF)/,$(VIEW_FILES) check_views.txt) $(LAYOUT_CHECKS)/views_stim*
	-cp $(FINAL_GDS) $(HANDOFF)/stim.gds
	-cp $(FINAL_NETLIST) $(HANDOFF)/stim.v
	-cp $(FINAL_SPEF) $(HANDOFF)/stim.spef
	for corner in $(VIEW_EXTRACTIONS); do cp $(SIGNOFF_RUN)/parasitics/$$corner.spef $(HANDOFF)/stim_$$corner.spef; done
	for run in $(VIEW_RUNS); do \
	  IFS=: read kind corner constraints file <<< "$$run"; \
	  stem=$(LAYOUT_CHECKS)/views_$${file%.*}; \
	  parasitics=$(SIGNOFF_RUN)/parasitics/$$corner.spef; test -f $$parasitics || parasitics=$(FINAL_SPEF); \
	  STIM_VIEW_KIND=$$kind STIM_VIEW_ODB=$(FINAL_ODB) STIM_VIEW_SDC=$$constraints \
	  STIM_VIEW_LIBS="$(KIT_CELLS)/lib/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
	  STIM_VIEW_PARASITICS=$$parasitics STIM_VIEW_RC=$(PLATFORM_RC) STIM_VIEW_CORNER=$$corner \
	  STIM_VIEW_NAME=stim_$$corner STIM_VIEW_OUT=$(HANDOFF)/$$file STIM_VIEW_TIMING=$$stem.tsv \
	    $(LAYOUT_OPENROAD) flow/views.tcl > $$stem.log 2>&1 || echo "openroad failed: $$stem.log"; \
	done
	$(PYTHON) scripts/layout_report.py views --folder $(HANDOFF) --files $(VIEW_FILES) | tee $(LAYOUT_CHECKS)/views.txt
	$(PYTHON) scripts/check_views.py $(VIEW_CHECK) --lef $(HANDOFF)/stim.lef --gds $(HANDOFF)/stim.gds \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(HANDOFF)/stim_$(corner).lib=$(LAYOUT_CHECKS)/views_stim_$(corner).tsv) \
	  | tee $(HANDOFF)/check_views.txt

# The faults are planted in a small layout of a few pins, so the check reads the
# real grid settings and output load but no routed database.
VIEW_SELFTEST = $(LAYOUT_CHECKS)/views_selftest
VIEW_FAULTS   = --def tests/cases/views_faults.def --pins tests/cases/views_faults_pins.tcl --pdn flow/pdn.tcl \
                --constraints constraints/stim_common.sdc --gds tests/cases/views_faults.lib

check-views-selftest: $(CELLS)/approved.txt
	rm -rf $(VIEW_SELFTEST)
	mkdir -p $(VIEW_SELFTEST)

	! $(PYTHON) scripts/check_views.py $(VIEW_FAULTS) --lef tests/cases/views_faults.lef \
	  --liberty ss_100C_1v60=tests/cases/views_faults.lib=tests/cases/views_faults.tsv > $(VIEW_SELFTEST)/faults.txt
	grep -q '^FAIL signal pins: shape, layer, side and direction agree for 7 of 8' $(VIEW_SELFTEST)/faults.txt
	grep -q '^     pat_data\[0\] LEF met2 .* north, database met2 .* south' $(VIEW_SELFTEST)/faults.txt
	grep -q '^FAIL views_faults.lib: readback setup arcs .* to +250.0 ps (rb_in\[0\] rise), tolerance 20 ps' \
	  $(VIEW_SELFTEST)/faults.txt
	grep -q '^FAIL gds cannot run: tests/cases/views_faults.lib unreadable' $(VIEW_SELFTEST)/faults.txt
	test $$(grep -c '^FAIL' $(VIEW_SELFTEST)/faults.txt) -eq 3

	sed '$$d' tests/cases/views_faults.lib > $(VIEW_SELFTEST)/unterminated.lib
	grep -v '^end ' tests/cases/views_faults.tsv > $(VIEW_SELFTEST)/unfinished.tsv
	sed 's/^  CLASS BLOCK ;/&\n  PROPERTY unread ;/' tests/cases/views_faults.lef > $(VIEW_SELFTEST)/unread.lef
	! $(PYTHON) scripts/check_views.py $(VIEW_FAULTS) --lef $(VIEW_SELFTEST)/unread.lef \
	  --liberty ss_100C_1v60=$(VIEW_SELFTEST)/unterminated.lib=tests/cases/views_faults.tsv \
	  --liberty tt_025C_1v80=tests/cases/views_faults.lib=$(VIEW_SELFTEST)/unfinished.tsv > $(VIEW_SELFTEST)/unread.txt
	grep -q '^FAIL abstract cannot run: .*unread.lef:[0-9]*: unparsed line: PROPERTY unread ;' $(VIEW_SELFTEST)/unread.txt
	grep -q '^FAIL ss_100C_1v60 cannot run: .*unterminated.lib: unterminated group library' $(VIEW_SELFTEST)/unread.txt
	grep -q '^FAIL tt_025C_1v80 cannot run: .*unfinished.tsv: no end line' $(VIEW_SELFTEST)/unread.txt
	! $(PYTHON) scripts/check_views.py $(subst views_faults.def,missing.def,$(VIEW_FAULTS)) \
	  --lef tests/cases/views_faults.lef > $(VIEW_SELFTEST)/missing.txt
	grep -q '^FAIL check-views cannot run: missing file tests/cases/missing.def' $(VIEW_SELFTEST)/missing.txt

	-$(PYTHON) scripts/layout_report.py cells $(FAULT_CELLS) --approved $(CELLS)/approved.txt > $(VIEW_SELFTEST)/cells.txt
	! $(PYTHON) scripts/cell_list.py --report $(VIEW_SELFTEST)/cells.txt --database tests/cases/layout_faults.def \
	  --def tests/cases/layout_faults.def --run selftest --out $(VIEW_SELFTEST)/cell-list.rst > $(VIEW_SELFTEST)/cell_list.txt
	grep -q '3 outside the approved list' $(VIEW_SELFTEST)/cell_list.txt
	grep -q 'sky130_fd_sc_hd__dlygate4sd3_1 .*outside the approved list (fails)' $(VIEW_SELFTEST)/cell-list.rst
	sed '$$d' $(VIEW_SELFTEST)/cells.txt > $(VIEW_SELFTEST)/cells_unfinished.txt
	! $(PYTHON) scripts/cell_list.py --report $(VIEW_SELFTEST)/cells_unfinished.txt --database tests/cases/layout_faults.def \
	  --def tests/cases/layout_faults.def --run selftest --out $(VIEW_SELFTEST)/unfinished.rst > $(VIEW_SELFTEST)/cell_list_unfinished.txt
	grep -q 'no closing line' $(VIEW_SELFTEST)/cell_list_unfinished.txt
	@echo "check-views-selftest: the view check and the cell list failed on every planted fault"

# -----------------------------------------------------------------------------
# Cell list of the final netlist
# -----------------------------------------------------------------------------

# CELL_LIST_RUN names the run that built FINAL_ODB, as the run table does.
CELL_LIST     ?= runs/cell-list.rst
CELL_LIST_RUN ?=

cells-report: $(CELLS)/approved.txt
	test -n "$(CELL_LIST_RUN)" || { echo "cells-report: name the run, as in CELL_LIST_RUN=second-pass"; exit 1; }
	mkdir -p $(LAYOUT_CHECKS)
	-$(PYTHON) scripts/layout_report.py cells $(CELL_INPUTS) --approved $(CELLS)/approved.txt \
	  $(foreach sram,$(SRAMS),--macro $(sram)) > $(LAYOUT_CHECKS)/cell_list.txt
	$(PYTHON) scripts/cell_list.py --report $(LAYOUT_CHECKS)/cell_list.txt --database $(FINAL_ODB) \
	  --def $(FINAL_DEF) --run "$(CELL_LIST_RUN)" --out $(CELL_LIST)

# -----------------------------------------------------------------------------
# Self-tests: every check fails on its planted fault
# -----------------------------------------------------------------------------

# The clock fault is planted in a copy of FINAL_ODB, which must hold a clock tree.

LAYOUT_SELFTEST = $(LAYOUT_CHECKS)/selftest
FAULT_LEFS      = $(KIT_LEFS) tests/cases/layout_faults.lef
FAULT_CELLS     = --def tests/cases/layout_faults.def --lef $(FAULT_LEFS) --netlist tests/cases/layout_faults.v \
                  --synthesized tests/cases/layout_faults_synth.v --liberty $(CELL_LIB) --clock clk
FAULT_PLAN      = --def tests/cases/layout_faults.def --lef $(FAULT_LEFS) \
                  --synthesized tests/cases/layout_faults_synth.v --liberty $(CELL_LIB)

check-layout-selftest: $(CELLS)/approved.txt
	rm -rf $(LAYOUT_SELFTEST)
	mkdir -p $(LAYOUT_SELFTEST)/unfinished $(LAYOUT_SELFTEST)/views

	! $(PYTHON) scripts/layout_report.py cells $(FAULT_CELLS) --approved $(CELLS)/approved.txt \
	  > $(LAYOUT_SELFTEST)/cells.txt
	for fault in 'dlygate4sd3_1 .* outside the approved list' 'clkbuf_16 .* outside the approved list' \
	             'stim_spare_1 .* in no Liberty and not physical only' 'every netlist instance is placed' \
	             'netlist and layout agree' 'every placed cell but physical-only'; do \
	  grep -q "^FAIL .*$$fault" $(LAYOUT_SELFTEST)/cells.txt || { echo "not seen: $$fault"; exit 1; }; done
	test $$(grep -c '^FAIL' $(LAYOUT_SELFTEST)/cells.txt) -eq 6

	! $(PYTHON) scripts/layout_report.py hold $(FAULT_CELLS) > $(LAYOUT_SELFTEST)/hold.txt
	grep -q '^FAIL every inserted buffer has a known origin .*unknown delay_fix_1' $(LAYOUT_SELFTEST)/hold.txt
	grep -q '^FAIL hold buffers 3,' $(LAYOUT_SELFTEST)/hold.txt

	! $(PYTHON) scripts/layout_report.py utilization $(FAULT_PLAN) > $(LAYOUT_SELFTEST)/utilization.txt
	grep -q '^FAIL start ' $(LAYOUT_SELFTEST)/utilization.txt
	grep -q '^FAIL final ' $(LAYOUT_SELFTEST)/utilization.txt

	sed '/^END COMPONENTS/,$$d' tests/cases/layout_faults.def > $(LAYOUT_SELFTEST)/truncated.def
	! $(PYTHON) scripts/layout_report.py utilization \
	  $(subst tests/cases/layout_faults.def,$(LAYOUT_SELFTEST)/truncated.def,$(FAULT_PLAN)) \
	  > $(LAYOUT_SELFTEST)/truncated.txt
	grep -q '^FAIL utilization cannot run: .*no complete COMPONENTS section' $(LAYOUT_SELFTEST)/truncated.txt
	! $(PYTHON) scripts/layout_report.py hold $(subst layout_faults.v,missing.v,$(FAULT_CELLS)) \
	  > $(LAYOUT_SELFTEST)/missing.txt
	grep -q '^FAIL hold cannot run: missing file tests/cases/missing.v' $(LAYOUT_SELFTEST)/missing.txt

	STIM_FAULT_ODB=$(FINAL_ODB) STIM_FAULT_OUT=$(LAYOUT_SELFTEST)/weak_clock.odb \
	  $(LAYOUT_OPENROAD) tests/cases/weak_clock_driver.tcl > $(LAYOUT_SELFTEST)/weak_clock.log 2>&1
	grep '^weak clock driver' $(LAYOUT_SELFTEST)/weak_clock.log
	! $(MAKE) --no-print-directory check-clock-slew SLEW_ODB=$(LAYOUT_SELFTEST)/weak_clock.odb \
	  SLEW_REPORTS=$(LAYOUT_SELFTEST) CLOCK_MODES=func CLOCK_CORNERS=ss_100C_1v60 SLEW_LIST=100000 \
	  > $(LAYOUT_SELFTEST)/clock_slew.txt 2>&1
	grep -q '^FAIL func  ss_100C_1v60  worst ' $(LAYOUT_SELFTEST)/clock_slew.txt
	weak=$$(sed -n 's/^weak clock driver \([^ ]*\) .*/\1/p' $(LAYOUT_SELFTEST)/weak_clock.log); \
	  grep -qF " $$weak/X (buffer, sky130_fd_sc_hd__clkbuf_1)" $(LAYOUT_SELFTEST)/clock_slew.txt
	sed '$$d' $(LAYOUT_SELFTEST)/clock_slew_func_ss_100C_1v60.rpt \
	  > $(LAYOUT_SELFTEST)/unfinished/clock_slew_func_ss_100C_1v60.rpt
	! $(PYTHON) scripts/layout_report.py clock-slew --reports $(LAYOUT_SELFTEST)/unfinished --corners ss_100C_1v60 \
	  --mode func=constraints/stim_func.sdc --macro-pins $(MACRO_CLOCK_PINS) > $(LAYOUT_SELFTEST)/unfinished.txt
	grep -q '^FAIL clock-slew cannot run: .*no end line' $(LAYOUT_SELFTEST)/unfinished.txt

	$(PYTHON) tests/cases/broken_views.py $(LAYOUT_SELFTEST)/views $(VIEW_FILES)
	! $(PYTHON) scripts/layout_report.py views --folder $(LAYOUT_SELFTEST)/views --files $(VIEW_FILES) \
	  > $(LAYOUT_SELFTEST)/views.txt
	grep -q '^FAIL stim.lef missing' $(LAYOUT_SELFTEST)/views.txt
	grep -q '^FAIL stim_ff_n40C_1v95.lib empty' $(LAYOUT_SELFTEST)/views.txt
	grep -q '^FAIL stim.spef .*no \*SPEF header' $(LAYOUT_SELFTEST)/views.txt
	test $$(grep -c '^FAIL' $(LAYOUT_SELFTEST)/views.txt) -eq 3
	@echo "check-layout-selftest: every check failed on its planted fault"
