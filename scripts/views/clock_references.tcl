# CLOCK REFERENCES OF THE PORT BUDGETS
# The mode's constraints are read on the routed design with the slow and the
# fast corner loaded, as the flow reads them after the tree, and the register
# that each clock's budgets count from is written out with its mean arrival.
source [file join [file dirname [info script]] corner_libraries.tcl]

define_corners slow fast
read_corner_libraries SS slow
read_corner_libraries FF fast
read_db $::env(VIEWS_DB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEWS_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(VIEWS_REFERENCES) w]
puts $out [join {clock reference_pin mean_slow mean_fast} \t]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "$name: no reference pin, the clock is not propagated"
    }
    set pin [get_full_name [lindex $words [expr {$at + 1}]]]
    set means {}
    foreach corner {slow fast} {
        lappend means [format %.1f [mean_clock_arrival $name $corner]]
    }
    puts $out [join [list $name $pin {*}$means] \t]
    puts "clock $name reference $pin mean [join $means { / }]"
}
close $out
