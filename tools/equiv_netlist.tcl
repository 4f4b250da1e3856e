#!/usr/bin/env tclsh
# ============================================================================
# equiv_netlist.tcl : netlist copy without scan outputs
# ============================================================================

# Usage: tclsh tools/equiv_netlist.tcl IN OUT TOP PORT...
# The named outputs of module TOP become internal wires, so that the netlist
# matches a reference written with the same ports removed.

proc fail {text} {
    puts stderr "equiv_netlist: FAIL: $text"
    exit 1
}

lassign $argv source target top
set ports [lrange $argv 3 end]
if {$top eq "" || ![llength $ports]} {
    fail "give IN OUT TOP PORT..."
}
if {![file readable $source]} {
    fail "no readable netlist '$source'"
}

set channel [open $source]
set text [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Module header
# ----------------------------------------------------------------------------

if {![regexp -indices "\nmodule\[ \t\]+$top\[ \t\]*\\(" $text found]} {
    fail "no module $top in $source"
}
set header_start [expr {[lindex $found 1] + 1}]
set header_end   [string first ");" $text $header_start]
if {$header_end < 0} {
    fail "module $top has no closed port list"
}

set names {}
foreach name [split [string range $text $header_start [expr {$header_end - 1}]] ","] {
    lappend names [string trim $name]
}
foreach port $ports {
    set index [lsearch -exact $names $port]
    if {$index < 0} {
        fail "module $top has no port $port"
    }
    set names [lreplace $names $index $index]
}
set header "[join $names ",\n    "]"
set text [string replace $text $header_start [expr {$header_end - 1}] $header]

# ----------------------------------------------------------------------------
# Port declarations
# ----------------------------------------------------------------------------

# A port that is declared more than once, or as an input, is refused so that
# a changed writer cannot leave the copy half edited
set module_end [string first "\nendmodule" $text $header_start]
set body [string range $text $header_start $module_end]
foreach port $ports {
    set pattern "\n(\[ \t\]*)(input|output|inout)(\[ \t\]+\\\[\[^\]\]+\\\])?\[ \t\]+[string map {[ \\[ ] \\]} $port]\[ \t\]*;"
    set count [regexp -all $pattern $body]
    if {$count != 1} {
        fail "port $port of $top is declared $count times"
    }
    regexp $pattern $body declaration indent direction range
    if {$direction ne "output"} {
        fail "port $port of $top is an $direction, not an output"
    }
    set body [regsub $pattern $body "\n${indent}wire${range} $port;"]
}
set text [string replace $text $header_start $module_end $body]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "equiv_netlist: $target without [join $ports {, }]"
