# RELEASE THE STATIONS
# They were held while the rest was placed, and are legalised from here on.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[$inst getPlacementStatus] eq "FIRM" && [regexp {u_(pfb\.g_(bank\[\d+\]\.(read_register|u_gate)|station\[\d+\]\.(held_data|u_gate))|rob\.g_station\[\d+\]\.(station_data|u_gate))} $name]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "Stations released: $released"

source [file join [file dirname [info script]] gate_enables.tcl]

source [file join [file dirname [info script]] port_buffers.tcl]
