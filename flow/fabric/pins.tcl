# ============================================================================
# pins.tcl : fabric pins at the outline and the notch
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $fabric_die die_x0 die_y0 die_x1 die_y1
lassign $fabric_notch notch_x0 notch_y0

# ----------------------------------------------------------------------------
# Placement along an edge
# ----------------------------------------------------------------------------

# Puts the names on every step-th track of the layer, centred on centre (um
# along the edge) and kept within low and high. Edges N, S, E, W are the
# outline; notch_south and notch_west are the two notch edges, where the
# pins stand just inside the outline.
proc place_pin_row {names layer edge centre low high} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set along [expr {$edge in {N S notch_south} ? [$grid getGridX] : [$grid getGridY]}]
    set tracks {}
    foreach position $along {
        set um [expr {double($position) / $dbu}]
        if {$um >= $low && $um <= $high} {
            lappend tracks $um
        }
    }
    set step  $::fabric_pin_step_tracks
    set count [llength $names]
    set span  [expr {$step * ($count - 1) + 1}]
    if {$span > [llength $tracks]} {
        error "pins: $count pins do not fit [llength $tracks] tracks of $layer on edge $edge"
    }
    set first 0
    while {$first + $span < [llength $tracks] && [lindex $tracks [expr {$first + $span / 2}]] < $centre} {
        incr first
    }
    set first [expr {min($first, [llength $tracks] - $span)}]

    set index $first
    foreach name $names {
        set position [lindex $tracks $index]
        switch $edge {
            N           { place_pin -pin_name $name -layer $layer -location [list $position $::die_y1] -force_to_die_boundary }
            S           { place_pin -pin_name $name -layer $layer -location [list $position $::die_y0] -force_to_die_boundary }
            E           { place_pin -pin_name $name -layer $layer -location [list $::die_x1 $position] -force_to_die_boundary }
            W           { place_pin -pin_name $name -layer $layer -location [list $::die_x0 $position] -force_to_die_boundary }
            notch_south { place_pin -pin_name $name -layer $layer -location [list $position [expr {$::notch_y0 - 0.5}]] }
            notch_west  { place_pin -pin_name $name -layer $layer -location [list [expr {$::notch_x0 - 0.5}] $position] }
        }
        incr index $step
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    lsort -dictionary -unique $names
}

# ----------------------------------------------------------------------------
# Channel lines
# ----------------------------------------------------------------------------

foreach {router entry} $fabric_sites {
    lassign $entry - column row - x y
    set column_x($column) $x
    set row_y($row) $y
}
set row_1_2     [expr {($row_y(1) + $fabric_tile_height + $row_y(2)) / 2}]
set column_0_1  [expr {($column_x(0) + $fabric_tile_width + $column_x(1)) / 2}]
set column_1_east [expr {$column_x(1) + 0.75 * $fabric_tile_width}]
set strip_south [expr {($row_y(1) + $fabric_tile_height + $notch_y0) / 2}]

# ----------------------------------------------------------------------------
# Local ports with the scan chains of their tile
# ----------------------------------------------------------------------------

set layer_ns $fabric_pin_layer_horizontal_edges
set layer_ew $fabric_pin_layer_vertical_edges
set keep_out 1.0

foreach {router entry} $fabric_sites {
    lassign $entry instance column row orient x y local_channel
    set names {}
    for {set chain [expr {4 * $router}]} {$chain < 4 * $router + 4} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set names [concat $names [port_names [list loc${router}_*]]]

    if {!$local_channel} {
        # The local edge faces the outline: south for N, north for FS
        set edge [expr {$orient in {N FN} ? "S" : "N"}]
        set share [expr {[dict exists $fabric_local_pin_share $router] ? [dict get $fabric_local_pin_share $router] : 0.5}]
        set centre [expr {$x + $share * $fabric_tile_width}]
        set high [expr {$edge eq "N" ? $notch_x0 - $keep_out : $die_x1 - $keep_out}]
        place_pin_row $names $layer_ns $edge $centre $keep_out $high
        continue
    }

    lassign [dict get $fabric_local_exit $router] edge channel
    set centre [set $channel]
    switch $edge {
        W - E { set high [expr {$edge eq "E" ? $notch_y0 - $keep_out : $die_y1 - $keep_out}]
                place_pin_row $names $layer_ew $edge $centre $keep_out $high }
        N - S { set high [expr {$edge eq "N" ? $notch_x0 - $keep_out : $die_x1 - $keep_out}]
                place_pin_row $names $layer_ns $edge $centre $keep_out $high }
    }
}

# ----------------------------------------------------------------------------
# Notch edges: clock, test and APB
# ----------------------------------------------------------------------------

# The clock pin takes the inner corner of the notch, nearest the centre of
# the fabric, with reset, test and the top's own clk chains beside it along
# the south notch edge. pclk, its reset, the APB and the pclk chain run up
# the west notch edge from the same corner.
set control [list clk rst_n scan_en test_mode]
foreach chain $fabric_clk_scan_chains {
    lappend control "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set apb [concat [list pclk presetn] [port_names {apb_*}]]
foreach chain $fabric_pclk_scan_chains {
    lappend apb "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set corner_gap 1.0
place_pin_row $control $layer_ns notch_south [expr {$notch_x0 + $corner_gap + 0.5}] \
    [expr {$notch_x0 + $corner_gap}] [expr {$die_x1 - $keep_out}]
place_pin_row $apb $layer_ew notch_west [expr {$notch_y0 + $corner_gap + 5.0}] \
    [expr {$notch_y0 + $corner_gap}] [expr {$die_y1 - $keep_out}]

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: left unplaced: [lrange $unplaced 0 9]"
}
