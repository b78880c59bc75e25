source [file join [file dirname [info script]] read_layout.tcl]

# CELL CLASSES
# Taps, endcaps, fill and decaps are physical only and are left out of every
# count. Tie cells are netlist cells and count with the logic.
array set count {logic 0 physical 0 taps 0 memories 0 R 0 L 0 SL 0 other 0}
set logic_area 0.0
set tap_area 0.0
set memory_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        incr count(memories)
        lappend memory_boxes [$inst getBBox]
        continue
    }
    if {[string match TAPCELL* $name] || [regexp {WELLTAP|ENDCAP} [$master getType]]} {
        incr count(taps)
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name] || [regexp {SPACER} [$master getType]]} {
        incr count(physical)
        continue
    }
    incr count(logic)
    set logic_area [expr {$logic_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        incr count($flavour)
    } else {
        incr count(other)
    }
}
if {$count(logic) == 0} {
    puts "FAIL $::env(TARGET_NAME) no standard cells found"
    exit 1
}
puts [format "cells %d counted, taps and endcaps %d, fill and decaps %d, memories %d apart" \
    $count(logic) $count(taps) $count(physical) $count(memories)]

# FLAVOURS
set shares {}
foreach flavour {R L SL} {
    lappend shares [format "%s %.1f%%" $flavour [expr {100.0 * $count($flavour) / $count(logic)}]]
}
if {$::env(TARGET_NAME) eq "slvt_share"} {
    set share [expr {100.0 * $count(SL) / $count(logic)}]
    set bound $::env(SLVT_BOUND_PCT)
    set failed [expr {$share > $bound || $count(other) > 0}]
    puts [format "%s slvt_share %.1f%% %.0f%% (%s, %d cells of no flavour)" [expr {$failed ? "FAIL" : "PASS"}] \
        $share $bound [join $shares ", "] $count(other)]
    exit $failed
}

# PLACEABLE AREA
# Core less the memories and the hard placement blockage, each clipped to the core.
proc clipped_area {box core} {
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width <= 0 || $height <= 0} {
        return 0.0
    }
    return [expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
}

set core [$block getCoreArea]
set core_area [clipped_area $core $core]
set memory_area 0.0
foreach box $memory_boxes {
    set memory_area [expr {$memory_area + [clipped_area $box $core]}]
}
set keepout_area 0.0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
        set keepout_area [expr {$keepout_area + [clipped_area [$blockage getBBox] $core]}]
    }
}
if {$keepout_area == 0.0} {
    puts "FAIL $::env(TARGET_NAME) no hard placement blockage found"
    exit 1
}
set free_area [expr {$core_area - $memory_area - $keepout_area}]
puts [format "core %.0f um2, memories %.0f um2, keep-out %.0f um2, placeable %.0f um2" \
    $core_area $memory_area $keepout_area $free_area]
puts [format "cells %.0f um2, taps and endcaps %.0f um2" $logic_area $tap_area]

# The plan sizes the core at 58% for cells and memories together, as synthesis
# gives them, so that figure is reported beside the share of the free area.
# Neither has a bound once cells grow in placement and repair.
set with_taps [expr {100.0 * ($logic_area + $tap_area) / $free_area}]
set with_memories [expr {100.0 * ($logic_area + $memory_area) / $core_area}]
puts [format "REPORT %s %.1f%% of the free area, with taps %.1f%%, cells and memories %.1f%% of the core, no bound" \
    $::env(TARGET_NAME) [expr {100.0 * $logic_area / $free_area}] $with_taps $with_memories]
