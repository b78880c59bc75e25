# SLOW CORNER LIBRARIES
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach library [glob $library_dir/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
        read_liberty $library
    }
}
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $library_dir/$memory.lib
}

# DATABASE
if {![file isfile $::env(LAYOUT_DB)] || [file size $::env(LAYOUT_DB)] == 0} {
    puts "FAIL $::env(TARGET_NAME) no database at $::env(LAYOUT_DB)"
    exit 1
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "FAIL $::env(TARGET_NAME) no placed instances in $::env(LAYOUT_DB)"
    exit 1
}

# The stage is read off the database: detailed wires, global-route guides,
# the tree's buffers, or placement alone.
set layout_stage placement
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set layout_stage "detailed route"
        break
    }
    if {$layout_stage eq "placement" && [llength [$net getGuides]] > 0} {
        set layout_stage "global route"
    }
}
set clock_tree 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set clock_tree 1
        break
    }
}
if {$layout_stage eq "placement" && $clock_tree} {
    set layout_stage "clock tree"
}
puts "database $::env(LAYOUT_DB), $layout_stage"
