# CORNER LIBRARIES
# The flow's releases of the cell libraries, so that the kit's later SIMPLE
# release at FF stays out. The memories have a typical view only, so it
# serves every corner.
proc read_corner_libraries {corner_key {corner ""}} {
    set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    if {$corner_key ni {SS TT FF}} {
        error "unknown corner $corner_key"
    }
    set files {}
    foreach flavour {RVT LVT SLVT} {
        foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
            lappend files {*}[glob $library_dir/asap7sc7p5t_${group}_${flavour}_${corner_key}_nldm_${release}.lib*]
        }
    }
    foreach memory {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
        lappend files $library_dir/$memory.lib
    }
    foreach file $files {
        if {$corner eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $corner $file
        }
    }
}
