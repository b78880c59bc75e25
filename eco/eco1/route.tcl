source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]
open_routing_session $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

proc unwired_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
        }
    }
    return $nets
}

proc marker_nets {report} {
    set nets {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                    dict set nets $name 1
                }
            }
        }
    }
    close $file
    return [dict keys $nets]
}

proc marker_count {report} {
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*srcs:} $line]} {
            incr count
        }
    }
    close $file
    return $count
}

# DETAILED ROUTE
# The router loads the wires that are there and routes the nets without
# wires from their guides.
set nets [unwired_nets]
puts "Detailed route: [llength $nets] nets without wires"
set report $::env(ECO_REPORTS)/5_route_drc.rpt
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1

# MARKERS
# Nets with markers are ripped up and routed again, up to three rounds, as
# in the flow's own route step.
for {set round 1} {$round <= 3 && [marker_count $report] > 0} {incr round} {
    set ripped 0
    foreach name [marker_nets $report] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr ripped
        }
    }
    puts "Markers round $round: [marker_count $report] markers, $ripped nets ripped up"
    set report $::env(ECO_REPORTS)/5_route_drc_round$round.rpt
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}

set markers [marker_count $report]
set left [llength [unwired_nets]]
puts "Detailed route: $markers markers, $left nets left without wires"
if {$markers > 0 || $left > 0} {
    error "detailed route: $markers markers and $left unrouted nets remain"
}

write_db $::env(ECO_OUTPUT_DB)
