# MEMORY CLOCK PINS
# Each memory gets a buffer of its own at its clock pins, driven from the net
# that feeds the leaf buffer of the ungated register tree nearest to it, so
# the memory sits at the depth of the registers. A memory clock pin takes
# 25 fF, two of them more than a whole leaf of registers, so hanging them on
# a leaf net itself slowed its edge past 300 ps. The tree builder may use a
# pair of inverters in place of a buffer, so both lead up the ungated tree.
set block [ord::get_db_block]

proc ungated_net {net} {
    global leaf_kind
    set name [$net getName]
    if {[info exists leaf_kind($name)]} {
        return $leaf_kind($name)
    }
    set kind 0
    if {[string match clk_trunk_* $name]} {
        set kind 1
    } else {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set master [[[$iterm getInst] getMaster] getName]
                if {[regexp {^(BUF|HB|INV)} $master]} {
                    set kind [ungated_net [[[$iterm getInst] findITerm A] getNet]]
                }
            }
        }
    }
    set leaf_kind($name) $kind
    return $kind
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set net [$clock getNet]
    set driver [net_driver $net]
    if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]] && [ungated_net $net]} {
        lassign [$inst getLocation] x y
        lappend leaves [list $x $y $driver]
    }
}
if {[llength $leaves] == 0} {
    error "memory clock: no register on a buffered leaf of the ungated tree"
}

set memory_pins {}
foreach iterm $::memory_clock_pins {
    dict lappend memory_pins [[$iterm getInst] getName] $iterm
}
set count 0
dict for {memory pins} $memory_pins {
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf x y driver
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    # The nearest leaf's cell, but at least BUFx8 for one clock pin and BUFx12f
    # for two: a leaf drives some 15 fF of register pins and a memory clock
    # pin takes 25 fF, and a BUFx3 taken from a light leaf gave its memory
    # 62 ps of clock slew at TT, over the 60 ps allowed.
    set master [$best getMaster]
    set floor [expr {[llength $pins] > 1 ? "BUFx12f_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R"}]
    regexp {^BUFx(\d+)} [$master getName] -> drive
    regexp {^BUFx(\d+)} $floor -> floor_drive
    if {$drive < $floor_drive} {
        set master [[ord::get_db] findMaster $floor]
    }
    set buffer [odb::dbInst_create $block $master memory_clock_buffer_$count]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block memory_clock_$count]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $clock_net
    foreach iterm $pins {
        $iterm connect $clock_net
    }
    incr count
}
global_connect
puts [format "Memory clock buffers: %d, for %d clock pins" $count [llength $::memory_clock_pins]]

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again with the tree marked as
# built. Before that they count from the ideal edge, and every input misses
# hold by the whole latency of the tree.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_checks -path_delay min -digits 1

# SETUP REPAIR
# Setup is repaired on the tree's own latencies before hold is padded, so the
# hold cells do not land on paths that sizing would still change. scan_en is
# held at 0 here, as sign-off holds it in the functional mode. Left free, its
# 25,000 scan selects took the whole repair and left the real paths as they were.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
report_worst_slack -max -digits 1

# CLOCK GATE SKEW
# A gate's enable is timed to the gate's own clock pin, which the tree sets
# about 150 ps ahead of the registers behind it. A gate whose enable still
# misses after repair gets buffers in front of its clock pin, one at a time
# while it misses, each about 25 ps at the slow corner, which move the gate
# and its registers later together. The lane's command and port gates need it
# most, because their enables follow cmd_ready.
# Registers on port paths must clock within 45 ps of the mean arrival over all
# registers (the specification's port window), and the port registers behind
# the lanes' port gates broke it by 66 ps when these buffers were counted from
# the slack alone. A gate that clocks a port register therefore takes no
# buffer that would set the latest of them more than PORT_SKEW_BUDGET after
# the mean; the margin under 45 ps is for the routed wires. The registers'
# own paths then go through repair again.
set port_skew_budget $::env(PORT_SKEW_BUDGET)
set port_registers [dict create]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk scan_en test_mode}} {
        lappend data_inputs $port
    }
}
# Names are compared without the escapes that the database keeps.
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells] {
    dict set port_registers [string map {\\ {}} [get_full_name $cell]] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    dict set port_registers [string map {\\ {}} [get_full_name $cell]] 1
}
puts "Port registers: [dict size $port_registers]"

# Clock pins of the port registers that a gate's output reaches through the
# buffers of its tree
proc gated_port_clock_pins {inst port_registers} {
    set pins {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[[$load getMaster] isSequential]} {
                    if {[dict exists $port_registers [string map {\\ {}} [$load getName]]]} {
                        lappend pins [sta::db_to_sta_pin [$load findITerm CLK]]
                    }
                } elseif {[set output [$load findITerm Y]] ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set nets $next
    }
    return $pins
}

# The window counts from arrivals midway between early and late, and the late
# arrival at the slow corner is the constraints' late derate of 1.05 above that.
proc latest_arrival {pins} {
    set latest -1e30
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return [expr {$latest / 1.05}]
}

proc enable_slack {gate} {
    return [get_property [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] slack_max]
}

set skewed 0
set corners [lmap scene [sta::scenes] {$scene name}]
set mean [mean_clock_arrival clk [expr {"slow" in $corners ? "slow" : [lindex $corners 0]}]]
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set slack [enable_slack $gate]
    if {$slack eq "" || $slack >= 0} {
        continue
    }
    set inst [$block findInst [get_full_name $gate]]
    lassign [$inst getLocation] x y
    set port_pins [gated_port_clock_pins $inst $port_registers]
    set stages 0
    set stop "enable met"
    while {[enable_slack $gate] < 0} {
        if {$stages == 4} {
            set stop "four buffers"
            break
        }
        set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        set clock_net [get_full_name [get_nets -of_objects $clock_pin]]
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $clock_net -load_pins $clock_pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name gate_skew_$skewed -net_name gate_skew_$skewed]
        estimate_parasitics -placement
        if {[llength $port_pins] > 0 && [latest_arrival $port_pins] > $mean + $port_skew_budget} {
            # Taken back: the gate's port registers would leave the window.
            set buffer_inst [$block findInst [get_full_name $buffer]]
            set input_net [[$buffer_inst findITerm A] getNet]
            set output_net [[$buffer_inst findITerm Y] getNet]
            set clock_iterm [$inst findITerm CLK]
            $clock_iterm disconnect
            $clock_iterm connect $input_net
            odb::dbInst_destroy $buffer_inst
            odb::dbNet_destroy $output_net
            estimate_parasitics -placement
            set stop "port window"
            break
        }
        incr skewed
        incr stages
    }
    puts [format "Clock gate %s: enable slack %.1f ps, %d buffers before its clock pin, now %.1f ps (%s); %d port registers behind it, latest at %s ps against a mean of %.1f" \
        [get_full_name $gate] $slack $stages [enable_slack $gate] $stop [llength $port_pins] \
        [expr {[llength $port_pins] ? [format %.1f [latest_arrival $port_pins]] : "-"}] $mean]
}
if {$skewed > 0} {
    repair_timing -setup
    report_worst_slack -max -digits 1
}
unset_case_analysis [get_ports scan_en]

# HOLD REPAIR
# Hold is repaired over both corners, and the fast one sets the padding.
set block [ord::get_db_block]
set old_cells {}
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# HOLD CELLS BY THEIR LOADS
# Each new cell is counted once, by the first kind of pin that its chain of new
# cells reaches: a memory input, a scan input, another register or cell input,
# or an output port.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]]} {
        dict set new_cells [$inst getName] 1
    }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc chain_end_kind {inst new_cells} {
    set kinds {}
    set pending [list [output_net $inst]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend kinds 3
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[dict exists $new_cells [$load getName]]} {
                lappend pending [output_net $load]
            } elseif {[[$load getMaster] isBlock]} {
                lappend kinds 0
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend kinds 1
            } else {
                lappend kinds 2
            }
        }
    }
    return [lindex [lsort -integer $kinds] 0]
}

array set by_end {0 0 1 0 2 0 3 0 {} 0}
foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    incr by_end([chain_end_kind $inst $new_cells])
}
puts [format "hold cells %d: %d before memory inputs, %d before scan inputs, %d before other inputs, %d before output ports" \
    [dict size $new_cells] $by_end(0) $by_end(1) $by_end(2) $by_end(3)]

# Memory inputs with a hold cell right in front
set memory_pins 0
set padded_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match *clk [[$iterm getMTerm] getName]]} {
            continue
        }
        incr memory_pins
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [dict exists $new_cells [[$driver getInst] getName]]} {
                incr padded_pins
            }
        }
    }
}
puts [format "memory inputs padded: %d of %d" $padded_pins $memory_pins]

source [file join [file dirname [info script]] gate_slack.tcl]
