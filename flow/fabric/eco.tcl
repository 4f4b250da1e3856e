# ============================================================================
# eco.tcl : fabric repair on the routed database
# ============================================================================

source flow/fabric/views.tcl
source flow/common/timing_summary.tcl
source flow/fabric/settings.tcl
source flow/fabric/detailed_route.tcl
source flow/fabric/electrical.tcl
source flow/fabric/strip.tcl
source flow/fabric/hold_zone.tcl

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

# Pins within 15% of their slew limit count as misses here, because the
# wires that the router lays again round a changed cell come out longer
electrical_repair $reports $to $fabric_electrical_limit_ps 320.0 eco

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

# ----------------------------------------------------------------------------
# Skew at port registers
# ----------------------------------------------------------------------------

# Sign-off holds the clock arrival at each port register within 5% of the
# period of the mean over the clock's registers. The routed tree brought
# local 1's registers in 34.9 ps early here and 38.6 ps at sign-off, where
# the tree stage's estimate had them 5 ps early (fabric run 27). The leaf
# buffer of every port register more than the guard early takes the
# regular-Vt cell of its size, which has the same footprint and wires and
# is about 10 ps slower.
set clock_registers {}
set arrival_sum 0.0
foreach pin [all_registers -clock [get_clocks $fabric_port_clock] -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set arrival_sum [expr {$arrival_sum + $arrival}]
    lappend clock_registers [list $inst $arrival]
}
set mean_arrival [expr {$arrival_sum / [llength $clock_registers]}]
set slowed [dict create]
foreach entry $clock_registers {
    lassign $entry inst arrival
    if {![regexp $fabric_port_register_pattern [$inst getName]] ||
        $arrival >= $mean_arrival - $fabric_port_skew_guard_ps} {
        continue
    }
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        set leaf [$iterm getInst]
        set master [[$leaf getMaster] getName]
        if {[$iterm isOutputSignal] && [regexp {^BUF.*_L$} $master] && ![dict exists $slowed [$leaf getName]]} {
            replace_cell [get_cells [$leaf getName]] [regsub {_L$} $master {_R}]
            dict set slowed [$leaf getName] [format "%s, %.1f ps early" $master [expr {$mean_arrival - $arrival}]]
        }
    }
}
puts [format "eco: mean clock arrival %.1f ps, %d leaf buffers of early port registers slowed" \
    $mean_arrival [dict size $slowed]]
dict for {name line} $slowed {
    puts "eco:   $name ($line)"
}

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
        set buffer [$block findInst [get_full_name \
            [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $endpoint -buffer_name eco_hold -net_name eco_hold]]]
        # Beside the hold buffer that drives it and in its fence or none, so
        # that a chain set down in a zone (hold_zone.tcl) grows there rather
        # than in its register's fence
        foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp $fabric_hold_buffer_pattern [$driver getName]]} {
                if {[$buffer getGroup] ne "NULL"} {
                    [$buffer getGroup] removeInst $buffer
                }
                if {[$driver getGroup] ne "NULL"} {
                    [$driver getGroup] addInst $buffer
                }
                $buffer setLocation {*}[$driver getLocation]
            }
        }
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
strip_hold_bank $to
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

set router_violations [route_fabric $reports/${to}_drc.rpt eco]

write_db  $results/$to.odb
write_def $results/$to.def

# ----------------------------------------------------------------------------
# Repaired timing
# ----------------------------------------------------------------------------

# Extraction refuses a layout with shorts. A pass whose routing left them
# hands them to the next pass, whose detailed route goes on from these
# wires, and times this one with the parasitics of the pass before: in
# fabric run 19 the first pass left 8 shorts after 97 minutes, and the
# refusal ended the flow. The pass is then not closed.
if {[catch {extract_parasitics -ext_model_file $kit_dir/$fabric_rc_rules} message]} {
    if {$router_violations == 0} {
        error $message
    }
    puts "eco: extraction refused the pass with $router_violations router violations ($message);\
          it is timed with the parasitics of $from, and the next pass takes the violations over"
    file copy -force $results/$from.spef $results/$to.spef
} else {
    write_spef $results/$to.spef
}
foreach corner {SS FF} {
    read_spef -corner $corner $results/$to.spef
}
timing_summary $to $reports

# ----------------------------------------------------------------------------
# Closing check of the pass
# ----------------------------------------------------------------------------

# Wires that a pass lays again round its cells can come out far longer: the
# last of two passes took a link of two buffers from 45 to 196 um, which
# sign-off then read at 424 ps against the 320 ps limit (fabric run 18's
# first trial). A pass is closed when the router leaves no violation, setup
# and hold meet at both corners, and no pin, with the case analysis lifted,
# is over the closing slew; make runs passes until one is closed. The
# closing slew sits below the limit by the difference seen between the
# flow's extraction and sign-off's (408 against 424 ps on that pin).
set case_ports [get_ports {scan_en test_mode}]
unset_case_analysis $case_ports
set_max_transition $fabric_eco_closing_slew_ps [current_design]
report_check_types -max_slew -max_capacitance -violators > $reports/${to}_electrical_closing.rpt
set handle [open $reports/${to}_electrical_closing.rpt]
set electrical_misses [regexp -all -line {\(VIOLATED\)\s*$} [read $handle]]
close $handle
set_max_transition 320.0 [current_design]
set_case_analysis 0 $case_ports

set setup_worst [expr {min([worst_slack -max -corner SS], [worst_slack -max -corner FF])}]
set hold_worst  [expr {min([worst_slack -min -corner SS], [worst_slack -min -corner FF])}]
set closed [expr {$router_violations == 0 && $setup_worst >= 0 && $hold_worst >= 0 && $electrical_misses == 0}]
set closing [open $reports/${to}_closing.rpt w]
puts $closing [format "%-20s %d" router_violations $router_violations]
puts $closing [format "%-20s %.1f" setup_worst_ps $setup_worst]
puts $closing [format "%-20s %.1f" hold_worst_ps $hold_worst]
puts $closing [format "%-20s %d" electrical_misses $electrical_misses]
puts $closing [format "%-20s %d" closed $closed]
close $closing
