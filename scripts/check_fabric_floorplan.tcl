# ============================================================================
# check_fabric_floorplan.tcl : fabric floorplan and scan targets on a placed DEF
# ============================================================================

# Run as: openroad -no_splash -exit scripts/check_fabric_floorplan.tcl, with
#   CHECK_PLACED    placed DEF of the top
#   CHECK_SETTINGS  layout settings of the top (with the site table)
#   CHECK_LIMITS    sign-off limits of the top (routing layers)
#   CHECK_TILE_LEF  abstract of the tile
#   CHECK_TILE_SOURCES  feed points of the tile's own drop analysis

source flow/common/kit.tcl

set failures 0
proc verdict {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}
proc stop {text} {
    puts "check_fabric_floorplan: FAIL: $text"
    exit 1
}

foreach variable {CHECK_PLACED CHECK_SETTINGS CHECK_LIMITS CHECK_TILE_LEF CHECK_TILE_SOURCES} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        stop "$variable does not name a readable file"
    }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Plain channels and the edge of each local route are the specification's.
# The utilization bounds hold the placed top to the strip's sizing (62% of
# the bank) with room for repair, and keep every region routable.
set channel_limit       12.0
set grid_slack          0.27
set region_utilization  70.0
set top_utilization     62.0
set tile_layer          M6

#   router {outline edge, and whether the route faces that edge from the tile}
set local_edges {
    0 {S facing}
    1 {S facing}
    2 {S facing}
    3 {N facing}
    4 {W channel}
    5 {N channel}
    6 {E channel}
    7 {N facing}
}
set notch_ports {clk pclk presetn apb_*}
set bank_patterns {
    {^u_flit_counters\.(g_counter|snapshot|u_snapshot_gate)}
    {^u_counter_ctrl\.}
    {^u_apb_regs\.}
    {^u_apb_reset_sync\.}
}
set plain_flop_names {^u_(fabric|apb)_reset_sync\.stage[12]}

# Routing layers from the sign-off limits
set limits [open $::env(CHECK_LIMITS)]
set limits_text [read $limits]
close $limits
if {![regexp {\n\s*top_layer\s*=\s*"(M[0-9])"} $limits_text -> top_layer] ||
    ![regexp {\n\s*top_supply_layer\s*=\s*"(M[0-9])"} $limits_text -> top_supply_layer]} {
    stop "no top_layer and top_supply_layer in $::env(CHECK_LIMITS)"
}
proc level {layer} {
    if {![regexp {^M([0-9]+)$} $layer -> number]} {
        stop "layer $layer is not a metal layer"
    }
    return $number
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source $::env(CHECK_SETTINGS)
source flow/fabric/area_report.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $::env(CHECK_TILE_LEF)
read_def $::env(CHECK_PLACED)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
    return [expr {int(round($value * $::dbu))}]
}
proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

set tile_master [[ord::get_db] findMaster cnoc_tile]
if {$tile_master eq "NULL"} {
    stop "no cnoc_tile master in $::env(CHECK_TILE_LEF)"
}
set tile_width  [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign $fabric_die die_x0 die_y0 die_x1 die_y1
set die_ok [expr {[$die xMin] == [dbu $die_x0] && [$die yMin] == [dbu $die_y0] &&
                  [$die xMax] == [dbu $die_x1] && [$die yMax] == [dbu $die_y1]}]
verdict outline $die_ok [format "%.3f x %.3f um, site table %.3f x %.3f um" \
    [um [$die dx]] [um [$die dy]] [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

set tile_size_ok [expr {abs([um $tile_width] - $fabric_tile_width) < 0.001 &&
                        abs([um $tile_height] - $fabric_tile_height) < 0.001}]
verdict tile_size $tile_size_ok [format "abstract %.3f x %.3f um, site table %.3f x %.3f um" \
    [um $tile_width] [um $tile_height] $fabric_tile_width $fabric_tile_height]

# ----------------------------------------------------------------------------
# Tile sites and orientations
# ----------------------------------------------------------------------------

# DEF orientation names to the database's
set turn {N R0 FS MX FN MY S R180}
set misplaced {}
set tile_box [dict create]
foreach {router entry} $fabric_sites {
    lassign $entry name column row orient x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend misplaced "$name missing"
        continue
    }
    set box [$inst getBBox]
    dict set tile_box $column,$row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set problems {}
    if {[[$inst getMaster] getName] ne "cnoc_tile"} {
        lappend problems "master [[$inst getMaster] getName]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]} {
        lappend problems [format "at (%.3f, %.3f), not (%.3f, %.3f)" [um [$box xMin]] [um [$box yMin]] $x $y]
    }
    if {[$inst getOrient] ne [dict get $turn $orient]} {
        set placed_orient [$inst getOrient]
        dict for {def_orient database_orient} $turn {
            if {$database_orient eq [$inst getOrient]} {
                set placed_orient $def_orient
            }
        }
        lappend problems "turned $placed_orient, not $orient"
    }
    if {[llength $problems]} {
        lappend misplaced "$name [join $problems {, }]"
    }
}
set tile_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cnoc_tile"} {
        incr tile_count
    }
}
verdict tile_sites [expr {[llength $misplaced] == 0 && $tile_count == [dict size $fabric_sites]}] \
    "$tile_count copies, [llength $misplaced] off their site [join [lrange $misplaced 0 2] {; }]"

# ----------------------------------------------------------------------------
# Channels, margins and strip
# ----------------------------------------------------------------------------

# Gaps between tiles that face each other across one plain channel
set gaps {}
set wide {}
dict for {site box} $tile_box {
    lassign [split $site ,] column row
    lassign $box x0 y0 x1 y1
    foreach {neighbour axis} [list [expr {$column + 1}],$row x $column,[expr {$row + 1}] y] {
        if {![dict exists $tile_box $neighbour]} {
            continue
        }
        lassign [dict get $tile_box $neighbour] nx0 ny0
        set gap [um [expr {$axis eq "x" ? $nx0 - $x1 : $ny0 - $y1}]]
        lappend gaps $gap
        set expected [lindex $fabric_channel [expr {$axis eq "x" ? 0 : 1}]]
        if {$gap <= 0.0 || $gap > $channel_limit || abs($gap - $expected) > 0.001} {
            lappend wide [format "(%s)-(%s) %.3f um" $site $neighbour $gap]
        }
    }
}
verdict channels [expr {[llength $gaps] == 10 && [llength $wide] == 0}] \
    [format "%d channels, widest %.3f um, limit %.1f um %s" [llength $gaps] \
        [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0.0}] $channel_limit [lrange $wide 0 2]]

set x_low  [tcl::mathfunc::min {*}[lmap box [dict values $tile_box] {lindex $box 0}]]
set y_low  [tcl::mathfunc::min {*}[lmap box [dict values $tile_box] {lindex $box 1}]]
set x_high [tcl::mathfunc::max {*}[lmap box [dict values $tile_box] {lindex $box 2}]]
set y_high [tcl::mathfunc::max {*}[lmap box [dict values $tile_box] {lindex $box 3}]]
set margins [list [um [expr {$x_low - [$die xMin]}]] [um [expr {[$die xMax] - $x_high}]] \
                  [um [expr {$y_low - [$die yMin]}]] [um [expr {[$die yMax] - $y_high}]]]
set margin_ok 1
foreach measured $margins wanted $fabric_margins {
    if {$measured < $wanted - 0.001 || $measured > $wanted + $grid_slack} {
        set margin_ok 0
    }
}
verdict margins $margin_ok [format "west, east, south, north %s um, settings %s um" \
    [join [lmap value $margins {format %.3f $value}] {, }] [join $fabric_margins {, }]]

# The strip's vertical leg runs beside site (1,2) and its horizontal leg
# above site (2,1)
lassign $fabric_notch notch_x0 notch_y0 notch_x1 notch_y1
set strip_legs {}
if {[dict exists $tile_box 1,2] && [dict exists $tile_box 2,1]} {
    lappend strip_legs [expr {$notch_x0 - [um [lindex [dict get $tile_box 1,2] 2]]}]
    lappend strip_legs [expr {$notch_y0 - [um [lindex [dict get $tile_box 2,1] 3]]}]
}
set strip_ok [expr {[llength $strip_legs] == 2}]
foreach leg $strip_legs {
    if {$leg < $fabric_strip - 0.001 || $leg > $fabric_strip + $grid_slack} {
        set strip_ok 0
    }
}
verdict strip $strip_ok [format "vertical and horizontal legs %s um, settings %.3f um" \
    [join [lmap value $strip_legs {format %.3f $value}] {, }] $fabric_strip]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set nx0 [dbu $notch_x0]
set ny0 [dbu $notch_y0]
set nx1 [dbu $notch_x1]
set ny1 [dbu $notch_y1]

# Cells, rows and pins of the top
set in_notch {}
set on_tiles {}
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    if {[overlaps $box $nx0 $ny0 $nx1 $ny1]} {
        lappend in_notch [plain_name $inst]
    }
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    dict for {site tile} $tile_box {
        if {[overlaps $box {*}$tile]} {
            lappend on_tiles [plain_name $inst]
        }
    }
}
set notch_rows 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $nx0 $ny0 $nx1 $ny1]} {
        incr notch_rows
    }
}
set notch_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box $nx0 $ny0 $nx1 $ny1]} {
                incr notch_pins
            }
        }
    }
}
verdict placed [expr {$unplaced == 0}] "$unplaced cells unplaced"
verdict notch_cells [expr {[llength $in_notch] == 0 && $notch_rows == 0 && $notch_pins == 0}] \
    "[llength $in_notch] cells, $notch_rows rows and $notch_pins pin shapes in the notch [lrange $in_notch 0 2]"
verdict tile_cells [expr {[llength $on_tiles] == 0}] "[llength $on_tiles] cells over a tile [lrange $on_tiles 0 2]"

# Supply shapes may touch the notch only along the rails on its edges
set inner_x [dbu [expr {$notch_x0 + 0.05}]]
set inner_y [dbu [expr {$notch_y0 + 0.05}]]
set notch_supply 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box $inner_x $inner_y $nx1 $ny1]} {
                incr notch_supply
            }
        }
    }
}
verdict notch_supply [expr {$notch_supply == 0}] "$notch_supply supply shapes inside the notch"

# A placement blockage over the notch, and routing blockages over the notch
# on every metal and over each tile on the tile's own layers
set notch_placement 0
set covered [dict create]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $nx0 && [$box yMin] <= $ny0 && [$box xMax] >= $nx1 && [$box yMax] >= $ny1} {
        incr notch_placement
    }
}
set inset [dbu $fabric_tile_keepout_inset]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= $inner_x && [$box yMin] <= $inner_y && [$box xMax] >= $nx1 && [$box yMax] >= $ny1} {
        dict set covered notch $layer 1
    }
    dict for {site tile} $tile_box {
        lassign $tile x0 y0 x1 y1
        if {[$box xMin] <= $x0 + $inset && [$box yMin] <= $y0 + $inset &&
            [$box xMax] >= $x1 - $inset && [$box yMax] >= $y1 - $inset} {
            dict set covered $site $layer 1
        }
    }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && ![dict exists $covered notch [$layer getName]]} {
        lappend open_layers "notch [$layer getName]"
    }
}
dict for {site tile} $tile_box {
    foreach layer $fabric_tile_keepout_layers {
        if {![dict exists $covered $site $layer]} {
            lappend open_layers "($site) $layer"
        }
    }
}
verdict keepouts [expr {$notch_placement > 0 && [llength $open_layers] == 0}] \
    "$notch_placement placement blockages over the notch, [llength $open_layers] layers open [lrange $open_layers 0 3]"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set region_line {^(strip|channel|margin|total)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9]+)\s+([0-9.]+)$}
set area_lines [fabric_area_lines]
foreach line [lrange $area_lines 1 end] {
    if {![regexp $region_line $line -> region rows cells count utilization]} {
        stop "unparsed area line: $line"
    }
    set use($region) $utilization
}
foreach region {strip channel margin total} {
    if {![info exists use($region)]} {
        stop "no area line for the $region"
    }
}
foreach line $area_lines {
    puts "     $line"
}
set crowded [lmap region {strip channel margin} {expr {$use($region) > $region_utilization ? $region : [continue]}}]
verdict region_use [expr {[llength $crowded] == 0}] \
    [format "strip %.1f%%, channels %.1f%%, margins %.1f%%, limit %.0f%% %s" \
        $use(strip) $use(channel) $use(margin) $region_utilization $crowded]
verdict top_use [expr {$use(total) <= $top_utilization}] \
    [format "%.1f%% of the top's rows, limit %.0f%%" $use(total) $top_utilization]

# The counter bank, counter control and APB block sit in the strip
set regions [fabric_regions]
set bank_cells 0
set astray {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    foreach pattern $bank_patterns {
        if {[regexp $pattern $name]} {
            incr bank_cells
            set box [$inst getBBox]
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[region_of $x $y $regions] ne "strip"} {
                lappend astray $name
            }
            break
        }
    }
}
verdict bank_in_strip [expr {$bank_cells > 0 && [llength $astray] == 0}] \
    "[llength $astray] of $bank_cells bank and APB cells outside the strip [lrange $astray 0 2]"

# ----------------------------------------------------------------------------
# Supply crossings of the tiles
# ----------------------------------------------------------------------------

# M7 straps and M6-M7 vias of the top are taken into each tile's own frame,
# where they must meet the same points of the tile's M6 supply pins in every
# copy, whatever its orientation
proc to_tile {inst x0 y0 x1 y1} {
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        lassign [list [expr {[$box xMax] - $x1}] [expr {[$box xMax] - $x0}]] x0 x1
    } else {
        lassign [list [expr {$x0 - [$box xMin]}] [expr {$x1 - [$box xMin]}]] x0 x1
    }
    if {[$inst getOrient] in {MX R180}} {
        lassign [list [expr {[$box yMax] - $y1}] [expr {[$box yMax] - $y0}]] y0 y1
    } else {
        lassign [list [expr {$y0 - [$box yMin]}] [expr {$y1 - [$box yMin]}]] y0 y1
    }
    list $x0 $y0 $x1 $y1
}

set pin_boxes {}
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] ne "NULL" && [[$geometry getTechLayer] getName] eq $tile_layer} {
                lappend pin_boxes [list [$mterm getName] [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
            }
        }
    }
}

set straps {}
set vias {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        stop "no supply net $net_name"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[[$box getTechLayer] getName] eq "M7"} {
                    lappend straps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {$via ne "NULL" && [[$via getBottomLayer] getName] eq $tile_layer && [[$via getTopLayer] getName] eq "M7"} {
                lappend vias [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

set reference ""
set differing {}
set unjoined 0
foreach {router entry} $fabric_sites {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst eq "NULL"} {
        continue
    }
    set crossings {}
    foreach strap $straps {
        lassign $strap net_name x0 y0 x1 y1
        lassign [to_tile $inst $x0 $y0 $x1 $y1] x0 y0 x1 y1
        foreach pin $pin_boxes {
            lassign $pin pin_net px0 py0 px1 py1
            set cx0 [expr {max($x0, $px0)}]
            set cy0 [expr {max($y0, $py0)}]
            set cx1 [expr {min($x1, $px1)}]
            set cy1 [expr {min($y1, $py1)}]
            if {$pin_net eq $net_name && $cx0 < $cx1 && $cy0 < $cy1} {
                lappend crossings [list $net_name $cx0 $cy0 $cx1 $cy1]
            }
        }
    }
    set local_vias [lmap via $vias {
        lassign $via net_name x0 y0 x1 y1
        list $net_name {*}[to_tile $inst $x0 $y0 $x1 $y1]
    }]
    foreach crossing $crossings {
        lassign $crossing net_name cx0 cy0 cx1 cy1
        set joined 0
        foreach via $local_vias {
            lassign $via via_net x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            if {$via_net eq $net_name && $x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1} {
                set joined 1
                break
            }
        }
        if {!$joined} {
            incr unjoined
        }
    }
    set crossings [lsort $crossings]
    if {$reference eq ""} {
        set reference $crossings
        set first [lindex $entry 0]
    } elseif {$crossings ne $reference} {
        lappend differing [lindex $entry 0]
    }
}
set counts [lmap net_name {VDD VSS} {llength [lsearch -all -index 0 $reference $net_name]}]
verdict supply_crossings [expr {[llength $reference] > 0 && [llength $differing] == 0 && $unjoined == 0}] \
    "[lindex $counts 0] VDD and [lindex $counts 1] VSS crossings per tile, $unjoined without a via, [llength $differing] copies unlike $first [lrange $differing 0 3]"

# The tile's own drop analysis is fed at exactly these crossings
set feed_points {}
set net_name ""
set sources [open $::env(CHECK_TILE_SOURCES)]
foreach line [split [read $sources] \n] {
    regexp {^\s*sources\.(\w+)\s*=} $line -> net_name
    if {[regexp {\["(M[0-9]+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> layer x y]} {
        if {$layer ne $tile_layer || $net_name eq ""} {
            stop "feed point off the $tile_layer pins: $line"
        }
        lappend feed_points [format "%s %.3f %.3f" $net_name $x $y]
    }
}
close $sources
set centres [lmap crossing $reference {
    lassign $crossing net_name cx0 cy0 cx1 cy1
    format "%s %.3f %.3f" $net_name [um [expr {($cx0 + $cx1) / 2.0}]] [um [expr {($cy0 + $cy1) / 2.0}]]
}]
set missing [lmap point [lsort $centres] {expr {$point in $feed_points ? [continue] : $point}}]
set extra   [lmap point [lsort $feed_points] {expr {$point in $centres ? [continue] : $point}}]
verdict feed_points [expr {[llength $feed_points] > 0 && [llength $missing] == 0 && [llength $extra] == 0}] \
    "[llength $feed_points] tile feed points, [llength $missing] crossings without one [lrange $missing 0 1], [llength $extra] off every crossing [lrange $extra 0 1]"

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------

# Side of the die or of the notch that a pin shape sits on; pins on the
# notch edges stand just outside the notch
proc pin_edge {box} {
    set near [dbu 1.0]
    if {[$box yMax] == [$::die yMax]} {
        return N
    } elseif {[$box yMin] == [$::die yMin]} {
        return S
    } elseif {[$box xMax] == [$::die xMax]} {
        return E
    } elseif {[$box xMin] == [$::die xMin]} {
        return W
    } elseif {[$box yMax] <= $::ny0 && $::ny0 - [$box yMax] <= $near && [$box xMin] >= $::nx0} {
        return notch_south
    } elseif {[$box xMax] <= $::nx0 && $::nx0 - [$box xMax] <= $near && [$box yMin] >= $::ny0} {
        return notch_west
    }
    return inside
}

set off_edge {}
set local_count 0
dict for {router route} $local_edges {
    lassign $route edge kind
    lassign [dict get $fabric_sites $router] - column row
    lassign [dict get $tile_box $column,$row] tile_x0 - tile_x1
    foreach bterm [$block getBTerms] {
        if {![string match "loc${router}_*" [$bterm getName]]} {
            continue
        }
        incr local_count
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set side [pin_edge $box]
                set beside [expr {$kind ne "facing" || ([$box xMin] >= $tile_x0 && [$box xMax] <= $tile_x1)}]
                if {$side ne $edge || !$beside} {
                    lappend off_edge "[$bterm getName] ($side)"
                }
            }
        }
    }
}
verdict local_pins [expr {$local_count > 0 && [llength $off_edge] == 0}] \
    "[llength $off_edge] of $local_count local pins off their edge [lrange $off_edge 0 2]"

# APB pins and both clocks on the notch edges, clk nearest the inner corner
set off_notch {}
set notch_count 0
set clock_distance ""
set apb_distance ""
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted 0
    foreach pattern $notch_ports {
        if {[string match $pattern $name]} {
            set wanted 1
        }
    }
    if {!$wanted} {
        continue
    }
    incr notch_count
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set side [pin_edge $box]
            if {$side ni {notch_south notch_west}} {
                lappend off_notch "$name ($side)"
            }
            set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $nx0) + abs(([$box yMin] + [$box yMax]) / 2 - $ny0)}]]
            if {$name eq "clk"} {
                set clock_distance $distance
            } elseif {$apb_distance eq "" || $distance < $apb_distance} {
                set apb_distance $distance
            }
        }
    }
}
set corner_ok [expr {$clock_distance ne "" && $apb_distance ne "" && $clock_distance < $apb_distance}]
set clock_text [expr {$clock_distance eq "" ? "none" : [format "%.1f um" $clock_distance]}]
set apb_text   [expr {$apb_distance eq "" ? "none" : [format "%.1f um" $apb_distance]}]
verdict notch_pins [expr {$notch_count > 0 && [llength $off_notch] == 0 && $corner_ok}] \
    "[llength $off_notch] of $notch_count clock and APB pins off the notch edges, inner corner to clk $clock_text and to the nearest APB pin $apb_text [lrange $off_notch 0 2]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

lassign [split $fabric_signal_layers -] signal_low signal_high
lassign [split $fabric_clock_layers -] clock_low clock_high
set keepout_levels [lmap layer $fabric_tile_keepout_layers {level $layer}]
set layer_ok [expr {[level $signal_low] >= 1 && [level $signal_high] <= [level $top_layer] &&
                    [level $clock_low] >= 1 && [level $clock_high] <= [level $top_layer] &&
                    [level $fabric_pin_layer_horizontal_edges] <= [level $top_layer] &&
                    [level $fabric_pin_layer_vertical_edges] <= [level $top_layer] &&
                    [tcl::mathfunc::max {*}$keepout_levels] == [level $tile_layer]}]
verdict layer_settings $layer_ok \
    "signal $fabric_signal_layers, clock $fabric_clock_layers, pins $fabric_pin_layer_horizontal_edges and $fabric_pin_layer_vertical_edges, tile keep-outs [lindex $fabric_tile_keepout_layers 0]-[lindex $fabric_tile_keepout_layers end], limit $top_layer"

set high_pins {}
set bump_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[level $layer] > [level $top_layer] && [level $layer] <= [level $top_supply_layer]} {
                    incr bump_pins
                } else {
                    lappend high_pins "[$bterm getName] on $layer"
                }
            } elseif {[level $layer] > [level $top_layer]} {
                lappend high_pins "[$bterm getName] on $layer"
            }
        }
    }
}
verdict pin_layers [expr {[llength $high_pins] == 0 && $bump_pins > 0}] \
    "$bump_pins supply pin shapes above $top_layer, [llength $high_pins] pins off their layers [lrange $high_pins 0 2]"

# Layers above the signal limit carry supply alone, both nets on each
set supply_layers [dict create]
set high_wires 0
set wire_decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set number [level [[$box getTechLayer] getName]]
            if {$number > [level $top_supply_layer] || ($number > [level $top_layer] && !$supply)} {
                incr high_wires
            } elseif {$number > [level $top_layer]} {
                dict set supply_layers $number [$net getName] 1
            }
        }
    }
    # Signal wires, read path by path; the decoder gives each entry's layer
    set wire [$net getWire]
    if {!$supply && $wire ne "NULL"} {
        $wire_decoder begin $wire
        for {set entry 0} {$entry < [$wire count]} {incr entry} {
            $wire_decoder next
            if {[level [[$wire_decoder getLayer] getName]] > [level $top_layer]} {
                incr high_wires
                break
            }
        }
    }
}
set mesh_ok 1
for {set number [expr {[level $top_layer] + 1}]} {$number <= [level $top_supply_layer]} {incr number} {
    if {![dict exists $supply_layers $number VDD] || ![dict exists $supply_layers $number VSS]} {
        set mesh_ok 0
    }
}
verdict supply_layers [expr {$high_wires == 0 && $mesh_ok}] \
    "$high_wires wires above their limit, VDD and VSS on every layer above $top_layer up to $top_supply_layer: [expr {$mesh_ok ? yes : no}]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Pins of a net and of the buffer and inverter trees behind it
proc reached_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend loads [list $iterm [[$iterm getMTerm] getName]]
            }
        }
    }
    return $loads
}

# The input port behind a pin, through buffers, inverters and clock gates
proc source_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set cell [$driver getInst]
                set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
                set pin [$cell findITerm $input]
                set next [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
            }
        }
        set net $next
    }
    return ""
}

set scan_flops {}
set flop_clock {}
set plain {}
set loose_enables 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [plain_name $inst]
    if {[regexp {^(DFF|DHL|DLL)} $master_name] && ![regexp $plain_flop_names $name]} {
        lappend plain $name
    }
    if {[string match SDF* $master_name]} {
        dict set scan_flops [$inst getName] 0
        dict set flop_clock [$inst getName] [source_port [$inst findITerm CLK]]
    }
    if {[regexp {^(SDF|ICG)} $master_name] && [source_port [$inst findITerm SE]] ne $fabric_scan_enable} {
        incr loose_enables
    }
}
verdict scan_flops [expr {[llength $plain] == 0 && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flops, [llength $plain] other flops or latches [lrange $plain 0 2]"
verdict scan_enable [expr {$loose_enables == 0}] "$loose_enables scan flops or clock gates not enabled by $fabric_scan_enable"

# Chains of the tiles pass straight through the top
set tile_breaks {}
foreach {router entry} $fabric_sites {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst eq "NULL"} {
        continue
    }
    for {set chain 0} {$chain < 4} {incr chain} {
        set top_chain [expr {4 * $router + $chain}]
        set in_bterm [$block findBTerm "scan_in\[$top_chain\]"]
        set into [$inst findITerm "scan_in\[$chain\]"]
        set from [$inst findITerm "scan_out\[$chain\]"]
        if {$in_bterm eq "NULL" || [$in_bterm getNet] eq "NULL" || $into eq "NULL" || $from eq "NULL" || [$from getNet] eq "NULL"} {
            lappend tile_breaks "chain $top_chain unconnected"
            continue
        }
        set loads [reached_loads [$in_bterm getNet]]
        if {[llength $loads] != 1 || [lindex $loads 0 0] ne $into} {
            lappend tile_breaks "scan_in\[$top_chain\] reaches [llength $loads] loads"
        }
        if {[reached_loads [$from getNet]] ne [list [list port "scan_out\[$top_chain\]"]]} {
            lappend tile_breaks "[lindex $entry 0] scan_out\[$chain\] misses scan_out\[$top_chain\]"
        }
    }
}
verdict tile_chains [expr {[llength $tile_breaks] == 0}] \
    "[expr {4 * [dict size $fabric_sites]}] chains through the tiles, [llength $tile_breaks] broken [lrange $tile_breaks 0 1]"

# The top's own chains, each on one clock
set lengths {}
set broken {}
set wrong_clocks {}
foreach {scan_clock chains} [list clk $fabric_clk_scan_chains pclk $fabric_pclk_scan_chains] {
    foreach chain $chains {
        set in_bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$in_bterm eq "NULL" || [$in_bterm getNet] eq "NULL"} {
            lappend broken "chain $chain has no scan_in"
            continue
        }
        set net [$in_bterm getNet]
        set length 0
        while 1 {
            set loads [reached_loads $net]
            set next_flops [lmap load $loads {expr {[lindex $load 1] eq "SI" ? [lindex $load 0] : [continue]}}]
            set ports [lmap load $loads {expr {[lindex $load 0] eq "port" && [string match scan_out* [lindex $load 1]] ? [lindex $load 1] : [continue]}}]
            if {[llength $next_flops] == 0 && $ports eq [list "scan_out\[$chain\]"]} {
                break
            }
            if {[llength $next_flops] != 1 || [llength $ports]} {
                lappend broken "chain $chain forks or stops after $length flops: [llength $next_flops] flops, ports $ports"
                break
            }
            set flop [[lindex $next_flops 0] getInst]
            if {![dict exists $scan_flops [$flop getName]] || [dict get $scan_flops [$flop getName]]} {
                lappend broken "chain $chain meets [plain_name $flop] twice or off scan"
                break
            }
            dict set scan_flops [$flop getName] 1
            if {[dict get $flop_clock [$flop getName]] ne $scan_clock} {
                lappend wrong_clocks "[plain_name $flop] on chain $chain"
            }
            incr length
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend broken "chain $chain stops at [plain_name $flop]"
                break
            }
        }
        dict lappend lengths $scan_clock $length
    }
}
set stitched [llength [lmap {name seen} $scan_flops {expr {$seen ? 1 : [continue]}}]]
set expected_chains [expr {[llength $fabric_clk_scan_chains] + [llength $fabric_pclk_scan_chains]}]
set found_chains [llength [concat {*}[dict values $lengths]]]
verdict top_chains [expr {[llength $broken] == 0 && $found_chains == $expected_chains}] \
    "clk [join [expr {[dict exists $lengths clk] ? [dict get $lengths clk] : {}}] {, }], pclk [join [expr {[dict exists $lengths pclk] ? [dict get $lengths pclk] : {}}] {, }] [lrange $broken 0 1]"
verdict chain_clocks [expr {[llength $wrong_clocks] == 0}] \
    "[llength $wrong_clocks] flops on a chain of another clock [lrange $wrong_clocks 0 2]"
set clk_lengths [expr {[dict exists $lengths clk] ? [dict get $lengths clk] : {}}]
set spread [expr {[llength $clk_lengths] ? [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] : -1}]
verdict chain_balance [expr {$spread >= 0 && $spread <= 1}] "longest less shortest clk chain: $spread"
verdict chain_cover [expr {$stitched == [dict size $scan_flops]}] "$stitched of [dict size $scan_flops] scan flops on a chain"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_fabric_floorplan: FAIL: $failures checks failed"
    exit 1
}
puts "check_fabric_floorplan: PASS"
