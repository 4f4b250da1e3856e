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

# Pin-access band: the top's reach inside its 0.300 um keep-out inset plus
# wide-metal spacing (0.072 um), less the plain spacing that the tile's own
# wires keep from the band
set tile_pin_band_depth 0.336

# Port register strips: registers at this density, never under this depth
set tile_guide_density  0.5
set tile_guide_min_rows 4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M5 straps of 0.216 um take twice the cuts of 0.12 um ones at every
# crossing. At 0.12 one M5-M6 crossing beside the local port carried 0.24 mA
# and the worst drop was 0.68% (tile run 07); the wider straps cost about 4%
# of the M5 tracks.
set tile_rail_width   0.018
set tile_m5_width     0.216
set tile_m5_pitch     5.4
set tile_m6_width     0.288
set tile_m6_pitch     5.4
set tile_supply_pins  M6
set tile_edge_strap_inset 0.27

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

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers throughout the tree. The clock wire estimate uses M5, where
# the trunk and most leaf wires run, in place of the kit's default of about
# 51 ohm/um.
set tile_clock_root_buffer  BUFx16f_ASAP7_75t_L
set tile_clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tile_clock_wire_layer   M5
set tile_clock_cluster_size 24
set tile_clock_cluster_span 24.0
set tile_clock_slew_ps      60.0
set tile_trunk_rule         clock_trunk
set tile_trunk_layers       M4:M6

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold is repaired with 15 ps in hand at FF, because hold inside a tile
# reads 4 to 6 ps worse in flat timing of the top than in the tile alone
set tile_setup_margin_ps 10.0
set tile_hold_margin_ps  15.0
set tile_slew_margin_pct 10

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# Fillers only, because decap cells placed after routing can break spacing
# to wires. Each threshold flavour needs its own, to keep its implant.
set tile_fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                     FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set tile_rc_rules    rcx_patterns.rules

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Below M6 the abstract gives the real shapes within the core margin, where
# only wires stand, and covers the rest of each layer
set tile_abstract_detail 1.08

# Obstructions start this far beyond a pin's inner end, past the end-of-line
# keep-out (0.048 um) and short of a via pad with its spacing (0.094 um)
set tile_abstract_pin_gap 0.072
