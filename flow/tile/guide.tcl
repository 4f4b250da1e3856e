# ============================================================================
# guide.tcl : port registers held beside their pins
# ============================================================================

# Without guidance the placer pulls the port registers towards the crossbar
# and leaves long wires to the pins. Each port therefore gets an inclusive
# region, a strip along its pins, that holds the registers wired straight to
# those pins. Other cells may still use the strip.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Registers behind a pin
# ----------------------------------------------------------------------------

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Registers whose data pin a port net reaches through buffers and inverters
proc loading_registers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        }
    }
    return $found
}

# The register that drives a port net through buffers and inverters
proc driving_register {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                return [list $inst]
            }
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return {}
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

foreach {port side} {ring0 north ring1 north ring2 east ring3 west loc south} {
    set low  1e12
    set high -1e12
    set registers {}
    foreach bterm [$block getBTerms] {
        if {![regexp "^${port}_(in|out)_" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set along [expr {$side in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        set low  [expr {min($low, $along)}]
        set high [expr {max($high, $along)}]
        if {[$bterm getIoType] eq "INPUT"} {
            lappend registers {*}[loading_registers [$bterm getNet]]
        } else {
            lappend registers {*}[driving_register [$bterm getNet]]
        }
    }
    set registers [lsort -unique $registers]
    if {![llength $registers]} {
        error "guide: no registers behind the $port pins"
    }

    # Strip depth for the registers at half density, in whole rows
    set strip_area 0
    foreach inst $registers {
        set master [$inst getMaster]
        set strip_area [expr {$strip_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set span   [expr {$high - $low}]
    set strip_rows [expr {max($tile_guide_min_rows, int(ceil($strip_area / $tile_guide_density / $span / $row_height)))}]
    set depth  [expr {$strip_rows * $row_height}]
    switch $side {
        north {set strip [list $low [expr {[$core yMax] - $depth}] $high [$core yMax]]}
        south {set strip [list $low [$core yMin] $high [expr {[$core yMin] + $depth}]]}
        east  {set strip [list [expr {[$core xMax] - $depth}] $low [$core xMax] $high]}
        west  {set strip [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high]}
    }

    set region [odb::dbRegion_create $block ${port}_registers]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$strip
    foreach inst $registers {
        $region addInst $inst
    }
    puts [format "guide: %-6s %4d registers in %5.1f x %4.2f um on the %s edge" $port [llength $registers] \
        [expr {double($span) / $dbu}] [expr {double($depth) / $dbu}] $side]
}
