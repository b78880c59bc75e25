# ROWS AT THE KEEP-OUT AND THE PIN CORRIDORS
# The tap step cuts rows only at macros. Rows through the keep-out and the
# counter store's pin corridors are split here at their hard blockages, so no
# tap or endcap lands inside them and the endcaps close the rows 2 um from the
# monitor and at the corridors' edges.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]
            || [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orientation [$row getOrient]
        set row_left [$row_box xMin]
        set row_right [$row_box xMax]
        set y [$row_box yMin]
        odb::dbRow_destroy $row

        set left_sites [expr {([$box xMin] - $row_left) / $site_width}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_left $y $orientation HORIZONTAL $left_sites $site_width
        }
        set right_start [expr {$row_left + (([$box xMax] - $row_left + $site_width - 1) / $site_width) * $site_width}]
        set right_sites [expr {($row_right - $right_start) / $site_width}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_start $y $orientation HORIZONTAL $right_sites $site_width
        }
    }
}

# TAPS
# A tap every 25 um keeps each cell well within the kit's 30 um reach.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
