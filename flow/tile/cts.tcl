# ============================================================================
# cts.tcl : tile clock tree, port budgets and timing repair
# ============================================================================

source flow/common/kit_corners.tcl
source flow/common/timing_summary.tcl
source flow/tile/settings.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set sdc     $::env(SDC_FILE)

read_db $results/3_place.odb
read_sdc $sdc
source $kit_rc_script
set_wire_rc -clock -layer $tile_clock_wire_layer
set_dont_use $kit_dont_use
set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The clock pin sits on the south edge, 10 um from the west corner, well
# away from the centre of the sinks. Leaf clusters are kept small, because
# the gated FIFO entries and the crossbar registers crowd the centre and
# the port strips, and a large cluster there would break the slew limit.
set_max_transition -clock_path $tile_clock_slew_ps [get_clocks clk]
clock_tree_synthesis \
    -root_buf $tile_clock_root_buffer \
    -buf_list $tile_clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $tile_clock_cluster_size \
    -sink_clustering_max_diameter $tile_clock_cluster_span \
    -apply_ndr none

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Trunk nets are the clock nets whose loads are all buffers of the tree.
# They get double spacing on M4 to M6, and leaf nets keep the default rule.
# Double width is not used, because the width tables of M4 and M5 (0.024,
# then 0.12 um) and of M6 (0.032, then 0.16 um) have no entry for it, and
# the router then writes such wires as taper without the extra spacing.
create_ndr -name $tile_trunk_rule -spacing [list $tile_trunk_layers *2]

set block [ord::get_db_block]
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                incr buffers
            }
        }
    }
    if {$loads > 0 && $loads == $buffers} {
        lappend trunk_nets [$net getName]
    }
}
foreach name $trunk_nets {
    assign_ndr -ndr $tile_trunk_rule -net $name
}
puts "cts: $tile_trunk_rule on [llength $trunk_nets] trunk nets"

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------

# The SDC is read again with the tree built, so that port delays count from
# the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_max_transition -clock_path $tile_clock_slew_ps [get_clocks clk]

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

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
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
timing_summary 4_cts $reports
report_clock_skew > $reports/4_cts_skew.rpt
report_design_area

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $results/4_cts.odb
write_def $results/4_cts.def
