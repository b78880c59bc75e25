set corner_key $::env(SDF_CORNER)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# Only this corner is loaded, because with several the file can mix their values.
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
read_db $::env(SDF_DB)
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SDF_SPEF)

# DELAYS
# Arcs from the held test controls are filled in as well, so none is left at 0.
write_sdf -divider . -digits 4 -compute_unused_arcs $::env(SDF_FILE)
puts "corner $corner_key: wrote $::env(SDF_FILE)"
