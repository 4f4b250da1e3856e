#!/usr/bin/env tclsh
# ============================================================================
# route_gate.tcl : routed level's DRC markers and slack gate
# ============================================================================

# Usage: tclsh scripts/route_gate.tcl LEVEL REPORTS_DIR [PENDING_FILE]
# Fails on a router DRC marker, an unplaced cell or negative setup or hold
# slack in any mode and corner of the final stage, unless the pending list
# holds a row whose key is route_LEVEL.

proc fail {text} {
    puts "route_gate: FAIL: $text"
    exit 1
}

set level   [lindex $argv 0]
set reports [lindex $argv 1]
set pending [expr {[llength $argv] > 2 ? [lindex $argv 2] : "signoff/pending"}]
if {$level eq "" || $reports eq ""} {
    fail "usage: route_gate.tcl LEVEL REPORTS_DIR \[PENDING_FILE\]"
}

# Key and value lines of one report
proc read_figures {path} {
    if {![file readable $path]} {
        fail "missing report $path"
    }
    set channel [open $path]
    set figures {}
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s*$} $line -> key value]} {
            close $channel
            fail "unparsed line in $path: $line"
        }
        dict set figures $key $value
    }
    close $channel
    return $figures
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set problems {}

set checks [read_figures [file join $reports 6_final_checks.rpt]]
foreach key {router_drc_markers unplaced_cells} {
    if {![dict exists $checks $key]} {
        fail "6_final_checks.rpt has no $key"
    }
    if {[dict get $checks $key] != 0} {
        lappend problems "$key [dict get $checks $key]"
    }
}

foreach mode {func shift} {
    set summary [read_figures [file join $reports 6_final_${mode}_summary.rpt]]
    foreach kind {setup hold} {
        foreach corner {SS FF} {
            set key ${kind}_worst_ps_$corner
            if {![dict exists $summary $key]} {
                fail "6_final_${mode}_summary.rpt has no $key"
            }
            set value [dict get $summary $key]
            puts [format "%-6s %-6s %-3s %10.1f ps" $mode $kind $corner $value]
            if {$value < 0} {
                lappend problems "$mode $key $value"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $problems] == 0} {
    puts "route_gate: PASS: $level has no DRC marker and no negative slack"
    exit 0
}

set listed 0
if {[file readable $pending]} {
    set channel [open $pending]
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line 0] eq "route_$level"} {
            set listed 1
        }
    }
    close $channel
}

foreach problem $problems {
    puts "route_gate: $level: $problem"
}
if {$listed} {
    puts "route_gate: OPEN: $level misses are listed under route_$level"
    exit 0
}
fail "$level has [llength $problems] unlisted misses"
