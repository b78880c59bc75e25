# The bus stations go to their pin channels before the chains are ordered, so
# that no chain link crosses a memory column to reach them.
source [file join [file dirname [info script]] stations.tcl]

# SCAN STITCH
# The scan flops have QN only, so the data inverts at every stage.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc clock_port {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set port [clock_port [[$driver findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set port [clock_port [[$driver findITerm A] getNet]]
            }
        }
    }
    set clock_of_net($net) $port
    return $port
}

proc chain_order {flops} {
    set by_height [lsort -integer -index 2 $flops]
    set half [expr {[llength $by_height] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $by_height $half end]]
    return [concat $upper $lower]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# FLOPS BY CLOCK
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    switch -- $clock {
        clk { lappend core_flops [list $inst $x $y] }
        pclk { lappend apb_flops [list $inst $x $y] }
        default { utl::error FLW 911 "Scan flop [$inst getName] is not clocked from clk or pclk" }
    }
}
if {[llength $apb_flops] == 0} {
    utl::error FLW 912 "No scan flop on pclk for the last chain"
}

# CHAINS
# Chain k takes the k-th band of clk flops from the south and pclk has the
# last chain. Each chain runs east along the upper half of its band and back
# west along the lower half, so both ends are near the scan pins.
set core_chains [expr {$chain_count - 1}]
set by_height [lsort -integer -index 2 $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $by_height] / $core_chains}]
    set last [expr {($chain + 1) * [llength $by_height] / $core_chains - 1}]
    lappend chains [chain_order [lrange $by_height $first $last]]
}
lappend chains [chain_order $apb_flops]

# STITCH
set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tflop"
set replaced_drivers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [port_net $block "scan_in\[$chain\]"]
    set position 0
    foreach flop [lindex $chains $chain] {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
        puts $record "$chain\t$position\t[$inst getName]"
        incr position
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
        $scan_out disconnect
        lappend replaced_drivers [$tie_net getName]
    }
    $scan_out connect $previous
    puts "Scan chain $chain: $position flops"
}
close $record

# TIE CLEANUP
# scan_out was tied low in the netlist. Drivers left without a load go.
while {[llength $replaced_drivers] > 0} {
    set net [$block findNet [lindex $replaced_drivers 0]]
    set replaced_drivers [lrange $replaced_drivers 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                lappend replaced_drivers [$input getName]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}
