# PORTS LEFT WITHOUT A BUFFER
# Port buffering before global placement can leave a data input that meets logic
# directly (prog_data[47] on one netlist). Every data input whose loads hold a
# cell other than a buffer or an inverter gets a buffer here, beside its pin, and
# is legalised with the rest. Clock ports keep their tree.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers_added {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$bterm getName]
    if {[lsearch -exact $clock_ports $name] >= 0} {
        continue
    }
    set logic 0
    set loads {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
            set logic 1
        }
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {!$logic} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $name] -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lappend port_buffers_added $name
}
puts "Port buffers added: [llength $port_buffers_added] $port_buffers_added"
