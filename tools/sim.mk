# SIMULATION
# Four-state simulation of the benches, the scan flush and the reset check.
SIM_FOUR_STATE ?= poppy sim

# EQUIVALENCE
EQUIV_EXE ?= eqcheck
