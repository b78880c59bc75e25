FORMAL_BUILD := build/verify/formal
RESTART_SELECT_JOB := tests/formal/restart_select.sby
RESTART_SELECT_MUTANTS := reversed_age short_look_back swapped_upper

.PHONY: restart-select-proof restart-select-proof-self-test

# RESTART SELECT AGAINST THE REFERENCE
# Induction runs in z3, because yices had no answer on its step after 7
# minutes. The job exits non-zero on a failure, an undecided result, a timeout
# or an error, and the log must also end in PASS.
restart-select-proof:
	mkdir -p $(FORMAL_BUILD)
	@start=$$(date +%s); \
	RESTART_SELECT_SOURCE=rtl/cse_restart_select.sv \
	  sby -f -d $(FORMAL_BUILD)/restart_select $(RESTART_SELECT_JOB) > $(FORMAL_BUILD)/restart_select.log 2>&1; \
	status=$$?; \
	grep "DONE" $(FORMAL_BUILD)/restart_select.log; \
	echo "restart-select-proof: exit $$status, $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -q "DONE (PASS, rc=0)" $(FORMAL_BUILD)/restart_select.log

# PATCHED COPIES
# The look-back turned into a look-ahead picks the newest index, a look-back of
# one position misses the oldest behind a gap, and the swapped upper bits pick
# the wrong half of the window. Each must end in FAIL with a counterexample, not
# in an error or an undecided result.
$(FORMAL_BUILD)/reversed_age/cse_restart_select.sv: rtl/cse_restart_select.sv
	mkdir -p $(dir $@)
	sed -e 's/present\[(value - back + POSITIONS) % POSITIONS\]/present[(value + back) % POSITIONS]/' $< > $@
	! cmp -s $< $@

$(FORMAL_BUILD)/short_look_back/cse_restart_select.sv: rtl/cse_restart_select.sv
	mkdir -p $(dir $@)
	sed -e 's/for (int back = 1; back <= WINDOW; back++)/for (int back = 1; back <= 1; back++)/' $< > $@
	! cmp -s $< $@

$(FORMAL_BUILD)/swapped_upper/cse_restart_select.sv: rtl/cse_restart_select.sv
	mkdir -p $(dir $@)
	sed -e 's/first_value\[3\] ? upper_high : upper_low/first_value[3] ? upper_low : upper_high/' $< > $@
	! cmp -s $< $@

restart-select-proof-self-test: $(foreach mutant,$(RESTART_SELECT_MUTANTS),$(FORMAL_BUILD)/$(mutant)/cse_restart_select.sv)
	@for mutant in $(RESTART_SELECT_MUTANTS); do \
	  start=$$(date +%s); \
	  log=$(FORMAL_BUILD)/$$mutant/proof.log; \
	  RESTART_SELECT_SOURCE=$(FORMAL_BUILD)/$$mutant/cse_restart_select.sv \
	    sby -f -d $(FORMAL_BUILD)/$$mutant/job $(RESTART_SELECT_JOB) > $$log 2>&1; \
	  status=$$?; \
	  echo "$$mutant: $$(grep -o 'DONE (.*)' $$log | tail -n 1), $$(( $$(date +%s) - start )) s"; \
	  grep "failed assertion" $$log | sed -e 's/.*summary: */  /'; \
	  [ $$status -eq 2 ] && grep -q "DONE (FAIL, rc=2)" $$log \
	    || { echo "restart-select-proof-self-test: $$mutant did not fail the proof"; exit 1; }; \
	done
	@echo "restart-select-proof-self-test: the proof failed on every patched copy as it must"
