# ============================================================================
# route.tcl : fabric global route, timing gate and detailed route
# ============================================================================

source flow/fabric/views.tcl
source flow/common/timing_summary.tcl
source flow/fabric/settings.tcl
source flow/fabric/detailed_route.tcl
source flow/fabric/electrical.tcl
source flow/fabric/strip.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $kit_rc_script
set_dont_use $kit_dont_use
set_routing_layers -signal $fabric_signal_layers -clock $fabric_clock_layers
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The last overflow of the top sits in gcells that straddle a tile edge,
# where the abstract and the keep-out leave no horizontal capacity and a
# pin still has to be reached (capacity 0, usage 1, fabric run 12). The
# detailed router reaches those pins through the band, so global routing
# goes on with them, and the route gate judges the result.
global_route -congestion_report_file $reports/5_global_route_congestion.rpt -verbose -allow_congestion

estimate_parasitics -global_routing
timing_summary 5_global_route $reports

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# The stock electrical repair stays with the clock tree stage. On
# global-route wires it buffers every net that runs over a tile for sharper
# edges (15,473 nets and 26,333 buffers on the first try), which no limit
# asks for, and the incremental route then overflows. The placement
# estimate of that stage misses the detours round the tiles, though: with
# the case analysis lifted, global-route wires put 1,650 pins of 95 nets
# within 15% of the slew limit (scan enable leaves, scan links, tile
# outputs), and the repair on the routed database mended them by relaying
# 295 nets, which took setup from +1.8 to -49.0 ps and made a 43 um link of
# two buffers 192 um long (fabric run 17's flow). Those nets are repaired
# here, before detailed routing, by the repair that the routed database
# also runs.
#
# Hold is left to the tree stage and the repair on the routed database.
# Global-route wires put the clock of the local-port registers up to 37 ps
# later than extraction does, so hold repair here gave the port paths 9
# buffers where about 4 were needed, 4,231 buffers in all, and their input
# paths then missed setup in flat timing (fabric run 12).
global_route -start_incremental
repair_timing -setup -setup_margin $fabric_setup_margin_ps
detailed_placement
strip_hold_bank route_setup
global_route -end_incremental

estimate_parasitics -global_routing
global_route -start_incremental
electrical_repair $reports 5_global_route $fabric_electrical_limit_ps 320.0 route
detailed_placement
strip_hold_bank route_electrical
# The router rewrites its congestion report at each call that leaves an
# edge over, and writes none otherwise, so the last call's report is the
# only one left for the gate below
file delete -force $reports/5_global_route_congestion.rpt
global_route -end_incremental

estimate_parasitics -global_routing
timing_summary 5_global_route_repaired $reports

# ----------------------------------------------------------------------------
# Gate before detailed route
# ----------------------------------------------------------------------------

# Detailed routing starts only where setup misses by less than the gate
# share of the period at SS, and hold by less than the floor that the
# clock's global-route wires explain (-18.9 ps at local 6's inputs in fabric
# run 12). Setup repair on global routes is undone at this level, because
# its own full timing of the long links over the tiles ends worse than it
# began, so the routed timing is the one that is judged.
set setup_gate [expr {-$fabric_route_gate_share * [get_property [get_clocks clk] period]}]
set setup_ss   [worst_slack -max -corner SS]
set hold_worst [expr {min([worst_slack -min -corner SS], [worst_slack -min -corner FF])}]
if {$setup_ss < $setup_gate || $hold_worst < -$fabric_route_hold_floor_ps} {
    error [format "route: global route misses timing (setup %.1f ps at SS, hold %.1f ps), detailed route not started" \
        $setup_ss $hold_worst]
}

# Nor does it start where the last global route leaves a channel edge with
# more wires than tracks. In fabric run 22 four such edges at the mouth of
# the channel between tiles 5 and 6 (19 to 37 tracks, one wire over each)
# went on to detailed routing, which laid tile 5's local-port outputs round
# the tile (-199.2 ps at SS from +19.8 ps on global routes), and the first
# ECO pass still left router violations after 43 minutes; fabric runs 20 and
# 21 left no edge over. Edges with no capacity in the columns over a tile's
# edge, where a pin is reached through the pin-access band, do not count.
source scripts/congestion_gate.tcl
set congestion $reports/5_global_route_congestion.rpt
set channel_edges {}
if {[file exists $congestion]} {
    lassign [congestion_counts $congestion] pin_edges channel_edges
    puts "route: last global route leaves $pin_edges pin-column edges and [llength $channel_edges] channel edges over their tracks"
}
if {[llength $channel_edges] > 0} {
    error "route: global route leaves [llength $channel_edges] channel edges over their tracks\
           ([join $channel_edges {; }]), detailed route not started"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

check_antennas -report_file $reports/5_global_route_antennas.rpt

route_fabric $reports/5_route_drc.rpt route
check_antennas -report_file $reports/5_route_antennas.rpt

# Written before extraction, which drops the router's patches
write_db  $results/5_route.odb
write_def $results/5_route.def

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $kit_dir/$fabric_rc_rules
write_spef $results/5_route.spef
foreach corner {SS FF} {
    read_spef -corner $corner $results/5_route.spef
}
timing_summary 5_route $reports
