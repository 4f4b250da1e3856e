# ============================================================================
# check_pin_band.tcl : tile metal inside the pin-access band
# ============================================================================

# Run in the layout tool on a routed DEF, with
#   BAND_DEF       routed DEF of the tile
#   BAND_SETTINGS  layout settings of the tile (band depth, routing layers)

source flow/common/kit.tcl

proc stop {text} {
    puts "check_pin_band: FAIL: $text"
    exit 1
}

foreach variable {BAND_DEF BAND_SETTINGS} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        stop "$variable does not name a readable file"
    }
}
source $::env(BAND_SETTINGS)
if {![info exists tile_pin_band_depth] || $tile_pin_band_depth <= 0} {
    stop "$::env(BAND_SETTINGS) gives no band depth"
}

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_def $::env(BAND_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set depth [expr {round($tile_pin_band_depth * $dbu)}]
set lowest_level  [[$tech findLayer [lindex [split $tile_signal_layers -] 0]] getRoutingLevel]
set highest_level [[$tech findLayer $tile_top_layer] getRoutingLevel]

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# band(edge): x0 y0 x1 y1; kept(edge): layer names; corridors(edge,net): spans along the edge
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
lassign $die_box die_x0 die_y0 die_x1 die_y1
set band(south) [list $die_x0 $die_y0 $die_x1 [expr {$die_y0 + $depth}]]
set band(north) [list $die_x0 [expr {$die_y1 - $depth}] $die_x1 $die_y1]
set band(west)  [list $die_x0 $die_y0 [expr {$die_x0 + $depth}] $die_y1]
set band(east)  [list [expr {$die_x1 - $depth}] $die_y0 $die_x1 $die_y1]

array set pin_layer {}
array set corridors {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge ""
            if {[$box yMin] == $die_y0} {
                set edge south
            } elseif {[$box yMax] == $die_y1} {
                set edge north
            } elseif {[$box xMin] == $die_x0} {
                set edge west
            } elseif {[$box xMax] == $die_x1} {
                set edge east
            } else {
                stop "pin [$bterm getName] does not touch the die edge"
            }
            set layer [$box getTechLayer]
            if {[info exists pin_layer($edge)] && $pin_layer($edge) ne [$layer getName]} {
                stop "the $edge edge has pins on $pin_layer($edge) and [$layer getName]"
            }
            set pin_layer($edge) [$layer getName]
            set spacing [$layer getSpacing]
            if {$edge in {north south}} {
                set span [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
            } else {
                set span [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
            }
            lappend corridors($edge,[[$bterm getNet] getName]) $span
            incr pins
        }
    }
}
if {!$pins} {
    stop "no signal pins on the die edge"
}

foreach edge [array names pin_layer] {
    set level [[$tech findLayer $pin_layer($edge)] getRoutingLevel]
    set kept($edge) {}
    foreach next [list [expr {$level - 1}] $level [expr {$level + 1}]] {
        if {$next >= $lowest_level && $next <= $highest_level} {
            lappend kept($edge) [[$tech findRoutingLayer $next] getName]
        }
    }
}

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# A wire on the pin layer of its own pin's corridor is that pin's stub
proc is_stub {edge net_name box} {
    if {![info exists ::corridors($edge,$net_name)]} {
        return 0
    }
    lassign $box x0 y0 x1 y1
    if {$edge in {north south}} {
        set low $x0
        set high $x1
    } else {
        set low $y0
        set high $y1
    }
    foreach span $::corridors($edge,$net_name) {
        if {$low >= [lindex $span 0] && $high <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

set found {}
set stubs 0
set examined 0
proc judge {net_name layer_name box kind} {
    incr ::examined
    foreach edge [array names ::pin_layer] {
        if {$layer_name ni $::kept($edge) || ![overlaps $box $::band($edge)]} {
            continue
        }
        if {$kind eq "wire" && $layer_name eq $::pin_layer($edge) && [is_stub $edge $net_name $box]} {
            incr ::stubs
            continue
        }
        lappend ::found [list $edge $layer_name $kind $net_name $box]
    }
}

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set net_name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                foreach box [[$shape getTechVia] getBoxes] {
                    judge $net_name [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] \
                        [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] via
                }
            } else {
                judge $net_name [[$shape getTechLayer] getName] \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] wire
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
                    judge $net_name [$layer getName] $box via
                }
            } else {
                judge $net_name [[$sbox getTechLayer] getName] $box wire
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach edge [lsort [array names pin_layer]] {
    puts [format "check_pin_band: %-5s edge, pins on %s, band %.3f um on %s" $edge $pin_layer($edge) \
        $tile_pin_band_depth $kept($edge)]
}
foreach item [lrange $found 0 19] {
    lassign $item edge layer_name kind net_name box
    puts [format "  %-5s %-3s %-4s %-24s %s um" $edge $layer_name $kind $net_name \
        [lmap value $box {format %.3f [expr {double($value) / $dbu}]}]]
}
if {!$stubs} {
    stop "no pin stub inside the band among $examined shapes, so the DEF holds no routed pin"
}
if {[llength $found]} {
    stop "[llength $found] shapes inside the band, $stubs pin stubs, $examined shapes examined"
}
puts "check_pin_band: ok: no shape inside the band but $stubs pin stubs, $examined shapes examined"
