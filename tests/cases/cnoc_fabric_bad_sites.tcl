# ============================================================================
# cnoc_fabric_bad_sites.tcl : placed fabric with two tiles off their sites
# ============================================================================

# Written by hand for check_fabric_floorplan. Usage: tclsh THIS IN.def OUT.def
# Copies a placed DEF, moving u_tile1 3.024 um east, which widens its channel
# to u_tile0 past 12 um, and turning u_tile4 from FS to N.
lassign $argv source target
set input  [open $source]
set output [open $target w]
set changed 0
while {[gets $input line] >= 0} {
    if {[regexp {^(\s*- u_tile1 cnoc_tile \+ [A-Z]+ \( )(\d+)( \d+ \) N ;)$} $line -> head x tail]} {
        set line "$head[expr {$x + 3024}]$tail"
        incr changed
    } elseif {[regexp {^(\s*- u_tile4 cnoc_tile \+ [A-Z]+ \( \d+ \d+ \) )FS ;$} $line -> head]} {
        set line "${head}N ;"
        incr changed
    }
    puts $output $line
}
close $input
close $output
if {$changed != 2} {
    puts "cnoc_fabric_bad_sites: changed $changed tiles, not 2"
    exit 1
}
