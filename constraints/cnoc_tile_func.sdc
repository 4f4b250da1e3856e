# ============================================================================
# cnoc_tile_func.sdc : router tile, functional mode
# ============================================================================

# Times in ps, capacitance in fF (ASAP7 Liberty units)

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

set period      740.7
set setup_guard 22.0
set hold_guard  10.0

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_guard [get_clocks clk]
set_clock_uncertainty -hold  $hold_guard  [get_clocks clk]

# 5% on-chip variation on cells and nets, data and clock paths
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable and the test mode low. Scan shift is
# timed in its own mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set link_inputs  [get_ports -filter "direction == input"  {ring*_in_* ring*_out_* loc_in_* loc_out_*}]
set link_outputs [get_ports -filter "direction == output" {ring*_in_* ring*_out_* loc_in_* loc_out_*}]
set straps       [get_ports {node_x* node_y ring*_dir*}]
set reset        [get_ports rst_n]
set scan_inputs  [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set test_inputs  [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Every input, the clock included, is driven as by a fabric buffer
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Ring and local ports are registered at the pins on both sides, and the top
# adds only wire between them (at most two tile pitches, with a station in
# the middle of the longest links). The outside therefore gets 65% of the
# period less setup uncertainty, 0.65 * (740.7 - 22.0) = 467 ps, which leaves
# 252 ps (35%) to each pin-to-register and register-to-pin segment inside.
set port_budget 467.0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $port_budget $link_inputs
set_input_delay  {*}$outside -min 0.0          $link_inputs
set_output_delay {*}$outside -max $port_budget $link_outputs
set_output_delay {*}$outside -min 0.0          $link_outputs

# The reset comes from a register of the top placed beside the tile, so it
# takes the same budget as a link input
set_input_delay  {*}$outside -max $port_budget $reset
set_input_delay  {*}$outside -min 0.0          $reset

# The straps are tie cells in the top and never change while the clock runs,
# so no link budget applies to them. They get the delay of a tie cell and
# the channel wire (150 ps, a fifth of the period) so that the logic that
# loads the route table stays timed without an exception.
set strap_budget 150.0
set_input_delay  {*}$outside -max $strap_budget $straps
set_input_delay  {*}$outside -min 0.0           $straps

# Scan ports carry no functional data, and the scan multiplexers are held in
# capture by scan_en. They keep a delay so that no port is left open.
set_input_delay  {*}$outside -max $port_budget $scan_inputs
set_input_delay  {*}$outside -min 0.0          $scan_inputs
set_output_delay {*}$outside -max $port_budget $scan_outputs
set_output_delay {*}$outside -min 0.0          $scan_outputs
set_input_delay  {*}$outside -max $port_budget $test_inputs
set_input_delay  {*}$outside -min 0.0          $test_inputs
