FLOW_MAKE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_MAKE_DIR)/..)
include $(PROJECT_ROOT)/tools/tools.mk

NUM_LANES ?= 2
FLOW_VARIANT ?= lanes$(NUM_LANES)
FLOW_THREADS ?= 4

SYNTH_BUILD = $(PROJECT_ROOT)/build/synth/$(FLOW_VARIANT)
SYNTH_NETLIST = $(SYNTH_BUILD)/urmia_cse.v
FLOW_BUILD = $(PROJECT_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/urmia_cse/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/urmia_cse/$(FLOW_VARIANT)
EQUIV_BUILD = $(PROJECT_ROOT)/build/equiv/$(FLOW_VARIANT)/$(EQUIV_STAGE)
STAMPS = $(PROJECT_ROOT)/build/flow/stamps/$(FLOW_VARIANT)
FUNCTIONAL_SDC = $(PROJECT_ROOT)/constraints/urmia_cse_func.sdc
DESIGN_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(PROJECT_ROOT)/design.json 2>/dev/null))

# The platform sets its own list, so the flow gets this one on its command line.
# Unlike the platform's, it lets repair resize the clock gates, whose enable
# checks are among the tightest after the tree, but not into the DC gates,
# whose enable setup is about 85 ps at the slow corner against 45 to 50 ps for
# the others (Liberty's tables at 20 to 40 ps of slew).
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ICG*DC*

STOCK_FLOW = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_MAKE_DIR)/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	NUM_LANES=$(NUM_LANES) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place cts grt route final clock-report equiv FORCE

# CONTENT STAMPS
# Each stage depends on a stamp that lists the hashes of its files and the
# values of the variables it reads. The stamp is rewritten only when that list
# changes, so a fresh checkout or a touched file with the same content redoes
# nothing, while a new value on the command line redoes every stage that reads
# it. The stages after a stamp follow the dates of the files they write.
define write_stamp
@mkdir -p $(@D)
@{ printf '%s\n' $(2); cd $(PROJECT_ROOT) && sha256sum $(patsubst $(PROJECT_ROOT)/%,%,$(1)); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Synthesis gives the same netlist at any thread count, so threads are left out.
SYNTH_INPUTS = $(PROJECT_ROOT)/design.json $(DESIGN_FILES) $(SYNTH_SCRIPT) $(FUNCTIONAL_SDC)
SYNTH_VALUES = 'NUM_LANES=$(NUM_LANES)' 'synthesis=$(SYNTH_VERSION)' 'kit=$(FLOW_HOME)'
LAYOUT_VALUES = 'NUM_LANES=$(NUM_LANES)' 'FLOW_THREADS=$(FLOW_THREADS)' 'FLOW_DONT_USE=$(FLOW_DONT_USE)' \
	'layout=$(PNR_VERSION)' 'kit=$(FLOW_HOME)'

$(STAMPS)/synth.stamp: FORCE
	@test -n "$(DESIGN_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call write_stamp,$(SYNTH_INPUTS),$(SYNTH_VALUES))

$(STAMPS)/layout.stamp: FORCE
	$(call write_stamp,$(FLOW_MAKE_DIR)/config.mk,$(LAYOUT_VALUES))

$(STAMPS)/floorplan.stamp: FORCE
	$(call write_stamp,$(addprefix $(FLOW_MAKE_DIR)/,floorplan.tcl keepout.tcl scan_swap.tcl))

$(STAMPS)/macro.stamp: FORCE
	$(call write_stamp,$(FLOW_MAKE_DIR)/macro_place.tcl)

$(STAMPS)/tapcell.stamp: FORCE
	$(call write_stamp,$(FLOW_MAKE_DIR)/tapcell.tcl)

$(STAMPS)/pdn.stamp: FORCE
	$(call write_stamp,$(FLOW_MAKE_DIR)/pdn.tcl)

$(STAMPS)/scan.stamp: FORCE
	$(call write_stamp,$(addprefix $(FLOW_MAKE_DIR)/,scan_stitch.tcl stations.tcl))

$(STAMPS)/pins.stamp: FORCE
	$(call write_stamp,$(FLOW_MAKE_DIR)/pins.tcl)

$(STAMPS)/stations.stamp: FORCE
	$(call write_stamp,$(addprefix $(FLOW_MAKE_DIR)/,stations.tcl stations_release.tcl gate_enables.tcl port_buffers.tcl))

$(STAMPS)/report.stamp: FORCE
	$(call write_stamp,$(FLOW_MAKE_DIR)/report_place.tcl $(FUNCTIONAL_SDC))

$(STAMPS)/image.stamp: FORCE
	$(call write_stamp,$(PROJECT_ROOT)/scripts/layout_image.tcl)

$(STAMPS)/cts.stamp: FORCE
	$(call write_stamp,$(addprefix $(FLOW_MAKE_DIR)/,cts_trunk.tcl cts_hold.tcl gate_slack.tcl) $(FUNCTIONAL_SDC))

# The settings name the hook scripts by path, which is taken relative to the
# project, so that a checkout in another folder redoes nothing.
$(STAMPS)/grt.stamp: FORCE
	$(call write_stamp,$(addprefix $(FLOW_MAKE_DIR)/,grt_layers.tcl grt_report.tcl gate_slack.tcl) $(FUNCTIONAL_SDC),"$(subst $(PROJECT_ROOT)/,,$(GLOBAL_ROUTE_SETTINGS))")

$(STAMPS)/route.stamp: FORCE
	$(call write_stamp,$(addprefix $(FLOW_MAKE_DIR)/,route_eco.tcl route_hold.tcl),"ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN)")

$(STAMPS)/slew.stamp: FORCE
	$(call write_stamp,$(FLOW_MAKE_DIR)/route_slew.tcl)

$(STAMPS)/final.stamp: FORCE
	$(call write_stamp,$(FLOW_MAKE_DIR)/final_layers.tcl)

$(STAMPS)/netlist.stamp: FORCE
	$(call write_stamp,$(FLOW_MAKE_DIR)/write_netlist.tcl)

# SYNTHESIS
synth: $(SYNTH_NETLIST)

# A run that fails leaves the last netlist and its stages in place.
$(SYNTH_NETLIST): $(STAMPS)/synth.stamp
	rm -rf $(SYNTH_BUILD).new
	mkdir -p $(SYNTH_BUILD).new
	SYNTH_DIR=$(SYNTH_BUILD).new NUM_LANES=$(NUM_LANES) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_SDC=$(FUNCTIONAL_SDC) SYNTH_RTL="$(DESIGN_FILES)" \
	$(SYNTH_COMMAND) > $(SYNTH_BUILD).new/synth.log 2>&1 || { tail -20 $(SYNTH_BUILD).new/synth.log; exit 1; }
	rm -rf $(SYNTH_BUILD)
	mv $(SYNTH_BUILD).new $(SYNTH_BUILD)

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(STAMPS)/synth.stamp
	mkdir -p $(FLOW_RESULTS)
	cp $(FUNCTIONAL_SDC) $@

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(STAMPS)/layout.stamp
	$(STOCK_FLOW) do-1_synth

# FLOORPLAN
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/floorplan.stamp
	$(STOCK_FLOW) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(STAMPS)/macro.stamp
	$(STOCK_FLOW) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(STAMPS)/tapcell.stamp
	$(STOCK_FLOW) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(STAMPS)/pdn.stamp
	$(STOCK_FLOW) do-2_4_floorplan_pdn

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_4_floorplan_pdn.odb
	$(STOCK_FLOW) do-2_floorplan do-2_floorplan.sdc

# PLACEMENT
place: $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.def $(FLOW_REPORTS)/3_place.png

$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/scan.stamp
	$(STOCK_FLOW) do-3_1_place_gp_skip_io

$(FLOW_RESULTS)/3_2_place_iop.odb: $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(STAMPS)/pins.stamp
	$(STOCK_FLOW) do-3_2_place_iop

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/3_2_place_iop.odb $(STAMPS)/stations.stamp
	$(STOCK_FLOW) do-3_3_place_gp

$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(STOCK_FLOW) do-3_4_place_resized

$(FLOW_RESULTS)/3_5_place_dp.odb: $(FLOW_RESULTS)/3_4_place_resized.odb
	$(STOCK_FLOW) do-3_5_place_dp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_5_place_dp.odb
	$(STOCK_FLOW) do-3_place do-3_place.sdc

# The open viewer can't read the router's database, so the placement also goes out as DEF.
$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/report.stamp
	mkdir -p $(FLOW_REPORTS)
	PLACED_DB=$< PLACED_DEF=$@ FUNCTIONAL_SDC=$(FUNCTIONAL_SDC) \
	$(PNR_COMMAND) $(FLOW_MAKE_DIR)/report_place.tcl > $(FLOW_REPORTS)/3_place_summary.log 2>&1 \
		|| { tail -20 $(FLOW_REPORTS)/3_place_summary.log; rm -f $@; exit 1; }
	grep -E '^(worst slack|tns|placed cells|flops|flavours|cell area|memory inputs)' $(FLOW_REPORTS)/3_place_summary.log

$(FLOW_REPORTS)/3_place.png: $(FLOW_RESULTS)/3_place.def $(STAMPS)/image.stamp
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	openroad -exit -no_init $(PROJECT_ROOT)/scripts/layout_image.tcl > $(FLOW_REPORTS)/3_place_image.log 2>&1 \
		|| { tail -20 $(FLOW_REPORTS)/3_place_image.log; rm -f $@; exit 1; }
	test -s $@

# CLOCK TREE
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts.stamp
	$(STOCK_FLOW) do-4_1_cts

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_1_cts.odb
	$(STOCK_FLOW) do-4_cts

# GLOBAL ROUTE
# The step repairs setup and hold on the global routes. A route with overflow
# still ends with its reports, and the target fails on any overflow, which must
# be gone before detailed routing starts. The router may take 100 rounds, since
# at 30 it was still clearing a few tracks a round. Hold is repaired here to
# 10 ps over the estimate and slew to 10% under the limit, because sign-off's
# extracted routes read a memory input's hold 6 ps short of the estimate and a
# hold buffer's input slew 3% over it.
GLOBAL_ROUTE_SETTINGS = \
	PRE_GLOBAL_ROUTE_TCL=$(FLOW_MAKE_DIR)/grt_layers.tcl \
	POST_GLOBAL_ROUTE_TCL=$(FLOW_MAKE_DIR)/grt_report.tcl \
	GLOBAL_ROUTE_ARGS='-congestion_iterations 100 -allow_congestion -verbose' \
	HOLD_SLACK_MARGIN=10 \
	SLEW_MARGIN=10

grt: $(FLOW_REPORTS)/5_1_grt_clean

$(FLOW_REPORTS)/5_1_grt_clean: $(FLOW_REPORTS)/5_1_grt_congestion.png
	grep -q '^overflow total 0$$' $(FLOW_REPORTS)/5_1_grt_overflow.txt
	touch $@

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/grt.stamp
	$(STOCK_FLOW) $(GLOBAL_ROUTE_SETTINGS) do-5_1_grt

$(FLOW_REPORTS)/5_1_grt_congestion.png: $(FLOW_RESULTS)/5_1_grt.odb $(PROJECT_ROOT)/scripts/congestion_map.py
	python3 $(PROJECT_ROOT)/scripts/congestion_map.py $(FLOW_REPORTS)/5_1_grt_gcells.csv $@ \
		> $(FLOW_REPORTS)/5_1_grt_overflow.txt || { rm -f $@; exit 1; }
	cat $(FLOW_REPORTS)/5_1_grt_overflow.txt

# DETAILED ROUTE
route: $(FLOW_RESULTS)/5_route.odb

# Detailed routing starts from the global route even with overflow left, which
# the grt target reports and fails on. The route's own checks then decide.
# Nets left with markers are routed again by route_eco.tcl, in the same step,
# and route_hold.tcl then repairs hold on the extracted routes. Its margin
# covers the 2 ps by which sign-off read hold worse than the flow.
ROUTE_HOLD_MARGIN = 4

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_REPORTS)/5_1_grt_congestion.png $(STAMPS)/route.stamp
	$(STOCK_FLOW) POST_DETAIL_ROUTE_TCL=$(FLOW_MAKE_DIR)/route_eco.tcl ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) do-5_2_route

# The slew ECO runs on the routed database ahead of the fill cells, as a stage
# of its own that restarts from the detailed route.
$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_2_route.odb $(STAMPS)/slew.stamp
	$(STOCK_FLOW) PRE_FILLCELL_TCL=$(FLOW_MAKE_DIR)/route_slew.tcl do-5_3_fillcell

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb
	$(STOCK_FLOW) do-5_route do-5_route.sdc

# FINAL DATABASE AND GDS
final: $(FLOW_RESULTS)/6_final.gds $(FLOW_REPORTS)/6_final.png $(FLOW_REPORTS)/6_final_floorplan.png

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(STAMPS)/final.stamp
	$(STOCK_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	test -s $(FLOW_RESULTS)/6_final.def

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(STOCK_FLOW) do-gds

$(FLOW_REPORTS)/6_final.png: $(FLOW_RESULTS)/6_final.odb $(STAMPS)/image.stamp
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def LAYOUT_IMAGE=$@ \
	openroad -exit -no_init $(PROJECT_ROOT)/scripts/layout_image.tcl > $(FLOW_REPORTS)/6_final_image.log 2>&1 \
		|| { tail -20 $(FLOW_REPORTS)/6_final_image.log; rm -f $@; exit 1; }
	test -s $@

# Memories, keep-out, cell density and stations, without wires. It takes a few
# seconds, so it is drawn again whenever the script is newer.
FLOORPLAN_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef \
	fakeregfile_128x64.lef fakeregfile_64x64.lef)

$(FLOW_REPORTS)/6_final_floorplan.png: $(FLOW_RESULTS)/6_final.odb $(PROJECT_ROOT)/scripts/floorplan_image.py
	python3 $(PROJECT_ROOT)/scripts/floorplan_image.py $(FLOW_RESULTS)/6_final.def $@ --lef $(FLOORPLAN_LEFS)

# CLOCK TREE FIGURES
# Insertion delay, skew and slew at every sink, one corner a session, on the
# final database with its extracted parasitics, or on the tree's own database.
CLOCK_DB ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb) $(FLOW_RESULTS)/4_cts.odb)
CLOCK_SPEF ?= $(if $(findstring 6_final,$(CLOCK_DB)),$(FLOW_RESULTS)/6_final.spef)

clock-report: $(CLOCK_DB)
	for corner in slow typical fast; do \
		CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) FUNCTIONAL_SDC=$(FUNCTIONAL_SDC) \
		$(PNR_COMMAND) $(FLOW_MAKE_DIR)/clock_report.tcl > $(FLOW_REPORTS)/clock_$$corner.log 2>&1 \
			|| { tail -20 $(FLOW_REPORTS)/clock_$$corner.log; exit 1; }; \
		grep -E "^(corner|clock|  )" $(FLOW_REPORTS)/clock_$$corner.log; \
	done

# EQUIVALENCE
# The last netlist of the flow is proved against the RTL. The scan chains exist
# only in the layout, so their outputs leave the netlist and the reference,
# and the check holds the scan enable at 0.
# EQUIV_STAGE picks the database: 3_place by default, 6_final for the routed one.
EQUIV_STAGE ?= 3_place

$(FLOW_RESULTS)/%_equiv.v: $(FLOW_RESULTS)/%.odb $(STAMPS)/netlist.stamp
	PLACED_DB=$< NETLIST=$@ NETLIST_DROPPED_PORTS='scan_out*' \
	$(PNR_COMMAND) $(FLOW_MAKE_DIR)/write_netlist.tcl > $(FLOW_REPORTS)/$*_netlist.log 2>&1 \
		|| { tail -20 $(FLOW_REPORTS)/$*_netlist.log; rm -f $@; exit 1; }

equiv: $(FLOW_RESULTS)/$(EQUIV_STAGE)_equiv.v $(SYNTH_NETLIST)
	EQUIV_DIR=$(EQUIV_BUILD) EQUIV_TOP=urmia_cse EQUIV_PARAMETERS=NUM_LANES=$(NUM_LANES) \
	EQUIV_NETLIST=$< EQUIV_STAGES=$(SYNTH_BUILD)/stages \
	EQUIV_RTL="$(DESIGN_FILES)" EQUIV_MACROS="$(wildcard $(PROJECT_ROOT)/rtl/macros/*.sv)" \
	EQUIV_DROPPED_PORTS=scan_out EQUIV_HELD='scan_en: 0' EQUIV_CLOCKS='clk pclk' \
	EQUIV_THREADS=$(FLOW_THREADS) $(EQUIV_COMMAND)
