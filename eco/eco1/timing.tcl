# LIBRARIES
# Repair reads both corners at once, as the flow's steps do. Reports read one
# corner a session, because with several loaded the fast corner's hold reads
# a few picoseconds off.
proc read_corner_libraries {corners} {
    set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set key [dict get {slow SS typical TT fast FF} $corner]
        set files {}
        foreach flavour {RVT LVT SLVT} {
            foreach group {INVBUF SIMPLE AO OA SEQ} {
                lappend files {*}[glob $library_dir/asap7sc7p5t_${group}_${flavour}_${key}_nldm_*.lib*]
            }
        }
        foreach memory {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
            lappend files $library_dir/$memory.lib
        }
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

# ROUTING SESSION
# Both corners, the wire settings and the flow's own layer settings of its
# global route step, which also hold scan_en at 0 for timing. The flow's files
# are read at the top level, as the flow reads them.
proc open_routing_session {database} {
    read_corner_libraries {slow fast}
    read_db $database
    uplevel #0 [list source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
    read_constraints $::env(FUNCTIONAL_SDC)
    uplevel #0 [list source $::env(FLOW_DIR)/grt_layers.tcl]
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival of the built tree.
proc read_constraints {sdc} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# PINS OF THE CHANGE
# The data and scan inputs of the new flops and of the registers whose input
# changed, the scan inputs that now follow a new flop (through its hold
# buffers), and the changed ports.
proc change_pins {patch_file} {
    set block [ord::get_db_block]
    set pins {}
    set file [open $patch_file]
    while {[gets $file line] >= 0} {
        set fields [split $line "\t"]
        lassign $fields kind name
        switch -- $kind {
            flop {
                set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
                lappend pins [$inst findITerm D] [$inst findITerm SI]
                set nets [list [[$inst findITerm QN] getNet]]
                while {[llength $nets] > 0} {
                    set net [lindex $nets 0]
                    set nets [lrange $nets 1 end]
                    foreach load [$net getITerms] {
                        set master [[$load getInst] getMaster]
                        if {[[$load getMTerm] getName] eq "SI"} {
                            lappend pins $load
                        } elseif {[$load isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
                            lappend nets [[[$load getInst] findITerm Y] getNet]
                        }
                    }
                }
            }
            connect {
                lappend pins [[$block findInst [string map {[ \\[ ] \\]} $name]] findITerm [lindex $fields 2]]
            }
            port {
                lappend pins [$block findBTerm $name]
            }
        }
    }
    close $file
    set result {}
    foreach pin $pins {
        if {[string match *dbBTerm* $pin]} {
            lappend result [get_ports [$pin getName]]
        } else {
            lappend result [sta::db_to_sta_pin $pin]
        }
    }
    return $result
}

proc report_change_pins {pins label} {
    foreach pin $pins {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        puts [format "%s %-70s setup %8s hold %8s" $label [string map {\\ ""} [get_full_name $pin]] \
            [expr {$setup eq "" || abs($setup) > 1e20 ? "-" : [format %.1f $setup]}] \
            [expr {$hold eq "" || abs($hold) > 1e20 ? "-" : [format %.1f $hold]}]]
    }
}

# PINS OVER A SLEW OR CAPACITANCE LIMIT
# The names of the pins that the timer reports over either limit, each once.
proc limit_violators {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend found $name
        }
    }
    return [lsort -unique $found]
}
