FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = urmia_cse
export PLATFORM = asap7
export NUM_LANES ?= 2
export FLOW_VARIANT ?= lanes$(NUM_LANES)
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/$(FLOW_VARIANT)/urmia_cse.v
export SDC_FILE = $(PROJECT_DIR)/constraints/urmia_cse_func.sdc

# The flow drops SDC_FILE after synthesis, and the steps after the clock tree
# read the constraints again under this name.
export FUNCTIONAL_SDC = $(SDC_FILE)

# LIBRARIES
# RVT comes first, so taps, ties, fill and hold buffers are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MEMORIES = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline is the one derived in the floorplan note, fixed so that a new
# netlist keeps the die inside its area limit.
export DIE_AREA = 0 0 228.541 340.652
export CORE_AREA = 2.160 2.160 226.368 338.310
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08

# Cells whose instance name holds this are the first stages of synchronisers
# and stay plain flops, outside every chain.
export SCAN_EXCLUDE = *first_stage*
export SCAN_CHAINS = 16

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.60

# The bank read registers and the bank-row stations stand in the pin channels
# during the main placement.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/stations.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/stations_release.tcl

# CLOCK TREE
# The trunk goes in before the tree and hold is repaired after it, on the
# constraints read again, so the stock repair of this step is skipped.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_hold.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0
# A clock gate that is delayed to meet its enable's setup keeps the port
# registers behind it within this many picoseconds of the mean clock arrival,
# against the specification's port window of 45 ps (cts_hold.tcl).
export PORT_SKEW_BUDGET = 25

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINAL
# The memories' regfiles have no layout of their own, so the merge leaves them empty.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_layers.tcl
