# ============================================================================
# clock_slew.tcl : clock-tree slew of a final layout, one corner
# ============================================================================

proc stop {text} {
    puts "clock_slew: FAIL: $text"
    exit 1
}

foreach variable {SLEW_DEF SLEW_SPEF SLEW_SDC SLEW_SETTINGS} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        set value [expr {[info exists ::env($variable)] ? $::env($variable) : "unset"}]
        stop "$variable ($value) is not a readable file"
    }
}
foreach variable {SLEW_MODE SLEW_CORNER SLEW_LIMIT_NAME SLEW_CLOCK SLEW_REPORTS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        stop "$variable is not set"
    }
}
set mode    $::env(SLEW_MODE)
set corner  $::env(SLEW_CORNER)
set reports $::env(SLEW_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Limit
# ----------------------------------------------------------------------------

# The limit is the one that the clock-tree stage sets with
# set_max_transition -clock_path, read from the same settings file
if {[catch {source $::env(SLEW_SETTINGS)} message]} {
    stop "cannot read $::env(SLEW_SETTINGS): $message"
}
set limit_name $::env(SLEW_LIMIT_NAME)
if {![info exists $limit_name] || ![string is double -strict [set $limit_name]] || [set $limit_name] <= 0.0} {
    stop "$::env(SLEW_SETTINGS) gives no positive $limit_name"
}
set limit [set $limit_name]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# One corner's Liberty only, so that every slew is that corner's
set ::env(CORNER) $corner
if {[catch {source flow/common/kit_views.tcl} message]} {
    stop "cannot read the kit views of corner $corner: $message"
}

# A hardened block at this level comes with its abstract and the same
# corner's Liberty
set block_lef [expr {[info exists ::env(SLEW_BLOCK_LEF)] ? $::env(SLEW_BLOCK_LEF) : ""}]
set block_lib [expr {[info exists ::env(SLEW_BLOCK_LIB)] ? $::env(SLEW_BLOCK_LIB) : ""}]
if {($block_lef eq "") != ($block_lib eq "")} {
    stop "SLEW_BLOCK_LEF and SLEW_BLOCK_LIB must be given together"
}
if {$block_lef ne ""} {
    foreach path [list $block_lef $block_lib] {
        if {![file readable $path]} {
            stop "block view $path is not a readable file"
        }
    }
    if {[catch {read_lef $block_lef; read_liberty $block_lib} message]} {
        stop "cannot read the block views: $message"
    }
}

if {[catch {read_def $::env(SLEW_DEF)} message]} {
    stop "cannot read $::env(SLEW_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$::env(SLEW_DEF) holds no design"
}
set design [$block getName]

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SLEW_SDC)} message]} {
    stop "cannot read $::env(SLEW_SDC): $message"
}
set_propagated_clock [all_clocks]

if {[catch {read_spef $::env(SLEW_SPEF)} message]} {
    stop "cannot read $::env(SLEW_SPEF): $message"
}

set clock [get_clocks -quiet $::env(SLEW_CLOCK)]
if {$clock eq ""} {
    stop "$::env(SLEW_SDC) defines no clock $::env(SLEW_CLOCK)"
}
set clock_name [get_property $clock name]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is walked from the clock's source, net by net. An output pin
# joins the tree only where the timer carries the clock to it, so the walk
# stops at a mux whose clock input the mode's case analysis deselects.
# Every load pin of a clock net is measured, whether or not its cell
# passes the clock on.
proc carries_clock {pin} {
    foreach carried [get_property $pin clocks] {
        if {[get_property $carried name] eq $::clock_name} {
            return 1
        }
    }
    return 0
}

set drivers [get_property $clock sources]
if {[llength $drivers] == 0} {
    stop "clock $clock_name has no source"
}
set tree_pins {}
set kind_count [dict create source 0 tree 0 register 0 block 0 other 0]
array set kind {}
array set seen {}

foreach source $drivers {
    set kind([get_full_name $source]) source
    dict incr kind_count source
    lappend tree_pins $source
}
while {[llength $drivers]} {
    set driver  [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    set port [$block findBTerm [get_full_name $driver]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        set net [get_nets -quiet [[$port getNet] getName]]
    } else {
        set net [get_nets -quiet -of_objects $driver]
    }
    if {$net eq ""} {
        stop "clock pin [get_full_name $driver] is on no net"
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set name [get_full_name $load]
        if {[info exists seen($name)]} {
            continue
        }
        set seen($name) 1
        lappend tree_pins $load
        set cell [get_cells -of_objects $load]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$master isBlock]} {
            set kind($name) block
        } elseif {[get_property $load is_register_clock]} {
            set kind($name) register
        } else {
            set passes 0
            foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
                if {![info exists seen([get_full_name $output])] && [carries_clock $output]} {
                    set seen([get_full_name $output]) 1
                    set kind([get_full_name $output]) tree
                    dict incr kind_count tree
                    lappend tree_pins $output
                    lappend drivers $output
                    set passes 1
                }
            }
            set kind($name) [expr {$passes ? "tree" : "other"}]
        }
        dict incr kind_count $kind($name)
    }
}

set sinks [expr {[dict get $kind_count register] + [dict get $kind_count block]}]
if {$sinks == 0} {
    stop "$design $mode $corner: clock $clock_name reaches no register or block clock pin"
}

# ----------------------------------------------------------------------------
# Parasitics of the tree
# ----------------------------------------------------------------------------

# A clock net without extracted wire would read a slew far too low, so
# every driver of the tree must be fully annotated
set stage clock_slew_${mode}_$corner
report_parasitic_annotation -report_unannotated > $reports/${stage}_annotation.rpt
set annotation [open $reports/${stage}_annotation.rpt]
set annotation_text [read $annotation]
close $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation_text] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation_text]} {
    stop "no annotation counts in $reports/${stage}_annotation.rpt"
}
set bare {}
foreach line [split $annotation_text "\n"] {
    set pin_name [string trim $line]
    if {[info exists kind($pin_name)] && $kind($pin_name) in {source tree}} {
        lappend bare $pin_name
    }
}
if {[llength $bare]} {
    stop "$design $mode $corner: [llength $bare] clock drivers lack parasitics, first [lindex $bare 0]"
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

set measured {}
foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        stop "no slew at [get_full_name $pin] ('$slew')"
    }
    lappend measured [list $slew [get_full_name $pin] $kind([get_full_name $pin])]
}
set measured [lsort -real -decreasing -index 0 $measured]
lassign [lindex $measured 0] worst worst_pin

set over {}
foreach entry $measured {
    if {[lindex $entry 0] > $limit} {
        lappend over $entry
    }
}

set listing [open $reports/${stage}_pins.rpt w]
puts $listing [format "%-10s %-8s %s" slew_ps kind pin]
foreach entry $measured {
    lassign $entry slew name pin_kind
    puts $listing [format "%-10.2f %-8s %s" $slew $pin_kind $name]
}
close $listing

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "%-12s %-6s %-6s %-6s %6s %8s %9s %9s  %s" \
    level mode corner clock pins sinks worst_ps limit_ps pin]
puts [format "%-12s %-6s %-6s %-6s %6d %8d %9.1f %9.1f  %s" \
    $design $mode $corner $clock_name [llength $measured] $sinks $worst $limit $worst_pin]
puts [format "clock_slew: %s %s %s: %d source, %d tree, %d register, %d block and %d other pins" \
    $design $mode $corner [dict get $kind_count source] [dict get $kind_count tree] \
    [dict get $kind_count register] [dict get $kind_count block] [dict get $kind_count other]]

if {[llength $over]} {
    foreach entry [lrange $over 0 9] {
        puts [format "clock_slew: over %.1f ps at %s (%s)" [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]]
    }
    stop [format "%s %s %s: %d of %d clock pins over %.1f ps, worst %.1f ps at %s" \
        $design $mode $corner [llength $over] [llength $measured] $limit $worst $worst_pin]
}
puts "clock_slew: PASS"
