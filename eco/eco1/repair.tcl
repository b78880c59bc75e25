source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]
read_corner_libraries {slow fast}
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set mode $::env(ECO_MODE)

# PARASITICS
# Nets that kept their wires take the release's extraction, and the new and
# changed nets, which lost theirs, an estimate from the placement. The
# release's file still lists the changed nets with their old pins, so they
# are left out of the copy that is read.
set unwired [open $::env(ECO_SCRATCH)/unwired_nets.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
        puts $unwired [$net getName]
    }
}
close $unwired
puts [exec python3 [file join [file dirname [info script]] spef_without.py] $::env(ECO_SPEF) \
    $::env(ECO_SCRATCH)/unwired_nets.txt $::env(ECO_SCRATCH)/wired.spef]

proc read_parasitics {} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    read_spef $::env(ECO_SCRATCH)/wired.spef
}
read_parasitics

# MODE
# Functional mode holds scan_en at 0, as the flow's steps after the tree and
# sign-off do. Shift mode has its own constraints, and only the hold of the
# scan hops counts there.
if {$mode eq "func"} {
    read_constraints $::env(FUNCTIONAL_SDC)
    set_case_analysis 0 [get_ports scan_en]
} else {
    read_constraints $::env(SHIFT_SDC)
}
set_dont_use $::env(ECO_DONT_USE)

set pins [change_pins $::env(ECO_PATCH)]
report_change_pins $pins "$mode before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETUP
# The new paths are short next to their peers, so a miss here is not
# expected. It is left to the repair, which only takes on failing endpoints.
set late {}
foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$mode eq "func" && $slack ne "" && $slack < 0} {
        lappend late $pin
    }
}
if {[llength $late] > 0} {
    puts "Setup: [llength $late] pins of the change miss, repairing"
    repair_timing -setup -skip_cell_moves
}

# HOLD
# A pin of the change that misses the margin gets a hold buffer right in
# front of it, one at a time while it misses, up to four. Only these pins
# are padded, so no path of the start changes.
set margin $::env(ECO_HOLD_MARGIN)
set added {}
foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
        continue
    }
    for {set round 0} {$round < 4} {incr round} {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || abs($slack) > 1e20 || $slack >= $margin} {
            break
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        set name eco1_${mode}_hold[expr {[dict size $added] + 1}]
        set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name]
        set inst [$block findInst [get_full_name $buffer]]
        dict set added [$inst getName] $inst
        puts [format "Hold: %s at %.1f ps, buffer %s" [plain_name [get_full_name $pin]] $slack [plain_name [$inst getName]]]
    }
}

if {[dict size $added] > 0} {
    legalise $added
    puts "Hold: [dict size $added] buffers, [unroute_cells $added] nets ripped up"
    read_parasitics
}
# SLEW AND LOAD
# A new load on a start net lengthens that net's wire. Where a net with a
# pin of a new cell breaks a slew or capacitance limit, the new cells' inputs
# on it are split off behind a buffer at the driver, so the start's loads
# keep their wire and the buffer drives the new stretch. Nets of the start
# alone are not touched here; any limit still broken afterwards stops the
# stage.
set new_cells [dict merge [patch_cells $::env(ECO_PATCH)] $added]
# The nets are all found before the first buffer goes in, so a net that a
# buffer has just made is not taken for one that breaks a limit.
set broken {}
foreach name [limit_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $broken [$net getName]]} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal] && [dict exists $new_cells [[$iterm getInst] getName]]} {
            lappend loads [sta::db_to_sta_pin $iterm]
        }
    }
    if {$driver ne "" && [llength $loads] > 0} {
        dict set broken [$net getName] [list $driver $loads]
    }
}
set buffers {}
dict for {net_name found} $broken {
    lassign $found driver loads
    lassign [$driver getAvgXY] found x y
    set name eco1_${mode}_split[expr {[dict size $buffers] + 1}]
    set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name]
    set inst [$block findInst [get_full_name $buffer]]
    dict set buffers [$inst getName] $inst
    dict set added [$inst getName] $inst
    puts [format "Slew: net %s of %s, %d new loads behind buffer %s" $net_name \
        [plain_name [[$driver getInst] getName]] [llength $loads] [plain_name [$inst getName]]]
}
if {[dict size $buffers] > 0} {
    legalise $buffers
    puts "Slew: [dict size $buffers] buffers, [unroute_cells $buffers] nets ripped up"
    read_parasitics
}
set left [limit_violators]
puts "Slew and load: [llength $left] pins over their limits"
if {[llength $left] > 0} {
    puts "  [join [lrange $left 0 9] "\n  "]"
    error "repair: [llength $left] pins break a slew or capacitance limit"
}

report_change_pins $pins "$mode after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1

write_db $::env(ECO_OUTPUT_DB)
