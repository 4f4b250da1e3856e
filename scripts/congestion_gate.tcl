# ============================================================================
# congestion_gate.tcl : gcell edges left over their tracks by global routing
# ============================================================================
#
# Reads a global-route congestion report and counts its markers. A marker
# on an edge with no capacity lies in a column that straddles a tile edge,
# where a pin is reached through the tile's pin-access band, and detailed
# routing reaches it there. A marker on an edge that has tracks is true
# overflow in a channel. A missing report fails here; the route stage,
# which removes the report before its last global route, reads its absence
# as no marker, since the router writes it only when an edge is over.
#
#   tclsh scripts/congestion_gate.tcl REPORT   prints the counts, exits 1 on
#                                             true overflow or an unread line
#
# The procedure congestion_counts is also sourced by the top's route stage.

proc congestion_counts {report} {
    set pin_edges 0
    set channel_edges {}
    set handle [open $report]
    set text [read $handle]
    close $handle
    set markers [regexp -all -line {^violation type:} $text]
    set comments [regexp -all -inline -line {^\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*$} $text]
    set boxes [regexp -all -inline -line {^\s*bbox = \(([0-9.]+), ([0-9.]+)\)} $text]
    if {[llength $comments] != 4 * $markers || [llength $boxes] != 3 * $markers} {
        error "congestion_gate: $report: $markers markers, but [expr {[llength $comments] / 4}] capacity lines and [expr {[llength $boxes] / 3}] boxes"
    }
    set index 0
    foreach {- capacity usage -} $comments {
        if {$capacity == 0} {
            incr pin_edges
        } else {
            lappend channel_edges [format "(%s, %s) um, %d wires on %d tracks" \
                [lindex $boxes [expr {3 * $index + 1}]] [lindex $boxes [expr {3 * $index + 2}]] $usage $capacity]
        }
        incr index
    }
    return [list $pin_edges $channel_edges]
}

if {[info exists argv0] && [file tail $argv0] eq "congestion_gate.tcl"} {
    if {[llength $argv] != 1} {
        puts "usage: tclsh scripts/congestion_gate.tcl REPORT"
        exit 2
    }
    if {[catch {congestion_counts [lindex $argv 0]} counts]} {
        puts "congestion_gate: FAIL: $counts"
        exit 1
    }
    lassign $counts pin_edges channel_edges
    puts "congestion_gate: $pin_edges pin-column edges, [llength $channel_edges] channel edges over their tracks"
    foreach edge $channel_edges {
        puts "  $edge"
    }
    if {[llength $channel_edges] > 0} {
        puts "congestion_gate: FAIL: [llength $channel_edges] channel edges over their tracks"
        exit 1
    }
    puts "congestion_gate: PASS"
}
