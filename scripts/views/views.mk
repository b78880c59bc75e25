VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(VIEWS_ROOT)/tools/checks.mk

VIEWS_SCRIPTS = $(VIEWS_ROOT)/scripts/views
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_BUILD ?= $(VIEWS_ROOT)/build/views
VIEWS_CHECK_BUILD = $(VIEWS_BUILD)/check
VIEWS_SELF_TEST_BUILD = $(VIEWS_BUILD)/self_test

VIEWS_STAMPS ?= $(abspath $(VIEWS_RESULTS)/../../../../stamps/$(notdir $(VIEWS_RESULTS)))
VIEWS_DB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_DEF = $(VIEWS_RESULTS)/6_final.def
VIEWS_SPEF_SOURCE = $(VIEWS_RESULTS)/6_final.spef
VIEWS_GDS_SOURCE = $(VIEWS_RESULTS)/6_final.gds
VIEWS_SDC_func = $(VIEWS_ROOT)/constraints/urmia_cse_func.sdc
VIEWS_SDC_shift = $(VIEWS_ROOT)/constraints/urmia_cse_shift.sdc
VIEWS_CORNERS_func = ss tt ff
VIEWS_CORNERS_shift = ss ff
VIEWS_MODELS = $(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS_$(mode)),$(mode)_$(corner)))

# CHECK SETTINGS
# The tolerance and the operating point are derived in doc/integration.rst,
# section Views. The resets are bounded by their own maximum delay, which a
# model can't carry.
VIEWS_TOLERANCE = 3.5
VIEWS_INPUT_SLEW = 20
VIEWS_OUTPUT_LOAD = 5
VIEWS_ASYNCHRONOUS_INPUTS = rst_n presetn

VIEWS_FILES = $(VIEWS_BUILD)/urmia_cse.gds $(VIEWS_BUILD)/urmia_cse.lef \
	$(VIEWS_BUILD)/urmia_cse.v $(VIEWS_BUILD)/urmia_cse_physical.v \
	$(foreach corner,ss tt ff,$(VIEWS_BUILD)/urmia_cse_$(corner).spef) \
	$(foreach mode,func shift,$(VIEWS_BUILD)/urmia_cse_$(mode).sdc) \
	$(foreach model,$(VIEWS_MODELS),$(VIEWS_BUILD)/urmia_cse_$(model).lib)

.PHONY: views views-check views-self-test

# The record names the commit, the layout, and whether the layout's stamps
# still match the files of that commit.
views: $(VIEWS_FILES)
	cd $(VIEWS_BUILD) && sha256sum $(notdir $(VIEWS_FILES)) > manifest.sha256
	{ echo "commit $$(git -C $(VIEWS_ROOT) rev-parse HEAD)"; echo "layout $(VIEWS_RESULTS)"; \
	  git -C $(VIEWS_ROOT) status --porcelain -- constraints scripts/views flow rtl design.json eco; \
	  cd $(VIEWS_ROOT) && cat $(VIEWS_STAMPS)/*.stamp | grep -E '^[0-9a-f]{64}  ' | sha256sum -c --quiet \
	  && echo "layout stamps match the commit" || echo "layout stamps missing or differing from the commit"; } > $(VIEWS_BUILD)/record.txt
	cat $(VIEWS_BUILD)/record.txt
	@echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS_BUILD)"

# GDS
# The flow's GDS already holds the cells' and the memories' layouts.
$(VIEWS_BUILD)/urmia_cse.gds: $(VIEWS_GDS_SOURCE)
	mkdir -p $(@D)
	cp $< $@

# PARASITICS
# The kit has one set of extraction rules, so every corner takes the flow's
# own extraction of the final database.
$(VIEWS_BUILD)/urmia_cse_%.spef: $(VIEWS_SPEF_SOURCE)
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
$(VIEWS_BUILD)/urmia_cse.lef: $(VIEWS_DB) $(VIEWS_SCRIPTS)/write_abstract.tcl $(VIEWS_SCRIPTS)/keepout_lef.py
	mkdir -p $(VIEWS_BUILD)/work
	VIEWS_DB=$(VIEWS_DB) VIEWS_NETLIST=$(VIEWS_BUILD)/urmia_cse.v \
	VIEWS_PHYSICAL_NETLIST=$(VIEWS_BUILD)/urmia_cse_physical.v VIEWS_KEEPOUT=$(VIEWS_BUILD)/work/keepout.txt \
	VIEWS_ABSTRACT=$(VIEWS_BUILD)/work/merged.lef VIEWS_DRAWN_ABSTRACT=$(VIEWS_BUILD)/work/drawn.lef \
	$(CHECK_PNR_COMMAND) $(VIEWS_SCRIPTS)/write_abstract.tcl > $(VIEWS_BUILD)/work/abstract.log 2>&1 \
		|| { tail -20 $(VIEWS_BUILD)/work/abstract.log; exit 1; }
	python3 $(VIEWS_SCRIPTS)/keepout_lef.py $(VIEWS_BUILD)/work/merged.lef $(VIEWS_BUILD)/work/drawn.lef \
		$(VIEWS_BUILD)/work/keepout.txt --out $@.new
	rm -f $(VIEWS_BUILD)/work/drawn.lef
	mv $@.new $@

$(VIEWS_BUILD)/urmia_cse.v $(VIEWS_BUILD)/urmia_cse_physical.v: $(VIEWS_BUILD)/urmia_cse.lef

# CONSTRAINTS
# Each mode's budgets are tied to the register that the layout puts nearest
# its clock's mean arrival, and the copy for the models leaves the clock ports
# without a driver.
$(VIEWS_BUILD)/%_references.tsv: $(VIEWS_DB) $(VIEWS_SPEF_SOURCE) $(VIEWS_SCRIPTS)/clock_references.tcl
	mkdir -p $(VIEWS_BUILD)/work
	SIGNOFF_MODE=$* VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF_SOURCE) VIEWS_MODE_SDC=$(VIEWS_SDC_$*) \
	VIEWS_REFERENCES=$@ $(CHECK_PNR_COMMAND) $(VIEWS_SCRIPTS)/clock_references.tcl \
		> $(VIEWS_BUILD)/work/$*_references.log 2>&1 || { tail -20 $(VIEWS_BUILD)/work/$*_references.log; rm -f $@; exit 1; }
	grep "^clock " $(VIEWS_BUILD)/work/$*_references.log

.SECONDARY: $(VIEWS_BUILD)/func_references.tsv $(VIEWS_BUILD)/shift_references.tsv

$(VIEWS_BUILD)/urmia_cse_func.sdc: $(VIEWS_SDC_func)
$(VIEWS_BUILD)/urmia_cse_shift.sdc: $(VIEWS_SDC_shift)

$(VIEWS_BUILD)/urmia_cse_%.sdc: $(VIEWS_BUILD)/%_references.tsv $(VIEWS_SCRIPTS)/derive_sdc.py
	python3 $(VIEWS_SCRIPTS)/derive_sdc.py $(VIEWS_SDC_$*) --references $(VIEWS_BUILD)/$*_references.tsv \
		--root $(VIEWS_ROOT) --layout $(VIEWS_DB) --out $@ --model-out $(VIEWS_BUILD)/urmia_cse_$*_model.sdc

# TIMING MODELS
# One session for each mode and corner.
views_mode = $(firstword $(subst _, ,$(1)))
views_corner = $(lastword $(subst _, ,$(1)))

$(foreach model,$(VIEWS_MODELS),$(eval $(VIEWS_BUILD)/urmia_cse_$(model).lib: \
	$(VIEWS_BUILD)/urmia_cse_$(call views_mode,$(model)).sdc))

$(VIEWS_BUILD)/urmia_cse_%.lib: $(VIEWS_DB) $(VIEWS_SPEF_SOURCE) $(VIEWS_SCRIPTS)/write_model.tcl
	VIEWS_CORNER=$(call views_corner,$*) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF_SOURCE) \
	VIEWS_SDC=$(VIEWS_BUILD)/urmia_cse_$(call views_mode,$*)_model.sdc VIEWS_LIBRARY=urmia_cse_$* VIEWS_MODEL=$@.new \
	$(CHECK_PNR_COMMAND) $(VIEWS_SCRIPTS)/write_model.tcl > $(VIEWS_BUILD)/work/model_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_BUILD)/work/model_$*.log; rm -f $@.new; exit 1; }
	mv $@.new $@

# VIEWS CHECK
# Every LEF pin on its DEF pin and the keep-out open, then each model against
# the routed netlist with its parasitics at the model's corner.
# The shell variables model (MODE_CORNER), mode and corner name the model.
views_split = mode=$$(echo $$model | cut -d_ -f1); corner=$$(echo $$model | cut -d_ -f2)

views_port_timing = VIEWS_CORNER=$$corner VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_BUILD)/urmia_cse_$$corner.spef \
	VIEWS_SDC=$(VIEWS_BUILD)/urmia_cse_$${mode}_model.sdc \
	VIEWS_INPUT_SLEW=$(VIEWS_INPUT_SLEW) VIEWS_OUTPUT_LOAD=$(VIEWS_OUTPUT_LOAD) \
	VIEWS_PORT_TIMING=$(VIEWS_CHECK_BUILD)/port_timing_$$model.tsv \
	$(CHECK_PNR_COMMAND) $(VIEWS_SCRIPTS)/port_timing.tcl > $(VIEWS_CHECK_BUILD)/port_timing_$$model.log 2>&1 \
		|| { tail -20 $(VIEWS_CHECK_BUILD)/port_timing_$$model.log; echo "FAIL timing $$model: no port timing"; exit 1; }

views_compare = python3 $(VIEWS_SCRIPTS)/check_views.py timing $(1) $(VIEWS_CHECK_BUILD)/port_timing_$$model.tsv \
	--corner $$corner --name $$model --tolerance $(VIEWS_TOLERANCE) --asynchronous $(VIEWS_ASYNCHRONOUS_INPUTS)

views-check: $(VIEWS_FILES)
	mkdir -p $(VIEWS_CHECK_BUILD)
	python3 $(VIEWS_SCRIPTS)/check_views.py pins $(VIEWS_BUILD)/urmia_cse.lef $(VIEWS_DEF) \
		> $(VIEWS_CHECK_BUILD)/abstract.log; status=$$?; cat $(VIEWS_CHECK_BUILD)/abstract.log; \
		[ $$status -eq 0 ] && grep -q '^PASS abstract' $(VIEWS_CHECK_BUILD)/abstract.log
	for model in $(VIEWS_MODELS); do \
		$(views_split); $(views_port_timing); \
	done
	failed=0; for model in $(VIEWS_MODELS); do \
		$(views_split); \
		$(call views_compare,$(VIEWS_BUILD)/urmia_cse_$$model.lib) > $(VIEWS_CHECK_BUILD)/timing_$$model.log; \
		status=$$?; cat $(VIEWS_CHECK_BUILD)/timing_$$model.log; \
		[ $$status -eq 0 ] && grep -q "^PASS timing $$model" $(VIEWS_CHECK_BUILD)/timing_$$model.log || failed=1; \
	done; [ $$failed -eq 0 ]

# BAD INPUTS
# The check must fail on an abstract with one pin moved 20 um into the block,
# and on the slow functional model checked as the fast one.
views-self-test: $(VIEWS_FILES)
	mkdir -p $(VIEWS_SELF_TEST_BUILD) $(VIEWS_CHECK_BUILD)
	awk '/^  PIN axi_arvalid$$/ { pin = 1 } pin && $$1 == "RECT" && !done { $$3 = $$3 - 20; $$5 = $$5 - 20; done = 1 } \
		/^  END axi_arvalid$$/ { pin = 0 } { print }' $(VIEWS_BUILD)/urmia_cse.lef > $(VIEWS_SELF_TEST_BUILD)/moved_pin.lef
	! cmp -s $(VIEWS_BUILD)/urmia_cse.lef $(VIEWS_SELF_TEST_BUILD)/moved_pin.lef
	python3 $(VIEWS_SCRIPTS)/check_views.py pins $(VIEWS_SELF_TEST_BUILD)/moved_pin.lef $(VIEWS_DEF) \
		> $(VIEWS_SELF_TEST_BUILD)/moved_pin.log; status=$$?; grep -E '^(PASS|FAIL)|axi_arvalid' $(VIEWS_SELF_TEST_BUILD)/moved_pin.log; \
		[ $$status -ne 0 ] && grep -q '^FAIL abstract' $(VIEWS_SELF_TEST_BUILD)/moved_pin.log
	model=func_ff; $(views_split); $(views_port_timing)
	model=func_ff; $(views_split); \
	$(call views_compare,$(VIEWS_BUILD)/urmia_cse_func_ss.lib) > $(VIEWS_SELF_TEST_BUILD)/wrong_corner.log; \
		status=$$?; grep -E '^(PASS|FAIL)' $(VIEWS_SELF_TEST_BUILD)/wrong_corner.log; \
		[ $$status -ne 0 ] && grep -q '^FAIL timing func_ff' $(VIEWS_SELF_TEST_BUILD)/wrong_corner.log
	@echo "views-self-test: the views check failed on a moved pin and on a model of the wrong corner"
