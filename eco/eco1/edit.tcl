source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]
read_corner_libraries {slow}
read_db $::env(ECO_INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# TIMING OF THE START
# Where the layout has several equal nets for a new pin, their setup slack at
# the slow corner, on the release's extraction, helps to choose.
read_spef $::env(ECO_SPEF)
read_constraints $::env(FUNCTIONAL_SDC)
set_case_analysis 0 [get_ports scan_en]

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [db_name $name]]
    }
    if {$net eq "NULL"} {
        error "edit: no net $name in the layout"
    }
    return $net
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc net_places {net} {
    set places {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getPlacementStatus] ne "NONE"} {
            lappend places [pin_place $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $places
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest {places to} {
    set best ""
    foreach place $places {
        if {$best eq "" || [distance $place $to] < [distance $best $to]} {
            set best $place
        }
    }
    return $best
}

proc centre {places} {
    set x 0.0
    set y 0.0
    set total 0.0
    foreach place $places {
        set weight [expr {[llength $place] > 2 ? [lindex $place 2] : 1.0}]
        set x [expr {$x + $weight * [lindex $place 0]}]
        set y [expr {$y + $weight * [lindex $place 1]}]
        set total [expr {$total + $weight}]
    }
    return [list [expr {round($x / $total)}] [expr {round($y / $total)}]]
}

# Nets of a buffer tree with the polarity of its root, from the root's net
# down through buffers and inverter pairs, with the pins of the given kind
# that each of them drives.
proc tree_nets {root pin_names} {
    set found {}
    set queue [list [list $root 0]]
    set seen {}
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output [$inst findITerm Y]
            if {[regexp {^(BUF|HB|CKBUF)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] $inverted]
            } elseif {[regexp {^(INV|CKINV)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [expr {!$inverted}]]
            } elseif {[[$iterm getMTerm] getName] in $pin_names} {
                lappend sinks [pin_place $iterm]
            }
        }
        if {!$inverted && [llength $sinks] > 0} {
            lappend found $net $sinks
        }
    }
    return $found
}

# PATCH
set patch {}
set file [open $::env(ECO_PATCH)]
while {[gets $file line] >= 0} {
    lappend patch [split $line "\t"]
}
close $file

# NEW CELLS AND NETS
set new_nets {}
set new_cells {}
set connections {}
set port_nets {}
foreach line $patch {
    set kind [lindex $line 0]
    if {$kind in {cell flop}} {
        lassign $line kind name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "edit: no master $master_name"
        }
        if {[$block findInst $name] ne "NULL"} {
            error "edit: $name is already in the layout"
        }
        set inst [odb::dbInst_create $block $master [db_name $name]]
        dict set new_cells $name $inst
        dict set connections $name [lrange $line 3 end]
        foreach connection [lrange $line 3 end] {
            regexp {^([^=]+)=(new:)?(.*)$} $connection -> pin new reference
            if {$new ne "" && ![dict exists $new_nets $reference]} {
                dict set new_nets $reference [odb::dbNet_create $block $reference]
            }
        }
    } elseif {$kind eq "port"} {
        lassign $line kind port reference
        dict set port_nets [string range $reference 4 end] $port
    }
}
puts "Edit: [dict size $new_cells] cells and [dict size $new_nets] nets created"

# CLOCK AND SCAN ENABLE TREES
# A new flop takes the leaf of its clock gate's tree, and the scan enable net,
# that lie nearest to it.
set clock_leaves {}
dict for {name links} $connections {
    foreach connection $links {
        if {[regexp {^CLK=gate:(.*)$} $connection -> gate_name]} {
            set gate [$block findInst $gate_name]
            if {$gate eq "NULL"} {
                error "edit: no clock gate $gate_name"
            }
            dict set clock_leaves $gate_name [tree_nets [[$gate findITerm GCLK] getNet] {CLK}]
        } elseif {[regexp {^CLK=port:(.*)$} $connection -> port_name]} {
            dict set clock_leaves $port_name [tree_nets [[$block findBTerm $port_name] getNet] {CLK}]
        }
    }
}
set scan_enables [tree_nets [[$block findBTerm scan_en] getNet] {SE}]

# CHANGED REGISTERS
set touched {}
set swept {}
foreach line $patch {
    if {[lindex $line 0] ne "connect"} {
        continue
    }
    lassign $line kind name pin reference
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    lappend swept $old
    set net [dict get $new_nets [string range $reference 4 end]]
    $iterm connect $net
    puts "  $name $pin: [plain_name [$old getName]] -> [plain_name [$net getName]]"
}

# OUTPUT PORTS
# The ports were tied low, on the tie net that holds the other constant
# outputs. The layout keeps port nets untouched, so the tie net is freed for
# the change and marked again after it, and the new port nets are marked once
# their buffers are on them.
set port_wires {}
foreach line $patch {
    if {[lindex $line 0] ne "port"} {
        continue
    }
    lassign $line kind port reference
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    set keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $bterm disconnect
    $old setDoNotTouch $keep
    lappend swept $old
    set net [dict get $new_nets [string range $reference 4 end]]
    $bterm connect $net
    lappend port_wires $net
    puts "  port $port: [plain_name [$old getName]] -> [plain_name [$net getName]]"
}

# DEAD GATES
# A net that no pin or port reads any more loses its driver, and the sweep
# goes on through that driver's inputs. Registers, clock gates and memories
# stay. A dry sweep before the new cells are connected only marks the nets
# that it would change, so that new pins can prefer them.
proc sweep {swept dry} {
    global touched
    set removed {}
    set gone {}
    while {[llength $swept] > 0} {
        set net [lindex $swept 0]
        set swept [lrange $swept 1 end]
        dict set touched [$net getName] $net
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } elseif {![dict exists $gone [[$iterm getInst] getId]]} {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        foreach driver $drivers {
            set master [$driver getMaster]
            if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
                || [dict exists $gone [$driver getId]]} {
                continue
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend swept [$iterm getNet]
                }
            }
            lappend removed "[plain_name [$driver getName]] [$master getName]"
            dict set gone [$driver getId] 1
            if {!$dry} {
                odb::dbInst_destroy $driver
            }
        }
        if {!$dry && [llength [$net getITerms]] == 0} {
            dict unset touched [$net getName]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            odb::dbNet_destroy $net
        }
    }
    return $removed
}
sweep $swept 1

# ROUGH PLACES
# A cell that drives a port stands at the pin, as the flow's port buffers do.
# Every other new cell goes to the mean of the pins it connects to: the
# nearest pin of an existing net or of a choice of equal nets, the nearest
# sink of its clock gate, and the other new cells on its new nets. A few
# rounds settle the chains of new cells.
proc anchors {name place} {
    global connections new_cells port_nets clock_leaves block places
    set result {}
    foreach connection [dict get $connections $name] {
        regexp {^([^=]+)=([a-z]+):(.*)$} $connection -> pin kind reference
        switch -- $kind {
            net - any {
                set candidates {}
                foreach net_name [split $reference |] {
                    lappend candidates {*}[net_places [find_net $net_name]]
                }
                lappend result [expr {$place eq "" ? [centre $candidates] : [nearest $candidates $place]}]
            }
            gate - port {
                set sinks {}
                foreach {net net_sinks} [dict get $clock_leaves $reference] {
                    lappend sinks {*}$net_sinks
                }
                lappend result [expr {$place eq "" ? [centre $sinks] : [nearest $sinks $place]}]
            }
            new {
                dict for {other links} $connections {
                    if {$other ne $name && [dict exists $places $other]
                        && [lsearch -glob $links "*=new:$reference"] >= 0} {
                        lappend result [dict get $places $other]
                    }
                }
            }
        }
    }
    return $result
}

set places {}
set pinned {}
dict for {name links} $connections {
    foreach connection $links {
        if {[regexp {=new:(.*)$} $connection -> reference] && [dict exists $port_nets $reference]} {
            set box [[$block findBTerm [dict get $port_nets $reference]] getBBox]
            dict set pinned $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}
set places $pinned
for {set round 0} {$round < 30} {incr round} {
    set moved {}
    dict for {name inst} $new_cells {
        if {[dict exists $pinned $name]} {
            continue
        }
        set place [expr {[dict exists $places $name] ? [dict get $places $name] : ""}]
        set points [anchors $name $place]
        if {[llength $points] > 0} {
            dict set moved $name [centre $points]
        }
    }
    set places [dict merge $places $moved]
}

# CONNECTIONS
# Of several equal nets, a pin takes the nearest one among those whose setup
# slack is within 20 ps of the best, so that a new load does not slow a net
# that a tight path uses where a buffered copy of it has room. A net that the
# change already reroutes, such as an input of the swept cone that a new gate
# replaces, stays a choice whatever its slack and counts 20 um nearer than it
# is, so that fewer nets lose their wires. Clock leaves take no such credit,
# for the skew.
proc net_slack {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
            return [expr {$slack eq "" || abs($slack) > 1e20 ? 1e6 : $slack}]
        }
    }
    foreach bterm [$net getBTerms] {
        set slack [get_property [get_ports [$bterm getName]] slack_max]
        return [expr {$slack eq "" || abs($slack) > 1e20 ? 1e6 : $slack}]
    }
    return 1e6
}

proc nearest_net {nets place {by_slack 0} {credit 0}} {
    global touched
    if {$by_slack && [llength $nets] > 1} {
        set slacks [lmap net $nets {net_slack $net}]
        set best [tcl::mathfunc::max {*}$slacks]
        set nets [lmap net $nets slack $slacks {
            expr {$slack >= $best - 20 || [dict exists $touched [$net getName]] ? $net : [continue]}
        }]
    }
    set best ""
    set best_distance ""
    foreach net $nets {
        foreach point [net_places $net] {
            set gap [distance $point $place]
            if {[dict exists $touched [$net getName]]} {
                set gap [expr {$gap - $credit}]
            }
            if {$best eq "" || $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
    }
    return $best
}

set units [expr {double([$block getDefUnits])}]
set credit [expr {20 * [$block getDefUnits]}]
dict for {name inst} $new_cells {
    lassign [dict get $places $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set place [list $x $y]
    puts [format "  %s %s at (%.2f, %.2f)" [plain_name $name] [$master getName] [expr {$x / $units}] [expr {$y / $units}]]
    foreach connection [dict get $connections $name] {
        regexp {^([^=]+)=([a-z]+):(.*)$} $connection -> pin kind reference
        switch -- $kind {
            net { set net [find_net $reference] }
            any { set net [nearest_net [lmap net_name [split $reference |] {find_net $net_name}] $place 1 $credit] }
            new { set net [dict get $new_nets $reference] }
            gate - port { set net [nearest_net [dict keys [dict get $clock_leaves $reference]] $place] }
        }
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
        puts "  [plain_name [$inst getName]] $pin -> [plain_name [$net getName]][expr {$kind eq "any" ? " (of [llength [split $reference |]] equal nets)" : ""}]"
    }
    if {[$inst findITerm SE] ne "NULL"} {
        set net [nearest_net [dict keys $scan_enables] $place 0 $credit]
        [$inst findITerm SE] connect $net
        dict set touched [$net getName] $net
        puts "  [plain_name [$inst getName]] SE -> [plain_name [$net getName]]"
    }
}

foreach net $port_wires {
    $net setDoNotTouch 1
}

set removed [sweep $swept 0]
puts "Edit: [llength $removed] dead cells removed"
foreach line $removed {
    puts "  removed $line"
}

# WIRES OF CHANGED NETS
# Every net whose pins changed loses its wires, so that routing takes up
# exactly the nets without wires.
set ripped 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
    }
}
puts "Edit: [dict size $touched] nets changed, $ripped of them had wires"

write_db $::env(ECO_OUTPUT_DB)
