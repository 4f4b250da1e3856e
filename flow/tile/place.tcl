# ============================================================================
# place.tcl : tile placement, scan stitching and repair
# ============================================================================

source flow/common/kit_views.tcl
source flow/tile/settings.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $kit_rc_script
set_dont_use $kit_dont_use
set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $tile_place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_clock  $tile_scan_clock
set scan_enable $tile_scan_enable
set scan_chains {}
for {set chain 0} {$chain < $tile_scan_chains} {incr chain} {
    lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set scan_report $reports/3_scan_chains.rpt
source flow/common/scan_stitch.tcl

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
set summary [open $reports/3_place_summary.rpt w]
puts $summary [format "%-16s %.1f" setup_wns_ps [expr {min(0.0, [worst_slack -max])}]]
puts $summary [format "%-16s %.1f" setup_tns_ps [total_negative_slack -max]]
puts $summary [format "%-16s %.1f" setup_worst_ps [worst_slack -max]]
puts $summary [format "%-16s %.1f" hold_worst_ps [worst_slack -min]]
close $summary
report_design_area

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db      $results/3_place.odb
write_def     $results/3_place.def
write_verilog $results/3_place.v
