# LIBRARIES AND CONSTRAINTS
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach library [glob $library_dir/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
        read_liberty $library
    }
}
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $library_dir/$memory.lib
}
read_db $::env(PLACED_DB)

# The constraints hold the scan enable at 0 only under sign-off's mode
# variable, and this report times the functional mode as sign-off does.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FUNCTIONAL_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# TIMING
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -violators

# CELLS
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
array set count {cells 0 taps 0 memories 0 flops 0 scan 0 R 0 L 0 SL 0}
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        incr count(memories)
        set memory_area [expr {$memory_area + $area}]
        continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name]} {
        incr count(taps)
        continue
    }
    incr count(cells)
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        incr count($flavour)
    }
    if {[string match DFF* $name]} {
        incr count(flops)
    }
    if {[string match SDFH* $name]} {
        incr count(scan)
    }
}
puts [format "placed cells %d (taps %d and memories %d apart)" $count(cells) $count(taps) $count(memories)]
puts [format "flops %d scan, %d plain" $count(scan) $count(flops)]
puts [format "flavours RVT %.1f%% LVT %.1f%% SLVT %.1f%%" \
    [expr {100.0 * $count(R) / $count(cells)}] \
    [expr {100.0 * $count(L) / $count(cells)}] \
    [expr {100.0 * $count(SL) / $count(cells)}]]
puts [format "cell area %.0f um2, memory area %.0f um2, core %.0f um2, utilisation %.1f%%" \
    $cell_area $memory_area $core_area [expr {100.0 * ($cell_area + $memory_area) / $core_area}]]

# Each memory input is expected to take about five hold buffers once the clock tree is built.
set memory_inputs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *clk $pin]} {
            incr memory_inputs
        }
    }
}
puts [format "memory inputs %d, about %d hold buffers to come" $memory_inputs [expr {5 * $memory_inputs}]]

write_def $::env(PLACED_DEF)
