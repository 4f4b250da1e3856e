# ============================================================================
# timing_summary.tcl : slack and path reports at SS and FF
# ============================================================================

# Setup is judged at SS and hold at both corners; the summary holds the
# figures that the run table takes
proc timing_summary {stage reports} {
    set summary [open $reports/${stage}_summary.rpt w]
    foreach corner {SS FF} {
        set setup [worst_slack -max -corner $corner]
        set hold  [worst_slack -min -corner $corner]
        puts $summary [format "%-18s %8.1f" setup_worst_ps_$corner $setup]
        puts $summary [format "%-18s %8.1f" setup_tns_ps_$corner [total_negative_slack -max -corner $corner]]
        puts $summary [format "%-18s %8.1f" hold_worst_ps_$corner $hold]
        puts $summary [format "%-18s %8.1f" hold_tns_ps_$corner [total_negative_slack -min -corner $corner]]
        report_checks -path_delay max -corner $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 \
            > $reports/${stage}_setup_$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 \
            > $reports/${stage}_hold_$corner.rpt
    }
    close $summary
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}
