# ROUTER MARKERS
# Nets that the router leaves with markers are ripped up and routed again from
# their guides, up to three rounds. A round's report names the nets of the next.
proc marker_nets {report} {
    set nets {}
    if {![file exists $report]} {
        error "route ECO: no marker report $report"
    }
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

proc route_markers {report stem label} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 3} {incr round} {
        set names [marker_nets $report]
        if {[llength $names] == 0} {
            break
        }
        set ripped 0
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr ripped
            }
        }
        puts "$label round $round: $ripped of [llength $names] nets with markers ripped up"
        set report $::env(REPORTS_DIR)/$stem$round.rpt
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    }
}

route_markers $::env(REPORTS_DIR)/5_route_drc.rpt 5_route_drc_eco "Route ECO"

source [file join [file dirname [info script]] route_hold.tcl]
