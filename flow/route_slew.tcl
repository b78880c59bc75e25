# SLEW ECO ON THE ROUTED DATABASE
# From global routing on, the flow times the functional mode with scan_en held
# at 0, and test_mode is held from the start, so no repair sees the slew of the
# nets that these inputs drive. Sign-off reads those nets at SS in both modes,
# and the scan enable switches in shift. This step, ahead of the fill cells,
# extracts the routes, frees both inputs, repairs slew and capacitance to 10%
# under the limit, and routes again only the nets of cells that the repair
# added, resized or moved. Both inputs are constant in sign-off's modes, so no
# timed path runs through what this step changes.
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_3_slew.spef
define_process_corner -ext_model_index 0 X

proc slew_extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $spef
    }
}

slew_extract $spef
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -violators -digits 1

# Cell places and masters before the repair
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
detailed_placement

# Nets to route again: those of added, resized or moved cells
set changed {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
        continue
    }
    lappend touched "$name [lindex $now 1]"
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
foreach line $touched {
    puts "Slew ECO cell: $line"
}
set ripped 0
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
    }
}
puts "Slew ECO: [llength $touched] cells added, resized or moved; [dict size $changed] nets, $ripped ripped up"
global_route -end_incremental

set report $::env(REPORTS_DIR)/5_route_drc_slew.rpt
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
set file [open $report]
set markers [regexp -all -line {^\s*srcs:} [read $file]]
close $file
puts "Slew ECO: $markers router marker(s) left"
if {$markers > 0} {
    error "slew ECO: the router left $markers marker(s), listed in $report"
}

# Slew, capacitance and timing after the ECO, on its extracted routes
slew_extract $spef
report_check_types -max_slew -max_capacitance -violators -digits 1
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
