source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] layout_timing.tcl]

# SEGMENT ENDS
# Each row of the bus plan's route table is found by its bus and segment
# text. An end is a set of registers, ports or memory pins, and an empty
# start takes every register that reaches the far end.
set segment_ends {
    {"AXI R" "north pins to the R port register" axi_r_pins
        {ports axi_rdata*} {registers u_rob.port_data*}}
    {"Drain" "reorder buffer to side station" drain_rob_side
        {memories u_rob.g_slice*.u_macro rdata_out*} {registers u_rob.g_station*.station_data*}}
    {"Drain" "side station to bank-row station" drain_side_row
        {registers u_rob.g_station*.station_data*} {registers u_pfb.g_station*.held_data*}}
    {"Drain" "bank-row station to the SRAM write pins" drain_row_sram
        {registers u_pfb.g_station*.held_data*} {memories u_pfb.g_bank*.u_macro wd_in*}}
    {"Bank read" "SRAM read pins to bank read register" bank_sram_register
        {memories u_pfb.g_bank*.u_macro rd_out*} {registers u_pfb.g_bank*.read_register*}}
    {"Bank read" "bank read register to lane queue" bank_register_queue
        {registers u_pfb.g_bank*.read_register*} {registers g_lane*.u_lane.u_queue.g_entry*.stored_data*}}
    {"Command" "lane to command and port registers" command_lane
        {} {registers g_lane*.u_lane.command_data* g_lane*.u_lane.port_data*}}
    {"Command" "port register to south pins" command_pins
        {registers g_lane*.u_lane.port_data*} {ports cmd_data*}}
    {"Progress" "south pins to port register" progress_pins
        {ports prog_data*} {registers u_progress.port_*}}
    {"Progress" "port register to station and the progress unit" progress_station
        {registers u_progress.port_*} {registers u_progress.station_*}}
    {"Page request" "fault unit to request register" page_fault_register
        {} {registers u_fault.request_page* u_fault.request_pasid* u_fault.request_queue* u_fault.request_access*}}
    {"Page request" "request register to east pins" page_pins
        {registers u_fault.request_page* u_fault.request_pasid* u_fault.request_queue* u_fault.request_access*}
        {ports page_req_data*}}
}

# PLANNED ROUTES
# The layers come from the route table of the bus plan itself.
if {![file isfile $::env(BUS_PLAN)]} {
    puts "FAIL bus_plan no bus plan at $::env(BUS_PLAN)"
    exit 1
}
set plan_file [open $::env(BUS_PLAN)]
set plan_lines [split [read $plan_file] "\n"]
close $plan_file
set heading [lsearch -exact $plan_lines Routes]
set planned_rows {}
set in_table 0
foreach line [lrange $plan_lines [expr {$heading + 1}] end] {
    if {[regexp {^\s+\* - (.*)$} $line -> text]} {
        lappend planned_rows [list [string trim $text]]
        set in_table 1
    } elseif {$in_table && [regexp {^\s+- (.*)$} $line -> text]} {
        lset planned_rows end [concat [lindex $planned_rows end] [list [string trim $text]]]
    } elseif {$in_table && [string trim $line] ne ""} {
        lset planned_rows end end "[lindex $planned_rows end end] [string trim $line]"
    } elseif {$in_table} {
        break
    }
}
set planned_rows [lrange $planned_rows 1 end]
if {$heading < 0 || [llength $planned_rows] == 0} {
    puts "FAIL bus_plan no route table in $::env(BUS_PLAN)"
    exit 1
}

# KEEP-OUT AND GRID
set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $keepouts] == 0} {
    puts "FAIL bus_plan no hard placement blockage for the keep-out"
    exit 1
}
set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr {[llength $grid_x] > 1 ? [lindex $grid_x 1] - [lindex $grid_x 0] : 0}]
set blocked_layers {M1 M2 M3 M4 M5}

# NETLIST WALK
proc is_stop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Nets on some path from the start pins to the end pins, with logic only in between.
proc segment_nets {start_nets end_nets} {
    set backward {}
    set pending $end_nets
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        if {[dict exists $backward $net]} {
            continue
        }
        dict set backward $net 1
        set driver [driver_of $net]
        if {$driver eq "" || [is_stop [$driver getInst]]} {
            continue
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isClocked]} {
                lappend pending [$iterm getNet]
            }
        }
    }
    if {[llength $start_nets] == 0} {
        return [dict keys $backward]
    }
    set found {}
    set pending {}
    foreach net $start_nets {
        if {[dict exists $backward $net]} {
            lappend pending $net
        }
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        if {[dict exists $found $net]} {
            continue
        }
        dict set found $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_stop $inst]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $backward [$output getNet]]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

# SEGMENT ENDS AS OBJECTS
# Returns the timing objects and the nets of one end.
proc end_objects {spec side} {
    set objects {}
    set nets {}
    set kind [lindex $spec 0]
    if {$kind eq "ports"} {
        foreach pattern [lrange $spec 1 end] {
            foreach port [get_ports -quiet $pattern] {
                lappend objects $port
                set net [[sta::sta_to_db_port $port] getNet]
                if {$net ne "NULL"} {
                    lappend nets $net
                }
            }
        }
    } elseif {$kind eq "memories"} {
        lassign $spec kind cell_pattern pin_pattern
        foreach cell [get_cells -quiet $cell_pattern] {
            if {$side eq "start"} {
                lappend objects $cell
            }
            foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ $pin_pattern"] {
                set net [[sta::sta_to_db_pin $pin] getNet]
                if {$net ne "NULL"} {
                    if {$side eq "end"} {
                        lappend objects $pin
                    }
                    lappend nets $net
                }
            }
        }
    } elseif {$kind eq "registers"} {
        foreach pattern [lrange $spec 1 end] {
            foreach cell [get_cells -quiet $pattern] {
                set inst [sta::sta_to_db_inst $cell]
                if {![[$inst getMaster] isSequential]} {
                    continue
                }
                if {$side eq "start"} {
                    lappend objects $cell
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                            lappend nets [$iterm getNet]
                        }
                    }
                } else {
                    set iterm [$inst findITerm D]
                    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                        lappend objects [sta::db_to_sta_pin $iterm]
                        lappend nets [$iterm getNet]
                    }
                }
            }
        }
    }
    return [list $objects [lsort -unique $nets]]
}

# WIRE LENGTH BY LAYER AND KEEP-OUT CROSSINGS
proc overlaps {box keepout margin} {
    lassign $box x0 y0 x1 y1
    lassign $keepout k0 l0 k1 l1
    return [expr {$x0 < $k1 - $margin && $x1 > $k0 + $margin && $y0 < $l1 - $margin && $y1 > $l0 + $margin}]
}

proc net_layers {net stage gcell keepouts blocked_layers lengths_name crossings_name} {
    upvar $lengths_name lengths
    upvar $crossings_name crossings
    set boxes {}
    if {$stage eq "detailed route"} {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            return 0
        }
        set shape [odb::dbShape]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
            lappend boxes [list $layer $length [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
        $shapes -delete
        $shape -delete
        set margin 0
    } else {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set length [expr {max(max([$box dx], [$box dy]) - $gcell, 0)}]
            lappend boxes [list [[$guide getLayer] getName] $length [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
        # A guide is a run of whole gcells, so one that only touches the
        # keep-out's edge gcells is not counted as a crossing.
        set margin $gcell
    }
    if {[llength $boxes] == 0} {
        return 0
    }
    foreach item $boxes {
        lassign $item layer length box
        dict incr lengths $layer $length
        if {$layer in $blocked_layers} {
            foreach keepout $keepouts {
                if {[overlaps $box $keepout $margin]} {
                    dict set crossings [$net getName] $layer
                }
            }
        }
    }
    return 1
}

# MEASURE AND JUDGE
# A segment keeps to its plan when the planned layers carry at least half of
# its wire on M4 to M7 and nothing on M1 to M5 crosses the keep-out.
set planned_share_bound 50.0
set table [open $::env(BUS_TABLE) w]
puts $table [join {segment bus route bits slack_ps planned_layers planned_share_pct layers_m4_m7 layers_all wire_um repeaters repeaters_per_bit mean_hop_um max_hop_um crossings} "\t"]
set failed 0
set covered {}
foreach row $planned_rows {
    lassign $row bus segment planned_text
    set planned [regexp -all -inline {M[0-9]} $planned_text]
    set ends ""
    foreach entry $segment_ends {
        if {[lindex $entry 0] eq $bus && [lindex $entry 1] eq $segment} {
            set ends $entry
        }
    }
    if {$ends eq ""} {
        puts "FAIL bus_plan no register ends known for \"$bus: $segment\""
        incr failed
        continue
    }
    lassign $ends bus segment name start_spec end_spec
    dict set covered $name 1
    lassign [end_objects $start_spec start] start_objects start_nets
    lassign [end_objects $end_spec end] end_objects end_nets
    if {[llength $end_objects] == 0 || ([llength $start_spec] > 0 && [llength $start_objects] == 0)} {
        puts "FAIL $name no cells, pins or ports match its ends"
        incr failed
        continue
    }
    set nets [segment_nets $start_nets $end_nets]

    # Slack
    if {[llength $start_objects] > 0} {
        set paths [find_timing_paths -path_delay max -from $start_objects -to $end_objects -group_path_count 1]
    } else {
        set paths [find_timing_paths -path_delay max -to $end_objects -group_path_count 1]
    }
    set slack [expr {[llength $paths] > 0 ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]

    # Layers, crossings and repeaters
    set lengths {}
    set crossings {}
    set routed 0
    set repeaters 0
    set hops {}
    foreach net $nets {
        incr routed [net_layers $net $layout_stage $gcell $keepouts $blocked_layers lengths crossings]
        set driver [driver_of $net]
        if {$driver ne ""} {
            if {[regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
                incr repeaters
            }
            lassign [$driver getAvgXY] ok driver_x driver_y
        } elseif {[llength [$net getBTerms]] > 0} {
            set pin_box [[lindex [$net getBTerms] 0] getBBox]
            set driver_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set driver_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        } else {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [lindex [$iterm getAvgXY] 0]} {
                lappend sinks [lrange [$iterm getAvgXY] 1 2]
            }
        }
        if {$driver ne ""} {
            foreach bterm [$net getBTerms] {
                set pin_box [$bterm getBBox]
                lappend sinks [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
            }
        }
        set hop 0
        foreach sink $sinks {
            lassign $sink x y
            set hop [expr {max($hop, abs($x - $driver_x) + abs($y - $driver_y))}]
        }
        lappend hops [ord::dbu_to_microns $hop]
    }
    set upper 0
    set on_plan 0
    set used {}
    foreach layer {M4 M5 M6 M7} {
        if {[dict exists $lengths $layer]} {
            set length [dict get $lengths $layer]
            incr upper $length
            if {$layer in $planned} {
                incr on_plan $length
            }
        }
    }
    foreach layer {M4 M5 M6 M7} {
        if {[dict exists $lengths $layer] && $upper > 0} {
            lappend used [format "%s %.0f%%" $layer [expr {100.0 * [dict get $lengths $layer] / $upper}]]
        }
    }
    set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
    set all_layers {}
    foreach layer [lsort [dict keys $lengths]] {
        if {$total > 0} {
            lappend all_layers [format "%s %.0f%%" $layer [expr {100.0 * [dict get $lengths $layer] / $total}]]
        }
    }
    set share [expr {$upper > 0 ? 100.0 * $on_plan / $upper : 0.0}]
    set bits [llength $end_objects]
    set mean_hop [expr {[llength $hops] ? [tcl::mathop::+ 0.0 {*}$hops] / [llength $hops] : 0.0}]
    set max_hop [expr {[llength $hops] ? max(0.0, [tcl::mathfunc::max {*}$hops]) : 0.0}]
    set crossing_count [dict size $crossings]

    set problems {}
    if {$routed == 0} {
        lappend problems "no routes on its [llength $nets] nets"
    } elseif {$routed < [llength $nets]} {
        lappend problems "[expr {[llength $nets] - $routed}] of [llength $nets] nets unrouted"
    }
    if {[llength $planned] == 0} {
        lappend problems "the plan gives no layer"
    } elseif {$share < $planned_share_bound} {
        lappend problems [format "%.0f%% on %s" $share [join $planned ,]]
    }
    if {$crossing_count > 0} {
        lappend problems "$crossing_count nets cross the keep-out on [lsort -unique [dict values $crossings]]"
    }
    if {$slack eq "none"} {
        lappend problems "no timed path"
    }
    set status [expr {[llength $problems] == 0 ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} {
        incr failed
    }
    puts [format "%s %s %.0f%% %.0f%% on %s, %d crossings, slack %sps, %d bits, %d repeaters, hop %.0f um mean %.0f um max, M4-M7: %s%s" \
        $status $name $share $planned_share_bound [join $planned ,] $crossing_count $slack $bits $repeaters \
        $mean_hop $max_hop [join $used ", "] [expr {[llength $problems] ? " ([join $problems "; "])" : ""}]]
    puts $table [join [list $name $bus $segment $bits $slack [join $planned ,] [format %.0f $share] [join $used ", "] \
        [join $all_layers ", "] [format %.0f [ord::dbu_to_microns $total]] $repeaters [format %.2f [expr {double($repeaters) / $bits}]] [format %.0f $mean_hop] [format %.0f $max_hop] $crossing_count] "\t"]
}
close $table
foreach entry $segment_ends {
    if {![dict exists $covered [lindex $entry 2]]} {
        puts "FAIL [lindex $entry 2] is missing from the route table of the bus plan"
        incr failed
    }
}
exit [expr {$failed > 0}]
