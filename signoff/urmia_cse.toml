include = ["signoff/urmia_cse.limits.toml", "signoff/urmia_cse.power.toml", "signoff/urmia_cse.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/lanes2/urmia_cse.v"
def = "build/flow/results/asap7/urmia_cse/lanes2/6_final.def"
gds = "build/flow/results/asap7/urmia_cse/lanes2/6_final.gds"

# FIXED PORT BITS
[[allow]]
what = "constant_output"
names = ["cmd_data[254]", "cmd_data[255]", "cmd_data[510]", "cmd_data[511]"]
reason = "bits 255 and 254 of each 256-bit command are 0 by the command layout"
