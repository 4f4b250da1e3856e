# ============================================================================
# cnoc_tile_shift.sdc : router tile, scan shift mode
# ============================================================================

# Times in ps, capacitance in fF (ASAP7 Liberty units)

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

set period      10000.0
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

# Shift mode holds the scan enable high, which also opens every clock gate,
# and test mode high, which holds the internal reset off
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set data_inputs  [delete_from_list [all_inputs] [get_ports {clk scan_en test_mode}]]
set data_outputs [all_outputs]
set test_inputs  [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The chains of every tile run straight to the outline pins of the top, which
# allows 2.5 ns outside at 100 MHz. The tile takes the same figure for all of
# its ports, which leaves 7.5 ns inside.
set port_budget 2500.0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $port_budget $data_inputs
set_input_delay  {*}$outside -min 0.0          $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0.0          $data_outputs
set_input_delay  {*}$outside -max $port_budget $test_inputs
set_input_delay  {*}$outside -min 0.0          $test_inputs
