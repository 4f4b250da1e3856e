# ============================================================================
# eco.tcl : fabric repair on the routed database
# ============================================================================

source flow/fabric/views.tcl
source flow/common/timing_summary.tcl
source flow/fabric/settings.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $kit_rc_script
set_dont_use $kit_dont_use
set_routing_layers -signal $fabric_signal_layers -clock $fabric_clock_layers
set_thread_count $::env(NUM_CORES)

foreach corner {SS FF} {
    read_spef -corner $corner $results/5_route.spef
}
timing_summary 5_eco_before $reports

set block [ord::get_db_block]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cells before the repair
# ----------------------------------------------------------------------------

proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# ----------------------------------------------------------------------------
# Electrical misses
# ----------------------------------------------------------------------------

# Drivers of the pins that break a slew or load limit get a stronger cell of
# the same kind and flavour. Electrical repair is not run here, because on
# routed wires it also buffers every net over a tile for sharper edges
# (5,954 buffers on the first try, which broke setup by 164 ps).
report_check_types -max_slew -max_capacitance -violators > $reports/5_eco_electrical_before.rpt

proc stronger_master {name} {
    if {[regexp {^BUFx[0-9a-z]+_ASAP7_75t_(\w+)$} $name -> flavour]} {
        return BUFx16f_ASAP7_75t_$flavour
    }
    if {[regexp {^INVx[0-9a-z]+_ASAP7_75t_(\w+)$} $name -> flavour]} {
        return INVx13_ASAP7_75t_$flavour
    }
    if {[regexp {^SDFHx([1-3])_ASAP7_75t_(\w+)$} $name -> size flavour]} {
        return SDFHx[expr {$size + 1}]_ASAP7_75t_$flavour
    }
    return ""
}

set report [open $reports/5_eco_electrical_before.rpt]
set drivers [dict create]
foreach line [split [read $report] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver ne ""} {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
}
close $report

set resized 0
foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [stronger_master [[$inst getMaster] getName]]
    if {$master eq "" || $master eq [[$inst getMaster] getName]} {
        puts "eco: no stronger cell for $name ([[$inst getMaster] getName])"
        continue
    }
    replace_cell [get_cells $name] $master
    incr resized
}
puts "eco: [dict size $drivers] drivers of electrical misses, $resized given a stronger cell"

# A net that still misses after that is split: its loads are halved along
# the longer side of their box until no group holds more than the group
# size, and each group gets its own buffer at its centre. The scan enable
# leaves of the counter bank reach 65 flops over the strip and are too long
# for any driver.
set group_size   16
set group_buffer BUFx6f_ASAP7_75t_R

proc pin_point {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_groups {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [split_groups [lrange $sorted $half end] $limit]
}

report_check_types -max_slew -max_capacitance -violators > $reports/5_eco_electrical_resized.rpt
set report [open $reports/5_eco_electrical_resized.rpt]
set missed_nets [dict create]
foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        set pin [get_pins -quiet $pin_name]
        if {$pin ne ""} {
            dict set missed_nets [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
}
close $report

set dbu [$block getDbUnitsPerMicron]
set split_buffers 0
foreach net_name [dict keys $missed_nets] {
    set loads [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==input"]
    if {[llength $loads] <= $group_size} {
        puts "eco: $net_name misses with [llength $loads] loads and is left"
        continue
    }
    set points [lmap pin $loads {concat [list $pin] [pin_point $pin]}]
    foreach group [split_groups $points $group_size] {
        set x [expr {double([tcl::mathfunc::round [expr ([join [lmap point $group {lindex $point 1}] +]) / [llength $group]]]) / $dbu}]
        set y [expr {double([tcl::mathfunc::round [expr ([join [lmap point $group {lindex $point 2}] +]) / [llength $group]]]) / $dbu}]
        insert_buffer -buffer_cell $group_buffer -load_pins [lmap point $group {lindex $point 0}] \
            -location [list $x $y] -buffer_name eco_split -net_name eco_split
        incr split_buffers
    }
}
puts "eco: [dict size $missed_nets] nets still missing, $split_buffers group buffers inserted"

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

# Setup is mended by sizing alone, so that no net gains a buffer and the
# wires of the rest stay as routed. Hold buffers go in only where hold fails.
repair_timing -setup -setup_margin $fabric_eco_setup_margin_ps -sequence size
if {min([worst_slack -min -corner SS], [worst_slack -min -corner FF]) < 0} {
    repair_timing -hold -hold_margin 0
}

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------

# Every other cell is locked, so that only the changed cells move
set status [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        dict set status $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------

set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: $changed cells added, resized or moved; wires of $destroyed of [dict size $touched] nets destroyed"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

# The router reaches the tile pins through the abstract with pin slots, as
# in the routing stage
read_lef $::env(TILE_ROUTE_LEF)
set tile_master  [[ord::get_db] findMaster cnoc_tile]
set route_master [[ord::get_db] findMaster cnoc_tile_route]
set tiles {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} {
        lappend tiles $inst
        $inst swapMaster $route_master
    }
}

detailed_route \
    -output_drc $reports/5_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $fabric_signal_layers -] 0] \
    -top_routing_layer $fabric_top_layer \
    -verbose 1

foreach inst $tiles {
    $inst swapMaster $tile_master
}

write_db  $results/5_eco.odb
write_def $results/5_eco.def

# ----------------------------------------------------------------------------
# Repaired timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $kit_dir/$fabric_rc_rules
write_spef $results/5_eco.spef
foreach corner {SS FF} {
    read_spef -corner $corner $results/5_eco.spef
}
timing_summary 5_eco $reports
