# ============================================================================
# bump_sites.tcl : supply bump array over the fabric outline
# ============================================================================

# Bumps sit on a square array of the bump pitch, centred on the die, with
# VDD and VSS alternating in both directions. Bumps whose pad would reach
# into the notch or past the die are left out.
proc fabric_bump_sites {} {
    lassign $::fabric_die die_x0 die_y0 die_x1 die_y1
    lassign $::fabric_notch notch_x0 notch_y0
    set pitch $::fabric_bump_pitch
    set half  [expr {$::fabric_bump_size / 2.0}]
    set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
    set centre_y [expr {($die_y0 + $die_y1) / 2.0}]
    set reach_x [expr {int(floor(($centre_x - $die_x0 - $half) / $pitch))}]
    set reach_y [expr {int(floor(($centre_y - $die_y0 - $half) / $pitch))}]

    set sites {}
    for {set j [expr {-$reach_y}]} {$j <= $reach_y} {incr j} {
        for {set i [expr {-$reach_x}]} {$i <= $reach_x} {incr i} {
            set x [expr {$centre_x + $i * $pitch}]
            set y [expr {$centre_y + $j * $pitch}]
            if {$x + $half > $notch_x0 && $y + $half > $notch_y0} {
                continue
            }
            set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
            lappend sites [list $net $x $y]
        }
    }
    return $sites
}

# Strap centres of one net on the M9 (x) or M8 (y) mesh. Each net repeats
# at an eighth of the bump pitch, VDD a quarter of that past the centre line
# and VSS a quarter before it, so every bump line falls midway between a
# VDD and a VSS strap and every pad covers the same straps of its own net.
proc fabric_mesh_centres {net axis} {
    lassign $::fabric_die die_x0 die_y0 die_x1 die_y1
    set pitch [expr {$::fabric_bump_pitch / $::fabric_mesh_per_bump}]
    set shift [expr {$net eq "VDD" ? $pitch / 4.0 : -$pitch / 4.0}]
    if {$axis eq "x"} {
        set low $die_x0
        set high $die_x1
    } else {
        set low $die_y0
        set high $die_y1
    }
    set centre [expr {($low + $high) / 2.0 + $shift}]
    set limit [expr {$::fabric_mesh_width / 2.0 + 1.0}]

    # pdngen starts each pattern with VDD, so no VSS strap comes before the
    # first VDD strap
    set vdd_centre [expr {($low + $high) / 2.0 + $pitch / 4.0}]
    set first_vdd [expr {$vdd_centre + $pitch * ceil(($low + $limit - $vdd_centre) / $pitch)}]
    set first [expr {int(ceil(($first_vdd - $centre) / $pitch - 1e-9))}]
    set centres {}
    for {set k $first} {$centre + $k * $pitch + $limit <= $high} {incr k} {
        lappend centres [expr {$centre + $k * $pitch}]
    }
    return $centres
}
