# ============================================================================
# final_timing.tcl : extracted fabric timing of one mode
# ============================================================================

source flow/fabric/views.tcl
source flow/common/timing_summary.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set mode    $::env(MODE)

read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

foreach corner {SS FF} {
    read_spef -corner $corner $results/6_final.spef
}

timing_summary 6_final_$mode $reports
report_clock_skew > $reports/6_final_${mode}_skew.rpt
