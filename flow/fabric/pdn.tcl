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
# mirrored copies included. VSS lies half a pitch from VDD.
set column_pitch [lindex $fabric_pitch 0]
set m7_pitch     [expr {$column_pitch / $fabric_m7_per_tile_pitch}]
set tile0_x     [lindex [dict get $fabric_sites 0] 4]
set centre_x     [expr {$tile0_x + $fabric_tile_width / 2.0}]
set m7_offset [strap_offset $centre_x $core_x0 $fabric_m7_width $m7_pitch]
set m7_gap    [expr {$m7_pitch / 2.0 - $fabric_m7_width}]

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
add_pdn_stripe -grid fabric_grid -layer M7 -width $fabric_m7_width -pitch $m7_pitch -spacing $m7_gap \
    -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid fabric_grid -layer M8 -width $fabric_mesh_width -pitch $mesh_pitch -spacing $mesh_gap \
    -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid fabric_grid -layer M9 -width $fabric_mesh_width -pitch $mesh_pitch -spacing $mesh_gap \
    -offset $m9_offset -starts_with POWER
add_pdn_connect -grid fabric_grid -layers {M1 M2}
add_pdn_connect -grid fabric_grid -layers {M2 M7} -cut_pitch $fabric_m6_m7_cut_pitch
add_pdn_connect -grid fabric_grid -layers {M7 M8} -cut_pitch 0.1
add_pdn_connect -grid fabric_grid -layers {M8 M9} -cut_pitch $fabric_m8_m9_cut_pitch -max_rows 10 -max_columns 10

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# The tile's supply pins are its M6 straps, which the M7 straps cross
define_pdn_grid -name tile_grid -macro -cells {cnoc_tile} -voltage_domains CORE -halo 0
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch $fabric_m6_m7_cut_pitch

pdngen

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
