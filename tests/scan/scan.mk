include $(PROJECT_ROOT)/tools/scan.mk

SCAN_SOURCE = $(PROJECT_ROOT)/tests/scan
SCAN_BUILD = $(PROJECT_ROOT)/build/scan
SCAN_DB ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb) $(FLOW_RESULTS)/3_place.odb)
SCAN_CHAIN_RECORD = $(dir $(abspath $(SCAN_DB)))scan_chains.tsv
SCAN_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACRO_MODELS = $(wildcard $(PROJECT_ROOT)/rtl/macros/*.sv)

# Each broken netlist and the chain that must fail in it
SCAN_FAULTS = order:3 cut:5 cross:1

.PHONY: scan-inputs scan-flush scan-flush-self-test

# NETLIST, MODELS AND TAPS
# The netlist keeps every port, scan_out included.
scan-inputs: $(SCAN_DB) $(SCAN_CHAIN_RECORD)
	@mkdir -p $(SCAN_BUILD)
	PLACED_DB=$(abspath $(SCAN_DB)) NETLIST=$(SCAN_BUILD)/netlist.v NETLIST_DROPPED_PORTS= \
	$(SCAN_NETLIST_COMMAND) $(PROJECT_ROOT)/flow/write_netlist.tcl > $(SCAN_BUILD)/netlist.log 2>&1 \
		|| { tail -20 $(SCAN_BUILD)/netlist.log; exit 1; }
	python3 $(SCAN_SOURCE)/cell_models.py $(SCAN_BUILD)/netlist.v $(SCAN_CELL_MODELS) $(SCAN_BUILD)/cells.v
	python3 $(SCAN_SOURCE)/chain_taps.py $(SCAN_CHAIN_RECORD) $(SCAN_BUILD)/taps.sv
	printf '%s\n' $(SCAN_BUILD)/cells.v $(SCAN_MACRO_MODELS) $(SCAN_BUILD)/taps.sv \
		$(SCAN_SOURCE)/scan_flush_tb.sv > $(SCAN_BUILD)/files.f

# FLUSH
# The bench exits non-zero on any failed chain, so both the status and the
# summary line must agree.
scan-flush: scan-inputs
	@start=$$(date +%s); \
	$(SCAN_SIM_COMMAND) -f $(SCAN_BUILD)/files.f $(SCAN_BUILD)/netlist.v --top scan_flush_tb \
		+chains=$(SCAN_CHAIN_RECORD) > $(SCAN_BUILD)/flush.log 2>&1; \
	status=$$?; \
	grep -E "^(chain|SCAN)" $(SCAN_BUILD)/flush.log; \
	echo "scan flush of $(SCAN_DB): $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -q "^SCAN PASS chains=16 " $(SCAN_BUILD)/flush.log \
		|| { grep -v "^chain" $(SCAN_BUILD)/flush.log | tail -5; exit 1; }

# BROKEN NETLISTS
scan-flush-self-test: scan-inputs
	@for case in $(SCAN_FAULTS); do \
		fault=$${case%%:*}; chain=$${case##*:}; \
		netlist=$(SCAN_BUILD)/broken_$$fault.v; log=$(SCAN_BUILD)/broken_$$fault.log; \
		python3 $(SCAN_SOURCE)/break_chains.py $(SCAN_BUILD)/netlist.v $(SCAN_CHAIN_RECORD) $$netlist $$fault || exit 1; \
		if $(SCAN_SIM_COMMAND) -f $(SCAN_BUILD)/files.f $$netlist --top scan_flush_tb \
			+chains=$(SCAN_CHAIN_RECORD) > $$log 2>&1; then \
			echo "scan flush passed the netlist with fault $$fault"; exit 1; \
		fi; \
		grep -q "^SCAN FAIL" $$log || { echo "no SCAN FAIL for fault $$fault"; tail -5 $$log; exit 1; }; \
		grep "^chain *$$chain .*FAIL$$" $$log || { echo "chain $$chain passed with fault $$fault"; exit 1; }; \
		grep "^SCAN FAIL" $$log; \
	done
	@echo "scan-flush-self-test: the flush failed every broken netlist as it must"

# TIMED FLUSH
# The routed database is timed at one corner a session with its SPEF in shift
# mode. SS takes the late delays of its file and FF the early ones.
SCAN_SPEF ?= $(dir $(abspath $(SCAN_DB)))6_final.spef
SCAN_SHIFT_SDC = $(PROJECT_ROOT)/constraints/urmia_cse_shift.sdc
SCAN_CORNERS = SS:max FF:min

.PHONY: scan-flush-timed

scan-flush-timed: scan-inputs
	@test -s $(SCAN_SPEF) || { echo "no parasitics at $(SCAN_SPEF)"; exit 1; }
	@failed=0; \
	for case in $(SCAN_CORNERS); do \
		corner=$${case%%:*}; delays=$${case##*:}; \
		sdf=$(SCAN_BUILD)/$$corner.sdf; log=$(SCAN_BUILD)/flush_$$corner.log; \
		report=$(SCAN_BUILD)/checks_$$corner.tsv; \
		start=$$(date +%s); rm -f $$sdf $$report; \
		SDF_CORNER=$$corner SDF_DB=$(abspath $(SCAN_DB)) SDF_SPEF=$(SCAN_SPEF) \
		SHIFT_SDC=$(SCAN_SHIFT_SDC) SDF_FILE=$$sdf \
		$(SCAN_SDF_COMMAND) $(SCAN_SOURCE)/write_sdf.tcl > $(SCAN_BUILD)/sdf_$$corner.log 2>&1 \
			|| { tail -5 $(SCAN_BUILD)/sdf_$$corner.log; exit 1; }; \
		test -s $$sdf || { echo "no delays written at $$corner"; exit 1; }; \
		$(SCAN_SIM_COMMAND) -f $(SCAN_BUILD)/files.f $(SCAN_BUILD)/netlist.v --top scan_flush_tb \
			+chains=$(SCAN_CHAIN_RECORD) $(call SCAN_SDF_OPTIONS,$$delays,$$sdf,$$report) > $$log 2>&1; \
		status=$$?; \
		grep -E "^SCAN|$(SCAN_SDF_SUMMARY)" $$log | cut -c 1-240; \
		violations=$$(( $$(cat $$report 2>/dev/null | wc -l) - 1 )); \
		echo "timed scan flush at $$corner ($$delays delays): $$violations timing-check violations, $$(( $$(date +%s) - start )) s"; \
		if [ $$status -eq 0 ] && grep -q "^SCAN PASS chains=16 " $$log && grep -Eq "$(SCAN_SDF_CLEAN)" $$log \
			&& [ $$violations -eq 0 ]; then :; else \
			failed=1; echo "timed scan flush FAILED at $$corner"; \
			if [ $$violations -gt 0 ]; then cut -f 2-4 $$report | tail -n +2 | sort | uniq -c; fi; \
		fi; \
	done; \
	[ $$failed -eq 0 ]

# PATHS BETWEEN THE CLOCKS IN SHIFT
# A count of the endpoints between clk and pclk under the shift constraints, at
# SS and FF, split into the synchronisers' first stages and the rest. It is a
# report for the constraints' reasons; slack itself is judged by sign-off.
# SCAN_CROSSING_SDC names another file, SCAN_CROSSING_RESET_HOLD=1 takes the
# hold exceptions between the clocks out, and SCAN_CROSSING_CAPTURE=1 holds
# scan_en at 0, as a capture cycle does.
SCAN_CROSSING_SDC ?= $(SCAN_SHIFT_SDC)
SCAN_CROSSING_RESET_HOLD ?= 0
SCAN_CROSSING_CAPTURE ?= 0
SCAN_CROSSING_TAG ?= shift

.PHONY: scan-crossings

scan-crossings: $(SCAN_DB)
	@test -s $(SCAN_SPEF) || { echo "no parasitics at $(SCAN_SPEF)"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	@for corner in SS FF; do \
		log=$(SCAN_BUILD)/crossings_$(SCAN_CROSSING_TAG)_$$corner.log; \
		CROSSING_CORNER=$$corner CROSSING_DB=$(abspath $(SCAN_DB)) CROSSING_SPEF=$(SCAN_SPEF) \
		CROSSING_SDC=$(abspath $(SCAN_CROSSING_SDC)) CROSSING_RESET_HOLD=$(SCAN_CROSSING_RESET_HOLD) \
		CROSSING_CAPTURE=$(SCAN_CROSSING_CAPTURE) \
		$(SCAN_SDF_COMMAND) $(SCAN_SOURCE)/shift_crossings.tcl > $$log 2>&1 \
			|| { tail -5 $$log; exit 1; }; \
		test $$(grep -c "^CROSSING" $$log) -eq 12 || { echo "incomplete report in $$log"; tail -5 $$log; exit 1; }; \
		grep "^CROSSING" $$log; \
	done
