include tools/verify.mk

FOUR_STATE_BUILD := build/verify/four_state
FOUR_STATE_BENCH := tests/four_state/reset_check_tb.sv
FOUR_STATE_DESIGN := $(shell jq -r '.files[]' design.json) $(wildcard rtl/macros/*.sv) $(wildcard tb/cells/*.sv)

.PHONY: four-state-reset four-state-reset-self-test

# RUN OVER THE SEEDS
# Arguments: file list, log prefix, extra plusargs. Every seed runs before the
# verdict, and the call fails unless each seed passed with a clean exit.
define four_state_seeds
( failed=0; \
  runs=0; \
  for seed in $(RESET_CHECK_SEEDS); do \
    log=$(2)_seed$$seed.log; \
    start=$$(date +%s%N); \
    $(SIM_FOUR_STATE) -f $(1) --top reset_check_tb $(RESET_CHECK_FLAGS) $(call reset_check_seed,$$seed) $(3) \
      > $$log 2>&1; \
    status=$$?; \
    seconds=$$(awk -v ns=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }'); \
    result=$$(grep "^FOUR-STATE" $$log | tail -n 1); \
    echo "seed $$seed: $${result:-FOUR-STATE FAIL: no result line} (exit $$status, $$seconds s)"; \
    runs=$$((runs + 1)); \
    if [ $$status -ne 0 ] || ! grep -q "^FOUR-STATE PASS" $$log; then \
      failed=$$((failed + 1)); \
      grep -m 1 -o "FOUR-STATE FAIL at .*" $$log | sed -e 's/^/  first: /'; \
    fi; \
  done; \
  echo "FOUR-STATE SUMMARY: $$((runs - failed)) of $$runs seeds passed"; \
  [ $$runs -gt 0 ] && [ $$failed -eq 0 ] )
endef

# RESET CHECK FROM UNKNOWN STATE
$(FOUR_STATE_BUILD)/files.f: design.json $(FOUR_STATE_BENCH)
	mkdir -p $(FOUR_STATE_BUILD)
	printf '%s\n' $(FOUR_STATE_DESIGN) $(FOUR_STATE_BENCH) > $@

four-state-reset: $(FOUR_STATE_BUILD)/files.f
	@$(call four_state_seeds,$<,$(FOUR_STATE_BUILD)/reset)

# BAD INPUTS
# A copy of the fetch unit whose AR valid register has lost its reset, and an
# unknown value put on axi_arvalid by the bench itself. Both must fail at
# every seed.
four-state-reset-self-test: $(FOUR_STATE_BUILD)/files.f
	[ $(words $(RESET_CHECK_SEEDS)) -gt 0 ]
	mkdir -p $(FOUR_STATE_BUILD)/bad
	sed -e '/if (core_reset) begin/{n;/ar_main_valid <= 1.b0;/d;}' rtl/cse_fetch.sv > $(FOUR_STATE_BUILD)/bad/cse_fetch.sv
	! cmp -s rtl/cse_fetch.sv $(FOUR_STATE_BUILD)/bad/cse_fetch.sv
	sed -e 's#^rtl/cse_fetch.sv$$#$(FOUR_STATE_BUILD)/bad/cse_fetch.sv#' $< > $(FOUR_STATE_BUILD)/bad/files.f
	grep -q "bad/cse_fetch.sv" $(FOUR_STATE_BUILD)/bad/files.f
	@! $(call four_state_seeds,$(FOUR_STATE_BUILD)/bad/files.f,$(FOUR_STATE_BUILD)/bad/no_reset) \
	  > $(FOUR_STATE_BUILD)/bad/no_reset.txt
	cat $(FOUR_STATE_BUILD)/bad/no_reset.txt
	grep -q "SUMMARY: 0 of $(words $(RESET_CHECK_SEEDS)) seeds passed" $(FOUR_STATE_BUILD)/bad/no_reset.txt
	@! $(call four_state_seeds,$<,$(FOUR_STATE_BUILD)/bad/injected,+inject_unknown=1) \
	  > $(FOUR_STATE_BUILD)/bad/injected.txt
	cat $(FOUR_STATE_BUILD)/bad/injected.txt
	grep -q "SUMMARY: 0 of $(words $(RESET_CHECK_SEEDS)) seeds passed" $(FOUR_STATE_BUILD)/bad/injected.txt
	@echo "four-state-reset-self-test: the check failed on both bad inputs at every seed as it must"
