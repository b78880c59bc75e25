# CLOCK WIRES
# The tree is estimated on the layers it is routed on, M4 across and M5 up,
# rather than on the platform's average of all layers.
set_wire_rc -clock -layers {M4 M5}

# MEMORY CLOCK PINS
# The tree builder would give the memories a macro tree of their own, balanced
# apart from the registers and far earlier than them, which costs hold buffers
# on every memory input. Their clock pins are taken off the clock here and hung
# on the register tree's leaves after it is built.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pins 0
    foreach iterm [$inst getITerms] {
        if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend ::memory_clock_pins $iterm
            $iterm disconnect
            incr clock_pins
        }
    }
    if {$clock_pins == 0} {
        error "memory clock: [$inst getName] has no connected clock pin"
    }
}
puts "Memory clock pins taken off the clock: [llength $::memory_clock_pins]"

# CLOCK TRUNK
# clk enters on the west edge in the north band. A chain of buffers takes it
# east along the band and down the spine to the middle of its sinks, where the
# tree starts. The vertical leg passes west of the monitor keep-out.
set block [ord::get_db_block]
set trunk_cell BUFx12f_ASAP7_75t_R
set spacing 60.0

set clock_net [[$block findBTerm clk] getNet]
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [$clock_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
    incr sinks
}
set target_x [expr {$sum_x / $sinks}]
set target_y [expr {$sum_y / $sinks}]

set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [ord::dbu_to_microns [$pin_box xMax]]
set pin_y [ord::dbu_to_microns [$pin_box yMin]]

set trunk_x $target_x
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
        continue
    }
    set box [$blockage getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]
    if {$target_y < $top && $pin_y > $bottom && $trunk_x > $left - 4.0 && $trunk_x < $right + 4.0} {
        set trunk_x [expr {$left - 4.0}]
    }
    if {$target_x > $left && $target_x < $right && $target_y > $bottom && $target_y < $top} {
        set target_y [expr {$bottom - 4.0}]
    }
}

# Corners of the trunk, from the pin to the start of the tree
set corners [list [list $pin_x $pin_y] [list $trunk_x $pin_y] [list $trunk_x $target_y] [list $target_x $target_y]]
set length 0.0
for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners [expr {$i - 1}]] x0 y0
    lassign [lindex $corners $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set stages [expr {int(ceil($length / $spacing))}]

# One buffer near the pin, then one each spacing, the last at the start of the tree.
set net_name clk
set trunk {}
for {set stage 0} {$stage <= $stages} {incr stage} {
    set distance [expr {$stage == 0 ? 2.0 : $stage * $length / $stages}]
    set walked 0.0
    for {set i 1} {$i < [llength $corners]} {incr i} {
        lassign [lindex $corners [expr {$i - 1}]] x0 y0
        lassign [lindex $corners $i] x1 y1
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$walked + $leg >= $distance || $i == [llength $corners] - 1} {
            set share [expr {$leg > 0 ? min(1.0, ($distance - $walked) / $leg) : 0.0}]
            set x [expr {$x0 + $share * ($x1 - $x0)}]
            set y [expr {$y0 + $share * ($y1 - $y0)}]
            break
        }
        set walked [expr {$walked + $leg}]
    }
    # The router makes each name unique, so the next net is found from the new buffer.
    set buffer [insert_buffer -buffer_cell $trunk_cell -net $net_name -location [list $x $y] \
        -buffer_name clk_trunk_$stage -net_name clk_trunk_$stage]
    set buffer [$block findInst [get_full_name $buffer]]
    set net_name [[[$buffer findITerm Y] getNet] getName]
    lappend trunk $buffer
}

# The tree builder pulls free clock buffers to its root, so the trunk is
# legalized and then held where it stands.
detailed_placement
foreach buffer $trunk {
    $buffer setPlacementStatus FIRM
    set_dont_touch [get_cells [$buffer getName]]
}
puts [format "Clock trunk: %d buffers over %.0f um from (%.1f, %.1f) to (%.1f, %.1f), %d sinks on %s" \
    [expr {$stages + 1}] $length $pin_x $pin_y $target_x $target_y $sinks $net_name]

# PORT NETS
# Each switching port keeps the buffer that placement put on it. Setup repair
# after the tree once took out the buffer of cmd_ready[1] to gain on the path
# to the lane's clock gates, and the port then drove logic directly, which
# sign-off's electrical check fails. The net between each port and its buffer
# is left as it is from here on. The clocks' nets are not, since the tree
# builds on them.
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$bterm getName] in {clk pclk}} {
        continue
    }
    $net setDoNotTouch 1
    incr kept
}
puts "Port nets kept as they are: $kept"
