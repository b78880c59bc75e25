# CLOCK GATES WITH AN INPUT IN THEIR ENABLE
# A clock gate's enable is checked at the gate's own clock pin, which the tree
# sets about 150 ps ahead of the registers behind it. The placer times with
# ideal clocks and does not see that. It put each lane's port and command gates
# and the logic from cmd_ready to their enables next to the lane's
# port-valid register, some 180 um north of the cmd_ready pin and of the port
# registers at the south edge. The path then crossed more than 300 um of wire
# and eight repeaters, and the gates needed four buffers ahead of their clock
# pins, which set the port registers behind them 111 ps after the mean clock
# arrival against a window of 45 ps.
# Here, after global placement, each gate whose enable an input port reaches
# through logic alone goes to the middle of the registers it clocks, and the
# cells on those paths go to the gate, all but the port's own buffer.
# Legalisation then sets them around it.
# The same cells' other loads are registers, which have the cycle from the mean
# clock arrival, not from the gate's early one.
set block [ord::get_db_block]

# The data inputs of the core clock. The resets and test controls reach every
# enable through the reset bypass, which is held off in the functional mode.
set core_inputs [get_ports {axi_* page_* cmd_* prog_*}]
set from_inputs [dict create]
foreach cell [get_fanout -from $core_inputs -only_cells] {
    dict set from_inputs [get_full_name $cell] 1
}

# A port's own buffer stays at its pin. What kept the buffer in the netlist is
# the mark on the port nets before the tree (cts_trunk.tcl): without it,
# repair after the tree took the buffer of cmd_ready[1] out wherever it stood.
proc port_buffer {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

proc placed_point {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

set moved_gates 0
set moved_cells 0
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set cone {}
    foreach cell [get_fanin -to $enable -only_cells] {
        set name [get_full_name $cell]
        if {$name ne "" && [dict exists $from_inputs $name] && ![get_property $cell is_sequential]
            && ![port_buffer [$block findInst $name]]} {
            lappend cone $name
        }
    }
    if {[llength $cone] == 0} {
        continue
    }
    set gate_inst [$block findInst [get_full_name $gate]]

    # The middle of the registers that the gate clocks
    set sum_x 0
    set sum_y 0
    set registers 0
    foreach iterm [[[$gate_inst findITerm GCLK] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [[$load getMaster] isSequential]} {
            lassign [placed_point $load] x y
            incr sum_x $x
            incr sum_y $y
            incr registers
        }
    }
    if {$registers == 0} {
        error "clock gate [get_full_name $gate]: no register on its output"
    }
    set gate_x [expr {$sum_x / $registers}]
    set gate_y [expr {$sum_y / $registers}]
    lassign [placed_point $gate_inst] old_x old_y
    $gate_inst setLocation $gate_x $gate_y
    incr moved_gates

    foreach name $cone {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "clock gate [get_full_name $gate]: no instance $name"
        }
        $inst setLocation $gate_x $gate_y
        incr moved_cells
    }
    puts [format "Clock gate %s: from (%.1f, %.1f) to the middle of its %d registers at (%.1f, %.1f), with the %d cells between inputs and its enable" \
        [get_full_name $gate] [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] $registers \
        [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y] [llength $cone]]
}
puts "Clock gates moved: $moved_gates, with $moved_cells cells of their enables"
