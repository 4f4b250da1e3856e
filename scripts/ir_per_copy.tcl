# ============================================================================
# ir_per_copy.tcl : static drop of each tile copy under the virus
# ============================================================================

# Run as: openroad -no_splash -exit scripts/ir_per_copy.tcl, with
#   IR_SIGNOFF       sign-off output of the fabric, after a run with power
#   IR_TILE_SIGNOFF  sign-off output of the tile, after a run with power
#   IR_TILE_DEF  IR_TILE_SPEF  final layout and parasitics of the tile
#   IR_LIMITS    sign-off limits of the tile (its share of the drop)
#   IR_REPORTS   folder for the report

proc stop {text} {
    puts "ir_per_copy: FAIL: $text"
    exit 1
}
proc need_file {path what} {
    if {![file readable $path]} {
        stop "no $what ($path); this check needs a whole sign-off run with power at both levels"
    }
}

foreach variable {IR_SIGNOFF IR_TILE_SIGNOFF IR_TILE_DEF IR_TILE_SPEF IR_LIMITS IR_REPORTS} {
    if {![info exists ::env($variable)]} {
        stop "$variable is not set"
    }
}
set fabric_activity $::env(IR_SIGNOFF)/activity/activity.tcl
set tile_activity   $::env(IR_TILE_SIGNOFF)/activity/activity.tcl
set tile_power_table $::env(IR_TILE_SIGNOFF)/power/instances.tsv
need_file $::env(IR_TILE_DEF) "final tile layout"
need_file $::env(IR_TILE_SPEF) "final tile parasitics"
need_file $::env(IR_LIMITS) "tile limits"
need_file $fabric_activity "activity of the fabric virus run"
need_file $tile_activity "activity of the tile workload"
need_file $tile_power_table "power table of the tile"

# Tile's own drop per rail, at its own workload
set supply_volts 0.7
foreach rail {VDD VSS} {
    set table $::env(IR_TILE_SIGNOFF)/ir/$rail.voltage.csv
    need_file $table "$rail voltage table of the tile"
}

# Tile's share of the drop
set limits [open $::env(IR_LIMITS)]
set limits_text [read $limits]
close $limits
if {![regexp {\n\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits_text -> share_pct]} {
    stop "no ir_drop_pct in $::env(IR_LIMITS)"
}

# ----------------------------------------------------------------------------
# Worst drop of the tile's own run
# ----------------------------------------------------------------------------

# Every line past the header must give a voltage, or the table is not read
package require csv
proc worst_drop {path rail} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set header [lmap name [csv::split [lindex $lines 0]] {string tolower [string trim $name]}]
    set column [lsearch -regexp $header {^(voltage|v|volts|voltage_v)$}]
    if {$column < 0} {
        stop "no voltage column in $path (header: [lindex $lines 0])"
    }
    set worst ""
    foreach line [lrange $lines 1 end] {
        set value [lindex [csv::split $line] $column]
        if {![string is double -strict $value]} {
            stop "unparsed line in $path: $line"
        }
        set drop [expr {$rail eq "VDD" ? $::supply_volts - $value : $value}]
        if {$worst eq "" || $drop > $worst} {
            set worst $drop
        }
    }
    if {$worst eq ""} {
        stop "no voltages in $path"
    }
    return $worst
}
foreach rail {VDD VSS} {
    set own_drop($rail) [worst_drop $::env(IR_TILE_SIGNOFF)/ir/$rail.voltage.csv $rail]
}

# Total of the sign-off power table, to compare with the full own activity
set handle [open $tile_power_table]
set lines [split [string trim [read $handle]] \n]
close $handle
set column [lsearch -exact [split [lindex $lines 0] \t] total_w]
if {$column < 0} {
    stop "no total_w column in $tile_power_table"
}
set signoff_power 0.0
foreach line [lrange $lines 1 end] {
    set value [lindex [split $line \t] $column]
    if {![string is double -strict $value]} {
        stop "unparsed line in $tile_power_table: $line"
    }
    set signoff_power [expr {$signoff_power + $value}]
}

# ----------------------------------------------------------------------------
# Activity files
# ----------------------------------------------------------------------------

# Each line sets one pin or port, named "instance.pin" or "port", to its
# density (transitions per second) and duty. The file ends with one loop
# that applies them, which is not run here: every activity is applied below
# by name, so that a port can take another copy's figures.
proc read_activity {path table_name} {
    upvar #0 $table_name table
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set index 0
    foreach line $lines {
        if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> quoted density duty]} {
            break
        }
        if {![string is double -strict $density] || ![string is double -strict $duty]} {
            stop "unparsed line in $path: $line"
        }
        set table([subst -nocommands -novariables $quoted]) [list $density $duty]
        incr index
    }
    set rest [string trim [join [lrange $lines $index end] \n]]
    if {![info complete $rest] || ![string match "foreach *" $rest] ||
        ![string match "*sta::set_power_pin_activity*" $rest] ||
        ![string match "*sta::set_power_input_port_activity*" $rest] ||
        [regexp {\n\s*set "::so::activity} $rest]} {
        stop "unparsed line in $path: [lindex $lines $index]"
    }
    if {$index == 0} {
        stop "no activities in $path"
    }
    return $index
}
set fabric_count [read_activity $fabric_activity fabric]
set tile_count   [read_activity $tile_activity own]
puts "ir_per_copy: read $fabric_count activities of the fabric and $tile_count of the tile"

# ----------------------------------------------------------------------------
# Tile layout
# ----------------------------------------------------------------------------

# Typical corner, as the sign-off power analysis takes by default
set ::env(CORNER) TT
source flow/common/kit_views.tcl
read_def $::env(IR_TILE_DEF)
read_sdc constraints/cnoc_tile_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(IR_TILE_SPEF)

foreach port [get_ports *] {
    set tile_port([string map {\\ {}} [get_full_name $port]]) 1
}
set input_ports [all_inputs]
set input_count [llength $input_ports]

# ----------------------------------------------------------------------------
# Tile power under each activity
# ----------------------------------------------------------------------------

# Each copy's figures exist only at its boundary pins, so every power here
# but the last is found alike: activities on the tile's input ports alone,
# propagated through the logic. (a) takes the tile's own workload at its
# ports, (b) each copy's boundary pins from the fabric run, mapped from
# "u_tileN.port" to "port". Then (c) applies the own workload on every pin,
# as its sign-off did, to show how far propagation is from the full figure.

# Every input port must take its activity from the file, since a port that
# misses keeps the previous run's figure
proc apply_ports {table_name prefix what} {
    upvar #0 $table_name table
    set annotated 0
    foreach port $::input_ports {
        set name $prefix[string map {\\ {}} [get_full_name $port]]
        if {[info exists table($name)]} {
            sta::set_power_input_port_activity $port {*}$table($name)
            incr annotated
        }
    }
    if {$annotated < $::input_count} {
        stop "$what annotates $annotated of the tile's $::input_count input ports"
    }
}

proc total_power {what} {
    with_output_to_variable text { report_power -digits 6 }
    foreach line [split $text \n] {
        if {[regexp {^\s*Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total] &&
            [string is double -strict $total]} {
            return $total
        }
    }
    stop "no total in the power report of $what"
}

apply_ports own "" "the tile's own workload"
set own_power [total_power "the tile's own workload at its ports"]
if {$own_power <= 0.0} {
    stop "the tile's own workload gives no power"
}

# Names of a copy that are not tile ports mean that the fabric was built
# from another tile
for {set router 0} {$router < 8} {incr router} {
    set prefix u_tile$router.
    set stray {}
    foreach name [array names fabric $prefix*] {
        if {![info exists tile_port([string range $name [string length $prefix] end])]} {
            lappend stray $name
        }
    }
    if {[llength $stray]} {
        stop "the fabric activity names [llength $stray] pins of u_tile$router that the tile has no port for, e.g. [lindex $stray 0]"
    }
    apply_ports fabric $prefix "the fabric activity of u_tile$router"
    set copy_power($router) [total_power u_tile$router]
}

# Every entry of the own workload must find its pin or port
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists own($name)]} {
        sta::set_power_pin_activity $pin {*}$own($name)
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists own($name)]} {
        if {[get_property $port direction] eq "input"} {
            sta::set_power_input_port_activity $port {*}$own($name)
        }
        incr annotated
    }
}
set tile_count [array size own]
if {$annotated < $tile_count} {
    stop "[expr {$tile_count - $annotated}] of the $tile_count activities of the tile's own workload match no pin or port of $::env(IR_TILE_DEF)"
}
set full_power [total_power "the tile's own workload on every pin"]

# ----------------------------------------------------------------------------
# Drop of each copy
# ----------------------------------------------------------------------------

# Static drop is linear in current, so each copy's drop is the tile's own
# drop scaled by the copy's power over the own power at the ports. This
# keeps the tile's own current map, which a copy whose traffic takes other
# ports will not share exactly.
file mkdir $::env(IR_REPORTS)
set report [open $::env(IR_REPORTS)/ir_per_copy.rpt w]
proc emit {line} {
    puts $::report $line
    puts $line
}
proc row {name power scale verdict} {
    set line [format "%-9s %10.3f %7s" $name [expr {$power * 1e3}] $scale]
    foreach rail {VDD VSS} {
        append line [format " %8.3f" [expr {100.0 * $::drop($rail) / $::supply_volts}]]
    }
    emit [append line [format " %6.2f  %s" $::share_pct $verdict]]
}

emit [format "%-9s %10s %7s %8s %8s %6s  %s" copy power_mw scale VDD_pct VSS_pct limit verdict]
array set drop [array get own_drop]
row own      $own_power  1.000 -
row own_full $full_power -     -
set over {}
for {set router 0} {$router < 8} {incr router} {
    set scale [expr {$copy_power($router) / $own_power}]
    set verdict within
    foreach rail {VDD VSS} {
        set drop($rail) [expr {$own_drop($rail) * $scale}]
        set pct [expr {100.0 * $drop($rail) / $supply_volts}]
        if {$pct > $share_pct} {
            set verdict over
            lappend over "u_tile$router $rail [format %.3f $pct]%"
        }
    }
    row u_tile$router $copy_power($router) [format %.3f $scale] $verdict
}
emit [format "own: ports only (a) %.3f mW, every pin (c) %.3f mW, sign-off power table %.3f mW" \
    [expr {$own_power * 1e3}] [expr {$full_power * 1e3}] [expr {$signoff_power * 1e3}]]
close $report

if {[llength $over]} {
    stop "over the tile's share of $share_pct%: [join $over {, }]"
}
puts "ir_per_copy: PASS: every copy within $share_pct% per rail"
