#!/usr/bin/env tclsh
# ============================================================================
# equiv_bad_gate.tcl : netlist copy with one gate changed
# ============================================================================

# Usage: tclsh tools/equiv_bad_gate.tcl IN OUT FROM_CELL TO_CELL
# The first instance of FROM_CELL takes the master TO_CELL, which must have
# the same pins. The copy is a bad case for the equivalence check.

proc fail {text} {
    puts stderr "equiv_bad_gate: FAIL: $text"
    exit 1
}

lassign $argv source target from_cell to_cell
if {$to_cell eq ""} {
    fail "give IN OUT FROM_CELL TO_CELL"
}
if {![file readable $source]} {
    fail "no readable netlist '$source'"
}

set channel [open $source]
set text [read $channel]
close $channel

set pattern "\n(\[ \t\]*)${from_cell}(\[ \t\]+)(\[^ \t(\]+)"
if {![regexp -indices $pattern $text found]} {
    fail "no instance of $from_cell in $source"
}
regexp $pattern $text line indent space instance
set text [string replace $text {*}$found "\n$indent$to_cell$space$instance"]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "equiv_bad_gate: $instance changed from $from_cell to $to_cell in $target"
