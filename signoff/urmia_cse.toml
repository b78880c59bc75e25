include = "signoff/urmia_cse.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/lanes2/urmia_cse.v"
def = "build/flow/results/asap7/urmia_cse/lanes2/6_final.def"
gds = "build/flow/results/asap7/urmia_cse/lanes2/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/urmia_cse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urmia_cse_shift.sdc"]

# TEST PORTS
# In operation the scan ports carry nothing, and they are timed to the core clock
# with half a period outside, as the chains of clk flops are.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.45]

# In shift every clock runs at 10 ns, and the functional ports are held or ignored;
# they get the scan ports' budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after the floorplan"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, each synchronised on both edges to its own clock"
