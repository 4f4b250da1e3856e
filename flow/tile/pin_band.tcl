# ============================================================================
# pin_band.tcl : routing obstructions along the tile's pin edges
# ============================================================================

# The top reaches a pin from outside, by a wire on the pin's track or by a
# via from the layer above or below, and its wires may run inside the tile
# edge to get there. Every edge that carries pins therefore gets a band on
# the pin layer and on the layers next to it in which the tile routes
# nothing, except on each pin's own track of the pin layer, where the
# tile's wire reaches the pin straight from inside. The obstructions count
# as wires of the least width, so that the router keeps the plain spacing
# from them and the corridor takes exactly one wire.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set depth [expr {round($tile_pin_band_depth * $dbu)}]

set lowest_level  [[$tech findLayer [lindex [split $tile_signal_layers -] 0]] getRoutingLevel]
set highest_level [[$tech findLayer $tile_top_layer] getRoutingLevel]

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

# For each edge: the pin layer and the pins' spans along the edge
array set pin_layer {}
array set pin_spans {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == [$die yMin]} {
                set edge south
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
            } elseif {[$box xMin] == [$die xMin]} {
                set edge west
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
            } else {
                error "pin_band: pin [$bterm getName] does not touch the die edge"
            }
            set layer_name [[$box getTechLayer] getName]
            if {[info exists pin_layer($edge)] && $pin_layer($edge) ne $layer_name} {
                error "pin_band: the $edge edge has pins on $pin_layer($edge) and $layer_name"
            }
            set pin_layer($edge) $layer_name
            if {$edge in {north south}} {
                lappend pin_spans($edge) [list [$box xMin] [$box xMax]]
            } else {
                lappend pin_spans($edge) [list [$box yMin] [$box yMax]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Rectangle of the band on an edge between two places along it
proc band_box {edge low high} {
    set die   [[ord::get_db_block] getDieArea]
    set depth $::depth
    switch $edge {
        south {return [list $low [$die yMin] $high [expr {[$die yMin] + $depth}]]}
        north {return [list $low [expr {[$die yMax] - $depth}] $high [$die yMax]]}
        west  {return [list [$die xMin] $low [expr {[$die xMin] + $depth}] $high]}
        east  {return [list [expr {[$die xMax] - $depth}] $low [$die xMax] $high]}
    }
}

set tile_band_obstructions {}
foreach edge [lsort [array names pin_layer]] {
    set layer [$tech findLayer $pin_layer($edge)]
    set level [$layer getRoutingLevel]
    if {$edge in {north south}} {
        set edge_low [$die xMin]
        set edge_high [$die xMax]
    } else {
        set edge_low [$die yMin]
        set edge_high [$die yMax]
    }

    # Pin layer: the band less one corridor per pin
    set half_gap [$layer getSpacing]
    set pieces {}
    set from $edge_low
    foreach span [lsort -integer -index 0 $pin_spans($edge)] {
        lassign $span low high
        set corridor_low [expr {$low - $half_gap}]
        if {$corridor_low > $from} {
            lappend pieces [list $from $corridor_low]
        }
        set from [expr {max($from, $high + $half_gap)}]
    }
    if {$from < $edge_high} {
        lappend pieces [list $from $edge_high]
    }
    foreach piece $pieces {
        set obstruction [odb::dbObstruction_create $block $layer {*}[band_box $edge {*}$piece]]
        $obstruction setEffectiveWidth [$layer getWidth]
        lappend tile_band_obstructions $obstruction
    }

    # Layers next to it: the whole band
    set kept [list $pin_layer($edge)]
    foreach next [list [expr {$level - 1}] [expr {$level + 1}]] {
        if {$next < $lowest_level || $next > $highest_level} {
            continue
        }
        set next_layer [$tech findRoutingLayer $next]
        set obstruction [odb::dbObstruction_create $block $next_layer {*}[band_box $edge $edge_low $edge_high]]
        $obstruction setEffectiveWidth [$next_layer getWidth]
        lappend tile_band_obstructions $obstruction
        lappend kept [$next_layer getName]
    }
    puts [format "pin_band: %-5s edge, %4d pins on %s, band %.3f um deep on %s" $edge \
        [llength $pin_spans($edge)] $pin_layer($edge) $tile_pin_band_depth [lsort $kept]]
}
