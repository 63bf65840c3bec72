# =============================================================================
# formal.mk
# Equivalence proofs of the mutant and the revised scheduler
# =============================================================================

.PHONY: formal-offset formal-catch

FORMAL = $(ROOT)/build/formal

# The survivor (rtl/conflict_resolver.sv line 230, s2_valid stuck at 1) must be
# proved from a reset and from zeros, and the stuck-at-0 control must fail. A
# proof that runs out of time ends as TIMEOUT with a nonzero status.
formal-offset:
	rm -rf $(FORMAL)
	mkdir -p $(FORMAL)
	for value in 0 1; do \
	  $(PYTHON) formal/mutant_copy.py rtl/conflict_resolver.sv --line 230 --find 's2_valid && s2_first' \
	    --replace "1'b$$value && s2_first" --module conflict_resolver_mutant \
	    --out $(FORMAL)/conflict_resolver_stuck_$$value.sv || exit 1; \
	done
	for task in survivor zero_start; do \
	  sby -f -d $(FORMAL)/$$task formal/offset_load.sby $$task > $(FORMAL)/$$task.log \
	    || { grep -v 'engine_0: *[0-9]* :' $(FORMAL)/$$task.log | tail -n 5; exit 1; }; \
	  grep -E 'summary: Elapsed clock|DONE' $(FORMAL)/$$task.log; \
	done
	status=0; sby -f -d $(FORMAL)/control formal/offset_load.sby control > $(FORMAL)/control.log || status=$$?; \
	grep -E 'failed assertion|DONE' $(FORMAL)/control.log; \
	test $$status -eq 2 && grep -q 'failed assertion offset_miter' $(FORMAL)/control.log
	@echo "formal-offset: the survivor is proved equal, and the control mutant failed"

# The catch scheduler was restructured for timing after the RTL freeze. Its
# frozen revision, read from the repository's history, must equal the current
# one on every output, and a copy with one operator changed must fail.
CATCH_FROZEN = 6dad980
FORMAL_CATCH = $(ROOT)/build/formal_catch

formal-catch:
	rm -rf $(FORMAL_CATCH)
	mkdir -p $(FORMAL_CATCH)
	git show $(CATCH_FROZEN):rtl/catch_scheduler.sv \
	  | sed 's/^module catch_scheduler /module catch_scheduler_before /' > $(FORMAL_CATCH)/catch_scheduler_before.sv
	grep -q '^module catch_scheduler_before ' $(FORMAL_CATCH)/catch_scheduler_before.sv
	$(PYTHON) formal/mutant_copy.py rtl/catch_scheduler.sv --line 139 --find "- {1'b0, drop_period}" \
	  --replace "+ {1'b0, drop_period}" --module catch_scheduler --out $(FORMAL_CATCH)/catch_scheduler_broken.sv
	sby -f -d $(FORMAL_CATCH)/equal formal/catch_equal.sby equal > $(FORMAL_CATCH)/equal.log \
	  || { tail -n 5 $(FORMAL_CATCH)/equal.log; exit 1; }
	grep -E 'summary: Elapsed clock|DONE' $(FORMAL_CATCH)/equal.log
	status=0; sby -f -d $(FORMAL_CATCH)/control formal/catch_equal.sby control > $(FORMAL_CATCH)/control.log || status=$$?; \
	grep -E 'failed assertion|DONE' $(FORMAL_CATCH)/control.log; \
	test $$status -eq 2 && grep -q 'failed assertion catch_miter' $(FORMAL_CATCH)/control.log
	@echo "formal-catch: the scheduler equals its frozen revision, and the broken copy failed"
