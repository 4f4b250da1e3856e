# ============================================================================
# hold_zone.tcl : hold buffers of a local port's inputs set down in a zone
# ============================================================================

# Every input of a local port is timed for hold from the mean clock arrival
# with no delay outside, so most of local 6's 141 input bits get a chain of
# up to five BUFx2 between the port buffer and the register. A buffer that
# the repair puts in front of a register joins the register's fence, and
# local 6's fence holds 854 of them, which its legalization packs into the
# fence's south-east corner, the corner nearest the ports: 413 hold buffers
# in a box of 17 x 20 um at router 6's north-east corner, 53% of it covered
# with cells (fabric run 20). The router left its last violations there in
# fabric runs 15, 16, 19 and 20; in run 20 the first ECO pass spent 15 of
# its 17 minutes on 5 to 24 of them there. The east margin beside router 6
# held 2% of cells. Each input's chain of hold buffers leaves the fence and
# is set down in a row of that zone, in the order of the ports from the top,
# and the legalization that follows puts the buffers on sites.

# Hold buffers that the flow inserts: the repair's, those in front of
# registers fed from input ports, and those of the routed database's repair
set fabric_hold_buffer_pattern {^(hold|port_hold|eco_hold)[0-9]+$}

# The port buffers that placement puts after each input port
set fabric_port_buffer_pattern {^input[0-9]+$}

# Hold buffers on the paths from a local port's input ports, one list a
# port that has some, each with the port's name and y in database units
proc hold_zone_chains {local} {
    set block [ord::get_db_block]
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![string match "loc${local}_in_*" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set chain {}
        set seen  [dict create]
        set nets  [list [$bterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                set hold [regexp $::fabric_hold_buffer_pattern $name]
                if {$hold} {
                    lappend chain $inst
                }
                if {$hold || [regexp $::fabric_port_buffer_pattern $name]} {
                    set output [$inst findITerm Y]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        if {[llength $chain]} {
            set y 0
            foreach pin [$bterm getBPins] {
                set y [[$pin getBBox] yMin]
            }
            lappend chains [list [$bterm getName] $y $chain]
        }
    }
    return $chains
}

# Sets every such chain down in its zone, one chain a row from the top of
# the zone and the zone's columns from the west, before a legalization
proc hold_zone_place {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set site  [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    dict for {local box} $::fabric_hold_zones {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
        set chains [lsort -integer -decreasing -index 1 [hold_zone_chains $local]]
        if {![llength $chains]} {
            puts "hold_zone: $stage: local $local has no hold buffers on its inputs"
            continue
        }
        set rows    [expr {($y1 - $y0) / $row_height}]
        set columns [expr {([llength $chains] + $rows - 1) / $rows}]
        set column_width [expr {($x1 - $x0) / $columns}]
        set index 0
        set moved 0
        foreach entry $chains {
            set x [expr {$x0 + ($index / $rows) * $column_width}]
            set y [expr {$y1 - ($index % $rows + 1) * $row_height}]
            foreach inst [lindex $entry 2] {
                if {[$inst getGroup] ne "NULL"} {
                    [$inst getGroup] removeInst $inst
                }
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
                incr moved
            }
            incr index
        }
        puts [format "hold_zone: %s: %d hold buffers of %d local %s inputs set down in %d columns at (%.2f %.2f %.2f %.2f)" \
            $stage $moved [llength $chains] $local $columns \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
}
