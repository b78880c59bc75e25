source [file join [file dirname [info script]] common.tcl]
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

set new_cells [patch_cells $::env(ECO_PATCH)]
set new_flops {}
dict for {name inst} $new_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    }
}

# LEGALISATION
legalise $new_cells

# SCAN CHAINS
# Each new flop joins the chain of its nearest chain flop of the same clock,
# right behind it. Only the scan net into the next flop, or into the chain's
# scan output, is cut: the new flop takes it over with the hop's hold buffers,
# and the next flop moves to the new flop's output. The flops have QN only, so
# the new stage inverts like every other one.
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [clock_port [[$driver findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return [clock_port [[$driver findITerm A] getNet]]
        }
    }
    return ""
}

# The flop that drives a scan input, through the hold buffers of the hop, and
# whether the hop inverts.
proc scan_source {net} {
    set inverted 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            return [list $inst $inverted]
        }
    }
}

set record [open $::env(ECO_INPUT_SCAN)]
gets $record header
set chains {}
while {[gets $record line] >= 0} {
    lassign [split $line "\t"] chain position flop
    dict lappend chains $chain $flop
}
close $record

set chain_clock {}
dict for {chain flops} $chains {
    dict set chain_clock $chain [clock_port [[[$block findInst [lindex $flops 0]] findITerm CLK] getNet]]
}

set touched {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set best ""
    dict for {chain flops} $chains {
        if {[dict get $chain_clock $chain] ne $clock} {
            continue
        }
        set index 0
        foreach flop $flops {
            lassign [[$block findInst $flop] getLocation] fx fy
            set gap [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best eq "" || $gap < [lindex $best 2]} {
                set best [list $chain $index $gap]
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "place: no chain on clock $clock for [$inst getName]"
    }
    lassign $best chain index gap
    set flops [dict get $chains $chain]
    set previous [$block findInst [lindex $flops $index]]
    if {$index + 1 < [llength $flops]} {
        set sink [[$block findInst [lindex $flops [expr {$index + 1}]]] findITerm SI]
        set next_name [plain_name [[$sink getInst] getName]]
    } else {
        set sink [$block findBTerm "scan_out\[$chain\]"]
        set next_name [$sink getName]
    }
    set scan_net [$sink getNet]
    if {[scan_source $scan_net] ne [list $previous 0]} {
        error "place: chain $chain does not run from [lindex $flops $index] to $next_name"
    }
    set keep [$scan_net isDoNotTouch]
    $scan_net setDoNotTouch 0
    $sink disconnect
    $scan_net setDoNotTouch $keep
    $sink connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $scan_net
    dict set touched [$scan_net getName] $scan_net
    dict set touched [[[$inst findITerm QN] getNet] getName] [[$inst findITerm QN] getNet]
    dict set chains $chain [linsert $flops [expr {$index + 1}] [$inst getName]]
    puts "  chain $chain: [plain_name [lindex $flops $index]] -> [plain_name [$inst getName]] -> $next_name\
        ([microns $gap] um from the flop before it)"
}

set record [open $::env(ECO_OUTPUT_SCAN) w]
puts $record $header
dict for {chain flops} $chains {
    set position 0
    foreach flop $flops {
        puts $record "$chain\t$position\t$flop"
        incr position
    }
    puts "Scan chain $chain: $position flops"
}
close $record

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

write_db $::env(ECO_OUTPUT_DB)
