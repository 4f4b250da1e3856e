# ============================================================================
# final_timing.tcl : extracted tile timing of one mode
# ============================================================================

source flow/common/kit_corners.tcl
source flow/common/timing_summary.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set mode    $::env(MODE)

read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# One set of extraction rules serves both corners, but the SPEF is read for
# each corner, or fast-corner hold keeps the slow corner's parasitics
foreach corner {SS FF} {
    read_spef -corner $corner $results/6_final.spef
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

timing_summary 6_final_$mode $reports
report_clock_skew > $reports/6_final_${mode}_skew.rpt
