# ============================================================================
# scan_stitch.tcl : stitch scan chains of one clock by location
# ============================================================================

# Needs kit_scan_twin (kit.tcl), scan_clock (clock port), scan_enable
# (enable port) and scan_chains, a list of {scan_in_port scan_out_port}.
# Writes scan_report (file name) if it is set.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# The input port that reaches a pin through buffers, inverter pairs and
# clock gates; empty where none does, or where the inverters do not pair
proc source_port {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inversions % 2 ? "" : [$bterm getName]}]
            }
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$cell findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set next [[$cell findITerm A] getNet]
            } elseif {[string match INV* $master]} {
                set next [[$cell findITerm A] getNet]
                incr inversions
            }
        }
        set net $next
    }
    return ""
}

# The net on a port, made if the port has none
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${name}_scan"]
        $bterm connect $net
    }
    return $net
}

# The net on a flop's QN, made if QN drives nothing yet
proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Removes a tie cell, and the buffers behind it, once nothing reads them
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL"} {
            return
        }
        set master [[$driver getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            return
        }
        set next "NULL"
        if {[string match BUF* $master]} {
            set next [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# ----------------------------------------------------------------------------
# Scan flops of the clock
# ----------------------------------------------------------------------------

# Placement may have resized a scan flop to any drive of its family
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[source_port [$inst findITerm CLK]] ne $scan_clock} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flop_count  [llength $flops]
set chain_count [llength $scan_chains]
if {$flop_count < 2 * $chain_count} {
    error "scan_stitch: $flop_count scan flops on $scan_clock for $chain_count chains"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Chains take vertical strips of equal flop count. Each chain climbs the west
# half of its strip and comes back down the east half, so that both its ends
# lie near the south edge with the scan pins.
set by_x [lsort -integer -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set strip [lrange $by_x $first $last]
    set half  [expr {([llength $strip] + 1) / 2}]
    set up    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down  [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend orders [lmap entry [concat $up $down] {lindex $entry 0}]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set lines {}
foreach chain_ports $scan_chains order $orders {
    lassign $chain_ports scan_in scan_out
    set previous [port_net $scan_in]
    foreach flop $order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        if {[source_port [$flop findITerm SE]] ne $scan_enable} {
            error "scan_stitch: [$flop getName] takes SE from another net"
        }
        set previous [output_net $flop]
    }

    # The RTL ties the scan output low; the tie gives way to the last flop
    set out_bterm [$block findBTerm $scan_out]
    set tied [$out_bterm getNet]
    if {$tied ne "NULL"} {
        $out_bterm disconnect
        remove_dead_driver $tied
    }
    $out_bterm connect $previous
    lappend lines [format "%-12s %-12s %6d flops  first %s  last %s" $scan_in $scan_out [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}

foreach line $lines {
    puts "scan_stitch: $line"
}
if {[info exists scan_report]} {
    set report [open $scan_report w]
    puts $report [join $lines \n]
    close $report
}
