# ============================================================================
# ir_per_copy.tcl : static drop of each tile copy under the virus
# ============================================================================

# Run as: openroad -no_splash -exit scripts/ir_per_copy.tcl, with
#   IR_SIGNOFF       sign-off output of the fabric, after a run with power
#   IR_TILE_SIGNOFF  sign-off output of the tile, after a run with power
#   IR_TILE_DEF  IR_TILE_SPEF  final layout and parasitics of the tile
#   IR_LIMITS    sign-off limits of the tile (its share of the drop)
#   IR_REPORTS   IR_SCOPE (optional: the fabric's instance in the activity)

proc stop {text} {
    puts "ir_per_copy: FAIL: $text"
    exit 1
}
proc need_file {path what} {
    if {![file readable $path]} {
        stop "no $what ($path); this check needs a whole sign-off run with power at both levels"
    }
}
proc one_activity {folder what} {
    set found [glob -nocomplain -directory $folder *.saif *.vcd]
    if {[llength $found] != 1} {
        stop "expected one activity file (.saif or .vcd) of the $what in $folder, found [llength $found]"
    }
    return [lindex $found 0]
}

foreach variable {IR_SIGNOFF IR_TILE_SIGNOFF IR_TILE_DEF IR_TILE_SPEF IR_LIMITS IR_REPORTS} {
    if {![info exists ::env($variable)]} {
        stop "$variable is not set"
    }
}
need_file $::env(IR_TILE_DEF) "final tile layout"
need_file $::env(IR_TILE_SPEF) "final tile parasitics"
need_file $::env(IR_LIMITS) "tile limits"
set fabric_activity [one_activity $::env(IR_SIGNOFF)/power "fabric virus run"]
set tile_activity   [one_activity $::env(IR_TILE_SIGNOFF)/power "tile workload"]
set scope [expr {[info exists ::env(IR_SCOPE)] ? $::env(IR_SCOPE) : "cnoc_fabric_tb/dut"}]

# The tile's own drop per rail, at its own workload
set supply_volts 0.7
foreach rail {VDD VSS} {
    set table $::env(IR_TILE_SIGNOFF)/ir/$rail.voltage.csv
    need_file $table "$rail voltage table of the tile"
}

# The tile's share of the drop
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

# ----------------------------------------------------------------------------
# Tile power under each activity
# ----------------------------------------------------------------------------

# Typical corner, as the sign-off power analysis takes by default
set ::env(CORNER) TT
source flow/common/kit_views.tcl
read_def $::env(IR_TILE_DEF)
read_sdc constraints/cnoc_tile_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(IR_TILE_SPEF)

# A scope that misses the copy would leave the default activity on every
# pin, so every port of the tile must take its activity from the file
set port_count [llength [get_ports *]]
proc total_power {activity scope_path} {
    if {[string match *.saif $activity]} {
        set command [list read_saif -scope $scope_path $activity]
    } else {
        set command [list read_vcd -scope $scope_path $activity]
    }
    with_output_to_variable read_text $command
    if {![regexp {Annotated (\d+) pin activities} $read_text -> annotated]} {
        stop "no annotation count from the activity of $scope_path"
    }
    if {$annotated < $::port_count} {
        stop "the activity of $scope_path annotates $annotated pins, fewer than the tile's $::port_count ports"
    }
    with_output_to_variable text { report_power -digits 6 }
    foreach line [split $text \n] {
        if {[regexp {^\s*Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total] &&
            [string is double -strict $total]} {
            return $total
        }
    }
    stop "no total in the power report for $scope_path"
}

set own_power [total_power $tile_activity [expr {[info exists ::env(IR_TILE_SCOPE)] ? $::env(IR_TILE_SCOPE) : "cnoc_tile_tb/dut"}]]
if {$own_power <= 0.0} {
    stop "the tile's own workload gives no power"
}

# ----------------------------------------------------------------------------
# Drop of each copy
# ----------------------------------------------------------------------------

# Static drop is linear in current, so each copy's drop is the tile's own
# drop scaled by the copy's power over the tile's own. This keeps the tile's
# own current map, which a copy whose traffic takes other ports will not
# share exactly.
file mkdir $::env(IR_REPORTS)
set report [open $::env(IR_REPORTS)/ir_per_copy.rpt w]
set header [format "%-8s %10s %8s %10s %10s %8s %8s" copy power_mw scale VDD_mv VSS_mv VDD_pct VSS_pct]
puts $report $header
puts $header
set own_line [format "%-8s %10.3f %8.3f %10.2f %10.2f %8.3f %8.3f" own [expr {$own_power * 1e3}] 1.0 \
    [expr {$own_drop(VDD) * 1e3}] [expr {$own_drop(VSS) * 1e3}] \
    [expr {100.0 * $own_drop(VDD) / $supply_volts}] [expr {100.0 * $own_drop(VSS) / $supply_volts}]]
puts $report $own_line
puts $own_line
set over {}
for {set router 0} {$router < 8} {incr router} {
    set power [total_power $fabric_activity $scope/u_tile$router]
    set scale [expr {$power / $own_power}]
    set line [format "%-8s %10.3f %8.3f" u_tile$router [expr {$power * 1e3}] $scale]
    foreach rail {VDD VSS} {
        set drop($rail) [expr {$own_drop($rail) * $scale}]
        set pct($rail) [expr {100.0 * $drop($rail) / $supply_volts}]
        if {$pct($rail) > $share_pct} {
            lappend over "u_tile$router $rail [format %.3f $pct($rail)]%"
        }
    }
    append line [format " %10.2f %10.2f %8.3f %8.3f" [expr {$drop(VDD) * 1e3}] [expr {$drop(VSS) * 1e3}] $pct(VDD) $pct(VSS)]
    puts $report $line
    puts $line
}
close $report

if {[llength $over]} {
    stop "over the tile's share of $share_pct%: [join $over {, }]"
}
puts "ir_per_copy: PASS: every copy within $share_pct% per rail"
