# SCAN FLUSH
SCAN_THREADS ?= 2

# The router writes the netlist that the flush simulates.
SCAN_NETLIST_COMMAND = $(PNR_EXE) -exit -threads $(SCAN_THREADS)

# One simulation thread, with the build spread over the rest.
SCAN_SIM_COMMAND = $(SIM_FOUR_STATE) --threads 1 --build-threads $(SCAN_THREADS) --seed 1

# TIMED FLUSH
# The router writes each corner's delays, and the simulator annotates them with
# the cell models' timing checks in place. A violation is only written to the
# report, and the target fails on any row of it.
SCAN_SDF_COMMAND = $(PNR_EXE) -exit -threads $(SCAN_THREADS)
SCAN_SDF_OPTIONS = -sdf $(1):scan_flush_tb.dut=$(2) -tchk_report $(3)
SCAN_SDF_SUMMARY = ^\[(sdf|tchk)\]
SCAN_SDF_CLEAN = 0 not found.* 0 unresolved.* parse errors 0
