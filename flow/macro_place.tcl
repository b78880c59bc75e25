# MEMORY PLACEMENT
# R0 keeps a memory's pins on its west edge and MY turns them east, so pairs
# face each other across a pin channel and turn their backs to the next pair.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die_middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]

set channel 14.0
set buffer_width 16.72
set buffer_height 84.0
set file_width 8.36
set rob_height 33.6
set pair_width [expr {2 * $file_width + $channel}]

proc place_memory {pattern master x y orientation} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])$pattern\$" $name]} {
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
            $inst setPlacementStatus FIRM
            return
        }
    }
    utl::error FLW 901 "No $master instance matches $pattern"
}

# PREFETCH BUFFER
# The outer two columns pair each bank's halves across a channel. The inner
# column stacks the fourth bank's halves and leaves its top slot to the spine.
set row_bottom [expr {$core_bottom + 10.0}]
set west_outer $core_left
set west_middle [expr {$west_outer + $buffer_width + $channel}]
set west_inner [expr {$west_middle + $buffer_width}]
set east_outer [expr {$core_right - $buffer_width}]
set east_middle [expr {$east_outer - $channel - $buffer_width}]
set east_inner [expr {$east_middle - $buffer_width}]

# Rows stand 0.48 um apart, ten M4 pitches. Stacked flush, the top pins of the
# lower memory left spacing and short markers on M4 against the one above.
set row_pitch 84.48
for {set row 0} {$row < 3} {incr row} {
    set y [expr {$row_bottom + $row * $row_pitch}]
    set west_bank $row
    set east_bank [expr {$row + 4}]
    place_memory "u_pfb.g_bank\\\[$west_bank\\\].u_sram_low.u_macro" fakeram_256x128 $west_outer $y MY
    place_memory "u_pfb.g_bank\\\[$west_bank\\\].u_sram_high.u_macro" fakeram_256x128 $west_middle $y R0
    place_memory "u_pfb.g_bank\\\[$east_bank\\\].u_sram_low.u_macro" fakeram_256x128 $east_outer $y R0
    place_memory "u_pfb.g_bank\\\[$east_bank\\\].u_sram_high.u_macro" fakeram_256x128 $east_middle $y MY
}
set y_high [expr {$row_bottom + $row_pitch}]
place_memory {u_pfb.g_bank\[3\].u_sram_low.u_macro} fakeram_256x128 $west_inner $row_bottom MY
place_memory {u_pfb.g_bank\[3\].u_sram_high.u_macro} fakeram_256x128 $west_inner $y_high MY
place_memory {u_pfb.g_bank\[7\].u_sram_low.u_macro} fakeram_256x128 $east_inner $row_bottom R0
place_memory {u_pfb.g_bank\[7\].u_sram_high.u_macro} fakeram_256x128 $east_inner $y_high R0
set buffer_top [expr {$row_bottom + 2 * $row_pitch + $buffer_height}]

# NORTH BAND
# The page-request table pairs up at the east edge. The reorder buffer slices
# pair up two by two around the queue state, centred under the AXI pins where
# the table leaves room. 14 um stay free above them for the R port register.
set north_top [expr {$core_top - 14.0}]
set rob_bottom [expr {$north_top - $rob_height}]
if {$rob_bottom < $buffer_top} {
    utl::error FLW 902 "The reorder buffer row would overlap the prefetch buffer by [expr {$buffer_top - $rob_bottom}] um"
}

set table_left [expr {$core_right - $pair_width}]
place_memory {u_fault.g_table\[0\].u_sram.u_macro} fakeregfile_64x64 $table_left [expr {$north_top - 28.0}] MY
place_memory {u_fault.g_table\[1\].u_sram.u_macro} fakeregfile_64x64 [expr {$core_right - $file_width}] [expr {$north_top - 28.0}] R0

# PIN EDGES OF THE BAND
# A regfile has 212 pins on one 33.6 um edge, 0.144 um apart. With 14 um
# channels the router left 351 markers at two of the ten pin edges, and it
# could not clear them. The pairs now stand 32.4 um apart, six strap pitches
# of the core grid and a whole number of M3 and M5 tracks, with 15.68 um
# channels, so that every pin edge meets the straps and tracks alike. The band
# is then set so that each pin edge lies about 2.5 um from the nearest M5 strap
# pair (0.312 um wide every 5.4 um from x = 0.3 um, as in pdn.tcl) and so that
# no M5 track (every 0.048 um from 0.012 um) runs through the 0.024 um wide
# pins. That left no marker at any pin edge of the band.
set band_channel 15.68
set band_pitch [expr {2 * $file_width + $band_channel}]
set group_width [expr {5 * $band_pitch}]
set group_right [expr {min($die_middle + $group_width / 2, $table_left)}]
set group_left [expr {$group_right - $group_width}]
if {$group_left < $core_left} {
    utl::error FLW 903 "The north band is [expr {$core_left - $group_left}] um too narrow for its memories"
}
set pairs {
    {fakeregfile_128x64 {u_rob.g_slice\[0\].u_sram.u_macro} {u_rob.g_slice\[1\].u_sram.u_macro} 33.6}
    {fakeregfile_128x64 {u_rob.g_slice\[2\].u_sram.u_macro} {u_rob.g_slice\[3\].u_sram.u_macro} 33.6}
    {fakeregfile_64x64 {u_fetch.g_qstate\[0\].u_sram.u_macro} {u_fetch.g_qstate\[1\].u_sram.u_macro} 28.0}
    {fakeregfile_128x64 {u_rob.g_slice\[4\].u_sram.u_macro} {u_rob.g_slice\[5\].u_sram.u_macro} 33.6}
    {fakeregfile_128x64 {u_rob.g_slice\[6\].u_sram.u_macro} {u_rob.g_slice\[7\].u_sram.u_macro} 33.6}
}
set strap_phase [expr {fmod($group_left + $file_width - 0.3, 5.4)}]
set group_left [expr {$group_left - fmod($strap_phase - 3.1 + 5.4, 5.4)}]
set track_phase [expr {fmod($group_left + $file_width - 0.012, 0.048)}]
set group_left [expr {$group_left + fmod(0.032 - $track_phase + 0.048, 0.048)}]
if {$group_left < $core_left} {
    utl::error FLW 906 "The north band starts [expr {$core_left - $group_left}] um west of the core"
}

set x $group_left
foreach pair $pairs {
    lassign $pair master west east height
    place_memory $west $master $x [expr {$north_top - $height}] MY
    place_memory $east $master [expr {$x + $file_width + $band_channel}] [expr {$north_top - $height}] R0
    set x [expr {$x + $band_pitch}]
}

# COUNTER STORE
# Two pairs stacked in the top row east of the keep-out, their backs against
# the middle prefetch column where the inner column leaves its top slot. The
# pairs take the band's channel, so that both pin edges stand 2.1 to 3.0 um from
# an M5 strap pair, and both files move off the M5 tracks through their pins.
# With 14 um channels the west pin edge lay 0.55 um from a strap pair, M5
# tracks ran through both pin columns, and the router left about 1,100 markers
# there on one netlist.
set store_east [expr {$east_middle - $file_width}]
set track_phase [expr {fmod($store_east - 0.012, 0.048)}]
set store_east [expr {$store_east - fmod($track_phase - 0.012 + 0.048, 0.048)}]
set store_left [expr {$store_east - $band_channel - $file_width}]
set track_phase [expr {fmod($store_left + $file_width - 0.012, 0.048)}]
set store_left [expr {$store_left + fmod(0.032 - $track_phase + 0.048, 0.048)}]
set store_bottom [expr {$row_bottom + 2 * $row_pitch}]
if {$store_left < $die_middle + 22.0} {
    utl::error FLW 905 "The counter store would overlap the keep-out by [expr {$die_middle + 22.0 - $store_left}] um"
}
foreach {edge pin_left} [list [expr {$store_left + $file_width}] -0.024 $store_east 0.0] {
    set strap_phase [expr {fmod($edge - 0.3, 5.4)}]
    if {min($strap_phase - 0.312, 5.4 - $strap_phase) < 2.0} {
        utl::error FLW 907 "A counter store pin edge at $edge um stands within 2 um of an M5 strap pair"
    }
    set track_phase [expr {fmod($edge + $pin_left - 0.012, 0.048)}]
    if {$track_phase < 0.001 || $track_phase > 0.048 - 0.024 - 0.001} {
        utl::error FLW 908 "An M5 track runs through the counter store pins at $edge um"
    }
}
for {set pair 0} {$pair < 2} {incr pair} {
    set y [expr {$store_bottom + $pair * $rob_height}]
    set west_bank [expr {2 * $pair}]
    set east_bank [expr {2 * $pair + 1}]
    place_memory "u_progress.g_bank\\\[$west_bank\\\].u_sram.u_macro" fakeregfile_128x64 $store_left $y MY
    place_memory "u_progress.g_bank\\\[$east_bank\\\].u_sram.u_macro" fakeregfile_128x64 $store_east $y R0
}

# COUNTER STORE PIN CORRIDORS
# Each file's tied and buffered write inputs drew their cells against its pin
# edge, and the router could not bring the M4 pins out between them. A strip of
# 3 um along each pin edge stays free of cells, since the tap step cuts the rows
# there. The blockages belong to the files, so the keep-out scripts pass them by.
set corridor [ord::microns_to_dbu 3.0]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match "u_progress.g_bank*" [string map {\\ ""} [$inst getName]]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $corridor}] [$box yMax] $inst
    } else {
        odb::dbBlockage_create $block [expr {[$box xMin] - $corridor}] [$box yMin] [$box xMin] [$box yMax] $inst
    }
}

set unplaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        puts "Unplaced memory [$inst getName]"
        incr unplaced
    }
}
if {$unplaced > 0} {
    utl::error FLW 904 "$unplaced memories have no place"
}
