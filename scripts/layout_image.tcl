# LAYOUT PICTURE
# The open viewer reads the placed design as DEF with the kit's LEF views.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$memory.lef
}
read_def $::env(LAYOUT_DEF)

# Supply nets hide the cells unless asked for.
set show_supply [expr {[info exists ::env(LAYOUT_SUPPLY)] && $::env(LAYOUT_SUPPLY)}]
save_image -resolution 0.25 \
    -display_option [list Nets/Power $show_supply] \
    -display_option [list Nets/Ground $show_supply] \
    $::env(LAYOUT_IMAGE)
