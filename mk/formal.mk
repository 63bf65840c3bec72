# =============================================================================
# formal.mk
# Proof that the resolver's offset-load mutant is equivalent
# =============================================================================

.PHONY: formal-offset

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
