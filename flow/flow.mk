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
FUNCTIONAL_SDC = $(PROJECT_ROOT)/constraints/urmia_cse_func.sdc
DESIGN_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(PROJECT_ROOT)/design.json 2>/dev/null))

# The platform sets its own list, so the flow gets this one on its command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

STOCK_FLOW = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_MAKE_DIR)/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	NUM_LANES=$(NUM_LANES) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(DESIGN_FILES) $(wildcard $(PROJECT_ROOT)/design.json) $(SYNTH_SCRIPT) $(FUNCTIONAL_SDC)
	@test -n "$(DESIGN_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	rm -rf $(SYNTH_BUILD)
	mkdir -p $(SYNTH_BUILD)
	SYNTH_DIR=$(SYNTH_BUILD) NUM_LANES=$(NUM_LANES) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_SDC=$(FUNCTIONAL_SDC) SYNTH_RTL="$(DESIGN_FILES)" \
	$(SYNTH_COMMAND) > $(SYNTH_BUILD)/synth.log 2>&1 || { tail -20 $(SYNTH_BUILD)/synth.log; exit 1; }

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FUNCTIONAL_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(STOCK_FLOW) do-1_synth

# FLOORPLAN
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_MAKE_DIR)/config.mk \
		$(FLOW_MAKE_DIR)/floorplan.tcl $(FLOW_MAKE_DIR)/keepout.tcl $(FLOW_MAKE_DIR)/scan_swap.tcl
	$(STOCK_FLOW) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_MAKE_DIR)/macro_place.tcl
	$(STOCK_FLOW) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(FLOW_MAKE_DIR)/tapcell.tcl
	$(STOCK_FLOW) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_MAKE_DIR)/pdn.tcl
	$(STOCK_FLOW) do-2_4_floorplan_pdn

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_4_floorplan_pdn.odb
	$(STOCK_FLOW) do-2_floorplan do-2_floorplan.sdc

# PLACEMENT
place: $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.def $(FLOW_REPORTS)/3_place.png

$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_MAKE_DIR)/scan_stitch.tcl
	$(STOCK_FLOW) do-3_1_place_gp_skip_io

$(FLOW_RESULTS)/3_2_place_iop.odb: $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_MAKE_DIR)/pins.tcl
	$(STOCK_FLOW) do-3_2_place_iop

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/3_2_place_iop.odb
	$(STOCK_FLOW) do-3_3_place_gp

$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(STOCK_FLOW) do-3_4_place_resized

$(FLOW_RESULTS)/3_5_place_dp.odb: $(FLOW_RESULTS)/3_4_place_resized.odb
	$(STOCK_FLOW) do-3_5_place_dp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_5_place_dp.odb
	$(STOCK_FLOW) do-3_place do-3_place.sdc

# The open viewer can't read the router's database, so the placement also goes out as DEF.
$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb $(FLOW_MAKE_DIR)/report_place.tcl
	mkdir -p $(FLOW_REPORTS)
	PLACED_DB=$< PLACED_DEF=$@ FUNCTIONAL_SDC=$(FUNCTIONAL_SDC) \
	$(PNR_COMMAND) $(FLOW_MAKE_DIR)/report_place.tcl > $(FLOW_REPORTS)/3_place_summary.log 2>&1 \
		|| { tail -20 $(FLOW_REPORTS)/3_place_summary.log; exit 1; }
	grep -E '^(worst slack|tns|placed cells|flops|flavours|cell area|memory inputs)' $(FLOW_REPORTS)/3_place_summary.log

$(FLOW_REPORTS)/3_place.png: $(FLOW_RESULTS)/3_place.def $(PROJECT_ROOT)/scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	openroad -exit -no_init $(PROJECT_ROOT)/scripts/layout_image.tcl > $(FLOW_REPORTS)/3_place_image.log 2>&1 \
		|| { tail -20 $(FLOW_REPORTS)/3_place_image.log; exit 1; }
	test -s $@
