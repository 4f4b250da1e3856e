# ============================================================================
# drc_count.tcl : count markers in a router DRC report
# ============================================================================

# Every line must be a marker's type, sources or box. Any other line stops
# the count, so that a report in an unknown form never reads as clean.
proc drc_marker_count {report} {
    set handle [open $report]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle

    set markers 0
    set boxes 0
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^violation type: \S} $line]} {
            incr markers
        } elseif {[regexp {^\s+srcs:} $line]} {
            continue
        } elseif {[regexp {^\s+bbox = \(\S+, \S+\) - \(\S+, \S+\) on Layer \S+$} $line]} {
            incr boxes
        } else {
            error "unparsed line $number of $report: $line"
        }
    }
    if {$markers != $boxes} {
        error "$markers markers but $boxes boxes in $report"
    }
    return $markers
}

# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
    if {[catch {drc_marker_count [lindex $::argv 0]} markers]} {
        puts "drc_count: FAIL: $markers"
        exit 1
    }
    if {$markers} {
        puts "drc_count: FAIL: $markers markers in [lindex $::argv 0]"
        exit 1
    }
    puts "drc_count: PASS: no marker in [lindex $::argv 0]"
}
