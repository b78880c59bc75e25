# TIMING ON GLOBAL ROUTES
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1
source [file join [file dirname [info script]] gate_slack.tcl]

# GCELL USAGE
# Capacity and use of every gcell, one pair of columns for each routing layer,
# with the memories and the keep-out, for the congestion map.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]

set layers {}
set header {kind x0 y0 x1 y1}
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
for {set level $lowest} {$level <= $highest} {incr level} {
    set layer [$tech findRoutingLayer $level]
    lappend layers $layer
    lappend header "capacity [$layer getName]" "usage [$layer getName]"
}

proc microns {values} {
    return [lmap value $values {format %.3f [ord::dbu_to_microns $value]}]
}

set map [open $::env(REPORTS_DIR)/5_1_grt_gcells.csv w]
puts $map [join $header ,]
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set row [concat gcell [microns [list [lindex $grid_x $i] [lindex $grid_y $j] \
            [lindex $grid_x [expr {$i + 1}]] [lindex $grid_y [expr {$j + 1}]]]]]
        foreach layer $layers {
            lappend row [expr {int([$grid getCapacity $layer $i $j])}] [expr {int([$grid getUsage $layer $i $j])}]
        }
        puts $map [join $row ,]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $map [join [concat memory [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]] ,]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
        set box [$blockage getBBox]
        puts $map [join [concat keepout [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]] ,]
    }
}
close $map
