# ============================================================================
# cts.tcl : fabric clock tree and timing repair
# ============================================================================

source flow/fabric/views.tcl
source flow/common/timing_summary.tcl
source flow/fabric/settings.tcl
source flow/fabric/strip.tcl
source flow/fabric/hold_zone.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set sdc     $::env(SDC_FILE)

read_db $results/3_place.odb
read_sdc $sdc
source $kit_rc_script
set_wire_rc -clock -layer $fabric_clock_wire_layer
set_dont_use $kit_dont_use
set_routing_layers -signal $fabric_signal_layers -clock $fabric_clock_layers
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Counter bank region
# ----------------------------------------------------------------------------

# The bank's region is dropped once the bank is placed. The tree builder
# keeps its buffers out of every region, so with it the leaf buffers of the
# 3,088 bank registers stood outside the strip, up to 80 um from their
# sinks, and crowded the strip corner.
set block [ord::get_db_block]
set bank_region [$block findRegion counter_bank]
if {$bank_region eq "NULL"} {
    error "cts: no counter_bank region in the placed design"
}
foreach group [$bank_region getGroups] {
    odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $bank_region

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set_max_transition -clock_path $fabric_clock_slew_ps [get_clocks clk]
clock_tree_synthesis \
    -root_buf $fabric_clock_root_buffer \
    -buf_list $fabric_clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $fabric_clock_cluster_size \
    -sink_clustering_max_diameter $fabric_clock_cluster_span \
    -apply_ndr none

# ----------------------------------------------------------------------------
# Branches across a tile
# ----------------------------------------------------------------------------

# The tree builder may put one buffer to loads on opposite sides of a tile,
# with the buffer beside the tile where their midpoint falls on it. The
# router then lays that net round or over the tile, and the wire, not the
# buffer, sets the slew at its far loads. Each such net gets a driver on
# each side (settings: fabric_clock_split_*).
set tile_boxes {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend tile_boxes [list [$inst getName] \
            [expr {[$box xMin] / double($dbu) - $fabric_tile_halo}] \
            [expr {[$box yMin] / double($dbu) - $fabric_tile_halo}] \
            [expr {[$box xMax] / double($dbu) + $fabric_tile_halo}] \
            [expr {[$box yMax] / double($dbu) + $fabric_tile_halo}]]
    }
}
if {[llength $tile_boxes] != 8} {
    error "cts: found [llength $tile_boxes] tiles, expected 8"
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# A point moved out of every tile to the nearest spot beside it; returns the
# point and the distance moved
proc beside_tiles {point} {
    global tile_boxes fabric_clock_split_gap_um
    lassign $point x y
    foreach box $tile_boxes {
        lassign $box name x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set gap $fabric_clock_split_gap_um
            set moves [list \
                [list [expr {$x - $x0 + $gap}] [expr {$x0 - $gap}] $y] \
                [list [expr {$x1 - $x + $gap}] [expr {$x1 + $gap}] $y] \
                [list [expr {$y - $y0 + $gap}] $x [expr {$y0 - $gap}]] \
                [list [expr {$y1 - $y + $gap}] $x [expr {$y1 + $gap}]]]
            set best [lindex [lsort -real -index 0 $moves] 0]
            return [list [lrange $best 1 2] [lindex $best 0]]
        }
    }
    return [list $point 0.0]
}

proc place_centre {inst point} {
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    set master [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

set split_nets {}
set split_kept {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads {}
    set drives_tile 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            if {[[$inst getMaster] isBlock]} {
                set drives_tile 1
            }
            lappend loads [list {*}[inst_centre $inst] $iterm]
        }
    }
    if {$driver eq "" || $drives_tile || [llength $loads] < 2} {
        continue
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {$master ni [concat $fabric_clock_buffers [list $fabric_clock_root_buffer]]} {
        continue
    }
    # Sides of each tile on which the loads stand, within the tile's span
    set crossing ""
    foreach box $tile_boxes {
        lassign $box name x0 y0 x1 y1
        set sides {}
        foreach load $loads {
            lassign $load x y
            if {$x >= $x0 && $x <= $x1} {
                if {$y < $y0} { dict set sides S 1 }
                if {$y > $y1} { dict set sides N 1 }
            }
            if {$y >= $y0 && $y <= $y1} {
                if {$x < $x0} { dict set sides W 1 }
                if {$x > $x1} { dict set sides E 1 }
            }
        }
        if {[dict exists $sides S] && [dict exists $sides N]} {
            set crossing [list $name y [expr {($y0 + $y1) / 2.0}]]
            break
        }
        if {[dict exists $sides W] && [dict exists $sides E]} {
            set crossing [list $name x [expr {($x0 + $x1) / 2.0}]]
            break
        }
    }
    if {$crossing eq ""} {
        continue
    }
    # Two groups, split at the tile's middle line
    lassign $crossing tile axis middle
    set index [expr {$axis eq "x" ? 0 : 1}]
    set low {}
    set high {}
    foreach load $loads {
        if {[lindex $load $index] < $middle} {
            lappend low $load
        } else {
            lappend high $load
        }
    }
    set here [inst_centre $driver_inst]
    set low_centre  [centroid $low]
    set high_centre [centroid $high]
    set low_distance  [expr {abs([lindex $here 0] - [lindex $low_centre 0]) + abs([lindex $here 1] - [lindex $low_centre 1])}]
    set high_distance [expr {abs([lindex $here 0] - [lindex $high_centre 0]) + abs([lindex $here 1] - [lindex $high_centre 1])}]
    if {$low_distance <= $high_distance} {
        set kept $low
        set moved $high
    } else {
        set kept $high
        set moved $low
    }
    set kept_mid  [list [expr {([lindex $here 0] + [lindex [centroid $kept] 0]) / 2.0}] [expr {([lindex $here 1] + [lindex [centroid $kept] 1]) / 2.0}]]
    set moved_mid [list [expr {([lindex $here 0] + [lindex [centroid $moved] 0]) / 2.0}] [expr {([lindex $here 1] + [lindex [centroid $moved] 1]) / 2.0}]]
    lassign [beside_tiles $kept_mid]  kept_at  kept_shift
    lassign [beside_tiles $moved_mid] moved_at moved_shift
    set line [format "%s (%s, %d loads, across %s) at (%.1f, %.1f)" [$net getName] $master [llength $loads] $tile {*}$here]
    if {max($kept_shift, $moved_shift) > $fabric_clock_split_reach_um} {
        lappend split_kept [format "%s: halfway to the loads lies %.1f um inside the tile" $line [expr {max($kept_shift, $moved_shift) - $fabric_clock_split_gap_um}]]
        continue
    }
    set pins {}
    foreach load $moved {
        set iterm [lindex $load 2]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set copy [insert_buffer -buffer_cell [get_lib_cells $master] -load_pins $pins -location $moved_at \
                  -buffer_name clksplit -net_name clknet_split]
    set copy_inst [$block findInst [get_full_name $copy]]
    set copy_input [$copy_inst findITerm A]
    set feed [[$driver_inst findITerm A] getNet]
    disconnect_pin [[$copy_input getNet] getName] [get_pins "[$copy_inst getName]/A"]
    connect_pin [$feed getName] [get_pins "[$copy_inst getName]/A"]
    [[$copy_inst findITerm Y] getNet] setSigType CLOCK
    place_centre $copy_inst $moved_at
    place_centre $driver_inst $kept_at
    lappend split_nets [format "%s: %d loads stay with it at (%.1f, %.1f), %d go to %s at (%.1f, %.1f)" \
        $line [llength $kept] {*}$kept_at [llength $moved] [$copy_inst getName] {*}$moved_at]
}
puts "cts: [llength $split_nets] tree nets across a tile given a driver on each side"
foreach line $split_nets {
    puts "cts:   $line"
}
puts "cts: [llength $split_kept] tree nets across a tile left whole"
foreach line $split_kept {
    puts "cts:   $line"
}

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------

# Read again with the tree built, so that port delays count from the mean
# clock arrival at the registers
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_max_transition -clock_path $fabric_clock_slew_ps [get_clocks clk]

# ----------------------------------------------------------------------------
# Clock gates sized for their gated nets
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Input pins on a gate's output net, the gate's own pins aside
proc gate_load_pins {inst} {
    set pins {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $pins
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

set resized {}
set short {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICG[^_]*)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
        continue
    }
    set loads  [gate_load_pins $inst]
    set before [worst_slew $loads]
    if {$before <= $fabric_clock_gate_slew_ps} {
        continue
    }
    set best [list $master $before]
    set index [lsearch -exact $fabric_clock_gate_masters $size]
    if {$index >= 0} {
        foreach candidate [lrange $fabric_clock_gate_masters [expr {$index + 1}] end] {
            replace_cell [get_cells [$inst getName]] ${candidate}_ASAP7_75t_$flavour
            set slew [worst_slew $loads]
            if {$slew < [lindex $best 1]} {
                set best [list ${candidate}_ASAP7_75t_$flavour $slew]
            }
            if {$slew <= $fabric_clock_gate_slew_ps} {
                break
            }
        }
        replace_cell [get_cells [$inst getName]] [lindex $best 0]
    }
    set line [format "%s %s to %s (%.1f to %.1f ps)" [$inst getName] $master [lindex $best 0] $before [lindex $best 1]]
    if {[lindex $best 1] <= $fabric_clock_gate_slew_ps} {
        lappend resized $line
    } else {
        lappend short $line
    }
}
puts "cts: [llength $resized] clock gates resized for their gated nets"
foreach line $resized {
    puts "cts:   $line"
}
puts "cts: [llength $short] clock gates over the aim with the strongest single-width gate"
foreach line $short {
    puts "cts:   $line"
}

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -case_ports -slew_margin $fabric_slew_margin_pct -cap_margin $fabric_cap_margin_pct
repair_timing -setup -setup_margin $fabric_setup_margin_ps
repair_timing -hold -hold_margin $fabric_hold_margin_ps

# Registers fed from an input port get their hold buffers here, up to the
# port margin at FF, so that they are placed and routed with the rest. Added
# on the routed database, 504 of them crowded local 6's unit beside router
# 6's corner, where the router then left 39 shorts (fabric run 16). Sign-off
# chooses its reference register from a slightly different set and read
# local 6's inputs 22.7 ps worse than the flow (fabric run 12).
set port_hold_buffers 0
set port_kept [dict create]
for {set round 0} {$round < $fabric_port_hold_rounds} {incr round} {
    set inserted 0
    foreach path [find_timing_paths -path_delay min -corner FF -from [all_inputs] -sort_by_slack \
                      -group_path_count 5000 -endpoint_path_count 1 -slack_max $fabric_port_hold_margin_ps] {
        set endpoint [get_property $path endpoint]
        set name [get_full_name $endpoint]
        if {[get_ports -quiet $name] ne "" || [dict exists $port_kept $name]} {
            continue
        }
        set setup_path [lindex [find_timing_paths -path_delay max -corner SS -to $endpoint] 0]
        if {$setup_path ne "" && [get_property $setup_path slack] < $fabric_port_setup_guard_ps} {
            dict set port_kept $name 1
            continue
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $endpoint -buffer_name port_hold -net_name port_hold
        incr inserted
    }
    incr port_hold_buffers $inserted
    if {!$inserted} {
        break
    }
    estimate_parasitics -placement
}
puts "cts: $port_hold_buffers hold buffers in front of registers fed from input ports, [dict size $port_kept] kept for setup"
hold_zone_place cts
detailed_placement
strip_hold_bank cts
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------

estimate_parasitics -placement
timing_summary 4_cts $reports
report_clock_skew > $reports/4_cts_skew.rpt
report_design_area

write_db  $results/4_cts.odb
write_def $results/4_cts.def
