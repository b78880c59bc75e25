source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]
open_routing_session $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

# NETS TO ROUTE
# The earlier stages took the wires off every net whose pins changed, so these
# are the nets without wires. The other nets keep their wires and guides.
set unwired {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unwired $net
    }
}
puts "Global route: [llength $unwired] nets without wires"

global_route -start_incremental
global_route -end_incremental -congestion_iterations 100 -allow_congestion -verbose

set missing 0
foreach net $unwired {
    if {[llength [$net getGuides]] == 0} {
        puts "  no guide for [plain_name [$net getName]]"
        incr missing
    }
}
if {$missing > 0} {
    error "global route: $missing nets without guides"
}

# TIMING ON GLOBAL ROUTES AND GCELL USE
# The flow's own report of this step, with the gcell table for the
# congestion map.
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/grt_report.tcl

if {$::env(ECO_OUTPUT_DB) ne ""} {
    write_db $::env(ECO_OUTPUT_DB)
}
