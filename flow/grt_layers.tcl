# ROUTING LAYERS
# Signals use M2 to M7 and the clock M4 to M7. M8 and M9 carry the quadrant's
# power and stay closed to the router. A quarter of each lower layer's tracks
# is kept back for detailed routing, as the kit's own setting does.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# M6 is the only signal layer across a memory column, where the bank buses
# cross in long straight runs with no pin to reach. M6 and M7 hold pins only
# at vias from below, so they keep back a tenth, about what their straps and
# the memories already take from them.
set_global_routing_layer_adjustment M6-M7 0.10

# KEEP-OUT BLOCKAGES
# The monitor's routing blockages come from the floorplan. The route stops here
# unless they still cover M1 to M5 and leave M6 and M7 open.
set block [ord::get_db_block]
set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
        lappend keepouts [$blockage getBBox]
    }
}
if {[llength $keepouts] == 0} {
    error "keep-out: no placement blockage found"
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    foreach keepout $keepouts {
        if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin]
            && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
            dict set blocked [[$box getTechLayer] getName] 1
        }
    }
}
foreach layer {M1 M2 M3 M4 M5} {
    if {![dict exists $blocked $layer]} {
        error "keep-out: no routing blockage on $layer"
    }
}
foreach layer {M6 M7} {
    if {[dict exists $blocked $layer]} {
        error "keep-out: $layer is blocked, but buses cross the monitor on it"
    }
}
puts "Keep-out blockages on [lsort [dict keys $blocked]]"

# FUNCTIONAL MODE
# The step's repair times the functional mode, with scan_en at 0 as sign-off
# holds it. The shift paths got their hold padding after the tree.
set_case_analysis 0 [get_ports scan_en]
