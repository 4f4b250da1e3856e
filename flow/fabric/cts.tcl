# ============================================================================
# cts.tcl : fabric clock tree and timing repair
# ============================================================================

source flow/fabric/views.tcl
source flow/common/timing_summary.tcl
source flow/fabric/settings.tcl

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
# Electrical and timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -case_ports -slew_margin $fabric_slew_margin_pct -cap_margin $fabric_cap_margin_pct
repair_timing -setup -setup_margin $fabric_setup_margin_ps
repair_timing -hold -hold_margin $fabric_hold_margin_ps
detailed_placement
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
