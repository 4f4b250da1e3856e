# ============================================================================
# floorplan.tcl : fabric outline, tiles, notch, scan flops, pins, grid
# ============================================================================

source flow/common/kit_views.tcl
source flow/fabric/settings.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set top     $::env(DESIGN_NAME)

read_lef $::env(TILE_LEF)
if {$::env(TILE_LIB) ne ""} {
    read_liberty $::env(TILE_LIB)
}
read_verilog $results/1_synth.v
link_design $top
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

# ----------------------------------------------------------------------------
# Tile abstract
# ----------------------------------------------------------------------------

set tile_master [[ord::get_db] findMaster cnoc_tile]
if {$tile_master eq "NULL"} {
    error "floorplan: no cnoc_tile master in $::env(TILE_LEF)"
}
set lef_width  [um [$tile_master getWidth]]
set lef_height [um [$tile_master getHeight]]
if {abs($lef_width - $fabric_tile_width) > $fabric_lef_tolerance ||
    abs($lef_height - $fabric_tile_height) > $fabric_lef_tolerance} {
    error [format "floorplan: tile abstract is %.3f x %.3f um, the site table %.3f x %.3f; rerun flow/fabric/sites.tcl" \
        $lef_width $lef_height $fabric_tile_width $fabric_tile_height]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign $fabric_die die_x0 die_y0 die_x1 die_y1
set core [list [expr {$die_x0 + $fabric_core_inset_x}] [expr {$die_y0 + $fabric_core_inset_y}] \
               [expr {$die_x1 - $fabric_core_inset_x}] [expr {$die_y1 - $fabric_core_inset_y}]]
initialize_floorplan -site $kit_site -die_area $fabric_die -core_area $core
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

# The notch belongs to the management processor. Rows that reach into it
# are cut back to its west edge, and a hard placement blockage and routing
# obstructions on every metal keep the top's cells and wires out of it.
lassign $fabric_notch notch_x0 notch_y0 notch_x1 notch_y1
set notch_left [dbu $notch_x0]
set notch_low  [dbu $notch_y0]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set cut_rows   0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_low || [$box xMax] <= $notch_left} {
        continue
    }
    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set x0     [lindex $origin 0]
    set sites  [expr {($notch_left - $x0) / $site_width}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x0 [lindex $origin 1] $orient HORIZONTAL $sites $site_width
    }
    incr cut_rows
}

# The obstructions stand 0.05 um inside the notch, so that the rails on
# its edges stay whole
set notch_blockage [odb::dbBlockage_create $block $notch_left $notch_low [dbu $notch_x1] [dbu $notch_y1]]
set inner_left [dbu [expr {$notch_x0 + 0.05}]]
set inner_low  [dbu [expr {$notch_y0 + 0.05}]]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $inner_left $inner_low [dbu $notch_x1] [dbu $notch_y1]
    }
}
puts "floorplan: $cut_rows rows cut back from the notch"

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# DEF orientation names to the placer's
set turn {N R0 FS MX FN MY S R180}
set placed_tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cnoc_tile"} {
        continue
    }
    set name [$inst getName]
    set router ""
    dict for {number entry} $fabric_sites {
        if {[lindex $entry 0] eq $name} {
            set router $number
        }
    }
    if {$router eq ""} {
        error "floorplan: tile instance $name has no site"
    }
    lassign [dict get $fabric_sites $router] - column row orient x y
    place_macro -macro_name $name -location [list $x $y] -orientation [dict get $turn $orient] -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]} {
        error "floorplan: $name landed at ([um [$box xMin]], [um [$box yMin]]), not ($x, $y)"
    }
    lappend placed_tiles $name
}
if {[llength $placed_tiles] != [dict size $fabric_sites]} {
    error "floorplan: placed [llength $placed_tiles] tiles, the site table has [dict size $fabric_sites]"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The shared swap stops on any flop without a scan twin. The reset
# synchronizers must keep their asynchronous-clear flops off the chains, so
# the stop is accepted only when those four flops are all that is left and
# every clock gate takes its test enable from scan_en.
set scan_enable $fabric_scan_enable
if {[catch {source flow/common/scan_swap.tcl} message]} {
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set plain {}
    set loose {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
            lappend plain [$inst getName]
        }
        if {[string match ICG* $master_name] && [[$inst findITerm SE] getNet] ne $enable_net} {
            lappend loose [$inst getName]
        }
    }
    set synchronizers [lsearch -all -inline -regexp $plain {^u_(fabric|apb)_reset_sync\.stage[12]}]
    if {[llength $plain] != 4 || [llength $synchronizers] != 4 || [llength $loose]} {
        error "floorplan: $message; without scan: [lrange $plain 0 9]; clock gates off $scan_enable: [lrange $loose 0 9]"
    }
    puts "floorplan: the four reset synchronizer flops stay without scan"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $fabric_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $fabric_tile_halo -halo_width_y $fabric_tile_halo

# ----------------------------------------------------------------------------
# Pins and power grid
# ----------------------------------------------------------------------------

source flow/fabric/pins.tcl
source flow/fabric/pdn.tcl

# ----------------------------------------------------------------------------
# Tile keep-outs
# ----------------------------------------------------------------------------

# The tile abstract obstructs only its supply straps above M2, so the top
# could route over a tile on layers that the tile's own routing will use.
# Each tile therefore gets obstructions on its layers over all but a thin
# band at its edge, where the pins are reached. They go in after the grid,
# so that pdngen still drops its vias onto the M6 pins.
set inset [dbu $fabric_tile_keepout_inset]
foreach name $placed_tiles {
    set box [[$block findInst $name] getBBox]
    foreach layer_name $fabric_tile_keepout_layers {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
            [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
            [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
}

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------

source flow/fabric/area_report.tcl
set report [open $reports/2_floorplan.rpt w]
puts $report [format "%-24s %.3f x %.3f um" die [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
puts $report [format "%-24s %.3f %.3f %.3f %.3f um" notch $notch_x0 $notch_y0 $notch_x1 $notch_y1]
puts $report [format "%-24s %.3f x %.3f um" channels {*}$fabric_channel]
puts $report [format "%-24s %d" tiles [llength $placed_tiles]]
puts $report [join [fabric_area_lines] \n]
close $report

write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
