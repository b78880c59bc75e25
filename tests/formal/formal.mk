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

# SLOT WINDOW AND SLOT LOOKUP IN THE BENCH
# The proof above assumes that a queue's slots lie within 8 ring indices, and
# tb/window_checks.sv checks it on the slot table in every bench run.
# tb/mark_checks.sv checks that a descriptor leaving decode with its slot is
# still found by the lookup, which makes the reissue mark equal to the lookup's
# answer. The checkers read the RTL's hierarchy, so they stay out of the bench
# that sign-off also runs on the netlist, and a copy of the bench with them
# added is built here.
WINDOW_BUILD := build/verify/window
WINDOW_BENCH_FILES := $(filter-out tb/urmia_cse_tb.sv tb/window_checks.sv tb/mark_checks.sv,$(TB_FILES)) \
	tb/window_checks.sv tb/mark_checks.sv
WINDOW_SELF_TEST_RUN := test=single_queue
MARK_SELF_TEST_RUN := test=freed_reissue

.PHONY: window-check window-check-self-test

$(WINDOW_BUILD)/urmia_cse_tb.sv: tb/urmia_cse_tb.sv
	mkdir -p $(dir $@)
	sed -e '/^  \/\/ PORT RULES$$/i\  window_checks u_window (.clk(clk), .core_running(core_running));\n  mark_checks #(.NUM_LANES(LANES)) u_mark (.clk(clk), .core_running(core_running));\n' $< > $@
	grep -q "window_checks u_" $@
	grep -q "mark_checks .* u_mark" $@

# The slot index of every odd ring index moves by 16, which the lookup on index
# bits 3:0 does not see but which breaks the window of any queue with two
# commands in flight.
$(WINDOW_BUILD)/bad/cse_fault.sv: rtl/cse_fault.sv
	mkdir -p $(dir $@)
	sed -e 's/slot_index\[slot\] <= alloc_index\[lane\];/slot_index[slot] <= alloc_index[lane] ^ {alloc_index[lane][0], 4'"'"'b0000};/' $< > $@
	! cmp -s $< $@

# A descriptor that holds its slot in decode is no longer dropped when a DONE
# frees the slot, as before the freed-slot repair.
$(WINDOW_BUILD)/mark_bad/cse_lane.sv: rtl/cse_lane.sv
	mkdir -p $(dir $@)
	sed -e 's/| (decode_allocated & freed(report_done, report_tag, decode_tag)));/);/' $< > $@
	! cmp -s $< $@

$(WINDOW_BUILD)/good/obj/$(TB_TOP): $(WINDOW_BUILD)/urmia_cse_tb.sv $(WINDOW_BENCH_FILES) $(wildcard tb/*.svh) $(TB_DESIGN_FILES)
	mkdir -p $(dir $@)
	$(SIM_VERILATOR) -j $(TB_THREADS) --top-module $(TB_TOP) -I$(TB_INCLUDE) \
	  $(TB_DESIGN_FILES) $(WINDOW_BENCH_FILES) $< --Mdir $(dir $@) -o $(TB_TOP) > $(WINDOW_BUILD)/good/build.log 2>&1 \
	  || (tail -40 $(WINDOW_BUILD)/good/build.log; exit 1)

# The bench with the checkers and one RTL file replaced by its broken copy:
# $(1) the file, $(2) the folder of the copy.
window_broken_bench = $(SIM_VERILATOR) -j $(TB_THREADS) --top-module $(TB_TOP) -I$(TB_INCLUDE) \
	  $(subst rtl/$(1),$(WINDOW_BUILD)/$(2)/$(1),$(TB_DESIGN_FILES)) $(WINDOW_BENCH_FILES) $< \
	  --Mdir $(dir $@) -o $(TB_TOP) > $(WINDOW_BUILD)/$(2)/build.log 2>&1 \
	  || (tail -40 $(WINDOW_BUILD)/$(2)/build.log; exit 1)

$(WINDOW_BUILD)/bad/obj/$(TB_TOP): $(WINDOW_BUILD)/urmia_cse_tb.sv $(WINDOW_BUILD)/bad/cse_fault.sv $(WINDOW_BENCH_FILES) $(wildcard tb/*.svh) $(TB_DESIGN_FILES)
	mkdir -p $(dir $@)
	$(call window_broken_bench,cse_fault.sv,bad)

$(WINDOW_BUILD)/mark_bad/obj/$(TB_TOP): $(WINDOW_BUILD)/urmia_cse_tb.sv $(WINDOW_BUILD)/mark_bad/cse_lane.sv $(WINDOW_BENCH_FILES) $(wildcard tb/*.svh) $(TB_DESIGN_FILES)
	mkdir -p $(dir $@)
	$(call window_broken_bench,cse_lane.sv,mark_bad)

# Every run of the run list must pass with the checkers in place.
window-check: $(WINDOW_BUILD)/good/obj/$(TB_TOP)
	@mkdir -p $(WINDOW_BUILD)/good/logs
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(WINDOW_BUILD)/good/logs/$$run.log; \
	  $< +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" $$log; then \
	    echo "pass $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run"; grep -m 3 -e "BENCH FAIL" -e "%Error" $$log; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

window-check-self-test: $(WINDOW_BUILD)/bad/obj/$(TB_TOP) $(WINDOW_BUILD)/mark_bad/obj/$(TB_TOP)
	@mkdir -p $(WINDOW_BUILD)/bad/logs
	@log=$(WINDOW_BUILD)/bad/logs/$(WINDOW_SELF_TEST_RUN).log; \
	$< +$$(echo $(WINDOW_SELF_TEST_RUN) | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	grep -m 1 "BENCH FAIL: slots of queue" $$log \
	  || { echo "window-check-self-test: the checker did not fire on the moved slot indices"; tail -5 $$log; exit 1; }
	@log=$(WINDOW_BUILD)/mark_bad/logs/$(MARK_SELF_TEST_RUN).log; mkdir -p $(WINDOW_BUILD)/mark_bad/logs; \
	$(WINDOW_BUILD)/mark_bad/obj/$(TB_TOP) +$$(echo $(MARK_SELF_TEST_RUN) | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) \
	  +verilator+error+limit+1000 > $$log 2>&1; \
	grep -m 1 "BENCH FAIL: lane .*which the slot lookup does not find" $$log \
	  || { echo "window-check-self-test: the mark checker did not fire on the lane that keeps freed slots"; tail -5 $$log; exit 1; }
	@echo "window-check-self-test: the checkers failed the moved slot indices and the kept freed slot as they must"
