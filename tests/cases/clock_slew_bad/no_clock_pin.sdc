# ============================================================================
# no_clock_pin.sdc : clock that reaches data pins only
# ============================================================================

create_clock -name clk -period 740.7 [get_ports d]
