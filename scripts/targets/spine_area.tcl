# SPINE DENSITY
# Standard-cell area over the free area of the lower spine, below the top
# prefetch row, and of the top-row spine beside the keep-out. The spine is
# bounded by the inner prefetch columns below the top row and by the middle
# columns beside it.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

set memories {}
set west_inner 0
set east_inner 1e9
set west_middle 0
set east_middle 1e9
set top_row 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend memories [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {u_pfb\.g_bank\[(3|7)\]} $name -> bank]} {
        if {$bank == 3} {
            set west_inner [expr {max($west_inner, [microns [$box xMax]])}]
        } else {
            set east_inner [expr {min($east_inner, [microns [$box xMin]])}]
        }
        set top_row [expr {max($top_row, [microns [$box yMax]])}]
    } elseif {[regexp {u_pfb\.g_bank\[(0|1|2|4|5|6)\]\.u_sram_high} $name -> bank]} {
        if {$bank < 4} {
            set west_middle [expr {max($west_middle, [microns [$box xMax]])}]
        } else {
            set east_middle [expr {min($east_middle, [microns [$box xMin]])}]
        }
    }
}
if {$west_inner == 0 || $east_inner == 1e9 || $west_middle == 0 || $east_middle == 1e9} {
    puts "FAIL spine: the prefetch columns were not found"
    exit 1
}
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set buffer_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set buffer_top [expr {max($buffer_top, [microns [[$inst getBBox] yMax]])}]
    }
}

# Area of a box less the memories and hard blockages in it
proc free_area {left bottom right top} {
    global memories block
    set area [expr {($right - $left) * ($top - $bottom)}]
    set obstacles $memories
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
            set box [$blockage getBBox]
            lappend obstacles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        set width [expr {min($x1, $right) - max($x0, $left)}]
        set height [expr {min($y1, $top) - max($y0, $bottom)}]
        if {$width > 0 && $height > 0} {
            set area [expr {$area - $width * $height}]
        }
    }
    return $area
}

proc cell_area {left bottom right top} {
    global block
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {FILL|DECAP|TAP} [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [microns $x]
        set y [microns $y]
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

set regions [list \
    lower_spine [list $west_inner $core_bottom $east_inner $top_row] \
    top_row_spine [list $west_middle $top_row $east_middle $buffer_top]]
foreach {name box} $regions {
    set free [free_area {*}$box]
    set used [cell_area {*}$box]
    puts [format "REPORT %s %.1f%% of %.0f um2 free, x %.1f to %.1f, y %.1f to %.1f" \
        $name [expr {100.0 * $used / $free}] $free {*}[list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]]]
}
