# ============================================================================
# floorplan.tcl : tile outline, scan flops, taps, pins and grid
# ============================================================================

source flow/common/kit_views.tcl
source flow/tile/settings.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set top     $::env(DESIGN_NAME)

read_verilog $results/1_synth.v
link_design $top
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Size the core for the netlist as it will be after the scan swap
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $kit_scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $kit_scan_twin [$master getName]]]
    }
    set scan_area [expr {$scan_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

foreach lib [[ord::get_db] getLibs] {
    set site_lib [$lib findSite $kit_site]
    if {$site_lib ne "NULL"} {
        break
    }
}
set site_w     [expr {double([$site_lib getWidth]) / $dbu}]
set row_h      [expr {double([$site_lib getHeight]) / $dbu}]
set core_area  [expr {$scan_area / $tile_utilization}]
set rows       [expr {int(round(sqrt($core_area) / $row_h))}]
set sites      [expr {int(round($core_area / ($rows * $row_h) / $site_w))}]

# The die spans a whole number of sites and rows, and its width and height
# are both 0.024 um past a multiple of 0.048 um. The M4 and M5 tracks then
# lie symmetric about the centre lines, so the pins of a mirrored copy stay
# on the top's tracks.
set margin_rows  $tile_core_margin_rows
while {(2 * $margin_rows + $rows) % 8 != 4} {
    if {(2 * $margin_rows + $rows) % 2} {
        incr rows
    } else {
        incr margin_rows
    }
}
set margin_sites [expr {int(ceil($tile_core_margin_x / $site_w))}]
while {(2 * $margin_sites + $sites) % 8 != 4} {
    if {(2 * $margin_sites + $sites) % 2} {
        incr sites
    } else {
        incr margin_sites
    }
}

set core_x0 [expr {$margin_sites * $site_w}]
set core_y0 [expr {$margin_rows * $row_h}]
set core_x1 [expr {$core_x0 + $sites * $site_w}]
set core_y1 [expr {$core_y0 + $rows * $row_h}]
set die_x1  [expr {$core_x1 + $core_x0}]
set die_y1  [expr {$core_y1 + $core_y0}]

initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan_enable $tile_scan_enable
source flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tile_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# ----------------------------------------------------------------------------
# Pins, port register strips and power grid
# ----------------------------------------------------------------------------

source flow/tile/pins.tcl
source flow/tile/guide.tcl
source flow/tile/pdn.tcl

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_um2 [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set report [open $reports/2_floorplan.rpt w]
puts $report [format "%-24s %.3f x %.3f um" die $die_x1 $die_y1]
puts $report [format "%-24s %.3f %.3f %.3f %.3f um" core $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "%-24s %d x %d" rows_by_sites $rows $sites]
puts $report [format "%-24s %.1f um2" scan_cell_area $cell_area]
puts $report [format "%-24s %.2f %%" utilization [expr {100.0 * $cell_area / $core_um2}]]
close $report

write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
