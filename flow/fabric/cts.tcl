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
