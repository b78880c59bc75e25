NUM_LANES ?= 2
SIGNOFF_CONFIG := signoff/urmia_cse.toml
SIGNOFF_THREADS ?= 8
SIGNOFF_ARGS ?=
SIM_VERILATOR ?= verilator --binary --timing -Wno-fatal

include flow/flow.mk
include tools/sim.mk
include tb/tb.mk
include tests/coverage/coverage.mk
include tests/four_state/four_state.mk
include tests/formal/formal.mk
include tests/scan/scan.mk
include scripts/targets/targets.mk
include scripts/power/power.mk
include scripts/views/views.mk
include tests/mark/mark.mk

.PHONY: all model lint bench four-state latency signoff-ci early check-floorplan ci signoff self-test equiv-final

all: place

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model

# RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module urmia_cse $(shell jq -r '.files[]' design.json) rtl/macros/*.sv tb/cells/*.sv

bench: tb-run

four-state: tb-four-state

# LATENCY BOUNDS
# LATENCY_SOURCE names a tree laid out as this one, such as the ECO's patched
# copy, whose design description lists the RTL files to measure. Both paths
# are relative to the project's root.
LATENCY_SOURCE ?= .
LATENCY_BUILD ?= build/latency

$(LATENCY_BUILD)/files.f: $(LATENCY_SOURCE)/design.json tests/latency/latency_tb.sv
	mkdir -p $(LATENCY_BUILD)
	printf '%s\n' $(addprefix $(LATENCY_SOURCE)/,$(shell jq -r '.files[]' $(LATENCY_SOURCE)/design.json)) \
	  $(LATENCY_SOURCE)/rtl/macros/*.sv $(LATENCY_SOURCE)/tb/cells/*.sv tests/latency/latency_tb.sv > $@

latency: $(LATENCY_BUILD)/files.f
	$(SIM_FOUR_STATE) -f $< --top latency_tb --seed 1 > $(LATENCY_BUILD)/latency.log 2>&1; \
	  status=$$?; grep "^LATENCY" $(LATENCY_BUILD)/latency.log; \
	  [ $$status -eq 0 ] && grep -q "^LATENCY PASS" $(LATENCY_BUILD)/latency.log

# SIGN-OFF GROUPS RUN ON EVERY LANDING
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out build/signoff/ci

early: $(FLOW_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $< --out build/signoff/early

check-floorplan: $(FLOW_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py $< --config flow/config.mk

# OWN CHECKS ON BAD INPUTS
# Each of the project's own checks must fail here: a tightened latency bound, a
# placed design with one prefetch macro turned upside down, and scan chains that
# are cut, crossed or out of order.
self-test: build/latency/files.f $(FLOW_RESULTS)/3_place.def
	! $(SIM_FOUR_STATE) -f build/latency/files.f --top latency_tb --seed 1 +write_bound=4 > build/latency/bad.log 2>&1
	grep -q "^LATENCY FAIL" build/latency/bad.log
	sed -e '0,/fakeram_256x128 + FIXED ( \([0-9]*\) \([0-9]*\) ) [A-Z]*/s//fakeram_256x128 + FIXED ( \1 \2 ) S/' \
	  $(FLOW_RESULTS)/3_place.def > build/latency/bad_place.def
	! python3 scripts/check_floorplan.py build/latency/bad_place.def --config flow/config.mk > build/latency/bad_place.log
	grep -q "FAIL macro orientations" build/latency/bad_place.log
	$(MAKE) --no-print-directory scan-flush-self-test
	$(MAKE) --no-print-directory targets-self-test
	$(MAKE) --no-print-directory coverage-self-test
	$(MAKE) --no-print-directory four-state-reset-self-test
	$(MAKE) --no-print-directory restart-select-proof-self-test
	$(MAKE) --no-print-directory window-check-self-test
	$(MAKE) --no-print-directory views-self-test
	$(MAKE) --no-print-directory power-self-test
	@echo "self-test: every check failed on its bad inputs as it must"

# ROUTED NETLIST
equiv-final: final
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=6_final

# CONTINUOUS INTEGRATION
# Fourteen steps, one make call each, so that the checks after the flow find
# the final database. The flow runs at full size through detailed routing to
# GDS.
CI_STEPS = signoff-ci latency coverage four-state-reset restart-select-proof window-check final equiv-final early \
	check-floorplan scan-flush targets clock-report self-test

ci:
	for step in $(CI_STEPS); do \
		$(MAKE) --no-print-directory $$step || { echo "ci: step $$step failed"; exit 1; }; \
	done

# FULL SIGN-OFF (outside CI)
# Every result is rebuilt to GDS, then each own check and the whole sign-off run
# in turn. A miss is only noted on the way, so one miss hides no other, and the
# recipe fails at the end with the list. The sign-off counts only when its last
# line is SIGNOFF PASS. SIGNOFF_ARGS=--release holds it to the release bars.
SIGNOFF_OWN_CHECKS = equiv-final latency four-state-reset restart-select-proof window-check coverage scan-flush \
	scan-flush-timed targets clock-report power-sources views-check mark-mutants
SIGNOFF_LOG = build/signoff/urmia_cse.log

signoff: final
	@failed=""; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	mkdir -p build/signoff; \
	echo "signoff: $(SIGNOFF_CONFIG), log $(SIGNOFF_LOG)"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/urmia_cse > $(SIGNOFF_LOG) 2>&1; \
	status=$$?; grep -E '^(FAIL|ERROR|OPEN) |^SIGNOFF ' $(SIGNOFF_LOG); \
	[ $$status -eq 0 ] && tail -1 $(SIGNOFF_LOG) | grep -q '^SIGNOFF PASS ' || failed="$$failed sign-off"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every own check passed, and the configuration signed off"
