# ============================================================================
# electrical.tcl : fabric slew and load repair by net
# ============================================================================

# The stock electrical repair is not run on global-route or routed wires,
# because there it also buffers every net over a tile for sharper edges
# (5,954 buffers on the routed database, which broke setup by 164 ps, and
# 26,333 on global-route wires). This repair takes only the nets that break
# a slew or load limit.
#
# A net with many loads is split: its loads are halved along the longer side
# of their box until no group holds more than the group size, and each group
# gets its own buffer at its centre. On the scan enable leaves of the counter
# bank, 65 flops over the strip, a stronger driver left the far pins at
# 340 ps after the wires were laid again (fabric run 08), because there the
# slew comes from the wire. A net driven from an input port or from a tile's
# output, whose driver cannot change, gets a strong buffer beside its
# driver. Every other net gets a stronger driver of the same kind and
# flavour.

set electrical_group_size   16
set electrical_group_buffer BUFx6f_ASAP7_75t_R
set electrical_drive_buffer BUFx12f_ASAP7_75t_R

# Nets of the pins that break a slew or load limit
proc electrical_missed_nets {report_file} {
    report_check_types -max_slew -max_capacitance -violators > $report_file
    set handle [open $report_file]
    set nets [dict create]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $pin_name]
        }
        if {$pin eq ""} {
            close $handle
            error "electrical: no pin or port $pin_name in $report_file"
        }
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    close $handle
    return [dict keys $nets]
}

proc electrical_stronger_master {name} {
    if {[regexp {^BUFx[0-9a-z]+_ASAP7_75t_(\w+)$} $name -> flavour]} {
        return BUFx16f_ASAP7_75t_$flavour
    }
    if {[regexp {^INVx[0-9a-z]+_ASAP7_75t_(\w+)$} $name -> flavour]} {
        return INVx13_ASAP7_75t_$flavour
    }
    if {[regexp {^SDFHx([1-3])_ASAP7_75t_(\w+)$} $name -> size flavour]} {
        return SDFHx[expr {$size + 1}]_ASAP7_75t_$flavour
    }
    return ""
}

proc electrical_pin_point {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc electrical_split_groups {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    concat [electrical_split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [electrical_split_groups [lrange $sorted $half end] $limit]
}

proc electrical_split_net {net_name prefix} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set loads [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==input"]
    set points [lmap pin $loads {concat [list $pin] [electrical_pin_point $pin]}]
    set count 0
    foreach group [electrical_split_groups $points $::electrical_group_size] {
        set x [expr {double([tcl::mathfunc::round [expr ([join [lmap point $group {lindex $point 1}] +]) / [llength $group]]]) / $dbu}]
        set y [expr {double([tcl::mathfunc::round [expr ([join [lmap point $group {lindex $point 2}] +]) / [llength $group]]]) / $dbu}]
        insert_buffer -buffer_cell $::electrical_group_buffer -load_pins [lmap point $group {lindex $point 0}] \
            -location [list $x $y] -buffer_name ${prefix}_split -net_name ${prefix}_split
        incr count
    }
    return $count
}

proc electrical_load_count {net_name} {
    llength [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==input"]
}

# Driver of a net and its kind: cell, tile (a hardened block's output),
# port, or none
proc electrical_driver {net_name} {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver ne ""} {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
        if {[[$inst getMaster] isBlock]} {
            return [list tile $driver]
        }
        return [list cell $driver]
    }
    if {[get_ports -quiet -of_objects $net] ne ""} {
        return [list port ""]
    }
    return [list none ""]
}

# Centre of a pin's shape, in microns
proc electrical_pin_centre {pin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Buffer beside a tile's output pin; the placer moves it to the nearest
# free row outside the tile
proc electrical_buffer_tile_output {net_name driver prefix} {
    insert_buffer -buffer_cell $::electrical_drive_buffer -net [get_nets $net_name] \
        -location [electrical_pin_centre $driver] -buffer_name ${prefix}_tile -net_name ${prefix}_tile
}

# Repeater halfway between a net's driver and the centre of its loads, for
# a net whose slew comes from the wire. With the strongest cell as driver,
# 155 to 244 um from an inverter or buffer to one to four loads left
# 283 to 382 ps on routed wires (first trial of fabric run 18).
proc electrical_repeat_net {net_name driver prefix} {
    set loads [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==input"]
    lassign [electrical_pin_centre $driver] x0 y0
    set xs [lmap pin $loads {lindex [electrical_pin_centre $pin] 0}]
    set ys [lmap pin $loads {lindex [electrical_pin_centre $pin] 1}]
    set x [expr {($x0 + [tcl::mathop::+ {*}$xs] / double([llength $loads])) / 2.0}]
    set y [expr {($y0 + [tcl::mathop::+ {*}$ys] / double([llength $loads])) / 2.0}]
    # A corner buffer stays where it is placed and keeps its cell, but its
    # input may change net
    set kept {}
    foreach pin $loads {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[$inst isDoNotTouch]} {
            lappend kept [get_cells -of_objects $pin]
        }
    }
    if {[llength $kept]} {
        unset_dont_touch $kept
    }
    insert_buffer -buffer_cell $::electrical_drive_buffer -load_pins $loads -location [list $x $y] \
        -buffer_name ${prefix}_repeat -net_name ${prefix}_repeat
    if {[llength $kept]} {
        set_dont_touch $kept
    }
}

# Repairs the nets over the limit in two rounds. Sign-off also takes slews
# on the nets that a mode holds constant (the test_mode inverter drove 34 fF
# at 0.52 ns), which timing leaves without a transition, so the case
# analysis is lifted for the lists. Returns the number of cells changed or
# added. The second round reads the same parasitics, since a resized
# driver keeps its net's wires.
proc electrical_repair {reports stage limit_ps final_limit_ps prefix} {
    set block [ord::get_db_block]
    set case_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $case_ports
    set_max_transition $limit_ps [current_design]

    set split_buffers 0
    set drive_buffers 0
    set drivers [dict create]
    foreach net_name [electrical_missed_nets $reports/${stage}_electrical_before.rpt] {
        lassign [electrical_driver $net_name] kind driver
        if {$kind eq "none"} {
            puts "electrical: $net_name has no driver and is left"
        } elseif {$kind ne "port" && [electrical_load_count $net_name] > $::electrical_group_size} {
            incr split_buffers [electrical_split_net $net_name $prefix]
        } elseif {$kind eq "port"} {
            insert_buffer -buffer_cell $::electrical_drive_buffer -net [get_nets $net_name] \
                -buffer_name ${prefix}_port -net_name ${prefix}_port
            incr drive_buffers
        } elseif {$kind eq "tile"} {
            electrical_buffer_tile_output $net_name $driver $prefix
            incr drive_buffers
        } else {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }

    set resized 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set master [electrical_stronger_master [[$inst getMaster] getName]]
        if {$master eq "" || $master eq [[$inst getMaster] getName]} {
            puts "electrical: no stronger cell for $name ([[$inst getMaster] getName])"
            continue
        }
        # Corner buffers stay as placed: stronger ones did not fit their
        # packed corners, and left 38 routing violations there
        if {[$inst isDoNotTouch]} {
            puts "electrical: $name is kept from repair"
            continue
        }
        replace_cell [get_cells $name] $master
        incr resized
    }
    puts "electrical: [dict size $drivers] drivers of misses, $resized given a stronger cell, $drive_buffers buffers beside fixed drivers"

    # A net that still misses after that is split if it has many loads, and
    # gets a repeater if it has few
    set repeaters 0
    foreach net_name [electrical_missed_nets $reports/${stage}_electrical_resized.rpt] {
        lassign [electrical_driver $net_name] kind driver
        if {[electrical_load_count $net_name] > $::electrical_group_size} {
            incr split_buffers [electrical_split_net $net_name $prefix]
        } elseif {$kind eq "cell" || $kind eq "tile"} {
            electrical_repeat_net $net_name $driver $prefix
            incr repeaters
        } else {
            puts "electrical: $net_name misses with [electrical_load_count $net_name] loads and no driver to repeat, and is left"
        }
    }
    puts "electrical: $split_buffers group buffers and $repeaters repeaters inserted"

    set_max_transition $final_limit_ps [current_design]
    set_case_analysis 0 $case_ports
    expr {$split_buffers + $drive_buffers + $repeaters + $resized}
}
