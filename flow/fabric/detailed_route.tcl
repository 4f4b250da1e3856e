# ============================================================================
# detailed_route.tcl : fabric detailed route and its marker count
# ============================================================================

proc drc_markers {drc_report} {
    set handle [open $drc_report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# The router goes on from its own wires when called again, and a second or
# third call can close the knots that the first left (fabric run 08). The
# tiles are routed against their own abstract, whose pin-access band holds
# only the pins and their stubs.
proc route_fabric {drc_report stage} {
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route \
            -output_drc $drc_report \
            -bottom_routing_layer [lindex [split $::fabric_signal_layers -] 0] \
            -top_routing_layer $::fabric_top_layer \
            -verbose 1
        set violations [drc_markers $drc_report]
        puts "$stage: detailed route call $call leaves $violations violations"
        if {$violations == 0} {
            break
        }
    }
    return $violations
}
