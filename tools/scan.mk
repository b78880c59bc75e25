# SCAN FLUSH
SCAN_THREADS ?= 2

# The router writes the netlist that the flush simulates.
SCAN_NETLIST_COMMAND = $(PNR_EXE) -exit -threads $(SCAN_THREADS)

# One simulation thread, with the build spread over the rest.
SCAN_SIM_COMMAND = $(SIM_FOUR_STATE) --threads 1 --build-threads $(SCAN_THREADS) --seed 1
