set out $::env(SYNTH_DIR)
set lanes $::env(NUM_LANES)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner of the three flavours, then the memories, whose views are in ns
# and pF, last, so that ps and fF stay the units.
foreach flavour {RVT LVT SLVT} {
    read_liberty [glob $library_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_*.lib.gz]
    read_liberty [glob $library_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_*.lib.gz]
    read_liberty [glob $library_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_*.lib.gz]
    read_liberty [glob $library_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_*.lib.gz]
    read_liberty [glob $library_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
}
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $library_dir/$memory.lib
}
read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# CELL CHOICE
# DFFHQx4 has no scan twin, and the scan flops are put in after the floorplan.
# Weak and fractional drives are left out as in the placer's own list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Flavour mix. The leakiest twin of a cell counts as 30% larger, which keeps
# SLVT to the paths that need it.
set_layout_estimate -figures {leak_price 0.3}

# DESIGN
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top urmia_cse -parameter NUM_LANES=$lanes {*}$::env(SYNTH_RTL)
link_design urmia_cse
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# TIMING MARGIN
# Synthesis aims at 90% of the core period. Its wire estimate misses the long
# wires and single drives of the placement, and at placement this margin kept
# 59 to 122 ps of slack for about 1% more cells.
set_clock_uncertainty -setup [expr {27.0 + 90.0}] [get_clocks clk]

# BUILD
file mkdir $out/stages
synthesize -stages $out/stages

# RESULTS
write_netlist $out/urmia_cse.v
write_register_record $out/registers.tsv
report_results
report_cell_usage -flat
report_checks -path_count 5
report_wns
report_tns
