# ============================================================================
# detailed_route.tcl : fabric detailed route on the tiles' routing view
# ============================================================================

# The tile abstract merges the metal along its edges into obstructions that
# cover the M4 and M5 pins, and the router then finds no access point on
# 4,883 of them. The router sees the tiles through a copy of the abstract
# with a slot cut round each pin, and the abstract comes back afterwards.
proc tiles_to_route_view {stage} {
    read_lef $::env(TILE_ROUTE_LEF)
    set tile_master  [[ord::get_db] findMaster cnoc_tile]
    set route_master [[ord::get_db] findMaster cnoc_tile_route]
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getMaster] eq $tile_master} {
            lappend tiles $inst
        }
    }
    foreach inst $tiles {
        if {![$inst swapMaster $route_master]} {
            error "$stage: [$inst getName] cannot take the routing view of the tile"
        }
    }
    return $tiles
}

proc tiles_to_abstract {tiles} {
    set tile_master [[ord::get_db] findMaster cnoc_tile]
    foreach inst $tiles {
        $inst swapMaster $tile_master
    }
}

proc drc_markers {drc_report} {
    set handle [open $drc_report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# The router goes on from its own wires when called again, and a second or
# third call can close the knots that the first left (fabric run 08)
proc route_on_tile_slots {drc_report stage} {
    set tiles [tiles_to_route_view $stage]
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
    tiles_to_abstract $tiles
    return $violations
}
