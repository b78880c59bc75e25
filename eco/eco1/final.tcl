source [file join [file dirname [info script]] common.tcl]
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

# FILL
# The gaps that the new cells left in the rows get the flow's fill cells again.
filler_placement -prefix ECO1_FILLER_ $::env(ECO_FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_RESULTS)/6_final.odb

# DEF AND NETLIST
# As in the flow's final step, the routing obstructions leave the DEF, and
# taps and fill the netlist.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_RESULTS)/6_final.def
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {WELLTAP|SPACER|ENDCAP|ANTENNA} [$master getType]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $::env(ECO_RESULTS)/6_final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/6_final.spef
