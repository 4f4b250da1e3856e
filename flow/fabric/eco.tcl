# ============================================================================
# eco.tcl : fabric repair on the routed database
# ============================================================================

source flow/fabric/views.tcl
source flow/common/timing_summary.tcl
source flow/fabric/settings.tcl
source flow/fabric/detailed_route.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set from    $::env(ECO_FROM)
set to      $::env(ECO_TO)

read_db $results/$from.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $kit_rc_script
set_dont_use $kit_dont_use
set_routing_layers -signal $fabric_signal_layers -clock $fabric_clock_layers
set_thread_count $::env(NUM_CORES)

foreach corner {SS FF} {
    read_spef -corner $corner $results/$from.spef
}
timing_summary ${to}_before $reports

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

# Electrical repair is not run here, because on routed wires it also
# buffers every net over a tile for sharper edges (5,954 buffers on the
# first try, which broke setup by 164 ps). Pins within 15% of their slew
# limit count as misses here, because the wires that the router lays again
# round a changed cell come out longer. Sign-off also takes slews on the
# nets that a mode holds constant (the test_mode inverter drove 34 fF at
# 0.52 ns), which timing here leaves without a transition, so the case
# analysis is lifted for the list.
set case_ports [get_ports {scan_en test_mode}]
unset_case_analysis $case_ports
set_max_transition 272.0 [current_design]

# Nets of the pins that break a slew or load limit, with their drivers
proc missed_nets {report_file} {
    report_check_types -max_slew -max_capacitance -violators > $report_file
    set handle [open $report_file]
    set nets [dict create]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin ne ""} {
            dict set nets [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    close $handle
    return [dict keys $nets]
}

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

# A net with many loads is split: its loads are halved along the longer
# side of their box until no group holds more than the group size, and each
# group gets its own buffer at its centre. On the scan enable leaves of the
# counter bank, 65 flops over the strip, a stronger driver left the far
# pins at 340 ps after the wires were laid again (fabric run 08), because
# there the slew comes from the wire.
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

proc split_net {net_name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set loads [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==input"]
    set points [lmap pin $loads {concat [list $pin] [pin_point $pin]}]
    set count 0
    foreach group [split_groups $points $::group_size] {
        set x [expr {double([tcl::mathfunc::round [expr ([join [lmap point $group {lindex $point 1}] +]) / [llength $group]]]) / $dbu}]
        set y [expr {double([tcl::mathfunc::round [expr ([join [lmap point $group {lindex $point 2}] +]) / [llength $group]]]) / $dbu}]
        insert_buffer -buffer_cell $::group_buffer -load_pins [lmap point $group {lindex $point 0}] \
            -location [list $x $y] -buffer_name eco_split -net_name eco_split
        incr count
    }
    return $count
}

proc load_count {net_name} {
    llength [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==input"]
}

# Nets with more loads than a group are split at once, a port net that
# misses gets a buffer after the port, and every other miss gets a
# stronger driver of the same kind and flavour
set split_buffers 0
set drivers [dict create]
set port_nets [dict create]
foreach net_name [missed_nets $reports/${to}_electrical_before.rpt] {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[load_count $net_name] > $group_size && $driver ne ""} {
        incr split_buffers [split_net $net_name]
    } elseif {$driver ne ""} {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    } elseif {[get_ports -quiet -of_objects $net] ne ""} {
        dict set port_nets $net_name 1
    }
}

foreach net_name [dict keys $port_nets] {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets $net_name] -buffer_name eco_port -net_name eco_port
}

set resized 0
foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [stronger_master [[$inst getMaster] getName]]
    if {$master eq "" || $master eq [[$inst getMaster] getName]} {
        puts "eco: no stronger cell for $name ([[$inst getMaster] getName])"
        continue
    }
    # Corner buffers stay as placed: stronger ones did not fit their packed
    # corners, and left 38 routing violations there
    if {[$inst isDoNotTouch]} {
        puts "eco: $name is kept from repair"
        continue
    }
    replace_cell [get_cells $name] $master
    incr resized
}
puts "eco: [dict size $drivers] drivers of electrical misses, $resized given a stronger cell"

# A net that still misses after that is split as well
foreach net_name [missed_nets $reports/${to}_electrical_resized.rpt] {
    if {[load_count $net_name] <= $group_size} {
        puts "eco: $net_name misses with [load_count $net_name] loads and is left"
        continue
    }
    incr split_buffers [split_net $net_name]
}
puts "eco: $split_buffers group buffers inserted"

# An input that reaches logic with no buffer gets one after its port. Port
# buffering in placement passed over presetn, which drives only the clear
# pins of its synchronizer (fabric run 08).
foreach port [all_inputs] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
        continue
    }
    set bare 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {![regexp {^BUFx} [get_property [get_cells -of_objects $pin] ref_name]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net -buffer_name eco_input -net_name eco_input
        puts "eco: [get_full_name $port] gets a buffer after the port"
    }
}
set_max_transition 320.0 [current_design]
set_case_analysis 0 $case_ports

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

# Setup is mended by sizing alone, so that no net gains a buffer and the
# wires of the rest stay as routed. Hold buffers go in only where hold fails.
repair_timing -setup -setup_margin $fabric_eco_setup_margin_ps -sequence size
if {min([worst_slack -min -corner SS], [worst_slack -min -corner FF]) < 0} {
    repair_timing -hold -hold_margin 0
}

# Sign-off measures hold at the input ports against a reference register
# that it chooses from a slightly different set, 15.6 ps earlier at FF, and
# read local 6's inputs 22.7 ps worse than here (-4.0 against +18.7 ps).
# Every register fed from an input port with less than the port margin at
# FF gets buffers in front of it, one a round, where setup leaves room.
set port_hold_margin  30.0
set port_setup_margin 40.0
set port_hold_rounds  4
set port_hold_buffers 0
set port_kept [dict create]
for {set round 0} {$round < $port_hold_rounds} {incr round} {
    set inserted 0
    foreach path [find_timing_paths -path_delay min -corner FF -from [all_inputs] -sort_by_slack \
                      -group_path_count 5000 -endpoint_path_count 1 -slack_max $port_hold_margin] {
        set endpoint [get_property $path endpoint]
        set name [get_full_name $endpoint]
        if {[get_ports -quiet $name] ne "" || [dict exists $port_kept $name]} {
            continue
        }
        set setup_path [lindex [find_timing_paths -path_delay max -corner SS -to $endpoint] 0]
        if {$setup_path ne "" && [get_property $setup_path slack] < $port_setup_margin} {
            puts "eco: $name keeps its hold, setup [get_property $setup_path slack] ps"
            dict set port_kept $name 1
            continue
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $endpoint -buffer_name eco_hold -net_name eco_hold
        incr inserted
    }
    incr port_hold_buffers $inserted
    if {!$inserted} {
        break
    }
}
puts "eco: $port_hold_buffers hold buffers in front of registers fed from input ports"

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

route_fabric $reports/${to}_drc.rpt eco

write_db  $results/$to.odb
write_def $results/$to.def

# ----------------------------------------------------------------------------
# Repaired timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $kit_dir/$fabric_rc_rules
write_spef $results/$to.spef
foreach corner {SS FF} {
    read_spef -corner $corner $results/$to.spef
}
timing_summary $to $reports
