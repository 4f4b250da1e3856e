# ============================================================================
# cnoc_fabric_bad_settings.tcl : fabric settings with signals on M8
# ============================================================================

# Written by hand for check_fabric_floorplan: signal routing reaches M8,
# which is kept for supply
source flow/fabric/settings.tcl
set fabric_signal_layers M2-M8
