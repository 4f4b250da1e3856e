# ============================================================================
# pdn.tcl : fabric power grid, M7 straps and bump meshes
# ============================================================================

source flow/fabric/bump_sites.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap offsets
# ----------------------------------------------------------------------------

# pdngen counts an offset from the core edge to the first strap's centre
proc strap_offset {centre start width pitch} {
    set offset [expr {fmod($centre - $start, $pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $pitch}]
    }
    format %.3f $offset
}

# M7 straps of each net repeat a whole number of times per column pitch, and
# VDD is centred on the vertical centre line of column 0. Every tile then has
# a VDD strap on its centre line and the same crossings with its M6 pins,
# mirrored copies included. VSS lies half a pitch from VDD. The pattern
# starts with VSS, because pdngen drops a strap ahead of the first of each
# period, and the west margin would lose its outer VSS strap.
set column_pitch [lindex $fabric_pitch 0]
set m7_pitch     [expr {$column_pitch / $fabric_m7_per_tile_pitch}]
set tile0_x     [lindex [dict get $fabric_sites 0] 4]
set centre_x     [expr {$tile0_x + $fabric_tile_width / 2.0}]
set m7_offset [strap_offset [expr {$centre_x - $m7_pitch / 2.0}] $core_x0 $fabric_m7_width $m7_pitch]
set m7_gap    [expr {$m7_pitch / 2.0 - $fabric_m7_width}]

# The M7 pattern puts a VSS strap on the centre line of each channel
# between columns and the VDD straps beside it over the tiles, so the
# channel's rails would have no VDD stack. One more VDD strap per column
# pitch stands an eighth of the M7 pitch east of that centre line. Repeated
# at the column pitch it falls in every channel and in both side margins,
# never over a tile, and clear of the M3 straps below.
set gap_centre [expr {$tile0_x + $fabric_tile_width + ($column_pitch - $fabric_tile_width) / 2.0}]
set gap_offset [strap_offset [expr {$gap_centre + $m7_pitch / 8.0}] $core_x0 $fabric_m7_width $column_pitch]

# The sign-off's drop analysis puts a tile's current on each M6 pin at the
# pin's centre, which is the tile's centre line, where the VDD strap stands.
# VSS gets a strap on either side of that line, midway between two M3
# straps, so that the VSS current no longer runs half an M7 pitch along the
# pins (13.9 mV at every tile in fabric run 12).
set pair_offsets {}
foreach side {-1 1} {
    lappend pair_offsets [strap_offset [expr {$centre_x + $side * $fabric_m7_centre_vss_offset}] \
        $core_x0 $fabric_m7_width $column_pitch]
}

# M3 straps repeat three times per M7 pitch and stand a quarter of their
# own pitch off every M7 strap, so that they keep clear of the M2 to M7
# stacks at the rails. Under an M7 strap pdngen leaves out those stacks.
set m3_pitch  [expr {$m7_pitch / $fabric_m3_per_m7_pitch}]
set m3_offset [strap_offset [expr {$centre_x + $m3_pitch / 4.0}] $core_x0 $fabric_m3_width $m3_pitch]
set m3_gap    [expr {$m3_pitch / 2.0 - $fabric_m3_width}]

# Cells at the outline's west edge sat up to 5.0 um from the first M7 strap
# of VSS and 11.4 um from that of VDD, and output buffers of the ports stand
# there. One more strap of each net stands inside each of those
# edges, in the first gaps between M3 straps.
set core_x1    [expr {double([$core xMax]) / $dbu}]
set gap_step   [expr {$m3_pitch / 2.0}]
set west_first [expr {$centre_x + $gap_step * ceil(($core_x0 + $fabric_edge_strap_clearance - $centre_x) / $gap_step)}]
set east_last  [expr {$centre_x + $gap_step * floor(($core_x1 - $fabric_edge_strap_clearance - $centre_x) / $gap_step)}]
set edge_straps [list VSS $west_first VDD [expr {$west_first + $gap_step}] \
                      VSS $east_last  VDD [expr {$east_last - $gap_step}]]

# M6 straps are centred on rails of their own net, VSS an odd number of
# rows above VDD, so that no stack from a rail passes M6 on a strap of the
# other net
set low_row [lindex [$block getRows] 0]
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] < [lindex [$low_row getOrigin] 1]} {
        set low_row $row
    }
}
set row_height [expr {double([[$low_row getSite] getHeight]) / $dbu}]
set low_row_y  [expr {double([lindex [$low_row getOrigin] 1]) / $dbu}]
set tap_master [[ord::get_db] findMaster $kit_tap_cell]
foreach mterm [$tap_master getMTerms] {
    if {[$mterm getSigType] eq "POWER"} {
        set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    }
}
if {[$low_row getOrient] in {MX R180}} {
    set pin_y [expr {$row_height - $pin_y}]
}
set vdd_rail_y [expr {$low_row_y + $pin_y}]
set m6_offset  [strap_offset $vdd_rail_y $core_y0 $fabric_m6_width $fabric_m6_pitch]
set m6_gap     [expr {$fabric_m6_rows_apart * $row_height - $fabric_m6_width}]

# Meshes
set mesh_pitch  [expr {$fabric_bump_pitch / $fabric_mesh_per_bump}]
set mesh_gap    [expr {$mesh_pitch / 2.0 - $fabric_mesh_width}]
set m9_offset   [strap_offset [lindex [fabric_mesh_centres VDD x] 0] $core_x0 $fabric_mesh_width $mesh_pitch]
set m8_offset   [strap_offset [lindex [fabric_mesh_centres VDD y] 0] $core_y0 $fabric_mesh_width $mesh_pitch]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name fabric_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid fabric_grid -layer M1 -width $fabric_rail_width -followpins
add_pdn_stripe -grid fabric_grid -layer M2 -width $fabric_rail_width -followpins
add_pdn_stripe -grid fabric_grid -layer M3 -width $fabric_m3_width -pitch $m3_pitch -spacing $m3_gap \
    -offset $m3_offset -starts_with POWER
add_pdn_stripe -grid fabric_grid -layer M6 -width $fabric_m6_width -pitch $fabric_m6_pitch -spacing $m6_gap \
    -offset $m6_offset -starts_with POWER
add_pdn_stripe -grid fabric_grid -layer M7 -width $fabric_m7_width -pitch $m7_pitch -spacing $m7_gap \
    -offset $m7_offset -starts_with GROUND
add_pdn_stripe -grid fabric_grid -layer M7 -width $fabric_m7_width -pitch $column_pitch -offset $gap_offset \
    -nets VDD
foreach pair_offset $pair_offsets {
    add_pdn_stripe -grid fabric_grid -layer M7 -width $fabric_m7_width -pitch $column_pitch -offset $pair_offset \
        -nets VSS
}
foreach {net centre} $edge_straps {
    add_pdn_stripe -grid fabric_grid -layer M7 -width $fabric_m7_width -pitch $fabric_edge_strap_pitch \
        -offset [strap_offset $centre $core_x0 $fabric_m7_width $fabric_edge_strap_pitch] -nets $net
}
add_pdn_stripe -grid fabric_grid -layer M8 -width $fabric_mesh_width -pitch $mesh_pitch -spacing $mesh_gap \
    -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid fabric_grid -layer M9 -width $fabric_mesh_width -pitch $mesh_pitch -spacing $mesh_gap \
    -offset $m9_offset -starts_with POWER
add_pdn_connect -grid fabric_grid -layers {M1 M2}
add_pdn_connect -grid fabric_grid -layers {M2 M3}
add_pdn_connect -grid fabric_grid -layers {M3 M6}
add_pdn_connect -grid fabric_grid -layers {M2 M7} -cut_pitch $fabric_m2_m7_cut_pitch
add_pdn_connect -grid fabric_grid -layers {M6 M7} -cut_pitch $fabric_m6_m7_cut_pitch
add_pdn_connect -grid fabric_grid -layers {M7 M8} -cut_pitch 0.1
add_pdn_connect -grid fabric_grid -layers {M8 M9} -cut_pitch $fabric_m8_m9_cut_pitch -max_rows 10 -max_columns 10

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# The tile's supply pins are its M6 straps, which the M7 straps cross
define_pdn_grid -name tile_grid -macro -cells {cnoc_tile} -voltage_domains CORE -halo 0
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch $fabric_m6_m7_cut_pitch

# ----------------------------------------------------------------------------
# Tile guards
# ----------------------------------------------------------------------------

# The tile's obstructions leave a band at its edge free for pin access, and
# pdngen would run the core's M3 to M6 straps into it. Guards over each tile
# keep them out for the length of pdngen. On M6 the guard covers only that
# band, so that the tile's M6 pins stay open to the vias from M7. The guards
# end at the outline, because the rails in the halo need their stacks.
set tile_master [[ord::get_db] findMaster cnoc_tile]
set pin_inset [$tile_master getWidth]
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_inset [expr {min($pin_inset, [$box xMin], [$box yMin])}]
        }
    }
}
set guards {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach layer_name {M3 M4 M5} {
        lappend guards [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $x0 $y0 $x1 $y1]
    }
    set m6 [[ord::get_db_tech] findLayer M6]
    set inner_x0 [expr {[$box xMin] + $pin_inset}]
    set inner_y0 [expr {[$box yMin] + $pin_inset}]
    set inner_x1 [expr {[$box xMax] - $pin_inset}]
    set inner_y1 [expr {[$box yMax] - $pin_inset}]
    lappend guards [odb::dbObstruction_create $block $m6 $x0 $y0 $x1 $inner_y0]
    lappend guards [odb::dbObstruction_create $block $m6 $x0 $inner_y1 $x1 $y1]
    lappend guards [odb::dbObstruction_create $block $m6 $x0 $inner_y0 $inner_x0 $inner_y1]
    lappend guards [odb::dbObstruction_create $block $m6 $inner_x1 $inner_y0 $x1 $inner_y1]
}

pdngen

foreach guard $guards {
    odb::dbObstruction_destroy $guard
}

# ----------------------------------------------------------------------------
# M6 straps by region
# ----------------------------------------------------------------------------

# M6 straps stay only in the regions that run north and south (the west
# and east margins and the strip's vertical leg), where the rails are short
# and the nearest M7 strap of a net can be 12 um away. In the channels, the
# north and south margins and the strip's horizontal leg the rails run along
# the region under M7 crossings every 12.72 um, and the links and local
# routes need the horizontal tracks, most of all in the strip's corner,
# where two links and the clock trunk turn. Those regions keep their M3
# straps, which tie the rails together. The south margin keeps its M6
# straps as well: its bottom rows lie 40 um from a VDD bump, and without
# them its cells under local 0 dropped 12.5 mV (fabric run 12), while its
# local routes leave the tiles straight down on M5. The M6 straps are cut
# back after pdngen, because an obstruction on M6 would also stop the stacks
# from the rails to M7.
source flow/fabric/area_report.tcl
foreach {router entry} $fabric_sites {
    lassign $entry - column row - x y
    set column_x($column) $x
    set row_y($row) $y
}
lassign $fabric_die die_x0 die_y0 die_x1 die_y1
set keep_boxes [list \
    [list $die_x0 $die_y0 $column_x(0) $die_y1] \
    [list [expr {$column_x(2) + $fabric_tile_width}] $row_y(0) $die_x1 [expr {$row_y(1) + $fabric_tile_height}]] \
    [lindex [dict get [fabric_regions] strip] 0] \
    [list $die_x0 $die_y0 $die_x1 $row_y(0)]]
set keep_boxes [lmap box $keep_boxes { lmap value $box { expr {round($value * $dbu)} } }]

proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Vias of the M3 to M6 stacks and of M6 to M7 on the straps. The tiles'
# M6 pins take M6 to M7 vias of the same kind, which stay.
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} {
        set box [$inst getBBox]
        lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set strap_vias {^(VIA34_5_|VIA45_5_|via5_6_90_288|via6_7_544_288)}
set m6_width [expr {round($fabric_m6_width * $dbu)}]
set cut_straps 0
set cut_vias   0
set cut_points [dict create]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [regexp $strap_vias [$via getName]] &&
                    ![inside_any $x $y $keep_boxes] && ![inside_any $x $y $tile_boxes]} {
                    dict set cut_points "$x $y" 1
                    odb::dbSBox_destroy $box
                    incr cut_vias
                }
                continue
            }
            if {[[$box getTechLayer] getName] ne "M6" || [$box yMax] - [$box yMin] != $m6_width} {
                continue
            }
            set layer [$box getTechLayer]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            odb::dbSBox_destroy $box
            incr cut_straps
            foreach keep $keep_boxes {
                lassign $keep keep_x0 keep_y0 keep_x1 keep_y1
                if {$y0 >= $keep_y0 && $y1 <= $keep_y1 && $x1 > $keep_x0 && $x0 < $keep_x1} {
                    odb::dbSBox_create $swire $layer [expr {max($x0, $keep_x0)}] $y0 [expr {min($x1, $keep_x1)}] $y1 STRIPE
                }
            }
        }
    }
}
# The stacks' fill on M4 and M5 goes with their vias
set cut_fill 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "DRCFILL"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[dict exists $cut_points "$x $y"]} {
                odb::dbSBox_destroy $box
                incr cut_fill
            }
        }
    }
}
puts "pdn: M6 straps cut back to the side margins and the strip's vertical leg ($cut_straps straps, $cut_vias vias, $cut_fill fill shapes)"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Strap centres of one net and layer, in um across the strap direction
proc strap_centres {net_name layer_name axis} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            if {$axis eq "x"} {
                lappend centres [expr {[$box xMin] + [$box xMax]}]
            } else {
                lappend centres [expr {[$box yMin] + [$box yMax]}]
            }
        }
    }
    lmap doubled [lsort -integer -unique $centres] { expr {$doubled / 2.0 / $dbu} }
}

# M7 crossings in tile coordinates must be the same for every copy
set crossings {}
foreach {router entry} $fabric_sites {
    lassign $entry instance - - orient x
    set local {}
    foreach net {VDD VSS} {
        foreach centre [strap_centres $net M7 x] {
            set offset [expr {$centre - $x}]
            if {$offset < 0 || $offset > $fabric_tile_width} {
                continue
            }
            if {$orient in {FN S}} {
                set offset [expr {$fabric_tile_width - $offset}]
            }
            lappend local "$net:[format %.3f $offset]"
        }
    }
    set local [lsort $local]
    if {$crossings eq ""} {
        set crossings $local
    } elseif {$local ne $crossings} {
        error "pdn: M7 crossings of $instance differ from those of the first tile"
    }
}
puts "pdn: every tile has the same [llength $crossings] M7 crossings: $crossings"

# Meshes must lie where the bump array puts them
foreach {layer axis} {M9 x M8 y} {
    foreach net {VDD VSS} {
        set found [strap_centres $net $layer $axis]
        foreach expected [fabric_mesh_centres $net $axis] {
            set near 0
            foreach centre $found {
                if {abs($centre - $expected) < 0.01} {
                    set near 1
                }
            }
            if {!$near} {
                error "pdn: no $net strap on $layer at $expected"
            }
        }
    }
}

# No strap of the top may reach into a tile below M7
set inside 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M1 M2 M3 M4 M5 M6}} {
                continue
            }
            foreach tile_box $tile_boxes {
                lassign $tile_box x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    incr inside
                }
            }
        }
    }
}
if {$inside} {
    error "pdn: $inside grid shapes below M7 reach into a tile"
}

# Nothing of the grid may reach into the notch past the rails on its edges
lassign $fabric_notch notch_left notch_low
set inner_left [expr {round(($notch_left + 0.05) * $dbu)}]
set inner_low  [expr {round(($notch_low + 0.05) * $dbu)}]
set inside 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] > $inner_left && [$box yMax] > $inner_low} {
                incr inside
            }
        }
    }
}
if {$inside} {
    error "pdn: $inside grid shapes reach into the notch"
}
