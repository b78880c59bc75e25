yosys read_slang -G NUM_LANES=$::env(NUM_LANES) --top urmia_cse {*}$::env(RTL_FILES)
yosys hierarchy -top urmia_cse
yosys proc
yosys flatten

# The functional mode holds test_mode at 0, which cuts the raw resets at the
# bypass gates. Only constants are folded, so no register is merged or renamed.
yosys delete -port urmia_cse/test_mode
yosys connect -set test_mode 1'b0
yosys opt_clean
yosys opt_expr -full
yosys opt_clean

yosys write_json $::env(DESIGN_JSON)
