# COVERAGE
# Line and branch points of the two-state simulator, merged and annotated by its own tool
COVERAGE_SIM_FLAGS ?= --coverage-line
COVERAGE_MERGE ?= verilator_coverage
COVERAGE_FILE_ARG ?= +verilator+coverage+file+
COVERAGE_THREADS ?= 3

# FOUR-STATE RESET CHECK
# Registers and memories start unknown, which is the simulator's default.
RESET_CHECK_SEEDS ?= 1 2 3 4
RESET_CHECK_THREADS ?= 2
RESET_CHECK_FLAGS ?= --threads 1 --build-threads $(RESET_CHECK_THREADS)
reset_check_seed = --seed $(1)
