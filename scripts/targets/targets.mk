TARGETS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(TARGETS_ROOT)/tools/checks.mk

TARGETS_SCRIPTS = $(TARGETS_ROOT)/scripts/targets
TARGETS_BUILD ?= $(TARGETS_ROOT)/build/checks
LATENCY_BUILD ?= build/latency
SELF_TEST_BUILD = $(TARGETS_BUILD)/self_test

# DATABASES
# The checks that judge routes take the latest stage that exists.
PLACED_DB ?= $(FLOW_RESULTS)/3_place.odb
FINAL_DB ?= $(FLOW_RESULTS)/6_final.odb
LAYOUT_DB ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/5_route.odb \
	$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/3_place.odb) $(FLOW_RESULTS)/6_final.odb)
BUS_PLAN ?= $(TARGETS_ROOT)/doc/bus_plan.rst
SLVT_BOUND_PCT = 35
SELECT_RTL_FILES = $(DESIGN_FILES) $(wildcard $(TARGETS_ROOT)/rtl/macros/*.sv) $(wildcard $(TARGETS_ROOT)/tb/cells/*.sv)

# A check passes only when it exits 0 and prints its PASS or REPORT line, so
# a tool that stops early fails here even if it printed nothing.
define check_log
status=$$?; grep -E '^(PASS|FAIL|REPORT) ' $(1); [ $$status -eq 0 ] && grep -qE '^(PASS|REPORT) $(2) ' $(1)
endef

# A bad input must end with a non-zero status and the named FAIL line.
define check_fails
status=$$?; grep -E '^(PASS|FAIL|REPORT) ' $(1); [ $$status -ne 0 ] && grep -qE '^FAIL $(2)' $(1)
endef

.PHONY: targets target-slvt target-utilisation target-latency target-restart-select \
	target-restart-timing target-bus-plan target-spine targets-self-test

targets:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k target-slvt target-utilisation target-latency \
		target-restart-select target-restart-timing target-bus-plan target-spine

# SLVT SHARE
target-slvt:
	mkdir -p $(TARGETS_BUILD)
	TARGET_NAME=slvt_share SLVT_BOUND_PCT=$(SLVT_BOUND_PCT) LAYOUT_DB=$(FINAL_DB) \
	$(CHECK_PNR_COMMAND) $(TARGETS_SCRIPTS)/cell_mix.tcl > $(TARGETS_BUILD)/slvt_share.log 2>&1; \
	$(call check_log,$(TARGETS_BUILD)/slvt_share.log,slvt_share)

# UTILISATION
target-utilisation:
	mkdir -p $(TARGETS_BUILD)
	TARGET_NAME=utilisation_placed LAYOUT_DB=$(PLACED_DB) \
	$(CHECK_PNR_COMMAND) $(TARGETS_SCRIPTS)/cell_mix.tcl > $(TARGETS_BUILD)/utilisation_placed.log 2>&1; \
	$(call check_log,$(TARGETS_BUILD)/utilisation_placed.log,utilisation_placed)
	TARGET_NAME=utilisation_final LAYOUT_DB=$(FINAL_DB) \
	$(CHECK_PNR_COMMAND) $(TARGETS_SCRIPTS)/cell_mix.tcl > $(TARGETS_BUILD)/utilisation_final.log 2>&1; \
	$(call check_log,$(TARGETS_BUILD)/utilisation_final.log,utilisation_final)

# LATENCY
target-latency:
	mkdir -p $(TARGETS_BUILD)
	$(MAKE) --no-print-directory -C $(TARGETS_ROOT) latency > $(TARGETS_BUILD)/latency_bench.log 2>&1; \
	bench=$$?; python3 $(TARGETS_SCRIPTS)/latency_figures.py $(TARGETS_ROOT)/$(LATENCY_BUILD)/latency.log; \
	figures=$$?; [ $$bench -eq 0 ] || echo "FAIL latency bench exited with $$bench"; \
	[ $$bench -eq 0 ] && [ $$figures -eq 0 ]

# RESTART SELECT
target-restart-select:
	mkdir -p $(TARGETS_BUILD)
	NUM_LANES=$(NUM_LANES) RTL_FILES="$(SELECT_RTL_FILES)" DESIGN_JSON=$(TARGETS_BUILD)/select_rtl.json \
	$(CHECK_YOSYS_COMMAND) $(TARGETS_SCRIPTS)/elaborate_rtl.tcl > $(TARGETS_BUILD)/select_rtl.log 2>&1 \
		|| { tail -20 $(TARGETS_BUILD)/select_rtl.log; echo "FAIL restart_select_one_stage RTL did not elaborate"; exit 1; }
	python3 $(TARGETS_SCRIPTS)/register_cone.py $(TARGETS_BUILD)/select_rtl.json

target-restart-timing:
	mkdir -p $(TARGETS_BUILD)
	TARGET_NAME=restart_select_setup LAYOUT_DB=$(LAYOUT_DB) FUNCTIONAL_SDC=$(FUNCTIONAL_SDC) \
	CHECK_BUILD=$(TARGETS_BUILD) \
	$(CHECK_PNR_COMMAND) $(TARGETS_SCRIPTS)/restart_select_timing.tcl > $(TARGETS_BUILD)/restart_select_timing.log 2>&1; \
	$(call check_log,$(TARGETS_BUILD)/restart_select_timing.log,restart_select_setup)

# SPINE DENSITY
# Review finding R14 asks for the cell area of the lower spine against the top
# row's, on the placed and the final database.
target-spine:
	mkdir -p $(TARGETS_BUILD)
	for db in $(PLACED_DB) $(FINAL_DB); do \
		LAYOUT_DB=$$db $(CHECK_PNR_COMMAND) $(TARGETS_SCRIPTS)/spine_area.tcl > $(TARGETS_BUILD)/spine.log 2>&1; \
		status=$$?; grep -E '^(REPORT|FAIL) ' $(TARGETS_BUILD)/spine.log; \
		[ $$status -eq 0 ] && [ $$(grep -c '^REPORT ' $(TARGETS_BUILD)/spine.log) -eq 2 ] || exit 1; \
	done

# BUS PLAN
target-bus-plan:
	mkdir -p $(TARGETS_BUILD)
	TARGET_NAME=bus_plan LAYOUT_DB=$(LAYOUT_DB) FUNCTIONAL_SDC=$(FUNCTIONAL_SDC) BUS_PLAN=$(BUS_PLAN) \
	CHECK_BUILD=$(TARGETS_BUILD) BUS_TABLE=$(TARGETS_BUILD)/bus_segments.tsv \
	$(CHECK_PNR_COMMAND) $(TARGETS_SCRIPTS)/bus_segments.tcl > $(TARGETS_BUILD)/bus_segments.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) ' $(TARGETS_BUILD)/bus_segments.log; \
	[ $$status -eq 0 ] && ! grep -q '^FAIL ' $(TARGETS_BUILD)/bus_segments.log \
		&& [ $$(grep -c '^PASS ' $(TARGETS_BUILD)/bus_segments.log) -gt 0 ]

# CHECKS ON BAD INPUTS
# Each check above must fail here. The SLVT bound is cut to 5%, the
# utilisation gets no database, the latency log claims 7 edges to the bank
# write, the select gets a register between its compare and its result, the
# constraints give the select two cycles, the plan puts the page request pins
# on M1, and the keep-out is stretched over the whole core.
targets-self-test:
	mkdir -p $(SELF_TEST_BUILD)
	TARGET_NAME=slvt_share SLVT_BOUND_PCT=5 LAYOUT_DB=$(LAYOUT_DB) \
	$(CHECK_PNR_COMMAND) $(TARGETS_SCRIPTS)/cell_mix.tcl > $(SELF_TEST_BUILD)/slvt_share.log 2>&1; \
	$(call check_fails,$(SELF_TEST_BUILD)/slvt_share.log,slvt_share)
	TARGET_NAME=utilisation_final LAYOUT_DB=$(SELF_TEST_BUILD)/missing.odb \
	$(CHECK_PNR_COMMAND) $(TARGETS_SCRIPTS)/cell_mix.tcl > $(SELF_TEST_BUILD)/utilisation.log 2>&1; \
	$(call check_fails,$(SELF_TEST_BUILD)/utilisation.log,utilisation_final)
	sed 's/^LATENCY r_beat_to_bank_write [0-9]* bound [0-9]*$$/LATENCY r_beat_to_bank_write 7 bound 7/' \
		$(TARGETS_ROOT)/build/latency/latency.log > $(SELF_TEST_BUILD)/latency.log
	python3 $(TARGETS_SCRIPTS)/latency_figures.py $(SELF_TEST_BUILD)/latency.log > $(SELF_TEST_BUILD)/latency_check.log; \
	$(call check_fails,$(SELF_TEST_BUILD)/latency_check.log,r_beat_to_bank_write)
	sed 's/^  assign oldest = \(.*\);$$/  always_ff @(posedge clk) oldest <= \1;/' \
		$(TARGETS_ROOT)/rtl/cse_restart_select.sv > $(SELF_TEST_BUILD)/cse_restart_select.sv
	! cmp -s $(TARGETS_ROOT)/rtl/cse_restart_select.sv $(SELF_TEST_BUILD)/cse_restart_select.sv
	NUM_LANES=$(NUM_LANES) DESIGN_JSON=$(SELF_TEST_BUILD)/select_rtl.json \
	RTL_FILES="$(subst $(TARGETS_ROOT)/rtl/cse_restart_select.sv,$(SELF_TEST_BUILD)/cse_restart_select.sv,$(SELECT_RTL_FILES))" \
	$(CHECK_YOSYS_COMMAND) $(TARGETS_SCRIPTS)/elaborate_rtl.tcl > $(SELF_TEST_BUILD)/select_rtl.log 2>&1
	python3 $(TARGETS_SCRIPTS)/register_cone.py $(SELF_TEST_BUILD)/select_rtl.json > $(SELF_TEST_BUILD)/select_check.log; \
	$(call check_fails,$(SELF_TEST_BUILD)/select_check.log,restart_select_one_stage)
	cp $(FUNCTIONAL_SDC) $(SELF_TEST_BUILD)/two_cycle_select.sdc
	echo 'set_multicycle_path 2 -setup -to [get_cells u_fault.u_select.select_index*]' >> $(SELF_TEST_BUILD)/two_cycle_select.sdc
	TARGET_NAME=restart_select_setup LAYOUT_DB=$(LAYOUT_DB) FUNCTIONAL_SDC=$(SELF_TEST_BUILD)/two_cycle_select.sdc \
	CHECK_BUILD=$(SELF_TEST_BUILD) \
	$(CHECK_PNR_COMMAND) $(TARGETS_SCRIPTS)/restart_select_timing.tcl > $(SELF_TEST_BUILD)/restart_select_timing.log 2>&1; \
	$(call check_fails,$(SELF_TEST_BUILD)/restart_select_timing.log,restart_select_single_cycle)
	sed 's/^     - M4, M6$$/     - M1/' $(BUS_PLAN) > $(SELF_TEST_BUILD)/bus_plan.rst
	! cmp -s $(BUS_PLAN) $(SELF_TEST_BUILD)/bus_plan.rst
	TARGET_NAME=bus_plan LAYOUT_DB=$(LAYOUT_DB) FUNCTIONAL_SDC=$(FUNCTIONAL_SDC) BUS_PLAN=$(SELF_TEST_BUILD)/bus_plan.rst \
	CHECK_BUILD=$(SELF_TEST_BUILD) BUS_TABLE=$(SELF_TEST_BUILD)/bus_segments_layers.tsv \
	$(CHECK_PNR_COMMAND) $(TARGETS_SCRIPTS)/bus_segments.tcl > $(SELF_TEST_BUILD)/bus_layers.log 2>&1; \
	$(call check_fails,$(SELF_TEST_BUILD)/bus_layers.log,page_pins .*on M1)
	LAYOUT_DB=$(LAYOUT_DB) WIDE_KEEPOUT_DB=$(SELF_TEST_BUILD)/wide_keepout.odb \
	$(CHECK_PNR_COMMAND) $(TARGETS_SCRIPTS)/widen_keepout.tcl > $(SELF_TEST_BUILD)/wide_keepout.log 2>&1
	TARGET_NAME=bus_plan LAYOUT_DB=$(SELF_TEST_BUILD)/wide_keepout.odb FUNCTIONAL_SDC=$(FUNCTIONAL_SDC) BUS_PLAN=$(BUS_PLAN) \
	CHECK_BUILD=$(SELF_TEST_BUILD) BUS_TABLE=$(SELF_TEST_BUILD)/bus_segments_keepout.tsv \
	$(CHECK_PNR_COMMAND) $(TARGETS_SCRIPTS)/bus_segments.tcl > $(SELF_TEST_BUILD)/bus_keepout.log 2>&1; \
	$(call check_fails,$(SELF_TEST_BUILD)/bus_keepout.log,axi_r_pins .* [1-9][0-9]* crossings)
	rm -f $(SELF_TEST_BUILD)/wide_keepout.odb
	! LAYOUT_DB=$(SELF_TEST_BUILD)/missing.odb $(CHECK_PNR_COMMAND) $(TARGETS_SCRIPTS)/spine_area.tcl \
		> $(SELF_TEST_BUILD)/spine.log 2>&1
	! grep -q '^REPORT ' $(SELF_TEST_BUILD)/spine.log
	@echo "targets-self-test: every check failed on its bad input"
