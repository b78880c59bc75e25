# ROUTING LAYERS
# Signals use M2 to M7 and the clock M4 to M7. M8 and M9 carry the quadrant's
# power and stay closed to the router. A quarter of each layer's tracks is
# kept back for detailed routing, as the kit's own setting does.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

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
