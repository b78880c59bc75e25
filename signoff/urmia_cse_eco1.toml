include = ["signoff/urmia_cse.limits.toml", "signoff/urmia_cse.power.toml", "signoff/urmia_cse.common.toml"]
design = "build/eco1/design.json"
patience = 3

# The patched RTL's synthesis, and the ECO made on the routed database of release 1.0.1
[files]
synth = "build/eco1/synth/urmia_cse.v"
def = "build/eco1/results/6_final.def"
gds = "build/eco1/results/6_final.gds"

# FIXED PORT BITS
[[allow]]
what = "constant_output"
names = ["cmd_data[254]", "cmd_data[255]", "cmd_data[510]", "cmd_data[511]"]
reason = "bits 255 and 254 of each 256-bit command are 0 by the command layout of revision 1"

# START
# Cells and wires of the release that the change does not touch stay as they are.
# No start cell moves; the three gates of the old ID bit 8 cone are removed, and
# are the only exceptions to placement. The eight new flops join the clock tree
# and the chains, and the new gates change the netlist and the logic, so those
# and the clock tree are not held.
[frozen]
start = "build/flow/results/asap7/urmia_cse/lanes2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_179794_", "_199091_", "_199092_"]
reason = "interface revision 1 on the routed database of release 1.0.1; the excepted cells are the dead gates of the revision 0 ID bit 8"

# GOALS
# Set from the change's estimate before the first ECO run (runs/eco1-lanes2.rst).
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "nets_rerouted"
max = 80
