# CLOCK ARRIVALS AT EVERY SINK
# Insertion delay, skew and slew over all registers and memories of each
# clock, gated or not, at one corner per session. Sign-off's own skew counts
# the registers of one level only.
set corner $::env(CLOCK_CORNER)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_key [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        foreach file [glob $library_dir/asap7sc7p5t_${group}_${flavour}_${corner_key}_nldm_*.lib*] {
            read_liberty $file
        }
    }
}
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $library_dir/$memory.lib
}

# DESIGN AND PARASITICS
read_db $::env(CLOCK_DB)
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "corner $corner, parasitics $parasitics"

# PORT REGISTERS
# Registers that capture from a data input or launch to an output. Their
# arrivals are taken midway between early and late and compared with the mean
# over every register of their clock, the reference of the port budgets.
set port_registers [dict create]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk scan_en test_mode}} {
        lappend data_inputs $port
    }
}
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
}

proc middle_arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc port_figures {clock corner pins port_registers} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [middle_arrival $pin]}]
    }
    set mean [expr {$total / [llength $pins]}]
    set count 0
    set earliest 1e30
    set latest -1e30
    foreach pin $pins {
        if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
            continue
        }
        incr count
        set offset [expr {[middle_arrival $pin] - $mean}]
        if {$offset < $earliest} {
            set earliest $offset
            set early_pin [get_full_name $pin]
        }
        if {$offset > $latest} {
            set latest $offset
            set late_pin [get_full_name $pin]
        }
    }
    if {$count == 0} {
        puts "FAIL clock $clock: no port register found"
        return 1
    }
    puts [format "clock %s corner %s port registers %d mean %.1f offset min %.1f max %.1f" \
        $clock $corner $count $mean $earliest $latest]
    puts "  earliest $early_pin"
    puts "  latest $late_pin"
    return 0
}

# FIGURES BY CLOCK
# Registers and memories are reported apart, because each memory hangs on a
# buffer of its own beside the register tree.
proc sink_figures {clock corner kind pins} {
    set count 0
    set earliest 1e30
    set latest -1e30
    set total 0.0
    set slew_worst 0.0
    set missing 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max]
        if {$arrival eq "" || $slew eq ""} {
            puts "FAIL no arrival at [get_full_name $pin]"
            incr missing
            continue
        }
        incr count
        set total [expr {$total + $arrival}]
        if {$arrival < $earliest} {
            set earliest $arrival
            set early_pin [get_full_name $pin]
        }
        if {$arrival > $latest} {
            set latest $arrival
            set late_pin [get_full_name $pin]
        }
        if {$slew > $slew_worst} {
            set slew_worst $slew
            set slew_pin [get_full_name $pin]
        }
    }
    if {$count == 0} {
        puts "FAIL clock $clock: no $kind sink found"
        return 1
    }
    puts [format "clock %s corner %s %s %d latency min %.1f mean %.1f max %.1f skew %.1f slew max %.1f" \
        $clock $corner $kind $count $earliest [expr {$total / $count}] $latest [expr {$latest - $earliest}] $slew_worst]
    puts "  earliest $early_pin"
    puts "  latest $late_pin"
    puts "  slowest edge $slew_pin"
    return $missing
}

set failures 0
foreach clock {clk pclk} {
    set registers {}
    set memories {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend memories $pin
        } else {
            lappend registers $pin
        }
    }
    incr failures [sink_figures $clock $corner registers $registers]
    incr failures [port_figures $clock $corner $registers $port_registers]
    if {$clock eq "clk"} {
        incr failures [sink_figures $clock $corner memories $memories]
    }
}

if {$failures > 0} {
    error "clock report: $failures failures"
}
