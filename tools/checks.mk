# OWN CHECKS
# The checks share the machine with the flow, so each one keeps to two threads.
CHECK_THREADS ?= 2
CHECK_PNR_COMMAND = $(PNR_EXE) -exit -no_splash -threads $(CHECK_THREADS)
CHECK_YOSYS_COMMAND = yosys -q -c
