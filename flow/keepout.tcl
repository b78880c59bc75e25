# PROCESS MONITOR KEEP-OUT
# M6 and M7 may cross the monitor, so only M1 to M5 are blocked.
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout_width [ord::microns_to_dbu 40]
set keepout_height [ord::microns_to_dbu 30]
set margin [ord::microns_to_dbu 2]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {[$die yMax] - [$die dy] / 3}]

set keepout_left [expr {$centre_x - $keepout_width / 2 - $margin}]
set keepout_right [expr {$centre_x + $keepout_width / 2 + $margin}]
set keepout_bottom [expr {$centre_y - $keepout_height / 2 - $margin}]
set keepout_top [expr {$centre_y + $keepout_height / 2 + $margin}]

set blockage [odb::dbBlockage_create $block $keepout_left $keepout_bottom $keepout_right $keepout_top]
foreach layer_name {M1 M2 M3 M4 M5} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer $keepout_left $keepout_bottom $keepout_right $keepout_top
}
puts "Keep-out with margin: [ord::dbu_to_microns $keepout_left] [ord::dbu_to_microns $keepout_bottom] [ord::dbu_to_microns $keepout_right] [ord::dbu_to_microns $keepout_top]"
