# COVERAGE
# Line and branch points of the two-state simulator, merged and annotated by its own tool
COVERAGE_SIM_FLAGS ?= --coverage-line
COVERAGE_MERGE ?= verilator_coverage
COVERAGE_FILE_ARG ?= +verilator+coverage+file+
COVERAGE_THREADS ?= 3

# FOUR-STATE RESET CHECK
# Registers and memories start unknown, which is the simulator's default.
RESET_CHECK_SEED ?= 1
RESET_CHECK_FLAGS ?= --seed $(RESET_CHECK_SEED)
