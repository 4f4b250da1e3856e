# ============================================================================
# final.tcl : fabric fill, final checks and extraction
# ============================================================================

source flow/fabric/views.tcl
source flow/fabric/settings.tcl
source flow/fabric/detailed_route.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $kit_rc_script
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fabric_fill_cells
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose -report_file_name $reports/6_final_placement.rpt
check_antennas -report_file $reports/6_final_antennas.rpt

# An unreadable report counts as a failure, never as zero
drt::check_drc -output_file $reports/6_final_drc.rpt
set drc_markers [drc_markers $reports/6_final_drc.rpt]

set block [ord::get_db_block]
set unplaced {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
}

set checks [open $reports/6_final_checks.rpt w]
puts $checks [format "%-20s %d" router_drc_markers $drc_markers]
puts $checks [format "%-20s %d" unplaced_cells [llength $unplaced]]
puts $checks [format "%-20s %d" instances [llength [$block getInsts]]]
close $checks
if {$drc_markers || [llength $unplaced]} {
    error "final: $drc_markers router DRC markers, [llength $unplaced] unplaced cells"
}

# ----------------------------------------------------------------------------
# Save and extract
# ----------------------------------------------------------------------------

write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog $results/6_final.v

extract_parasitics -ext_model_file $kit_dir/$fabric_rc_rules
write_spef $results/6_final.spef
