# ============================================================================
# route.tcl : tile global route, timing gate and detailed route
# ============================================================================

source flow/common/kit_corners.tcl
source flow/common/timing_summary.tcl
source flow/tile/settings.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $kit_rc_script
set_dont_use $kit_dont_use
set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Pin-access band
# ----------------------------------------------------------------------------

source flow/tile/pin_band.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion the router stops on overflow, so a route that
# reaches the checks below has none
global_route -congestion_report_file $reports/5_global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
timing_summary 5_global_route $reports

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

global_route -start_incremental

# The scan enable and test mode trees sit behind constant ports in every
# mode, so their inner nets carry no slew for repair. The constants are
# lifted for electrical repair alone and then set again as the functional
# constraints set them.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports -slew_margin $tile_slew_margin_pct
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin $tile_setup_margin_ps
repair_timing -hold -hold_margin $tile_hold_margin_ps
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
timing_summary 5_global_route_repaired $reports

# ----------------------------------------------------------------------------
# Gate before detailed route
# ----------------------------------------------------------------------------

# Detailed routing takes most of the stage, so it starts only where setup
# misses by less than 2% of the period at SS and hold is met at both corners
set setup_gate [expr {-0.02 * [get_property [get_clocks clk] period]}]
set setup_ss   [worst_slack -max -corner SS]
set hold_worst [expr {min([worst_slack -min -corner SS], [worst_slack -min -corner FF])}]
if {$setup_ss < $setup_gate || $hold_worst < 0} {
    error [format "route: global route misses timing (setup %.1f ps at SS, hold %.1f ps), detailed route not started" \
        $setup_ss $hold_worst]
}

# ----------------------------------------------------------------------------
# Antennas and detailed route
# ----------------------------------------------------------------------------

# The kit's technology LEF carries no antenna rules and the library has no
# diode, so antennas are checked but never repaired
check_antennas -report_file $reports/5_global_route_antennas.rpt

detailed_route \
    -output_drc $reports/5_route_drc.rpt \
    -bottom_routing_layer [lindex [split $tile_signal_layers -] 0] \
    -top_routing_layer $tile_top_layer \
    -verbose 1

check_antennas -report_file $reports/5_route_antennas.rpt

# The band's obstructions go before the database is written, because the
# abstract would carry them as metal over the pins
foreach obstruction $tile_band_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

# The database is written before extraction, which drops the router's
# patches
write_db  $results/5_route.odb
write_def $results/5_route.def

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $kit_dir/$tile_rc_rules
write_spef $results/5_route.spef
foreach corner {SS FF} {
    read_spef -corner $corner $results/5_route.spef
}
timing_summary 5_route $reports
