# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

# Usage: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR
lassign $argv top file_list sdc out_dir
if {$out_dir eq ""} {
    error "synth.tcl: give TOP FILE_LIST SDC OUT_DIR"
}
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set root    [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/kit.tcl
set reports $out_dir/reports
file mkdir $out_dir $reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count $threads
read_liberty {*}[kit_libs SS]
read_lef $kit_tech_lef
read_lef {*}$kit_cell_lefs
set_dont_use $kit_dont_use
set_tie_cells -high $kit_tie_high -low $kit_tie_low

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers stay one for one with the RTL, in the polarity written, so that
# the sign-off RTL check and the equivalence checker can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend sources $line
    }
}
close $list_file
read_rtl -top $top {*}$sources

# The SDC sources the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, not from
# the clock pin, so the tree estimate must not move them. A zero network
# latency times every port as the finished tree will.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates must survive even where an enable looks constant
set gates [get_cells -hierarchical -quiet *u_icg*]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/1_synth_stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results                     > $reports/1_synth_results.rpt
report_cell_usage                  > $reports/1_synth_cells.rpt
report_estimate -path_count 4      > $reports/1_synth_estimate.rpt
report_checks -group_path_count 20 > $reports/1_synth_paths.rpt
write_register_record $reports/1_synth_registers.tsv
write_netlist $out_dir/1_synth.v
