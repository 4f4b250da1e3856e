# ============================================================================
# detailed_route.tcl : fabric detailed route and its marker count
# ============================================================================

proc drc_markers {drc_report} {
    set handle [open $drc_report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# Nets named by the router's markers
proc marker_nets {drc_report} {
    set handle [open $drc_report]
    set names [dict create]
    foreach {- list} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $handle]] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $list] {
            dict set names $name 1
        }
    }
    close $handle
    return [dict keys $names]
}

proc detailed_route_call {drc_report} {
    detailed_route \
        -output_drc $drc_report \
        -bottom_routing_layer [lindex [split $::fabric_signal_layers -] 0] \
        -top_routing_layer $::fabric_top_layer \
        -verbose 1
    drc_markers $drc_report
}

# The router goes on from its own wires when called again, and a second or
# third call can close the knots that the first left (fabric run 08). Where
# markers are still left, the nets that they name lose their wires and are
# routed again from a new global route, since the router's own passes had
# stalled there (39 shorts in the strip beside router 6 after an ECO that
# placed 2,078 cells, fabric run 15). The tiles are routed against their own
# abstract, whose pin-access band holds only the pins and their stubs.
proc route_fabric {drc_report stage} {
    for {set call 1} {$call <= 3} {incr call} {
        set violations [detailed_route_call $drc_report]
        puts "$stage: detailed route call $call leaves $violations violations"
        if {$violations == 0} {
            return 0
        }
    }
    set block [ord::get_db_block]
    for {set round 1} {$round <= 2} {incr round} {
        set destroyed 0
        global_route -start_incremental
        foreach name [marker_nets $drc_report] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
                continue
            }
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
        global_route -end_incremental
        set violations [detailed_route_call $drc_report]
        puts "$stage: wires of $destroyed marked nets routed again, round $round leaves $violations violations"
        if {$violations == 0} {
            break
        }
    }
    return $violations
}
