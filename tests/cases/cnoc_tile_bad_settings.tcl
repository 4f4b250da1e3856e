# ============================================================================
# cnoc_tile_bad_settings.tcl : tile settings above the layer limit
# ============================================================================

# Written by hand for check_floorplan: signals and supply pins on M7
source flow/tile/settings.tcl
set tile_signal_layers M2-M7
set tile_top_layer     M7
set tile_supply_pins   M7
