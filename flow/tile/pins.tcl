# ============================================================================
# pins.tcl : tile pin frame
# ============================================================================

# Frame: ring0 on the west half and ring1 on the east half of the north
# edge, ring2 on the east edge, ring3 on the west edge, the local port on the
# south edge with the clock, reset, straps and scan ports beside it.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set mid_x  [expr {($die_x0 + $die_x1) / 2}]

# ----------------------------------------------------------------------------
# Channel pairs
# ----------------------------------------------------------------------------

# Field order of a channel; bits follow in ascending order
set field_order {valid vc head tail error dest data cong credit}

# Each leaving signal of a port is paired with the arriving signal of the
# same field and bit, so that a neighbour's mirror image lines up with it.
# The credit wires run against the flits: in_credit leaves, out_credit
# arrives.
proc channel_pairs {port} {
    set leaving  {}
    set arriving {}
    foreach pin [get_ports [list ${port}_in_* ${port}_out_*]] {
        set name [get_full_name $pin]
        set dir  [get_property $pin direction]
        if {![regexp "^${port}_(in|out)_(\[a-z\]+)(\\\[(\[0-9\]+)\\\])?\$" $name -> side field - bit]} {
            error "pins: $name does not fit the channel pattern"
        }
        if {$bit eq ""} {
            set bit 0
        }
        set rank [lsearch $::field_order $field]
        if {$rank < 0} {
            error "pins: $name has a field outside the channel format"
        }
        set key [format %02d.%03d $rank $bit]
        if {$dir eq "output"} {
            dict set leaving $key $name
        } else {
            dict set arriving $key $name
        }
    }
    if {[lsort [dict keys $leaving]] ne [lsort [dict keys $arriving]]} {
        error "pins: the two directions of $port differ in fields"
    }
    set pairs {}
    foreach key [lsort [dict keys $leaving]] {
        lappend pairs [list [dict get $leaving $key] [dict get $arriving $key]]
    }
    return $pairs
}

# ----------------------------------------------------------------------------
# Placement along an edge
# ----------------------------------------------------------------------------

# Places names in order on every step-th track of the layer between low and
# high (um, along the edge), centred in that span
proc place_row {names layer edge low high} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set along [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    set tracks {}
    foreach position $along {
        set um [expr {double($position) / $dbu}]
        if {$um >= $low && $um <= $high} {
            lappend tracks $um
        }
    }
    set count [llength $names]
    set step  [expr {[llength $tracks] / $count}]
    if {$step < $::tile_pin_min_tracks} {
        error "pins: $count pins do not fit [llength $tracks] tracks of $layer on the $edge edge"
    }
    set first [expr {([llength $tracks] - $step * ($count - 1)) / 2}]
    set index 0
    foreach name $names {
        set along_um [lindex $tracks [expr {$first + $index * $step}]]
        switch $edge {
            north {set location [list $along_um $::die_y1]}
            south {set location [list $along_um $::die_y0]}
            east  {set location [list $::die_x1 $along_um]}
            west  {set location [list $::die_x0 $along_um]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    return $step
}

# Leaving pin first on ring0, ring1 and ring2, arriving pin first on ring3,
# so that ring2 of one tile meets ring3 of its east neighbour track for track
proc interleave {pairs swap} {
    set names {}
    foreach pair $pairs {
        lassign $pair leaving arriving
        if {$swap} {
            lappend names $arriving $leaving
        } else {
            lappend names $leaving $arriving
        }
    }
    return $names
}

set low_x  [expr {$die_x0 + $tile_pin_corner_keepout}]
set high_x [expr {$die_x1 - $tile_pin_corner_keepout}]
set low_y  [expr {$die_y0 + $tile_pin_corner_keepout}]
set high_y [expr {$die_y1 - $tile_pin_corner_keepout}]
set layer_ns $tile_pin_layer_horizontal_edges
set layer_ew $tile_pin_layer_vertical_edges

# ----------------------------------------------------------------------------
# North edge: ring0 and ring1
# ----------------------------------------------------------------------------

place_row [interleave [channel_pairs ring0] 0] $layer_ns north $low_x [expr {$mid_x - $tile_pin_half_gap}]
place_row [interleave [channel_pairs ring1] 0] $layer_ns north [expr {$mid_x + $tile_pin_half_gap}] $high_x

# ----------------------------------------------------------------------------
# East and west edges: ring2 and ring3
# ----------------------------------------------------------------------------

place_row [interleave [channel_pairs ring2] 0] $layer_ew east $low_y $high_y
place_row [interleave [channel_pairs ring3] 1] $layer_ew west $low_y $high_y

# ----------------------------------------------------------------------------
# South edge: control pins beside the local port
# ----------------------------------------------------------------------------

set control {}
foreach pattern {scan_in* scan_en test_mode rst_n clk node_x* node_y ring*_dir* scan_out*} {
    foreach pin [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
        lappend control $pin
    }
}
place_row [concat $control [interleave [channel_pairs loc] 0]] $layer_ns south $low_x $high_x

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
