# CLOCK GATE CHECKS
# Both inputs of a clock gate are timed to the gate's own clock pin, so their
# slack follows the gate's depth in the tree. The enables and the test enables
# are reported apart from the register ends. The test enable comes from
# scan_en, which the flow leaves free and sign-off holds at 0 in this mode.
set gate_pins {ENA {} SE {}}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {[dict exists $gate_pins $name]} {
        dict lappend gate_pins $name $pin
    }
}

set gate_names {}
dict for {name pins} $gate_pins {
    set worst 1e30
    set total 0.0
    set failing 0
    foreach pin $pins {
        dict set gate_names [get_full_name $pin] 1
        set slack [get_property $pin slack_max]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts [format "clock gate %s pins %d: worst setup slack %.1f, tns %.1f, %d failing" \
        $name [llength $pins] $worst $total $failing]
}

set register_worst 1e30
foreach path [find_timing_paths -path_delay max -group_path_count [expr {[dict size $gate_names] + 1}] \
        -endpoint_path_count 1 -sort_by_slack] {
    if {![dict exists $gate_names [get_full_name [get_property $path endpoint]]]} {
        set register_worst [get_property $path slack]
        break
    }
}
puts [format "other ends: worst setup slack %.1f" $register_worst]
report_checks -path_delay max -to [dict get $gate_pins ENA] -group_path_count 5 -format end -digits 1
report_checks -path_delay max -to [dict get $gate_pins ENA] -digits 1
