NUM_LANES ?= 2
SIGNOFF_CONFIG := signoff/urmia_cse.toml
SIGNOFF_THREADS ?= 8
SIM_VERILATOR ?= verilator --binary --timing -Wno-fatal

include flow/flow.mk
include tools/sim.mk
include tb/tb.mk

.PHONY: all model lint bench four-state signoff-ci early check-floorplan ci signoff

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

# SIGN-OFF GROUPS RUN ON EVERY LANDING
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/ci

early: $(FLOW_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $< --out build/signoff/early

check-floorplan: $(FLOW_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py $< --config flow/config.mk

# CONTINUOUS INTEGRATION
ci: signoff-ci place early check-floorplan

# FULL SIGN-OFF (outside CI)
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS)
