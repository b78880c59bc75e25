# MUTANTS OF THE REISSUE MARK AND THE REVISION
# Each mutant of tests/mark/mark_mutants.py goes into a copy of rtl/ and tb/,
# and the bench must fail at least one of the runs below there. A mutant whose
# bench does not build counts as a failure of this check, not as caught.
# mark_lookup_only (the mark from the lookup alone) is not listed: a descriptor
# that holds its slot in decode is dropped when a DONE frees it, so the lookup
# finds the slot whenever decode_allocated is set and the mutant equals the
# design. tb/mark_checks.sv checks that in every run of make window-check.
MARK_BUILD := build/verify/mark
MARK_MUTANTS ?= mark_stuck_0 mark_stuck_1 revision_0
MARK_RUNS := test=workload test=faults test=freed_reissue test=random,seed=1 test=random,seed=2 test=random,seed=3

.PHONY: mark-mutants mark-mutants-self-test

mark-mutants:
	@survivors=""; \
	for mutant in $(MARK_MUTANTS); do \
	  folder=$(MARK_BUILD)/$$mutant; copy=$$folder/src; log=$$folder/bench.log; \
	  python3 tests/mark/mark_mutants.py . $$copy $$mutant || exit 1; \
	  $(MAKE) --no-print-directory tb-run TB_BUILD=$$folder/tb TB_FILES="$(addprefix $$copy/,$(TB_FILES))" \
	    TB_INCLUDE=$$copy/$(TB_INCLUDE) TB_DESIGN_FILES="$(patsubst rtl/%,$$copy/rtl/%,$(patsubst tb/%,$$copy/tb/%,$(TB_DESIGN_FILES)))" \
	    TB_RUNS="$(MARK_RUNS)" > $$log 2>&1; \
	  status=$$?; \
	  if [ ! -x $$folder/tb/obj/$(TB_TOP) ]; then tail -5 $$log; echo "mark-mutants: the bench of $$mutant did not build"; exit 1; fi; \
	  failed=$$(grep -c '^FAIL test=' $$log); \
	  if [ $$status -ne 0 ] && [ $$failed -gt 0 ]; then \
	    echo "caught $$mutant: $$failed of $(words $(MARK_RUNS)) runs failed, first: $$(grep -m 1 -e 'BENCH FAIL' $$log | cut -c1-160)"; \
	  else echo "SURVIVED $$mutant: every run passed"; survivors="$$survivors $$mutant"; fi; \
	done; \
	if [ -n "$$survivors" ]; then echo "mark-mutants: survivors:$$survivors"; exit 1; fi; \
	echo "mark-mutants: every mutant of the mark and the revision was caught"

# The comment-only mutant passes the bench, so the check must fail on it.
mark-mutants-self-test:
	mkdir -p $(MARK_BUILD)
	! $(MAKE) --no-print-directory mark-mutants MARK_MUTANTS=comment_only > $(MARK_BUILD)/self_test.log 2>&1
	grep -q '^SURVIVED comment_only' $(MARK_BUILD)/self_test.log
	@echo "mark-mutants-self-test: the check failed on a comment-only mutant"
