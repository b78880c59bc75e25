TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl
SYNTH_COMMAND = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# The stock flow's steps run on this in place of openroad.
PNR_EXE ?= /usr/local/bin/laypnr
PNR_COMMAND = $(PNR_EXE) -exit
