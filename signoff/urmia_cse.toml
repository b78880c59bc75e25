include = "signoff/urmia_cse.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/urmia_cse.synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/urmia_cse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urmia_cse_shift.sdc"]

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
