include tools/verify.mk

COVERAGE_BUILD := build/verify/coverage
COVERAGE_RUNS ?= $(TB_RUNS)
COVERAGE_BAR ?= 90
COVERAGE_EXCLUSIONS := tests/coverage/exclusions.txt
COVERAGE_REPORT = python3 tests/coverage/coverage_report.py

.PHONY: coverage coverage-self-test

# INSTRUMENTED BENCH
$(COVERAGE_BUILD)/obj/$(TB_TOP): $(TB_FILES) $(wildcard tb/*.svh) $(TB_DESIGN_FILES)
	mkdir -p $(COVERAGE_BUILD)
	$(SIM_VERILATOR) $(COVERAGE_SIM_FLAGS) -j $(COVERAGE_THREADS) --top-module $(TB_TOP) -I$(TB_INCLUDE) \
	  $(TB_DESIGN_FILES) $(TB_FILES) --Mdir $(COVERAGE_BUILD)/obj -o $(TB_TOP) > $(COVERAGE_BUILD)/build.log 2>&1 \
	  || (tail -40 $(COVERAGE_BUILD)/build.log; exit 1)

# RUNS
# Every run must pass, or its points are not counted and the target fails. Runs go
# side by side, as many as the threads allow.
$(COVERAGE_BUILD)/merged.dat: $(COVERAGE_BUILD)/obj/$(TB_TOP)
	rm -rf $(COVERAGE_BUILD)/runs
	mkdir -p $(COVERAGE_BUILD)/runs
	printf '%s\n' $(COVERAGE_RUNS) | xargs -P $(COVERAGE_THREADS) -I RUN sh -c \
	  'log=$(COVERAGE_BUILD)/runs/RUN.log; \
	   $< +$$(echo RUN | sed "s/,/ +/g") +period_ns=$(TB_PERIOD_NS) \
	     $(COVERAGE_FILE_ARG)$(COVERAGE_BUILD)/runs/RUN.dat > $$log 2>&1; \
	   if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" $$log; \
	   then echo "pass RUN"; else echo "FAIL RUN"; rm -f $(COVERAGE_BUILD)/runs/RUN.dat; exit 1; fi'
	[ $$(ls $(COVERAGE_BUILD)/runs/*.dat | wc -l) -eq $(words $(COVERAGE_RUNS)) ]
	$(COVERAGE_MERGE) --write $@ $(COVERAGE_BUILD)/runs/*.dat

# MERGED FIGURES
coverage: $(COVERAGE_BUILD)/merged.dat
	rm -rf $(COVERAGE_BUILD)/annotated
	$(COVERAGE_MERGE) --annotate $(COVERAGE_BUILD)/annotated --annotate-min 1 $< > $(COVERAGE_BUILD)/annotate.log
	$(COVERAGE_REPORT) $< --exclusions $(COVERAGE_EXCLUSIONS) --bar $(COVERAGE_BAR) \
	  --report $(COVERAGE_BUILD)/report.txt --uncovered $(COVERAGE_BUILD)/uncovered.txt

# BAD INPUTS
# One run alone (the first of the run list), a bar of 101% and an exclusion that
# matches nothing must each fail.
coverage-self-test: $(COVERAGE_BUILD)/merged.dat
	mkdir -p $(COVERAGE_BUILD)/bad
	$(COVERAGE_MERGE) --write $(COVERAGE_BUILD)/bad/one_run.dat "$(COVERAGE_BUILD)/runs/$(firstword $(TB_RUNS)).dat"
	! $(COVERAGE_REPORT) $(COVERAGE_BUILD)/bad/one_run.dat --exclusions $(COVERAGE_EXCLUSIONS) \
	  --bar $(COVERAGE_BAR) > $(COVERAGE_BUILD)/bad/one_run.log
	grep -q "^COVERAGE FAIL" $(COVERAGE_BUILD)/bad/one_run.log
	! $(COVERAGE_REPORT) $< --exclusions $(COVERAGE_EXCLUSIONS) --bar 101 > $(COVERAGE_BUILD)/bad/bar.log
	grep -q "^COVERAGE FAIL" $(COVERAGE_BUILD)/bad/bar.log
	cp $(COVERAGE_EXCLUSIONS) $(COVERAGE_BUILD)/bad/exclusions.txt
	printf 'rtl/cse_fetch.sv\ttext no such statement\tan entry that matches nothing\n' >> $(COVERAGE_BUILD)/bad/exclusions.txt
	! $(COVERAGE_REPORT) $< --exclusions $(COVERAGE_BUILD)/bad/exclusions.txt > $(COVERAGE_BUILD)/bad/exclusion.log
	grep -q "^COVERAGE FAIL" $(COVERAGE_BUILD)/bad/exclusion.log
	@echo "coverage-self-test: the check failed on all three bad inputs as it must"
