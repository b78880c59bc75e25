include tools/verify.mk

FOUR_STATE_BUILD := build/verify/four_state
FOUR_STATE_BENCH := tests/four_state/reset_check_tb.sv
FOUR_STATE_DESIGN := $(shell jq -r '.files[]' design.json) $(wildcard rtl/macros/*.sv) $(wildcard tb/cells/*.sv)

.PHONY: four-state-reset four-state-reset-self-test

# RESET CHECK FROM UNKNOWN STATE
$(FOUR_STATE_BUILD)/files.f: design.json $(FOUR_STATE_BENCH)
	mkdir -p $(FOUR_STATE_BUILD)
	printf '%s\n' $(FOUR_STATE_DESIGN) $(FOUR_STATE_BENCH) > $@

four-state-reset: $(FOUR_STATE_BUILD)/files.f
	$(SIM_FOUR_STATE) -f $< --top reset_check_tb $(RESET_CHECK_FLAGS) > $(FOUR_STATE_BUILD)/reset.log 2>&1; \
	  status=$$?; grep "FOUR-STATE" $(FOUR_STATE_BUILD)/reset.log; \
	  [ $$status -eq 0 ] && grep -q "^FOUR-STATE PASS" $(FOUR_STATE_BUILD)/reset.log

# BAD INPUTS
# A copy of the fetch unit whose AR valid register has lost its reset, and an
# unknown value put on axi_arvalid by the bench itself. Both must fail.
four-state-reset-self-test: $(FOUR_STATE_BUILD)/files.f
	mkdir -p $(FOUR_STATE_BUILD)/bad
	sed -e '/if (core_reset) begin/{n;/ar_main_valid <= 1.b0;/d;}' rtl/cse_fetch.sv > $(FOUR_STATE_BUILD)/bad/cse_fetch.sv
	! cmp -s rtl/cse_fetch.sv $(FOUR_STATE_BUILD)/bad/cse_fetch.sv
	sed -e 's#^rtl/cse_fetch.sv$$#$(FOUR_STATE_BUILD)/bad/cse_fetch.sv#' $< > $(FOUR_STATE_BUILD)/bad/files.f
	grep -q "bad/cse_fetch.sv" $(FOUR_STATE_BUILD)/bad/files.f
	! $(SIM_FOUR_STATE) -f $(FOUR_STATE_BUILD)/bad/files.f --top reset_check_tb $(RESET_CHECK_FLAGS) \
	  > $(FOUR_STATE_BUILD)/bad/no_reset.log 2>&1
	grep -q "^FOUR-STATE FAIL" $(FOUR_STATE_BUILD)/bad/no_reset.log
	! $(SIM_FOUR_STATE) -f $< --top reset_check_tb $(RESET_CHECK_FLAGS) +inject_unknown=1 \
	  > $(FOUR_STATE_BUILD)/bad/injected.log 2>&1
	grep -q "^FOUR-STATE FAIL" $(FOUR_STATE_BUILD)/bad/injected.log
	@echo "four-state-reset-self-test: the check failed on both bad inputs as it must"
