# ============================================================================
# settings.tcl : router tile layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Starting utilization counts the cells of the netlist with every flop
# already swapped for its scan twin, taps excluded
set tile_utilization      0.62
set tile_core_margin_rows 4
set tile_core_margin_x    1.08
set tile_tap_distance     25.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set tile_pin_layer_horizontal_edges M5
set tile_pin_layer_vertical_edges   M4
set tile_pin_min_tracks             2
set tile_pin_corner_keepout         2.0
set tile_pin_half_gap               1.0

# Port register strips: registers at this density, never under this depth
set tile_guide_density  0.5
set tile_guide_min_rows 4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set tile_rail_width   0.018
set tile_m5_width     0.12
set tile_m5_pitch     5.4
set tile_m6_width     0.288
set tile_m6_pitch     5.4
set tile_supply_pins  M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set tile_signal_layers  M2-M6
set tile_clock_layers   M4-M6
set tile_top_layer      M6
set tile_place_density  0.70

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set tile_scan_clock  clk
set tile_scan_enable scan_en
set tile_scan_chains 4
