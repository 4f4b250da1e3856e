# ============================================================================
# strip.tcl : the counter bank kept in the strip after each legalization
# ============================================================================

# The bank's fence is dropped before the tree (cts.tcl), so that the tree
# builder may place leaf buffers beside the bank's registers. The tree
# stage's legalization then pushed the centres of two bank registers 0.1
# and 2.2 um over the strip's edge, and the repair on the routed database
# took the first 1.4 um further (fabric run 18). After each legalization
# of the tree, route and ECO stages, a bank cell whose centre lies outside
# the strip is set down at the nearest point inside it with
# fabric_bank_inset_um to spare, and legalized again with every other cell
# locked.

source flow/fabric/area_report.tcl

proc strip_bank_cells_outside {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set strip  [dict create strip [fabric_bank_boxes]]
    set astray {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $::fabric_bank_patterns {
            if {[regexp $pattern $name]} {
                set box [$inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                if {[region_of $x $y $strip] ne "strip"} {
                    lappend astray $inst
                }
                break
            }
        }
    }
    return $astray
}

# The lower left corner, in database units, that puts the cell's box inside
# the nearest strip box with the inset to spare
proc strip_target {inst} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inset [expr {round($::fabric_bank_inset_um * $dbu)}]
    set box   [$inst getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set best {}
    foreach strip_box [fabric_bank_boxes] {
        lassign [lmap value $strip_box {expr {round($value * $dbu)}}] x0 y0 x1 y1
        set x [expr {min(max([$box xMin], $x0 + $inset), $x1 - $inset - $width)}]
        set y [expr {min(max([$box yMin], $y0 + $inset), $y1 - $inset - $height)}]
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    lrange $best 1 2
}

proc strip_hold_bank {stage} {
    set astray [strip_bank_cells_outside]
    if {![llength $astray]} {
        puts "strip: $stage: every bank cell in the strip"
        return
    }
    set block [ord::get_db_block]
    set moved [lmap inst $astray {$inst getName}]
    foreach inst $astray {
        lassign [strip_target $inst] x y
        $inst setLocation $x $y
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $astray $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set left [strip_bank_cells_outside]
    puts "strip: $stage: [llength $astray] bank cells moved back into the strip ([join $moved {, }]),\
          [llength $left] still outside"
}
