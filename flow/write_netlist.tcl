read_db $::env(PLACED_DB)

# DROPPED PORTS
# Ports that the layout adds, and the RTL has no function for, leave this copy.
# The layout marks the ports' nets not to be touched, which this copy, never
# written back, lifts first.
set block [ord::get_db_block]
set dropped 0
foreach bterm [$block getBTerms] {
    foreach pattern $::env(NETLIST_DROPPED_PORTS) {
        if {[string match $pattern [$bterm getName]]} {
            if {[$bterm getNet] ne "NULL"} {
                [$bterm getNet] setDoNotTouch 0
            }
            odb::dbBTerm_destroy $bterm
            incr dropped
            break
        }
    }
}
puts "Dropped $dropped ports"

# PHYSICAL CELLS
# Taps, fill and decaps carry no signal, so they stay out of the netlist.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {WELLTAP|SPACER|ENDCAP} [$master getType]]} {
            lappend physical_cells [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_cells $::env(NETLIST)
