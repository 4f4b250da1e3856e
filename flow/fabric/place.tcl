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
set bank_patterns {
    {^u_flit_counters\.(g_counter|snapshot|u_snapshot_gate)}
    {^u_counter_ctrl\.}
    {^u_apb_regs\.}
    {^u_apb_reset_sync\.}
}
set bank [dict create]
foreach inst [$block getInsts] {
    foreach pattern $bank_patterns {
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

set cone [dict create]
set pending [dict values $bank]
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
        if {[dict exists $bank $name] || [dict exists $cone $name]} {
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
                if {$load_name ne $name && ![dict exists $bank $load_name] && ![dict exists $cone $load_name]} {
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

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $fabric_place_density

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

buffer_ports -inputs -outputs
estimate_parasitics -placement

# scan_en sits under case analysis in the functional constraints, and would
# keep all its loads without -case_ports
repair_design -case_ports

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

set summary [open $reports/3_place_summary.rpt w]
puts $summary [format "%-16s %.1f" setup_wns_ps [expr {min(0.0, [worst_slack -max])}]]
puts $summary [format "%-16s %.1f" setup_tns_ps [total_negative_slack -max]]
puts $summary [format "%-16s %.1f" setup_worst_ps [worst_slack -max]]
puts $summary [format "%-16s %.1f" hold_worst_ps [worst_slack -min]]
puts $summary [join [fabric_area_lines] \n]
close $summary
report_design_area

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db      $results/3_place.odb
write_def     $results/3_place.def
write_verilog $results/3_place.v
