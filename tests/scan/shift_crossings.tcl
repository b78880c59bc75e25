set corner_key $::env(CROSSING_CORNER)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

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

# DESIGN, MODE AND PARASITICS
read_db $::env(CROSSING_DB)
read_sdc $::env(CROSSING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CROSSING_SPEF)

# Capture is shift's timing with the functional inputs selected.
if {[info exists ::env(CROSSING_CAPTURE)] && $::env(CROSSING_CAPTURE)} {
    set_case_analysis 0 [get_ports scan_en]
}

# Taking the hold exceptions out shows what a repair under this mode would face.
if {[info exists ::env(CROSSING_RESET_HOLD)] && $::env(CROSSING_RESET_HOLD)} {
    unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
    unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# PATHS BETWEEN THE CLOCKS
# Endpoints are split into the synchronisers' first stages and the rest.
proc first_stage {pin} {
    expr {[string match *first_stage* [get_full_name [$pin instance]]]}
}

foreach {from to} {clk pclk pclk clk} {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set count(sync) 0
        set count(other) 0
        set worst(sync) ""
        set worst(other) ""
        set failing 0
        foreach end $ends {
            set slack [get_property $end slack]
            set class [expr {[first_stage [get_property $end endpoint]] ? "sync" : "other"}]
            incr count($class)
            if {$worst($class) eq "" || $slack < $worst($class)} {
                set worst($class) $slack
            }
            if {$slack < 0} {
                incr failing
            }
        }
        foreach class {sync other} {
            set shown [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}]
            puts [format "CROSSING %s %s->%s %s %s endpoints %d worst %s" \
                $corner_key $from $to $check $class $count($class) $shown]
        }
        puts [format "CROSSING %s %s->%s %s failing %d" $corner_key $from $to $check $failing]
    }
}
