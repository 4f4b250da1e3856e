# ============================================================================
# place.tcl : fabric placement, scan stitching and repair
# ============================================================================

source flow/common/kit_views.tcl
source flow/fabric/settings.tcl
source flow/fabric/area_report.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_lef $::env(TILE_LEF)
if {$::env(TILE_LIB) ne ""} {
    read_liberty $::env(TILE_LIB)
}
read_db $results/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $kit_rc_script
set_dont_use $kit_dont_use
set_routing_layers -signal $fabric_signal_layers -clock $fabric_clock_layers
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Counter bank fence
# ----------------------------------------------------------------------------

# Flat synthesis names only the registers, so the bank's logic is found as
# the cells whose outputs reach nothing but the bank: the fan-in cones of the
# bank's registers and gates, less every cell that also drives other logic.
set bank [dict create]
foreach inst [$block getInsts] {
    foreach pattern $fabric_bank_patterns {
        if {[regexp $pattern [$inst getName]]} {
            dict set bank [$inst getName] $inst
            break
        }
    }
}
set seeds [dict size $bank]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# An inverter or buffer driven by a register outside the group belongs to
# that register's wire, which may be long (the counter taps beside the
# tiles), so it is left out of the group and placed by its wire
proc is_far_repeater {inst group} {
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        return 0
    }
    set source [driver_of [[$inst findITerm A] getNet]]
    expr {$source ne "NULL" && ![[$source getMaster] isBlock] && [[$source getMaster] isSequential]
          && ![dict exists $group [$source getName]]}
}

# Cells that serve only the given group: its fan-in cones, less every cell
# that also drives other logic, and the inverters and buffers that its
# outputs alone drive. Flat synthesis names only the registers, so a fence
# by name alone would leave this logic to drift away from them.
proc group_logic {group} {
    set cone [dict create]
    set pending [dict values $group]
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} {
                continue
            }
            set driver [driver_of $net]
            if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} {
                continue
            }
            set name [$driver getName]
            if {[dict exists $group $name] || [dict exists $cone $name] || [is_far_repeater $driver $group]} {
                continue
            }
            dict set cone $name $driver
            lappend pending $driver
        }
    }

    set changed 1
    while {$changed} {
        set changed 0
        dict for {name inst} $cone {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    set load_name [[$load getInst] getName]
                    if {$load_name ne $name && ![dict exists $group $load_name] && ![dict exists $cone $load_name]} {
                        dict unset cone $name
                        set changed 1
                        break
                    }
                }
                if {![dict exists $cone $name]} {
                    break
                }
            }
        }
    }

    dict for {name inst} $group {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set load_inst [$load getInst]
                if {[regexp {^(INV|BUF)} [[$load_inst getMaster] getName]] && ![$load_inst isDoNotTouch]} {
                    dict set cone [$load_inst getName] $load_inst
                }
            }
        }
    }
    return $cone
}

set cone [group_logic $bank]

set bank_region [odb::dbRegion_create $block counter_bank]
$bank_region setRegionType INCLUSIVE
foreach box [fabric_bank_boxes] {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $bank_region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
set bank_group [odb::dbGroup_create $bank_region counter_bank_cells]
foreach inst [concat [dict values $bank] [dict values $cone]] {
    $bank_group addInst $inst
}
puts "place: $seeds bank registers and gates and [dict size $cone] cells of their logic fenced into the strip"

# The bank fills the strip at half its area under the wires of link 6-7 and
# of local port 6, and detailed routing ran out of tracks over it (308
# violations at x = 317 to 324 um). A free site on each side of every bank
# cell spreads it over more of the strip.
set_placement_padding -instances [concat [dict values $bank] [dict values $cone]] -left 1 -right 1

# ----------------------------------------------------------------------------
# Spots
# ----------------------------------------------------------------------------

foreach {router entry} $fabric_sites {
    lassign $entry - column row - x y
    set column_x($column) $x
    set row_y($row) $y
}
lassign $fabric_die - - die_x1 die_y1
lassign $fabric_notch notch_x0 notch_y0
lassign $fabric_margins - margin_east
set width      $fabric_tile_width
set height     $fabric_tile_height
set half       [expr {$fabric_fence_length / 2.0}]
set strip_west [expr {$column_x(1) + $width}]
set east_edge  [expr {$die_x1 - $margin_east}]
set row_0_top  [expr {$row_y(0) + $height}]
set row_1_top  [expr {$row_y(1) + $height}]
set row_2_top  [expr {$row_y(2) + $height}]

# Boxes in um. Corner spots are crossings of two corridors, so that the
# wires on both sides of a corner buffer run straight along one corridor.
# Link 6-7 crosses the strip's horizontal leg above its lowest 12 um, which
# local 6 takes from the pins of router 6 to its unit; where both met under
# the M7 straps, 44 routing violations were left.
set spot_boxes [dict create \
    east_at_strip           [list $east_edge [expr {$row_1_top + 12.0}] $die_x1 $notch_y0] \
    strip_corner            [list $strip_west [expr {$row_1_top + 12.0}] $notch_x0 [expr {$row_1_top + 22.0}]] \
    strip_north             [list $strip_west $row_2_top $notch_x0 $die_y1] \
    north_over_router_7     [list $column_x(0) $row_2_top [expr {$column_x(0) + $width / 2.0}] $die_y1] \
    below_router_7          [list $column_x(0) $row_1_top [expr {$column_x(0) + $width / 2.0}] $row_y(2)] \
    below_router_3          [list $column_x(1) $row_1_top [expr {$column_x(1) + $width / 2.0}] $row_y(2)] \
    north_at_column_1       [list [expr {$column_x(1) - $half}] $row_2_top [expr {$column_x(1) + $half}] $die_y1] \
    east_at_rows_0_1        [list $east_edge $row_0_top $die_x1 $row_y(1)] \
    west_at_rows_0_1        [list 0.0 $row_0_top $column_x(0) $row_y(1)] \
    rows_0_1_below_strip    [list $strip_west $row_0_top $notch_x0 $row_y(1)] \
    rows_0_1_below_router_3 [list $column_x(1) $row_0_top [expr {$column_x(1) + $width / 2.0}] $row_y(1)] \
    strip_east              [list [expr {$east_edge - 30.0}] $row_1_top $east_edge $notch_y0] \
    west_at_rows_1_2        [list 0.0 [expr {$row_1_top - 15.0}] $column_x(0) [expr {$row_y(2) + 15.0}]] \
    north_over_column_1     [list [expr {$column_x(1) + 0.75 * $width - $half}] $row_2_top \
                                  [expr {$column_x(1) + 0.75 * $width + $half}] $die_y1]]

proc spot_centre {spot} {
    lassign [dict get $::spot_boxes $spot] x0 y0 x1 y1
    list [expr {round(($x0 + $x1) / 2.0 * $::dbu)}] [expr {round(($y0 + $y1) / 2.0 * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Corner buffers of the stretched links
# ----------------------------------------------------------------------------

set spot_members [dict create]
set corner_master [[ord::get_db] findMaster $fabric_corner_buffer]
set buffer_count 0

# Inserts one buffer per corner between a tile pin and the rest of its
# net. Corners run from the tile outwards, so an output pin drives the
# first corner's buffer and an input pin is driven by it. The buffers are
# kept from repair, which would otherwise remove them and buffer the net
# again on a straight line.
proc insert_corner_buffers {iterm corners} {
    global block corner_master buffer_count spot_members
    set net [$iterm getNet]
    if {$net eq "NULL" || ![llength $corners]} {
        return
    }
    set base [string map {/ _ [ _ ] _} [[$iterm getInst] getName]_[[$iterm getMTerm] getName]]
    set outward [$iterm isOutputSignal]
    $iterm disconnect
    set previous [odb::dbNet_create $block ${base}_corner0]
    $iterm connect $previous
    set index 0
    foreach spot $corners {
        incr index
        set buffer [odb::dbInst_create $block $corner_master corner_${spot}_${base}]
        lassign [spot_centre $spot] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict lappend spot_members $spot $buffer
        set next [expr {$index == [llength $corners] ? $net : [odb::dbNet_create $block ${base}_corner$index]}]
        if {$outward} {
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $next
        } else {
            [$buffer findITerm Y] connect $previous
            [$buffer findITerm A] connect $next
        }
        $buffer setDoNotTouch 1
        set previous $next
        incr buffer_count
    }
}

foreach {link route} $fabric_link_routes {
    lassign $link router port
    lassign $route station near_corners far_corners
    set role [lindex [dict get $fabric_sites $router] 7+$port]
    set x [expr {$router % 4}]
    set x [expr {$role eq "X+" ? ($x + 1) % 4 : ($x + 3) % 4}]
    set partner [expr {4 * ($router / 4) + $x}]
    set back [dict get {X+ X- X- X+} $role]
    set partner_port [lsearch -exact [lrange [dict get $fabric_sites $partner] 7 10] $back]

    set near [$block findInst [lindex [dict get $fabric_sites $router] 0]]
    set far  [$block findInst [lindex [dict get $fabric_sites $partner] 0]]
    foreach iterm [$near getITerms] {
        if {[string match "ring${port}_out_*" [[$iterm getMTerm] getName]]} {
            insert_corner_buffers $iterm $near_corners
        }
    }
    foreach iterm [$far getITerms] {
        if {[string match "ring${partner_port}_in_*" [[$iterm getMTerm] getName]]} {
            insert_corner_buffers $iterm $far_corners
        }
    }

    set prefix "g_link_router\[$router\].g_link_port\[$port\].g_station."
    set members {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            lappend members $inst
        }
    }
    if {![llength $members]} {
        error "place: no station cells for the link leaving router $router on port $port"
    }
    set group [dict create]
    foreach inst $members {
        dict set group [$inst getName] $inst
    }
    dict lappend spot_members $station {*}$members {*}[dict values [group_logic $group]]
    puts "place: link $router.$port to $partner.$partner_port, station at $station, corners $near_corners | $far_corners"
}
puts "place: $buffer_count corner buffers on the stretched links"

foreach {spot prefixes} $fabric_local_fences {
    set members {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                lappend members $inst
                break
            }
        }
    }
    if {![llength $members]} {
        error "place: no cells for the fence at $spot ($prefixes)"
    }
    set group [dict create]
    foreach inst $members {
        dict set group [$inst getName] $inst
    }
    dict lappend spot_members $spot {*}$members {*}[dict values [group_logic $group]]
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# Exclusive fences, because the placer otherwise fills them with repair
# buffers and the fenced cells cannot be legalized. Cells of one exclusive
# region may not enter another, so every spot is one group.
dict for {spot members} $spot_members {
    set region [odb::dbRegion_create $block fence_$spot]
    $region setRegionType EXCLUSIVE
    lassign [dict get $spot_boxes $spot] x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region fence_${spot}_cells]
    foreach inst [lsort -unique $members] {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
        }
    }
    puts [format "place: %d cells fenced at %s (%.1f %.1f %.1f %.1f)" [llength $members] $spot $x0 $y0 $x1 $y1]
}

# ----------------------------------------------------------------------------
# Strip corner
# ----------------------------------------------------------------------------

# Link 2-3 turns up and link 6-7 turns west where the channel between rows 1
# and 2 meets the strip, and the clock tree fans out from the clock pin
# through the same spot. Placement keeps cells out of that band and out of
# the last 15 um of the channel before it, where port buffers and repair
# cells took the last horizontal tracks (9 gcell edges short at global
# route). The blockage is soft, because taps stand in it.
set corner_blockage [odb::dbBlockage_create $block [expr {round(($strip_west - 15.0) * $dbu)}] \
    [expr {round($row_1_top * $dbu)}] [expr {round($notch_x0 * $dbu)}] [expr {round($row_y(2) * $dbu)}]]
$corner_blockage setSoft

# The wires that leave local 6's fence westwards cross the bank's cells
# packed against the fence edge, and detailed routing left its last shorts
# on M2 in a column 2 to 3 um west of that edge over the strip's full
# height (15 violations at x = 323.2 to 323.8 um, fabric run 08). A 3 um
# band along the edge is kept free of cells for those wires.
lassign [dict get $spot_boxes strip_east] fence_x0 fence_y0 - fence_y1
set fence_blockage [odb::dbBlockage_create $block [expr {round(($fence_x0 - 3.0) * $dbu)}] \
    [expr {round($fence_y0 * $dbu)}] [expr {round($fence_x0 * $dbu)}] [expr {round($fence_y1 * $dbu)}]]
$fence_blockage setSoft

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Timing-driven placement buffers the scan enable on straight lines across
# the tiles, which the router cannot follow. It is held until repair, which
# builds its tree from the placed loads.
set_dont_touch [get_nets $fabric_scan_enable]
global_placement -timing_driven -routability_driven -density $fabric_place_density
unset_dont_touch [get_nets $fabric_scan_enable]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_enable $fabric_scan_enable
set chain_lines {}
foreach {scan_clock chain_numbers} [list clk $fabric_clk_scan_chains pclk $fabric_pclk_scan_chains] {
    set scan_chains {}
    foreach chain $chain_numbers {
        lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    }
    set scan_report $reports/3_scan_chains_$scan_clock.rpt
    source flow/common/scan_stitch.tcl
}

# A chain must not end on the first stage of a synchronizer. Where the
# stitch leaves one there, it trades places with the flop before it.
proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc move_synchronizer_back {chain} {
    set block [ord::get_db_block]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set last [output_driver [$out_bterm getNet]]
    if {$last eq "NULL" || ![regexp {sync\.stage1} [$last getName]]} {
        return
    }
    set before [output_driver [[$last findITerm SI] getNet]]
    if {$before eq "NULL" || [regexp {sync\.stage1} [$before getName]]} {
        error "place: chain $chain ends on [$last getName] with no flop to trade places"
    }
    set into_before [[$before findITerm SI] getNet]
    [$last findITerm SI] disconnect
    [$last findITerm SI] connect $into_before
    [$before findITerm SI] disconnect
    [$before findITerm SI] connect [[$last findITerm QN] getNet]
    $out_bterm disconnect
    $out_bterm connect [[$before findITerm QN] getNet]
    puts "place: chain $chain now ends on [$before getName] instead of [$last getName]"
}

foreach chain [concat $fabric_clk_scan_chains $fabric_pclk_scan_chains] {
    move_synchronizer_back $chain
    set last [output_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {[regexp {sync\.stage1} [$last getName]]} {
        error "place: chain $chain ends on [$last getName]"
    }
}

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------

set cells_before_ports [dict create]
foreach inst [$block getInsts] {
    dict set cells_before_ports [$inst getName] 1
}
buffer_ports -inputs -outputs
estimate_parasitics -placement

# scan_en sits under case analysis in the functional constraints, and would
# keep all its loads without -case_ports
repair_design -case_ports

# The half links of up to 300 um are buffered for slew alone by then, with
# the weakest buffers, so setup is repaired here already
repair_timing -setup -setup_margin $fabric_setup_margin_ps

# ----------------------------------------------------------------------------
# Buffers in the strip
# ----------------------------------------------------------------------------

# Port and repair buffers that stand in the bank's region, and in no fence,
# join the bank's group. Outside every group, legalization moved them out of
# the strip into the nearest free rows, the last 15 um of the channel between
# rows 1 and 2, whose soft blockage binds global placement only. 479 cells
# stood there, all 57 buffers of the APB pins among them, and global routing
# left 7 edges of that channel's mouth over their tracks (fabric run 27).
proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

set bank_boxes  [fabric_bank_boxes]
set fence_boxes [dict values $spot_boxes]
set strip_buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $cells_before_ports [$inst getName]] || [$inst getGroup] ne "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[inside_any $x $y $bank_boxes] && ![inside_any $x $y $fence_boxes]} {
        $bank_group addInst $inst
        incr strip_buffers
    }
}
puts "place: $strip_buffers port and repair buffers in the strip joined the bank's group"

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_checks -unconstrained -path_delay max -group_path_count 5 -digits 1 > $reports/3_place_unconstrained.rpt

set setup_wns [expr {min(0.0, [worst_slack -max])}]
set setup_tns [total_negative_slack -max]
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
set area_lines [fabric_area_lines]
report_design_area

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db      $results/3_place.odb
write_def     $results/3_place.def
write_verilog $results/3_place.v

# ----------------------------------------------------------------------------
# Trial global route
# ----------------------------------------------------------------------------

# Congestion is judged on a global route of the placed design, which is not
# saved. Without -allow_congestion the router stops on overflow, so a route
# that returns has none. Otherwise the route is repeated with a congestion
# report, and the overflow is summed from it, one entry for each gcell edge
# short of tracks; a report that is missing or cannot be read fails the stage.
set overflow_tracks 0
set overflow_edges 0
file delete -force $reports/3_place_congestion.rpt
if {[catch {global_route} message]} {
    puts "place: trial global route overflows: $message"
    global_route -congestion_report_file $reports/3_place_congestion.rpt -allow_congestion
    if {![file exists $reports/3_place_congestion.rpt]} {
        error "place: the trial global route wrote no congestion report"
    }
    set handle [open $reports/3_place_congestion.rpt]
    set text [read $handle]
    close $handle
    foreach {- count} [regexp -all -inline {congestion:(\d+)} $text] {
        incr overflow_tracks $count
        incr overflow_edges
    }
    set entries [regexp -all -line {^violation type:} $text]
    if {$overflow_edges == 0 || $overflow_edges != $entries} {
        error "place: $entries congestion entries, $overflow_edges with a figure"
    }
}

set summary [open $reports/3_place_summary.rpt w]
puts $summary [format "%-16s %.1f" setup_wns_ps $setup_wns]
puts $summary [format "%-16s %.1f" setup_tns_ps $setup_tns]
puts $summary [format "%-16s %.1f" setup_worst_ps $setup_worst]
puts $summary [format "%-16s %.1f" hold_worst_ps $hold_worst]
puts $summary [format "%-16s %d" overflow_tracks $overflow_tracks]
puts $summary [format "%-16s %d" overflow_edges $overflow_edges]
puts $summary [join $area_lines \n]
close $summary
