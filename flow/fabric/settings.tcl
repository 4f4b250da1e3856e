# ============================================================================
# settings.tcl : fabric top layout settings by stage
# ============================================================================

source flow/fabric/site_table.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set fabric_core_inset_x   0.540
set fabric_core_inset_y   0.540
set fabric_tile_halo      0.540
set fabric_tap_distance   25.0
set fabric_lef_tolerance  0.001
set fabric_tile_keepout_layers {M1 M2 M3 M4 M5 M6}
set fabric_tile_keepout_inset  0.3

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set fabric_pin_layer_horizontal_edges M5
set fabric_pin_layer_vertical_edges   M4
set fabric_pin_step_tracks            2

# Local ports that leave through a channel: outline edge, and the channel
# whose mouth on that edge takes the pins
#   router {edge channel}
set fabric_local_exit {
  4 {W row_1_2}
  5 {N column_0_1}
  6 {E strip_south}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set fabric_rail_width        0.018
set fabric_m7_width          0.544
set fabric_m7_per_tile_pitch 9
set fabric_mesh_width        2.0
set fabric_mesh_per_bump     8
set fabric_bump_pitch        50.0
set fabric_bump_size         16.0
set fabric_m6_m7_cut_pitch   {0.34 0.08}
set fabric_m8_m9_cut_pitch   0.114

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set fabric_signal_layers  M2-M7
set fabric_clock_layers   M4-M7
set fabric_place_density  0.60

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set fabric_scan_enable      scan_en
set fabric_clk_scan_chains  {32 33 34 35}
set fabric_pclk_scan_chains {36}
