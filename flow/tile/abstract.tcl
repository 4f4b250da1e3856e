# ============================================================================
# abstract.tcl : tile LEF abstract and timing view of one corner
# ============================================================================

source flow/common/kit_views.tcl

set results  $::env(RESULTS_DIR)
set abstract $::env(ABSTRACT_DIR)
set top      $::env(DESIGN_NAME)

read_db $results/3_place.odb
read_sdc $::env(SDC_FILE)
source $kit_rc_script
estimate_parasitics -placement

# The abstract does not depend on the corner, so the slow session writes it
if {$view_corner eq "SS"} {
    write_abstract_lef $abstract/$top.lef
}
write_timing_model -library_name ${top}_$view_corner -cell_name $top $abstract/${top}_$view_corner.lib
