# =============================================================================
# gatesim.mk
# Scan shift and reset simulations of the final netlist
# =============================================================================

NETLIST ?= $(RESULTS)/6_final.v
CHAINS  ?= $(BUILD)/scan/chains.txt
GATESIM  = $(ROOT)/build/gatesim

GATESIM_MODELS = --pdk-root $(PDK_ROOT) --sram-models $(ROOT)/tb/sram_macro_stubs.v

.PHONY: check-scan-shift check-reset-x check-scan-shift-selftest check-reset-x-selftest

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check-scan-shift:
	mkdir -p $(GATESIM)/scan_shift
	$(PYTHON) scripts/scan_shift_check.py --netlist $(NETLIST) --chains $(CHAINS) \
	  --work $(GATESIM)/scan_shift $(GATESIM_MODELS) | tee $(GATESIM)/scan_shift/report.txt

check-reset-x:
	mkdir -p $(GATESIM)/reset_x
	$(PYTHON) scripts/reset_x_check.py --netlist $(NETLIST) \
	  --work $(GATESIM)/reset_x $(GATESIM_MODELS) | tee $(GATESIM)/reset_x/report.txt

# -----------------------------------------------------------------------------
# Self-tests on faulty copies of the netlist
# -----------------------------------------------------------------------------

GATESIM_SELFTEST = $(GATESIM)/selftest

check-scan-shift-selftest:
	mkdir -p $(GATESIM_SELFTEST)/scan_shift
	$(PYTHON) scripts/break_netlist.py scan --netlist $(NETLIST) --chains $(CHAINS) \
	  --out $(GATESIM_SELFTEST)/scan_broken.v
	! $(PYTHON) scripts/scan_shift_check.py --netlist $(GATESIM_SELFTEST)/scan_broken.v --chains $(CHAINS) \
	  --work $(GATESIM_SELFTEST)/scan_shift $(GATESIM_MODELS) > $(GATESIM_SELFTEST)/scan_shift/report.txt
	grep -E '^FAIL chain 1: length [0-9]+ shifts, the chain report gives' $(GATESIM_SELFTEST)/scan_shift/report.txt
	grep -E '^FAIL chain 5: data wrong' $(GATESIM_SELFTEST)/scan_shift/report.txt
	test $$(grep -c '^FAIL chain' $(GATESIM_SELFTEST)/scan_shift/report.txt) -eq 2
	test $$(grep -c '^PASS chain [0-7]:' $(GATESIM_SELFTEST)/scan_shift/report.txt) -eq 6
	@echo "check-scan-shift-selftest: the check failed on the skipped flop and the stuck scan input"

check-reset-x-selftest:
	mkdir -p $(GATESIM_SELFTEST)/reset_x
	$(PYTHON) scripts/break_netlist.py reset --netlist $(NETLIST) --out $(GATESIM_SELFTEST)/reset_broken.v
	! $(PYTHON) scripts/reset_x_check.py --netlist $(GATESIM_SELFTEST)/reset_broken.v \
	  --work $(GATESIM_SELFTEST)/reset_x $(GATESIM_MODELS) > $(GATESIM_SELFTEST)/reset_x/report.txt
	grep -E '^FAIL pat_last: unknown or floating' $(GATESIM_SELFTEST)/reset_x/report.txt
	grep -E '^FAIL row_tready: unknown or floating .* 1 Z$$' $(GATESIM_SELFTEST)/reset_x/report.txt
	test $$(grep -c '^FAIL' $(GATESIM_SELFTEST)/reset_x/report.txt) -eq 2
	@echo "check-reset-x-selftest: the check failed on the unreset flop and the open output"
