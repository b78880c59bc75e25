# CLOCK TREE
# After the tree the constraints are read with the tree marked as built, so
# the port budgets count from the mean clock arrival as they do in the flow.
set ::clock_tree_built $clock_tree

# PARASITICS
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set spef [file rootname $::env(LAYOUT_DB)].spef
if {$layout_stage eq "detailed route" && [file isfile $spef]} {
    read_spef $spef
    set parasitics "extracted, from [file tail $spef]"
} elseif {$layout_stage eq "detailed route"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef [file join $::env(CHECK_BUILD) [file rootname [file tail $::env(LAYOUT_DB)]].spef]
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed wires into $spef"
} elseif {$layout_stage eq "global route"} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# CONSTRAINTS
# The functional constraints hold the scan enable at 0 only under sign-off's
# mode variable, and these checks time the functional mode as sign-off does.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FUNCTIONAL_SDC)
if {$clock_tree} {
    set_propagated_clock [all_clocks]
}
puts "timing at the slow corner, parasitics $parasitics, clock tree [expr {$clock_tree ? "propagated" : "ideal"}]"
