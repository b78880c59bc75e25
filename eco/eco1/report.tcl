source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
read_corner_libraries [list $corner]
read_db $::env(REPORT_DB)
read_spef $::env(REPORT_SPEF)
if {$mode eq "func"} {
    read_constraints $::env(FUNCTIONAL_SDC)
    set_case_analysis 0 [get_ports scan_en]
} else {
    read_constraints $::env(SHIFT_SDC)
}

# DESIGN
puts "corner $corner mode $mode"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2
report_tns -min -digits 2
report_checks -path_delay max -group_path_count 3 -format end -digits 2
report_checks -path_delay min -group_path_count 3 -format end -digits 2

# PINS OF THE CHANGE
if {$::env(REPORT_PATCH) ne ""} {
    report_change_pins [change_pins $::env(REPORT_PATCH)] "pin $corner $mode"
}

# SLEW AND LOAD LIMITS
report_check_types -max_slew -max_capacitance -violators
puts "Limits: [llength [limit_violators]] pins over a slew or capacitance limit"
