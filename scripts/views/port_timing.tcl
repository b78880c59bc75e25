# PORT TIMING OF THE ROUTED NETLIST
# Setup and hold requirements at each data input and clock-to-output delays at
# each output, against the clock at its port, in the form that a timing model
# gives them.
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries [string toupper $::env(VIEWS_CORNER)]

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# Every port delay is read at 0 against the ideal clock edge, without its
# reference pin, so that arrivals and slacks count from the clock port. The
# clock of each port is kept.
set port_clock [dict create]
rename set_input_delay views_set_input_delay
rename set_output_delay views_set_output_delay

proc at_clock_edge {arguments} {
    set kept {}
    set positional 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word eq "-reference_pin"} {
            incr index
        } elseif {$word eq "-clock"} {
            lappend kept $word [lindex $arguments [incr index]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            lappend kept $word
        } else {
            lappend kept [expr {$positional == 0 ? 0 : $word}]
            incr positional
        }
    }
    return $kept
}

proc note_clock {arguments} {
    global port_clock
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    foreach port [lindex $arguments end] {
        dict set port_clock [get_full_name $port] [get_name [get_clocks $clock]]
    }
}

proc set_input_delay {args} {
    note_clock $args
    views_set_input_delay {*}[at_clock_edge $args]
}

proc set_output_delay {args} {
    note_clock $args
    views_set_output_delay {*}[at_clock_edge $args]
}

# Data inputs get a fixed slew in place of their driver, whose own delay
# would otherwise count into the requirement.
proc set_driving_cell {args} {}

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_input_transition $::env(VIEWS_INPUT_SLEW) [all_inputs -no_clocks]
set_load $::env(VIEWS_OUTPUT_LOAD) [all_outputs]
set_clock_uncertainty 0 [all_clocks]

# Feedthroughs are left out, so each figure is a register's.
set_false_path -from [all_inputs] -to [all_outputs]

# FIGURES
# Only paths between the port and its own clock count. Crossings into the
# other clock keep their bounds in the constraints, which no model carries.
proc worst_path {side arguments} {
    set paths [find_timing_paths {*}$arguments -path_delay $side]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

set out [open $::env(VIEWS_PORT_TIMING) w]
puts $out "# corner $::env(VIEWS_CORNER) input_slew $::env(VIEWS_INPUT_SLEW) output_load $::env(VIEWS_OUTPUT_LOAD)"
puts $out [join {port direction clock kind rise fall} \t]
set inputs {}
set outputs {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[dict exists $port_clock [get_full_name $port]]} {
        lappend [expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}] $port
    }
}

proc port_lines {out ports kinds direction} {
    global port_clock
    foreach port $ports {
        set name [get_full_name $port]
        set clock [get_clocks [dict get $port_clock $name]]
        set period [get_property $clock period]
        foreach {kind side} $kinds {
            set values {}
            foreach edge {rise fall} {
                if {$direction eq "input"} {
                    set slack [worst_path $side [list -${edge}_from $port -to $clock]]
                } else {
                    set slack [worst_path $side [list -from $clock -${edge}_to $port]]
                }
                if {$slack eq ""} {
                    lappend values -
                } elseif {$side eq "max"} {
                    lappend values [format %.3f [expr {$period - $slack}]]
                } elseif {$direction eq "input"} {
                    lappend values [format %.3f [expr {-$slack}]]
                } else {
                    lappend values [format %.3f $slack]
                }
            }
            puts $out [join [list $name $direction [get_name $clock] $kind {*}$values] \t]
        }
    }
}

# Setup and hold requirements keep the derates, as the model's checks do.
port_lines $out $inputs {setup max hold min} input

# A model's delays carry no derate, because the top derates them as cells.
unset_timing_derate
port_lines $out $outputs {late max early min} output
close $out
puts "ports [expr {[llength $inputs] + [llength $outputs]}] written to $::env(VIEWS_PORT_TIMING)"
