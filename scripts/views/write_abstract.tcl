# ABSTRACT AND NETLISTS
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# NETLISTS
# Taps, fill and decaps carry no signal, so the logical netlist leaves them out.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {WELLTAP|SPACER|ENDCAP} [$master getType]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL_NETLIST)

# KEEP-OUT
# The monitor's routing blockages would come out as obstructions over M1 to
# M5, where the quadrant may route. They are taken off this copy, which is
# never written back.
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in {M1 M2 M3 M4 M5}} {
        lappend keepout [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        odb::dbObstruction_destroy $obstruction
    }
}
set keepout [lsort -unique $keepout]
if {[llength $keepout] != 1} {
    error "expected one keep-out box on M1 to M5, found [llength $keepout]: $keepout"
}
set out [open $::env(VIEWS_KEEPOUT) w]
puts $out [lindex $keepout 0]
close $out
puts "keep-out [lindex $keepout 0]"

# ABSTRACTS
# The usual abstract merges nearby shapes, which also closes the keep-out.
# A second one with every shape as drawn gives what lies over the keep-out.
write_abstract_lef $::env(VIEWS_ABSTRACT)
write_abstract_lef -bloat_factor 0 $::env(VIEWS_DRAWN_ABSTRACT)
