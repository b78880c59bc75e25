# PIN SIDES
# The prefetch columns stand flush with the west and east edges and block M4
# there, so pins on those edges stay in the north band.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]

set buffer_top 0
set rob_left 1e9
set rob_right 0
set spine_left 0
set spine_right 1e9
set die_middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    if {$master eq "fakeram_256x128"} {
        set buffer_top [expr {max($buffer_top, [ord::dbu_to_microns [$box yMax]])}]
        if {$right < $die_middle} {
            set spine_left [expr {max($spine_left, $right)}]
        } else {
            set spine_right [expr {min($spine_right, $left)}]
        }
    }
    if {$master eq "fakeregfile_128x64" && [regexp {(^|[./])u_rob[./]} [string map {\\ ""} [$inst getName]]]} {
        set rob_left [expr {min($rob_left, $left)}]
        set rob_right [expr {max($rob_right, $right)}]
    }
}
set band_bottom [expr {$buffer_top + 2.0}]
set band_top [expr {$die_top - 2.0}]

# AXI over the reorder buffer, north
set_io_pin_constraint -pin_names [get_ports axi_*] -region top:$rob_left-$rob_right

# Page links at the page interface, east end of the north band
set_io_pin_constraint -pin_names [get_ports page_*] -region right:$band_bottom-$band_top

# Command and progress ports under the lower spine, south
set_io_pin_constraint -pin_names [get_ports {cmd_* prog_*}] -region bottom:$spine_left-$spine_right

# APB, scan, clocks, resets and test at the register block, west end of the north band
set_io_pin_constraint -pin_names [get_ports {apb_* scan_* clk rst_n pclk presetn test_mode}] -region left:$band_bottom-$band_top
