source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] layout_timing.tcl]

# RESULT REGISTERS
set result_cells {}
foreach pattern {select_index* select_queue* select_valid* restart_queue* restart_valid*} {
    set result_cells [concat $result_cells [get_cells -quiet u_fault.u_select.$pattern]]
}
set data_pins [get_pins -quiet -of_objects $result_cells -filter "lib_pin_name == D"]
if {[llength $data_pins] == 0} {
    puts "FAIL restart_select_setup no result register found under u_fault.u_select"
    exit 1
}
puts "result registers [llength $result_cells], data pins [llength $data_pins]"

# EXCEPTIONS IN THE CONSTRAINTS
# Any exception that names the select or the fault unit is listed here and fails.
set sdc_file [open $::env(FUNCTIONAL_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set named 0
foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*(set_multicycle_path|set_false_path|set_max_delay|set_min_delay|set_disable_timing)\M} $line]
            && [regexp {u_fault|u_select|select_|restart_} $line]} {
        puts "exception on the select: [string trim $line]"
        incr named
    }
}

# SINGLE-CYCLE CHECKS
# Each data pin must have a setup check against the next clk edge, one period
# after launch. A false path leaves no path, a multicycle path moves the
# capture edge and set_max_delay replaces the clock edge altogether.
set period [get_property [get_clocks clk] period]
set single_cycle 0
set worst 1e30
set worst_path ""
foreach pin $data_pins {
    set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "no setup path to [get_full_name $pin]"
        continue
    }
    with_output_to_variable report {report_checks -path_delay max -to $pin -format full -digits 3}
    set edges [regexp -all -inline {(-?[\d.]+)\s+clock (\S+) \((?:rise|fall) edge\)} $report]
    set clocks [lsort -unique [lmap {all time clock} $edges {set clock}]]
    set times [lmap {all time clock} $edges {set time}]
    if {$clocks ne "clk" || [llength $times] != 2 || abs([lindex $times 0]) > 0.001
            || abs([lindex $times 1] - $period) > 0.001 || ![string match "*library setup time*" $report]} {
        puts "not a single clk cycle into [get_full_name $pin]: edges at $times of $clocks"
        continue
    }
    incr single_cycle
    set slack [get_property [lindex $paths 0] slack]
    if {$slack < $worst} {
        set worst $slack
        set worst_path [lindex $paths 0]
    }
}

# RESULTS
set count [llength $data_pins]
set failed 0
if {$single_cycle == $count && $named == 0} {
    puts "PASS restart_select_single_cycle $single_cycle/$count $count/$count"
} else {
    puts "FAIL restart_select_single_cycle $single_cycle/$count $count/$count, $named exceptions name the select"
    set failed 1
}
if {$worst_path eq ""} {
    puts "FAIL restart_select_setup no timed path into the result registers"
    exit 1
}
report_checks -path_delay max -to [get_property $worst_path endpoint] -format full -digits 1
puts [format "%s restart_select_setup %.1fps 0.0ps" [expr {$worst >= 0 ? "PASS" : "FAIL"}] $worst]
if {$worst < 0} {
    set failed 1
}
exit $failed
