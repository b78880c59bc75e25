ECO1_BUILD := build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(wildcard eco/eco1/rtl.patch) eco/eco1/tb.patch
ECO1_ORIGINALS := design.json $(shell find rtl tb -type f)

.PHONY: eco1-src eco1-bench eco1-patch-list

# PATCH LIST
# The RTL patch is taken once it exists. The list is rewritten only when it
# changes, so that a patch that comes or goes also redoes the copy.
eco1-patch-list:

$(ECO1_BUILD)/patches.txt: eco1-patch-list
	@mkdir -p $(@D)
	@echo "$(ECO1_PATCHES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED COPY
# Each patch is tried dry and without fuzz first, so that one that no longer
# fits stops the build and leaves no half-patched copy behind.
$(ECO1_BUILD)/src.stamp: $(ECO1_ORIGINALS) $(ECO1_PATCHES) $(ECO1_BUILD)/patches.txt
	rm -rf $(ECO1_SRC) $@
	mkdir -p $(ECO1_SRC)
	cp -R rtl tb design.json $(ECO1_SRC)/
	@for patch_file in $(ECO1_PATCHES); do \
	  patch -p1 -d $(ECO1_SRC) --batch --forward --fuzz=0 --dry-run -i $(CURDIR)/$$patch_file \
	    > $(ECO1_BUILD)/patch.log 2>&1 \
	    || { cat $(ECO1_BUILD)/patch.log; echo "eco1: $$patch_file does not apply"; rm -rf $(ECO1_SRC); exit 1; }; \
	  patch -p1 -d $(ECO1_SRC) --batch --forward --fuzz=0 -i $(CURDIR)/$$patch_file || exit 1; \
	done
	touch $@

eco1-src: $(ECO1_BUILD)/src.stamp $(ECO1_BUILD)/design.json

# The design description of the copy, with its paths under the copy, for the
# ECO's sign-off configuration.
$(ECO1_BUILD)/design.json: $(ECO1_BUILD)/src.stamp eco/eco1/design_json.py
	python3 eco/eco1/design_json.py $(ECO1_SRC)/design.json $(ECO1_SRC) $@

# BENCH
# The runs of tb/tb.mk on the copy. The design files are read from the copy's
# design.json when the recipe runs, so that the RTL patch may add one.
ECO1_DESIGN_FILES = $(addprefix $(ECO1_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SRC)/design.json)) \
                    $(wildcard $(ECO1_SRC)/rtl/macros/*.sv) $(wildcard $(ECO1_SRC)/tb/cells/*.sv)

eco1-bench: $(ECO1_BUILD)/src.stamp
	$(MAKE) --no-print-directory tb-run TB_BUILD=$(ECO1_BUILD)/tb \
	  TB_FILES="$(addprefix $(ECO1_SRC)/,$(TB_FILES))" TB_INCLUDE="$(addprefix $(ECO1_SRC)/,$(TB_INCLUDE))" \
	  TB_DESIGN_FILES="$(ECO1_DESIGN_FILES)"

# ECO ON THE ROUTED DATABASE
# The change is made on a copy of the release's routed database, one stage a
# database. Each stage hangs on a stamp of the contents of its inputs, so a
# run goes on from the first stage whose inputs changed. The router runs at a
# fixed thread count, whatever FLOW_THREADS says.
ECO1_SYNTH := $(ECO1_BUILD)/synth
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_START := $(ECO1_BUILD)/start
ECO1_CHANGE := $(ECO1_BUILD)/change
ECO1_RESULTS := $(ECO1_BUILD)/results
ECO1_REPORTS := $(ECO1_BUILD)/reports
ECO1_LOGS := $(ECO1_BUILD)/logs
ECO1_SCRATCH := $(ECO1_BUILD)/scratch
ECO1_SCRIPTS := eco/eco1
ECO1_THREADS := 4
ECO1_RTL = $(addprefix $(CURDIR)/$(ECO1_SRC)/,$(shell jq -r '.files[]' $(ECO1_SRC)/design.json))
ECO1_START_FILES := 6_final.odb 6_final.spef 6_final.def 6_final.v scan_chains.tsv

ECO1_ROUTER = $(PNR_EXE) -exit -threads $(ECO1_THREADS)
ECO1_HOLD_MARGIN := 10
ECO1_HOLD_CELL := BUFx2_ASAP7_75t_R
ECO1_FILL_CELLS := $(foreach flavour,R L SL,$(addsuffix _ASAP7_75t_$(flavour),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
ECO1_CASES := slow:func fast:func slow:shift fast:shift

# The routing layers are those of flow/config.mk and the platform.
ECO1_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_MAKE_DIR) \
	FUNCTIONAL_SDC=$(FUNCTIONAL_SDC) SHIFT_SDC=$(PROJECT_ROOT)/constraints/urmia_cse_shift.sdc \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	ECO_PATCH=$(ECO1_CHANGE)/patch.tsv ECO_SPEF=$(ECO1_START)/6_final.spef ECO_SCRATCH=$(ECO1_SCRATCH) \
	ECO_REPORTS=$(CURDIR)/$(ECO1_REPORTS) ECO_RESULTS=$(ECO1_RESULTS) \
	ECO_DONT_USE='$(FLOW_DONT_USE)' ECO_HOLD_CELL=$(ECO1_HOLD_CELL) ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) \
	ECO_FILL_CELLS='$(ECO1_FILL_CELLS)' RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
ECO1_VALUES = 'layout=$(PNR_VERSION)' 'kit=$(FLOW_HOME)' 'threads=$(ECO1_THREADS)' \
	'hold=$(ECO1_HOLD_MARGIN) $(ECO1_HOLD_CELL)' 'dont_use=$(FLOW_DONT_USE)'
ECO1_COMMON := $(ECO1_SCRIPTS)/common.tcl $(ECO1_SCRIPTS)/timing.tcl

# A stage's script runs with its log, and the log's tail shows on failure.
define eco1_stage
@mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS) $(ECO1_RESULTS) $(ECO1_SCRATCH)
@echo "eco1: $(1) $(2), log $(ECO1_LOGS)/$(3).log"
@start=$$(date +%s); $(ECO1_ENV) $(2) $(ECO1_ROUTER) $(ECO1_SCRIPTS)/$(1) > $(ECO1_LOGS)/$(3).log 2>&1 \
	|| { tail -20 $(ECO1_LOGS)/$(3).log; exit 1; }; echo "eco1: $(3) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: eco1-synth eco1 eco1-change eco1-grt eco1-equiv eco1-scan-flush

# SYNTHESIS
eco1-synth: $(ECO1_BUILD)/src.stamp
	$(MAKE) --no-print-directory -f Makefile synth SYNTH_BUILD=$(CURDIR)/$(ECO1_SYNTH) \
	  STAMPS=$(CURDIR)/$(ECO1_STAMPS) DESIGN_FILES="$(ECO1_RTL)" FLOW_THREADS=$(ECO1_THREADS)

# START
# The release's database and its synthesized netlist are copied, so that the
# main flow's folders are only read, and only here.
$(ECO1_STAMPS)/start.stamp: FORCE
	$(call write_stamp,$(addprefix $(FLOW_RESULTS)/,$(ECO1_START_FILES)) $(SYNTH_NETLIST) \
	  $(SYNTH_BUILD)/registers.tsv $(wildcard $(SYNTH_BUILD)/stages/*) $(FLOW_REPORTS)/5_1_grt_overflow.txt)

$(ECO1_START)/6_final.odb: $(ECO1_STAMPS)/start.stamp
	mkdir -p $(ECO1_START)
	cp $(addprefix $(FLOW_RESULTS)/,$(ECO1_START_FILES)) $(ECO1_START)/
	rm -rf $(ECO1_START)/release_synth
	mkdir -p $(ECO1_START)/release_synth
	cp -R $(SYNTH_NETLIST) $(SYNTH_BUILD)/registers.tsv $(SYNTH_BUILD)/stages $(ECO1_START)/release_synth/
	cp $(FLOW_REPORTS)/5_1_grt_overflow.txt $(ECO1_START)/release_grt_overflow.txt
	touch $@

# CHANGE
# Endpoints whose function differs between the release's and the patched
# synthesis, then the cells and connections that give the routed database
# the patched function.
$(ECO1_STAMPS)/change.stamp: eco1-synth $(ECO1_START)/6_final.odb FORCE
	$(call write_stamp,$(ECO1_SYNTH)/urmia_cse.v $(ECO1_SYNTH)/registers.tsv $(ECO1_START)/release_synth/urmia_cse.v \
	  $(ECO1_START)/release_synth/registers.tsv $(ECO1_START)/6_final.v \
	  $(addprefix $(ECO1_SCRIPTS)/,netlist.py compare.py patch.py),'kit=$(FLOW_HOME)')

$(ECO1_CHANGE)/patch.tsv: $(ECO1_STAMPS)/change.stamp
	mkdir -p $(ECO1_CHANGE) $(ECO1_LOGS)
	python3 $(ECO1_SCRIPTS)/compare.py --platform $(FLOW_HOME)/platforms/asap7 \
	  --old $(ECO1_START)/release_synth/urmia_cse.v --old-registers $(ECO1_START)/release_synth/registers.tsv \
	  --new $(ECO1_SYNTH)/urmia_cse.v --new-registers $(ECO1_SYNTH)/registers.tsv \
	  --out $(ECO1_CHANGE)/changes.tsv > $(ECO1_LOGS)/0_compare.log
	cat $(ECO1_LOGS)/0_compare.log
	python3 $(ECO1_SCRIPTS)/patch.py --platform $(FLOW_HOME)/platforms/asap7 \
	  --new $(ECO1_SYNTH)/urmia_cse.v --new-registers $(ECO1_SYNTH)/registers.tsv \
	  --layout $(ECO1_START)/6_final.v --layout-registers $(ECO1_START)/release_synth/registers.tsv \
	  --changes $(ECO1_CHANGE)/changes.tsv --out $@ > $(ECO1_LOGS)/0_patch.log
	cat $(ECO1_LOGS)/0_patch.log

eco1-change: $(ECO1_CHANGE)/patch.tsv

# EDITS
# New cells and their connections, the freed tie of the two ports and the
# swept dead gates. New cells stand at rough places by their drivers and loads.
$(ECO1_STAMPS)/edit.stamp: $(ECO1_CHANGE)/patch.tsv FORCE
	$(call write_stamp,$(ECO1_START)/6_final.odb $(ECO1_START)/6_final.spef $(ECO1_CHANGE)/patch.tsv \
	  $(ECO1_SCRIPTS)/edit.tcl $(ECO1_COMMON) $(FUNCTIONAL_SDC),$(ECO1_VALUES))

$(ECO1_RESULTS)/1_edit.odb: $(ECO1_STAMPS)/edit.stamp
	$(call eco1_stage,edit.tcl,ECO_INPUT_DB=$(ECO1_START)/6_final.odb ECO_OUTPUT_DB=$@,1_edit)
	grep -E '^(Edit|  removed)' $(ECO1_LOGS)/1_edit.log

# PLACEMENT AND SCAN
$(ECO1_STAMPS)/place.stamp: $(ECO1_RESULTS)/1_edit.odb FORCE
	$(call write_stamp,$(ECO1_RESULTS)/1_edit.odb $(ECO1_START)/scan_chains.tsv $(ECO1_CHANGE)/patch.tsv \
	  $(ECO1_SCRIPTS)/place.tcl $(ECO1_COMMON),$(ECO1_VALUES))

$(ECO1_RESULTS)/2_place.odb: $(ECO1_STAMPS)/place.stamp
	$(call eco1_stage,place.tcl,ECO_INPUT_DB=$(ECO1_RESULTS)/1_edit.odb ECO_OUTPUT_DB=$@ ECO_INPUT_SCAN=$(ECO1_START)/scan_chains.tsv ECO_OUTPUT_SCAN=$(ECO1_RESULTS)/2_place_scan_chains.tsv,2_place)
	grep -E '^(Legalise|  chain)' $(ECO1_LOGS)/2_place.log

# TIMING REPAIR
# Functional mode first, then the scan hops in shift mode.
$(ECO1_STAMPS)/repair.stamp: $(ECO1_RESULTS)/2_place.odb FORCE
	$(call write_stamp,$(ECO1_RESULTS)/2_place.odb $(ECO1_START)/6_final.spef $(ECO1_CHANGE)/patch.tsv \
	  $(ECO1_SCRIPTS)/repair.tcl $(ECO1_SCRIPTS)/spef_without.py $(ECO1_COMMON) $(FUNCTIONAL_SDC) \
	  constraints/urmia_cse_shift.sdc,$(ECO1_VALUES))

$(ECO1_RESULTS)/3_repair.odb: $(ECO1_STAMPS)/repair.stamp
	$(call eco1_stage,repair.tcl,ECO_MODE=func ECO_INPUT_DB=$(ECO1_RESULTS)/2_place.odb ECO_OUTPUT_DB=$(ECO1_RESULTS)/3_repair_func.odb,3_repair_func)
	$(call eco1_stage,repair.tcl,ECO_MODE=shift ECO_INPUT_DB=$(ECO1_RESULTS)/3_repair_func.odb ECO_OUTPUT_DB=$@,3_repair_shift)
	grep -hE '^(Hold|Setup|Slew|worst)' $(ECO1_LOGS)/3_repair_func.log $(ECO1_LOGS)/3_repair_shift.log

# GLOBAL ROUTE
# The stage fails if the route adds overflow, or leaves more than the
# release's own global route, before any detailed routing starts. The start
# database is measured the same way once, for comparison.
$(ECO1_STAMPS)/grt.stamp: $(ECO1_RESULTS)/3_repair.odb FORCE
	$(call write_stamp,$(ECO1_RESULTS)/3_repair.odb $(ECO1_SCRIPTS)/grt.tcl $(ECO1_COMMON) $(FUNCTIONAL_SDC) \
	  $(addprefix $(FLOW_MAKE_DIR)/,grt_layers.tcl grt_report.tcl gate_slack.tcl) scripts/congestion_map.py,$(ECO1_VALUES))

$(ECO1_STAMPS)/grt_start.stamp: $(ECO1_START)/6_final.odb FORCE
	$(call write_stamp,$(ECO1_START)/6_final.odb $(ECO1_SCRIPTS)/grt.tcl $(ECO1_COMMON) $(FUNCTIONAL_SDC) \
	  $(addprefix $(FLOW_MAKE_DIR)/,grt_layers.tcl grt_report.tcl gate_slack.tcl) scripts/congestion_map.py,$(ECO1_VALUES))

$(ECO1_REPORTS)/start/4_grt_overflow.txt: $(ECO1_STAMPS)/grt_start.stamp
	mkdir -p $(ECO1_REPORTS)/start
	$(call eco1_stage,grt.tcl,ECO_INPUT_DB=$(ECO1_START)/6_final.odb ECO_OUTPUT_DB= REPORTS_DIR=$(CURDIR)/$(ECO1_REPORTS)/start,4_grt_start)
	python3 scripts/congestion_map.py $(ECO1_REPORTS)/start/5_1_grt_gcells.csv \
	  $(ECO1_REPORTS)/start/4_grt_congestion.png > $@

$(ECO1_RESULTS)/4_grt.odb: $(ECO1_STAMPS)/grt.stamp $(ECO1_REPORTS)/start/4_grt_overflow.txt
	$(call eco1_stage,grt.tcl,ECO_INPUT_DB=$(ECO1_RESULTS)/3_repair.odb ECO_OUTPUT_DB=$@.new REPORTS_DIR=$(CURDIR)/$(ECO1_REPORTS),4_grt)
	python3 scripts/congestion_map.py $(ECO1_REPORTS)/5_1_grt_gcells.csv $(ECO1_REPORTS)/4_grt_congestion.png \
	  > $(ECO1_REPORTS)/4_grt_overflow.txt
	grep -E '^(Global route|worst|tns|clock gate ENA|other ends)|GRT-(0009|0014|1276)' $(ECO1_LOGS)/4_grt.log
	@after=$$(sed -n 's/^overflow total //p' $(ECO1_REPORTS)/4_grt_overflow.txt); \
	start=$$(sed -n 's/^overflow total //p' $(ECO1_REPORTS)/start/4_grt_overflow.txt); \
	release=$$(sed -n 's/^overflow total //p' $(ECO1_START)/release_grt_overflow.txt); \
	echo "global route overflow: $$after after the ECO, $$start on the start, $$release at the release's global route"; \
	if grep -qE '^\[(WARNING|ERROR) GRT-(1288|0232)\]' $(ECO1_LOGS)/4_grt.log; then echo "eco1: the route added overflow"; exit 1; fi; \
	if [ $$after -gt $$start ] || [ $$after -gt $$release ]; then echo "eco1: global route overflow grew"; exit 1; fi
	mv $@.new $@

eco1-grt: $(ECO1_RESULTS)/4_grt.odb

# DETAILED ROUTE
$(ECO1_STAMPS)/route.stamp: $(ECO1_RESULTS)/4_grt.odb FORCE
	$(call write_stamp,$(ECO1_RESULTS)/4_grt.odb $(ECO1_SCRIPTS)/route.tcl $(ECO1_COMMON) $(FUNCTIONAL_SDC) \
	  $(FLOW_MAKE_DIR)/grt_layers.tcl,$(ECO1_VALUES))

$(ECO1_RESULTS)/5_route.odb: $(ECO1_STAMPS)/route.stamp
	$(call eco1_stage,route.tcl,ECO_INPUT_DB=$(ECO1_RESULTS)/4_grt.odb ECO_OUTPUT_DB=$@,5_route)
	grep -E '^(Detailed route|Markers)' $(ECO1_LOGS)/5_route.log

# FINAL DATABASE
# Fill, supply connections, DEF, netlist and the extraction as in the flow's
# final step, and the scan chain record beside them.
$(ECO1_STAMPS)/final.stamp: $(ECO1_RESULTS)/5_route.odb FORCE
	$(call write_stamp,$(ECO1_RESULTS)/5_route.odb $(ECO1_RESULTS)/2_place_scan_chains.tsv \
	  $(ECO1_SCRIPTS)/final.tcl $(ECO1_COMMON),$(ECO1_VALUES) 'fill=$(ECO1_FILL_CELLS)')

$(ECO1_RESULTS)/6_final.odb: $(ECO1_STAMPS)/final.stamp
	$(call eco1_stage,final.tcl,ECO_INPUT_DB=$(ECO1_RESULTS)/5_route.odb,6_final)
	cp $(ECO1_RESULTS)/2_place_scan_chains.tsv $(ECO1_RESULTS)/scan_chains.tsv
	grep -E 'DPL-0001|RCX-0045' $(ECO1_LOGS)/6_final.log

# The stock flow's GDS merge, with its work folder and results moved here.
$(ECO1_RESULTS)/6_final.gds: private FLOW_BUILD = $(CURDIR)/$(ECO1_BUILD)/flow
$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb
	mkdir -p $(FLOW_BUILD) $(ECO1_LOGS)/gds
	$(STOCK_FLOW) NUM_CORES=$(ECO1_THREADS) RESULTS_DIR=$(CURDIR)/$(ECO1_RESULTS) LOG_DIR=$(CURDIR)/$(ECO1_LOGS)/gds do-gds \
	  > $(ECO1_LOGS)/6_gds.log 2>&1 || { tail -20 $(ECO1_LOGS)/6_gds.log; exit 1; }
	test -s $@

# REPORTS
# One corner a session, on the extracted routes, for the ECO and the start.
# The ECO's database must keep every slew and capacitance limit.
$(ECO1_REPORTS)/timing.done: $(ECO1_RESULTS)/6_final.odb $(ECO1_SCRIPTS)/report.tcl
	@for case in $(ECO1_CASES); do \
	  corner=$${case%%:*}; mode=$${case##*:}; log=$(ECO1_REPORTS)/timing_$${corner}_$$mode.log; \
	  $(ECO1_ENV) REPORT_CORNER=$$corner REPORT_MODE=$$mode REPORT_DB=$(ECO1_RESULTS)/6_final.odb \
	    REPORT_SPEF=$(ECO1_RESULTS)/6_final.spef REPORT_PATCH=$(ECO1_CHANGE)/patch.tsv \
	    $(ECO1_ROUTER) $(ECO1_SCRIPTS)/report.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep "^Limits: " $$log | sed "s/^/$$corner $$mode: /"; \
	  grep -q "^Limits: 0 pins" $$log || { echo "eco1: limits broken at $$corner $$mode"; exit 1; }; \
	done
	touch $@

$(ECO1_REPORTS)/start/timing.done: $(ECO1_START)/6_final.odb $(ECO1_SCRIPTS)/report.tcl
	@mkdir -p $(ECO1_REPORTS)/start
	@for case in $(ECO1_CASES); do \
	  corner=$${case%%:*}; mode=$${case##*:}; \
	  $(ECO1_ENV) REPORT_CORNER=$$corner REPORT_MODE=$$mode REPORT_DB=$(ECO1_START)/6_final.odb \
	    REPORT_SPEF=$(ECO1_START)/6_final.spef REPORT_PATCH= \
	    $(ECO1_ROUTER) $(ECO1_SCRIPTS)/report.tcl > $(ECO1_REPORTS)/start/timing_$${corner}_$$mode.log 2>&1 \
	    || { tail -20 $(ECO1_REPORTS)/start/timing_$${corner}_$$mode.log; exit 1; }; \
	done
	touch $@

$(ECO1_REPORTS)/layout_changes.txt: $(ECO1_RESULTS)/6_final.odb $(ECO1_SCRIPTS)/layout_changes.py
	python3 $(ECO1_SCRIPTS)/layout_changes.py $(ECO1_START)/6_final.def $(ECO1_RESULTS)/6_final.def > $@

# The final netlist against the patched synthesis, endpoint by endpoint, by
# the same random simulation as the change itself. It is no proof, which
# eco1-equiv gives in about six minutes, but it runs with every build. The
# scan outputs differ by design, as the chains exist only in the layout.
$(ECO1_REPORTS)/function.txt: $(ECO1_RESULTS)/6_final.odb $(addprefix $(ECO1_SCRIPTS)/,netlist.py compare.py)
	python3 $(ECO1_SCRIPTS)/compare.py --platform $(FLOW_HOME)/platforms/asap7 \
	  --old $(ECO1_SYNTH)/urmia_cse.v --old-registers $(ECO1_SYNTH)/registers.tsv \
	  --new $(ECO1_RESULTS)/6_final.v --new-registers $(ECO1_START)/release_synth/registers.tsv $(ECO1_SYNTH)/registers.tsv \
	  --ignore 'out:scan_out*' --fail-on-change --out $(ECO1_SCRATCH)/function.tsv > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

eco1: $(ECO1_BUILD)/design.json $(ECO1_RESULTS)/6_final.gds $(ECO1_REPORTS)/timing.done $(ECO1_REPORTS)/start/timing.done \
	$(ECO1_REPORTS)/layout_changes.txt $(ECO1_REPORTS)/function.txt
	@python3 $(ECO1_SCRIPTS)/summary.py --reports $(ECO1_REPORTS) --logs $(ECO1_LOGS) \
	  --release-overflow $(ECO1_START)/release_grt_overflow.txt --cases $(ECO1_CASES) | tee $(ECO1_REPORTS)/summary.txt

# CHECKS ON THE ECO DATABASE
# The flow's equivalence target proves the routed netlist against the RTL,
# guided by the stages of the synthesis that the netlist comes from. The ECO
# netlist comes from the release's synthesis and its RTL is the patched one,
# so neither set of stages guides a direct check, which ended without an
# answer after 873 s. The proof goes in two steps through the release's
# synthesized netlist with the same patch applied: the patched RTL against
# that netlist, guided by the patched synthesis, then that netlist against
# the ECO netlist, guided by the release's. Each step is the flow's own
# target with other inputs. In the second step the patched netlist stands
# for the RTL, so that copy takes the RTL's parameter, which the checker
# refuses in the netlist of the first. The files named by -o stand as they
# are, so that no rule of the flow rebuilds them, and the netlist of the ECO
# database is written anew each time, since -o also hides its changes.
ECO1_PROOF := $(ECO1_BUILD)/proof

$(ECO1_STAMPS)/proof.stamp: $(ECO1_CHANGE)/patch.tsv FORCE
	$(call write_stamp,$(ECO1_SYNTH)/urmia_cse.v $(ECO1_SYNTH)/registers.tsv $(ECO1_START)/release_synth/urmia_cse.v \
	  $(ECO1_START)/release_synth/registers.tsv $(ECO1_CHANGE)/changes.tsv \
	  $(addprefix $(ECO1_SCRIPTS)/,netlist.py patch.py netlist_patch.py),'NUM_LANES=$(NUM_LANES)' 'dropped=scan_out')

$(ECO1_PROOF)/release_patched_equiv.v: $(ECO1_STAMPS)/proof.stamp
	mkdir -p $(ECO1_PROOF)
	python3 $(ECO1_SCRIPTS)/patch.py --platform $(FLOW_HOME)/platforms/asap7 \
	  --new $(ECO1_SYNTH)/urmia_cse.v --new-registers $(ECO1_SYNTH)/registers.tsv \
	  --layout $(ECO1_START)/release_synth/urmia_cse.v --layout-registers $(ECO1_START)/release_synth/registers.tsv \
	  --changes $(ECO1_CHANGE)/changes.tsv --out $(ECO1_PROOF)/patch.tsv > $(ECO1_PROOF)/patch.log
	python3 $(ECO1_SCRIPTS)/netlist_patch.py $(ECO1_START)/release_synth/urmia_cse.v $(ECO1_PROOF)/patch.tsv $@ \
	  --drop-ports scan_out
	python3 $(ECO1_SCRIPTS)/netlist_patch.py $(ECO1_START)/release_synth/urmia_cse.v $(ECO1_PROOF)/patch.tsv \
	  $(ECO1_PROOF)/release_patched.v --drop-ports scan_out --parameters NUM_LANES=$(NUM_LANES)

eco1-equiv: $(ECO1_PROOF)/release_patched_equiv.v $(ECO1_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -f Makefile equiv -o $(CURDIR)/$< -o $(CURDIR)/$(ECO1_SYNTH)/urmia_cse.v \
	  EQUIV_STAGE=release_patched FLOW_RESULTS=$(CURDIR)/$(ECO1_PROOF) FLOW_REPORTS=$(CURDIR)/$(ECO1_PROOF) \
	  STAMPS=$(CURDIR)/$(ECO1_STAMPS)/equiv SYNTH_BUILD=$(CURDIR)/$(ECO1_SYNTH) DESIGN_FILES="$(ECO1_RTL)" \
	  EQUIV_BUILD=$(CURDIR)/$(ECO1_PROOF)/rtl FLOW_THREADS=$(ECO1_THREADS)
	rm -f $(ECO1_RESULTS)/6_final_equiv.v
	$(MAKE) --no-print-directory -f Makefile equiv -o $(CURDIR)/$(ECO1_RESULTS)/6_final.odb \
	  -o $(CURDIR)/$(ECO1_START)/release_synth/urmia_cse.v \
	  EQUIV_STAGE=6_final FLOW_RESULTS=$(CURDIR)/$(ECO1_RESULTS) FLOW_REPORTS=$(CURDIR)/$(ECO1_REPORTS) \
	  STAMPS=$(CURDIR)/$(ECO1_STAMPS)/equiv SYNTH_BUILD=$(CURDIR)/$(ECO1_START)/release_synth \
	  DESIGN_FILES=$(CURDIR)/$(ECO1_PROOF)/release_patched.v EQUIV_BUILD=$(CURDIR)/$(ECO1_PROOF)/layout \
	  FLOW_THREADS=$(ECO1_THREADS)

eco1-scan-flush:
	$(MAKE) --no-print-directory -f Makefile scan-flush SCAN_DB=$(ECO1_RESULTS)/6_final.odb \
	  SCAN_THREADS=$(ECO1_THREADS) SCAN_BUILD=$(CURDIR)/$(ECO1_BUILD)/scan

# OWN CHECKS ON THE ECO DATABASE
# The release's own checks with the ECO's database, parasitics, scan chains and
# patched RTL, each into a folder of its own under the ECO's build. The ECO's
# database is named with -o where a check would otherwise walk the ECO's
# stages again with its own settings.
ECO1_DB := $(ECO1_RESULTS)/6_final.odb
ECO1_CHECKS_BUILD := $(ECO1_BUILD)/checks

.PHONY: eco1-signoff-ci eco1-scan-flush-timed eco1-targets eco1-clock-report eco1-power-sources eco1-views eco1-views-check \
	eco1-own-checks

eco1-scan-flush-timed:
	$(MAKE) --no-print-directory -f Makefile scan-flush-timed SCAN_DB=$(ECO1_DB) \
	  SCAN_THREADS=$(ECO1_THREADS) SCAN_BUILD=$(CURDIR)/$(ECO1_BUILD)/scan

# The latency bench and the restart select read the patched copy. The ECO
# places cells on the routed database, so its placed database is the one
# after its own legalisation.
eco1-targets:
	$(MAKE) --no-print-directory -f Makefile targets -o $(ECO1_DB) \
	  PLACED_DB=$(CURDIR)/$(ECO1_RESULTS)/2_place.odb FINAL_DB=$(CURDIR)/$(ECO1_DB) LAYOUT_DB=$(CURDIR)/$(ECO1_DB) \
	  TARGETS_BUILD=$(CURDIR)/$(ECO1_CHECKS_BUILD) LATENCY_SOURCE=$(ECO1_SRC) LATENCY_BUILD=$(ECO1_BUILD)/latency \
	  DESIGN_FILES="$(ECO1_RTL)"

eco1-clock-report:
	mkdir -p $(ECO1_REPORTS)/clock
	$(MAKE) --no-print-directory -f Makefile clock-report -o $(ECO1_DB) CLOCK_DB=$(ECO1_DB) \
	  CLOCK_SPEF=$(ECO1_RESULTS)/6_final.spef FLOW_REPORTS=$(CURDIR)/$(ECO1_REPORTS)/clock

# The ECO leaves the supply grid as it was, so the feed points drawn from its
# DEF into copies of the committed files must leave them as they are.
eco1-power-sources:
	mkdir -p $(ECO1_CHECKS_BUILD)
	cp signoff/urmia_cse.power.toml $(ECO1_CHECKS_BUILD)/power.toml
	cp signoff/urmia_cse.single.toml $(ECO1_CHECKS_BUILD)/single.toml
	python3 $(POWER_SCRIPT) $(ECO1_RESULTS)/6_final.def --pads $(ECO1_CHECKS_BUILD)/power.toml \
	  --single $(ECO1_CHECKS_BUILD)/single.toml
	cmp signoff/urmia_cse.power.toml $(ECO1_CHECKS_BUILD)/power.toml
	cmp signoff/urmia_cse.single.toml $(ECO1_CHECKS_BUILD)/single.toml
	signoff validate signoff/urmia_cse_eco1.toml
	@echo "eco1-power-sources: the ECO database gives the committed feed points"

ECO1_VIEWS = VIEWS_RESULTS=$(CURDIR)/$(ECO1_RESULTS) VIEWS_BUILD=$(CURDIR)/$(ECO1_BUILD)/views \
	VIEWS_STAMPS=$(CURDIR)/$(ECO1_STAMPS)

eco1-views:
	$(MAKE) --no-print-directory -f Makefile views -o $(ECO1_DB) $(ECO1_VIEWS)

eco1-views-check:
	$(MAKE) --no-print-directory -f Makefile views-check -o $(ECO1_DB) $(ECO1_VIEWS)

ECO1_OWN_CHECKS = eco1-equiv eco1-scan-flush eco1-scan-flush-timed eco1-targets eco1-clock-report \
	eco1-power-sources eco1-views-check eco1-mark-mutants

# SIGN-OFF GROUPS OF THE ECO RUN ON EVERY LANDING
eco1-signoff-ci: $(ECO1_BUILD)/design.json
	signoff run signoff/urmia_cse_eco1.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out build/signoff/eco1_ci

# MUTANTS OF THE MARK AND THE REVISION
# Each mutant of eco/eco1/mark_mutants.py goes into a copy of the patched tree,
# which keeps the patched tree's files, and the bench must fail at least one of
# its runs there. A mutant whose bench
# does not build counts as a failure of this check, not as caught. The
# mutant comment_only changes a comment, so the check must fail on it:
# make eco1-mark-mutants ECO1_MARK_MUTANTS=comment_only.
ECO1_MARK_MUTANTS ?= mark_stuck_0 mark_stuck_1 mark_lookup_only revision_0
ECO1_MUTANT_RUNS := test=workload test=faults test=random,seed=1 test=random,seed=2 test=random,seed=3

.PHONY: eco1-mark-mutants

eco1-mark-mutants:
	@survivors=""; \
	for mutant in $(ECO1_MARK_MUTANTS); do \
	  folder=$(ECO1_BUILD)/mutants/$$mutant; copy=$$folder/src; log=$$folder/bench.log; \
	  python3 $(ECO1_SCRIPTS)/mark_mutants.py $(ECO1_SRC) $$copy $$mutant || exit 1; \
	  $(MAKE) --no-print-directory tb-run TB_BUILD=$$folder/tb TB_FILES="$(foreach file,$(TB_FILES),$$copy/$(file))" \
	    TB_INCLUDE=$$copy/$(TB_INCLUDE) TB_DESIGN_FILES="$(subst $(ECO1_SRC)/,$$copy/,$(ECO1_DESIGN_FILES))" \
	    TB_RUNS="$(ECO1_MUTANT_RUNS)" > $$log 2>&1; \
	  status=$$?; \
	  if [ ! -x $$folder/tb/obj/$(TB_TOP) ]; then tail -5 $$log; echo "eco1-mark-mutants: the bench of $$mutant did not build"; exit 1; fi; \
	  failed=$$(grep -c '^FAIL test=' $$log); \
	  if [ $$status -ne 0 ] && [ $$failed -gt 0 ]; then \
	    echo "caught $$mutant: $$failed of $(words $(ECO1_MUTANT_RUNS)) runs failed, first: $$(grep -m 1 -e 'BENCH FAIL' -e 'expected' $$log | cut -c1-160)"; \
	  else echo "SURVIVED $$mutant: every run passed"; survivors="$$survivors $$mutant"; fi; \
	done; \
	if [ -n "$$survivors" ]; then echo "eco1-mark-mutants: survivors:$$survivors"; exit 1; fi; \
	echo "eco1-mark-mutants: every mutant of the mark and the revision was caught"
