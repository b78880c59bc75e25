# HOLD ECO
# The global route's repair times estimated wires, and a memory data input that
# met hold there by 10 ps missed by 3 ps once routed. The routes are extracted
# and timed at both corners, hold is repaired against them, and only the nets
# whose pins were added or moved are routed again.
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -min -digits 2

# Cell places before the repair
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}

# The hold cells can lengthen a driver's net. Sign-off's slow-corner
# extraction read two of their inputs at 335 and 347 ps against the limit of
# 320 ps, where this extraction reads 259 and 261 ps, so slew is repaired
# after them to 35% under the limit. A margin reaches only what this
# extraction reads over it: sign-off still reads ten inputs of one repair
# inverter's net at 336 ps, a net that this repair leaves as it is.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
repair_design -slew_margin 35 -verbose
detailed_placement

# Nets to route again
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
set ripped 0
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
    }
}
puts "Hold ECO: [dict size $changed] nets on added or moved cells, $ripped ripped up"
global_route -end_incremental

set report $::env(REPORTS_DIR)/5_route_drc_hold.rpt
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
route_markers $report 5_route_drc_hold "Hold ECO"

# Timing after the ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
