# ============================================================================
# abstract.tcl : tile LEF abstract and timing view of one corner
# ============================================================================

source flow/common/kit_views.tcl

set results  $::env(RESULTS_DIR)
set abstract $::env(ABSTRACT_DIR)
set top      $::env(DESIGN_NAME)

read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# The abstract does not depend on the corner, so the slow session writes it.
# Only its pins are kept: the obstructions that cover every layer in use are
# replaced afterwards by shapes taken from the final layout.
if {$view_corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $abstract/${top}_pins.lef
}
write_timing_model -library_name ${top}_$view_corner -cell_name $top $abstract/${top}_$view_corner.lib
