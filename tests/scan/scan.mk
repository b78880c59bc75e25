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
