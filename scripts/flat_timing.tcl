# ============================================================================
# flat_timing.tcl : fabric timing through the tiles, one corner
# ============================================================================

# Run in a fresh session for each mode and corner, with
#   FLAT_TOP_NETLIST   FLAT_TOP_SPEF    final netlist and parasitics of the top
#   FLAT_TILE_NETLIST  FLAT_TILE_SPEF   final netlist and parasitics of the tile
#   FLAT_SDC  FLAT_MODE  FLAT_CORNER  FLAT_REPORTS  FLAT_THREADS

proc stop {text} {
    puts "flat_timing: FAIL: $text"
    exit 1
}

foreach variable {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        set value [expr {[info exists ::env($variable)] ? $::env($variable) : "unset"}]
        stop "$variable ($value) is not a readable file; the flat run needs both levels routed and extracted"
    }
}
foreach variable {FLAT_MODE FLAT_CORNER FLAT_REPORTS FLAT_THREADS} {
    if {![info exists ::env($variable)]} {
        stop "$variable is not set"
    }
}
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set stage   flat_${mode}_$corner
file mkdir $reports

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# One corner's Liberty only: with two loaded, clock arrivals of one corner
# can mix with data of the other
set ::env(CORNER) $corner
source flow/common/kit_views.tcl
set_thread_count $::env(FLAT_THREADS)

read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)

# The hierarchy is kept, because read_spef -path cannot place a tile's
# port nets in a flattened design
link_design -hier cnoc_fabric

# A copy counts only where the tile netlist filled it in
set copies {}
for {set router 0} {$router < 8} {incr router} {
    if {[llength [get_cells -quiet u_tile$router/*]]} {
        lappend copies u_tile$router
    }
}
set copies [lsort -dictionary $copies]
if {[llength $copies] != 8} {
    stop "found [llength $copies] tile copies ([join $copies {, }]), not 8"
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
    read_spef -path $copy $::env(FLAT_TILE_SPEF)
}

# Every driver must carry extracted parasitics. A net that crosses a tile's
# edge is split between the two SPEF files, and its driver reads as partly
# annotated, so those are accepted up to the number of pins on the copies'
# edges. Any more, or one driver with none, fails the run.
report_parasitic_annotation -report_unannotated > $reports/${stage}_annotation.rpt
set annotation [open $reports/${stage}_annotation.rpt]
set annotation_text [read $annotation]
close $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation_text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation_text -> partial]} {
    stop "no annotation counts in $reports/${stage}_annotation.rpt"
}

# A driver whose net reaches no load (the unused carry of an adder cell) has
# no wire to extract. It is counted apart and does not fail the run.
set dangling 0
set listed [lindex [regexp -inline {Found \d+ unannotated drivers\.?\n((?:[ \t]+\S+\n?)*)} $annotation_text] 1]
foreach pin_name [split [string trim $listed] "\n"] {
    set pin [get_pins -quiet [string trim $pin_name]]
    if {$pin eq ""} {
        stop "unannotated driver [string trim $pin_name] is not a pin of the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] +
                      [llength [get_ports -quiet -of_objects $net]] == 0} {
        incr dangling
    }
}
if {[llength [split [string trim $listed] "\n"]] != $unannotated && $unannotated > 0} {
    stop "the annotation report lists [llength [split [string trim $listed] \n]] of $unannotated unannotated drivers"
}
set unannotated [expr {$unannotated - $dangling}]

set boundary 0
foreach copy $copies {
    incr boundary [llength [get_pins -quiet $copy/*]]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/${stage}_hold.rpt

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
set setup_tns   [total_negative_slack -max]
set hold_tns    [total_negative_slack -min]
if {![string is double -strict $setup_slack] || ![string is double -strict $hold_slack]} {
    stop "no timed path: setup slack '$setup_slack', hold slack '$hold_slack'"
}

# Paths that start at a register, which hold the links between copies and
# do not depend on the port budgets' reference register
proc worst_from_registers {kind} {
    foreach path [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 2000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[get_ports -quiet [get_full_name $start]] eq ""} {
            return [get_property $path slack]
        }
    }
    stop "no $kind path that starts at a register among the 2000 worst"
}
set inner_setup [worst_from_registers max]
set inner_hold  [worst_from_registers min]

set summary [open $reports/${stage}_summary.rpt w]
puts $summary [format "%-20s %s" mode $mode]
puts $summary [format "%-20s %s" corner $corner]
puts $summary [format "%-20s %s" copies [join $copies { }]]
puts $summary [format "%-20s %d" unannotated $unannotated]
puts $summary [format "%-20s %d" dangling $dangling]
puts $summary [format "%-20s %d" partly_annotated $partial]
puts $summary [format "%-20s %d" tile_edge_pins $boundary]
puts $summary [format "%-20s %10.1f" setup_worst_ps $setup_slack]
puts $summary [format "%-20s %10.1f" setup_tns_ps $setup_tns]
puts $summary [format "%-20s %10.1f" hold_worst_ps $hold_slack]
puts $summary [format "%-20s %10.1f" hold_tns_ps $hold_tns]
puts $summary [format "%-20s %10.1f" inner_setup_ps $inner_setup]
puts $summary [format "%-20s %10.1f" inner_hold_ps $inner_hold]
close $summary

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set line [format "flat_timing: %s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), from registers %.1f and %.1f ps, %d unannotated, %d without load and %d partly annotated drivers, %d tile edge pins" \
    $mode $corner $setup_slack $setup_tns $hold_slack $hold_tns $inner_setup $inner_hold $unannotated $dangling $partial $boundary]
if {$setup_slack < 0.0 || $hold_slack < 0.0 || $unannotated > 0 || $partial > $boundary} {
    puts $line
    stop "$mode $corner"
}
puts $line
puts "flat_timing: PASS"
