# SIMULATION
# Four-state simulation of the benches, the scan flush and the reset check.
SIM_FOUR_STATE ?= poppy sim

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# EQUIVALENCE
EQUIV_EXE ?= eqcheck
EQUIV_COMMAND = EQUIV_EXE=$(EQUIV_EXE) SYNTH_EXE=$(SYNTH_EXE) $(TOOLS_DIR)/equiv.sh

# SYNTHESIS
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl
SYNTH_COMMAND = $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell $(SYNTH_EXE) --version 2>&1 | head -n 1)

# PLACE AND ROUTE
# The stock flow's steps run on this in place of openroad.
PNR_EXE ?= /usr/local/bin/laypnr
PNR_COMMAND = $(PNR_EXE) -exit
PNR_VERSION = $(shell $(PNR_EXE) --version 2>&1 | head -n 1)
