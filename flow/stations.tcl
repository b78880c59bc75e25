# BUS STATIONS IN THE PIN CHANNELS
# The bank read registers and the drain's bank-row stations belong next to the
# memory pins they serve. Left to the placer they land in the spine, and then
# both the read data and the write data cross the columns on M6, which
# overflowed at global route. They are put beside their pins and held there
# while the rest is placed, then released for legalisation.
set block [ord::get_db_block]
set ::station_offset 3.0
set ::channel_reach 20.0

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# A point just off the macro edge that holds the pin
proc open_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set x [microns $x]
    set y [microns $y]
    if {abs($x - [microns [$box xMax]]) < abs($x - [microns [$box xMin]])} {
        return [list [expr {$x + $::station_offset}] $y]
    }
    return [list [expr {$x - $::station_offset}] $y]
}

# Memory boxes, to tell a pin channel from the spine
set ::memory_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::memory_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

proc in_channel {point} {
    lassign $point x y
    set west 0
    set east 0
    foreach box $::memory_boxes {
        lassign $box left bottom right top
        if {$y < $bottom || $y > $top} {
            continue
        }
        if {$right <= $x && $right > $x - $::channel_reach} {
            set west 1
        }
        if {$left >= $x && $left < $x + $::channel_reach} {
            set east 1
        }
    }
    return [expr {$west && $east}]
}

# Memory pins on a net, through buffers and inverters that synthesis left
proc memory_loads {net depth} {
    set pins {}
    if {$net eq "NULL" || $depth > 3} {
        return $pins
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend pins $iterm
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pins {*}[memory_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $pins
}

proc memory_driver {net depth} {
    if {$net eq "NULL" || $depth > 3} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return $iterm
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [memory_driver [[$inst findITerm A] getNet] [expr {$depth + 1}]]
        }
    }
    return ""
}

proc hold_at {inst point} {
    lassign $point x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

# READ REGISTERS
# Each bit stands beside the memory output that feeds it.
set read_bits 0
set write_bits 0
set groups {}
set station_x {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {u_pfb\.g_bank\[(\d+)\]\.read_register} $name -> bank]} {
        set driver [memory_driver [[$inst findITerm D] getNet] 0]
        if {$driver ne ""} {
            hold_at $inst [open_point $driver]
            dict lappend groups "u_pfb.g_bank\\\[$bank\\\]" $inst
            incr read_bits
        }
    } elseif {[regexp {u_pfb\.g_station\[(\d+)\]\.held_data\[(\d+)\]} $name -> side bit]} {
        # A bank-row station bit writes two banks. It stands in the pin channel
        # level with the highest pin that it reaches there, next to its input
        # from the north, which keeps the bits off the middle row where the
        # bank between them has its own read register.
        set output [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
        set highest ""
        foreach pin [memory_loads [[$inst findITerm $output] getNet] 0] {
            set point [open_point $pin]
            if {[in_channel $point] && ($highest eq "" || [lindex $point 1] > [lindex $highest 1])} {
                set highest $point
            }
        }
        if {$highest ne ""} {
            set x [lindex $highest 0]
            hold_at $inst $highest
            dict lappend groups "u_pfb.g_station\\\[$side\\\]" $inst
            dict set station_x $side $bit $x
            incr write_bits
        }
    }
}

# SIDE STATIONS
# Each bit of the reorder buffer's side station stands just above the top of
# the prefetch columns, straight over the bank-row bit that it feeds, so that
# the drain runs down its pin channel and not across the columns on M6.
set columns_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set columns_top [expr {max($columns_top, [microns [[$inst getBBox] yMax]])}]
    }
}
set side_bits 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {u_rob\.g_station\[(\d+)\]\.station_data\[(\d+)\]} $name -> side bit]
        && [dict exists $station_x $side $bit]} {
        hold_at $inst [list [dict get $station_x $side $bit] [expr {$columns_top + 4.0}]]
        dict lappend groups "u_rob.g_station\\\[$side\\\]" $inst
        incr side_bits
    }
}

if {$read_bits == 0 || $write_bits == 0 || $side_bits == 0} {
    error "stations: found $read_bits read register bits, $write_bits bank-row bits and $side_bits side station bits to hold"
}
# CLOCK GATES
# Each gate stands at the centre of the bits it clocks, so that its subtree is
# short and its clock pin sits about as deep in the tree as the others.
set gates 0
dict for {group members} $groups {
    set gate [$block findInst "$group.u_gate.u_cell"]
    if {$gate eq "NULL"} {
        error "stations: no clock gate $group.u_gate.u_cell"
    }
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    hold_at $gate [list [microns [expr {$sum_x / [llength $members]}]] [microns [expr {$sum_y / [llength $members]}]]]
    incr gates
}

puts "Stations held in the pin channels: $read_bits read register bits, $write_bits bank-row station bits, $side_bits side station bits, $gates clock gates"
