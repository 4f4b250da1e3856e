# ============================================================================
# cnoc_slew_bad.sdc : clock of the slew case
# ============================================================================

create_clock -name clk -period 740.7 [get_ports clk]
set_input_delay 0.0 -clock clk [get_ports {enable d}]
