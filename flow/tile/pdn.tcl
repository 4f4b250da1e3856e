# ============================================================================
# pdn.tcl : tile power grid
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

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

# VDD straps are centred on the tile's centre line and every pitch from it,
# VSS straps half a pitch between them. Each net is then symmetric about
# the centre line, so a mirrored copy keeps the same strap positions and the
# top's M7 straps cross its M6 pins at the same points in every copy.
set centre_x [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set centre_y [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]
set core_x0  [expr {double([$core xMin]) / $dbu}]
set core_y0  [expr {double([$core yMin]) / $dbu}]

# The grid places a strap's centre at the core edge plus the offset
proc strap_offset {centre start pitch shift} {
    set from_start [expr {$centre + $shift * $pitch - $start}]
    set offset [expr {fmod($from_start, $pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $pitch}]
    }
    return [format %.3f $offset]
}

set m5_vdd [strap_offset $centre_x $core_x0 $tile_m5_pitch 0.0]
set m5_vss [strap_offset $centre_x $core_x0 $tile_m5_pitch 0.5]
set m6_vdd [strap_offset $centre_y $core_y0 $tile_m6_pitch 0.0]
set m6_vss [strap_offset $centre_y $core_y0 $tile_m6_pitch 0.5]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

define_pdn_grid -name tile_grid -voltage_domains CORE -pins $tile_supply_pins
add_pdn_stripe -grid tile_grid -layer M1 -width $tile_rail_width -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width $tile_rail_width -followpins
add_pdn_stripe -grid tile_grid -layer M5 -width $tile_m5_width -pitch $tile_m5_pitch -offset $m5_vdd -nets VDD
add_pdn_stripe -grid tile_grid -layer M5 -width $tile_m5_width -pitch $tile_m5_pitch -offset $m5_vss -nets VSS
add_pdn_stripe -grid tile_grid -layer M6 -width $tile_m6_width -pitch $tile_m6_pitch -offset $m6_vdd -nets VDD
add_pdn_stripe -grid tile_grid -layer M6 -width $tile_m6_width -pitch $tile_m6_pitch -offset $m6_vss -nets VSS

# Edge straps. The port registers along the edges toggle with every flit,
# and their VSS current ran along the M5 straps to the first VSS strap on M6,
# 4.3 um in from the core edge, while the VDD straps start 1.6 um in (VSS
# drop 4.8 mV at the south edge, tile run 07). One VSS strap close to each
# edge, on M6 along the horizontal edges and on M5 along the vertical ones,
# closes that gap. Each pair is symmetric about the centre line.
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
add_pdn_stripe -grid tile_grid -layer M6 -width $tile_m6_width -nets VSS -offset $tile_edge_strap_inset \
    -pitch [expr {$core_y1 - $core_y0 - 2 * $tile_edge_strap_inset}] -number_of_straps 2
add_pdn_stripe -grid tile_grid -layer M5 -width $tile_m5_width -nets VSS -offset $tile_edge_strap_inset \
    -pitch [expr {$core_x1 - $core_x0 - 2 * $tile_edge_strap_inset}] -number_of_straps 2

add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
add_pdn_connect -grid tile_grid -layers {M5 M6}
pdngen

# ----------------------------------------------------------------------------
# Symmetry check
# ----------------------------------------------------------------------------

# Strap centres of one net and layer, in dbu across the strap direction
proc strap_centres {net_name layer_name} {
    set centres {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            if {$layer_name eq "M5"} {
                lappend centres [expr {[$box xMin] + [$box xMax]}]
            } else {
                lappend centres [expr {[$box yMin] + [$box yMax]}]
            }
        }
    }
    return [lsort -integer -unique $centres]
}

foreach {layer axis} {M5 x M6 y} {
    set twice_centre [expr {$axis eq "x" ? [$die xMin] + [$die xMax] : [$die yMin] + [$die yMax]}]
    foreach net {VDD VSS} {
        set centres [strap_centres $net $layer]
        if {![llength $centres]} {
            error "pdn: no $net straps on $layer"
        }
        foreach doubled $centres {
            if {[lsearch -exact -integer $centres [expr {2 * $twice_centre - $doubled}]] < 0} {
                error "pdn: $net strap on $layer at [expr {$doubled / 2.0 / $dbu}] um has no mirror image about [expr {$twice_centre / 2.0 / $dbu}] um"
            }
        }
        puts "pdn: [llength $centres] $net straps on $layer, symmetric about the centre line"
    }
}
