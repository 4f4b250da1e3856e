# ============================================================================
# area_report.tcl : row area and cell area by floorplan region
# ============================================================================

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Rectangles in um, none overlapping another. The strip is the L along the
# two notch edges with the corner where it meets both channels; channels are
# the gaps between facing tiles; the margin is the rest of the core.
proc fabric_regions {} {
    set width  $::fabric_tile_width
    set height $::fabric_tile_height
    foreach {router entry} $::fabric_sites {
        lassign $entry - column row - x y
        set column_x($column) $x
        set row_y($row) $y
    }
    lassign $::fabric_die - - die_x1 die_y1
    lassign $::fabric_notch notch_x0 notch_y0
    set east_x  [expr {$column_x(1) + $width}]
    set north_y [expr {$row_y(1) + $height}]

    dict set regions strip [list \
        [list $east_x $notch_y0 $notch_x0 $die_y1] \
        [list $notch_x0 $north_y $die_x1 $notch_y0] \
        [list $east_x $north_y $notch_x0 $notch_y0]]

    set channels {}
    lappend channels [list [expr {$column_x(0) + $width}] $row_y(0) $column_x(1) [expr {$row_y(2) + $height}]]
    lappend channels [list $east_x $row_y(0) $column_x(2) $north_y]
    foreach column {0 1 2} {
        lappend channels [list $column_x($column) [expr {$row_y(0) + $height}] \
            [expr {$column_x($column) + $width}] $row_y(1)]
    }
    foreach column {0 1} {
        lappend channels [list $column_x($column) $north_y [expr {$column_x($column) + $width}] $row_y(2)]
    }
    dict set regions channel $channels
    return $regions
}

# The counter bank takes the strip
proc fabric_bank_boxes {} {
    dict get [fabric_regions] strip
}

proc overlap {low_a high_a low_b high_b} {
    expr {max(0.0, min($high_a, $high_b) - max($low_a, $low_b))}
}

proc region_of {x y regions} {
    dict for {name boxes} $regions {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                return $name
            }
        }
    }
    return margin
}

# ----------------------------------------------------------------------------
# Report lines
# ----------------------------------------------------------------------------

# Row area counts the rows left after the notch cut and the tile halos.
# Cell area counts standard cells by their centre, taps and fill aside.
proc fabric_area_lines {} {
    set block   [ord::get_db_block]
    set dbu     [$block getDbUnitsPerMicron]
    set regions [fabric_regions]
    foreach name {strip channel margin} {
        set rows($name)  0.0
        set cells($name) 0.0
        set count($name) 0
    }

    set total_rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x0 [expr {double([$box xMin]) / $dbu}]
        set x1 [expr {double([$box xMax]) / $dbu}]
        set y0 [expr {double([$box yMin]) / $dbu}]
        set y1 [expr {double([$box yMax]) / $dbu}]
        set area [expr {($x1 - $x0) * ($y1 - $y0)}]
        set total_rows [expr {$total_rows + $area}]
        set inside 0.0
        dict for {name boxes} $regions {
            foreach region_box $boxes {
                lassign $region_box rx0 ry0 rx1 ry1
                set part [expr {[overlap $x0 $x1 $rx0 $rx1] * [overlap $y0 $y1 $ry0 $ry1]}]
                set rows($name) [expr {$rows($name) + $part}]
                set inside [expr {$inside + $part}]
            }
        }
        set rows(margin) [expr {$rows(margin) + $area - $inside}]
    }

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        set name [region_of $x $y $regions]
        set cells($name) [expr {$cells($name) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        incr count($name)
    }

    set lines {}
    lappend lines [format "%-10s %10s %10s %8s %8s" region rows_um2 cells_um2 cells util_pct]
    set all_cells 0.0
    set all_count 0
    foreach name {strip channel margin} {
        set utilization [expr {$rows($name) > 0 ? 100.0 * $cells($name) / $rows($name) : 0.0}]
        lappend lines [format "%-10s %10.1f %10.1f %8d %8.1f" $name $rows($name) $cells($name) $count($name) $utilization]
        set all_cells [expr {$all_cells + $cells($name)}]
        incr all_count $count($name)
    }
    lappend lines [format "%-10s %10.1f %10.1f %8d %8.1f" total $total_rows $all_cells $all_count \
        [expr {100.0 * $all_cells / $total_rows}]]
    return $lines
}
