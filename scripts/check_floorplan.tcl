# ============================================================================
# check_floorplan.tcl : tile floorplan and scan targets on a placed DEF
# ============================================================================

# Run as: openroad -no_splash -exit scripts/check_floorplan.tcl, with
#   CHECK_PLACED     placed DEF
#   CHECK_FLOORPLAN  DEF after the floorplan stage (scan flops, no repair)
#   CHECK_SETTINGS   layout settings of the tile
#   CHECK_LIMITS     sign-off limits of the tile (routing layers)

source flow/common/kit.tcl

set failures 0
proc verdict {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}
proc stop {text} {
    puts "check_floorplan: FAIL: $text"
    exit 1
}

foreach variable {CHECK_PLACED CHECK_FLOORPLAN CHECK_SETTINGS CHECK_LIMITS} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        stop "$variable does not name a readable file"
    }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# From the specification: starting utilization 62% of the scan-inserted
# netlist, a near-square tile, four scan chains on clk, the pin frame below
set target_utilization 62.0
set utilization_slack  1.0
set aspect_slack       0.02
set target_chains      4

# Routing layers from the sign-off limits
set limits [open $::env(CHECK_LIMITS)]
set limits_text [read $limits]
close $limits
if {![regexp {\n\s*top_layer\s*=\s*"(M[0-9])"} $limits_text -> top_layer] ||
    ![regexp {\n\s*top_supply_layer\s*=\s*"(M[0-9])"} $limits_text -> top_supply_layer]} {
    stop "no top_layer and top_supply_layer in $::env(CHECK_LIMITS)"
}
proc level {layer} {
    if {![regexp {^M([0-9]+)$} $layer -> number]} {
        stop "layer $layer is not a metal layer"
    }
    return $number
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source $::env(CHECK_SETTINGS)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_def $::env(CHECK_PLACED)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set width  [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
verdict outline [expr {abs($aspect - 1.0) <= $aspect_slack}] \
    [format "%.3f x %.3f um, aspect %.3f" $width $height $aspect]

# Pins of mirrored copies stay on the M4 and M5 tracks only where both sides
# are 0.024 um past a multiple of 0.048 um
set width_rest  [expr {([$die dx] - 24) % 48}]
set height_rest [expr {([$die dy] - 24) % 48}]
verdict mirror_tracks [expr {$width_rest == 0 && $height_rest == 0}] \
    "width and height less 0.024 um leave $width_rest and $height_rest nm over 0.048 um"

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

set floorplan [open $::env(CHECK_FLOORPLAN)]
set inside 0
set start_area 0.0
set components 0
foreach line [split [read $floorplan] \n] {
    set line [string trim $line]
    if {[regexp {^COMPONENTS [0-9]+ ;$} $line]} {
        set inside 1
    } elseif {$line eq "END COMPONENTS"} {
        set inside 0
    } elseif {$inside && [regexp {^- (\S+) (\S+)} $line -> name master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            stop "the floorplan names an unknown master $master_name"
        }
        if {[$master getType] ne "CORE_WELLTAP"} {
            set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr components
        }
    }
}
close $floorplan
if {!$components} {
    stop "no components in $::env(CHECK_FLOORPLAN)"
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $start_area / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_slack}] \
    [format "%.2f%% of the core at the floorplan, target %.0f%%" $utilization $target_utilization]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "     %-22s %.2f%% of the core after repair" placed_utilization [expr {100.0 * $placed_area / $core_area}]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The tile has no macros. Its keep-out is the margin between core and die,
# which holds the pins and must stay free of cells.
set outside {}
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
verdict placed [expr {$unplaced == 0}] "$unplaced cells unplaced"
verdict core_margin [expr {[llength $outside] == 0}] "[llength $outside] cells outside the core [lrange $outside 0 2]"
verdict blockages [expr {[llength [$block getBlockages]] == 0}] "[llength [$block getBlockages]] placement blockages"

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------

set mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
proc expected_side {name} {
    switch -regexp -- $name {
        {^ring0_(in|out)_} {return north_west}
        {^ring1_(in|out)_} {return north_east}
        {^ring2_(in|out)_} {return east}
        {^ring3_(in|out)_} {return west}
        default            {return south}
    }
}

set misplaced {}
set high_pins {}
set supply_pins 0
foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "[$bterm getName] (no pin)"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                incr supply_pins
                if {[level $layer] > [level $top_supply_layer]} {
                    lappend high_pins "[$bterm getName] on $layer"
                }
                continue
            }
            if {[level $layer] > [level $top_layer]} {
                lappend high_pins "[$bterm getName] on $layer"
            }
            if {[$box yMax] == [$die yMax]} {
                set side [expr {[$box xMax] <= $mid_x ? "north_west" : ([$box xMin] >= $mid_x ? "north_east" : "north")}]
            } elseif {[$box yMin] == [$die yMin]} {
                set side south
            } elseif {[$box xMax] == [$die xMax]} {
                set side east
            } elseif {[$box xMin] == [$die xMin]} {
                set side west
            } else {
                set side inside
            }
            if {$side ne [expected_side [$bterm getName]]} {
                lappend misplaced "[$bterm getName] ($side)"
            }
        }
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 2]"
verdict pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins above $top_layer [lrange $high_pins 0 2]"
verdict supply_pins [expr {$supply_pins > 0}] "$supply_pins supply pin shapes"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Pins of a net and of the buffer and inverter trees behind it
proc reached_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend loads [list $iterm [[$iterm getMTerm] getName]]
            }
        }
    }
    return $loads
}

# The input port behind a pin, through buffers, inverters and clock gates
proc source_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set cell [$driver getInst]
                set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
                set pin [$cell findITerm $input]
                set next [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
            }
        }
        set net $next
    }
    return ""
}

set scan_flops {}
set plain_flops 0
set loose_enables 0
set wrong_clocks 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        incr plain_flops
    }
    if {[string match SDF* $master_name]} {
        dict set scan_flops [$inst getName] 0
        if {[source_port [$inst findITerm CLK]] ne $tile_scan_clock} {
            incr wrong_clocks
        }
    }
    if {[regexp {^(SDF|ICG)} $master_name] && [source_port [$inst findITerm SE]] ne $tile_scan_enable} {
        incr loose_enables
    }
}
verdict scan_flops [expr {$plain_flops == 0 && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flops, $plain_flops flops or latches without scan"
verdict scan_enable [expr {$loose_enables == 0}] "$loose_enables scan flops or clock gates not enabled by $tile_scan_enable"
verdict scan_clock [expr {$wrong_clocks == 0}] "$wrong_clocks scan flops not clocked by $tile_scan_clock"

set lengths {}
set broken {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$in_bterm eq "NULL" || [$in_bterm getNet] eq "NULL"} {
        lappend broken "chain $chain has no scan_in"
        continue
    }
    set net [$in_bterm getNet]
    set length 0
    while 1 {
        set loads [reached_loads $net]
        set next_flops [lmap load $loads {expr {[lindex $load 1] eq "SI" ? [lindex $load 0] : [continue]}}]
        set ports [lmap load $loads {expr {[lindex $load 0] eq "port" && [string match scan_out* [lindex $load 1]] ? [lindex $load 1] : [continue]}}]
        if {[llength $next_flops] == 0 && $ports eq [list "scan_out\[$chain\]"]} {
            break
        }
        if {[llength $next_flops] != 1 || [llength $ports]} {
            lappend broken "chain $chain forks or stops after $length flops at [$net getName]: [llength $next_flops] flops, ports $ports"
            break
        }
        set flop [[lindex $next_flops 0] getInst]
        if {[dict get $scan_flops [$flop getName]]} {
            lappend broken "chain $chain meets [$flop getName] twice"
            break
        }
        dict set scan_flops [$flop getName] 1
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend broken "chain $chain stops at [$flop getName]"
            break
        }
    }
    lappend lengths $length
}
set stitched [llength [lmap {name seen} $scan_flops {expr {$seen ? 1 : [continue]}}]]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
verdict scan_chains [expr {[llength $broken] == 0 && [llength $lengths] == $target_chains}] \
    "lengths [join $lengths {, }] [lrange $broken 0 1]"
verdict chain_balance [expr {$spread >= 0 && $spread <= 1}] "longest less shortest: $spread"
verdict chain_cover [expr {$stitched == [dict size $scan_flops]}] "$stitched of [dict size $scan_flops] scan flops on a chain"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

lassign [split $tile_signal_layers -] signal_low signal_high
lassign [split $tile_clock_layers -] clock_low clock_high
set layer_ok [expr {[level $signal_high] <= [level $top_layer] && [level $clock_high] <= [level $top_layer] &&
                    [level $tile_top_layer] <= [level $top_layer] && [level $tile_supply_pins] <= [level $top_supply_layer]}]
verdict layer_settings $layer_ok \
    "signal $tile_signal_layers, clock $tile_clock_layers, supply pins $tile_supply_pins, limit $top_layer"

set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {![$box isVia] && [$layer getType] eq "ROUTING" && [level [$layer getName]] > [level $top_supply_layer]} {
                incr high_wires
            }
        }
    }
}
verdict supply_layers [expr {$high_wires == 0}] "$high_wires supply shapes above $top_supply_layer"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: FAIL: $failures checks failed"
    exit 1
}
puts "check_floorplan: PASS"
