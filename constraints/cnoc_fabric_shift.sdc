# ============================================================================
# cnoc_fabric_shift.sdc : fabric top, scan shift mode
# ============================================================================

# Times in ps, capacitance in fF (ASAP7 Liberty units)

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

set clk_period  10000.0
set setup_guard 22.0
set hold_guard  10.0

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $setup_guard [get_clocks clk]
set_clock_uncertainty -hold  $hold_guard  [get_clocks clk]

# ----------------------------------------------------------------------------
# Clock pclk
# ----------------------------------------------------------------------------

set pclk_period 10000.0

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup $setup_guard [get_clocks pclk]
set_clock_uncertainty -hold  $hold_guard  [get_clocks pclk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds scan_en high, which also opens every clock gate, and
# test_mode high, which holds both synchronized resets released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set local_inputs  [get_ports {loc*_in_valid loc*_in_vc* loc*_in_head loc*_in_tail loc*_in_error
                              loc*_in_dest* loc*_in_data* loc*_in_ready loc*_out_credit*}]
set local_outputs [get_ports {loc*_in_credit* loc*_out_valid loc*_out_vc* loc*_out_head loc*_out_tail
                              loc*_out_error loc*_out_dest* loc*_out_data* loc*_out_ready}]
set apb_inputs    [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs   [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Chains 0 to 35 shift on clk, chain 36 on pclk
set clk_scan_in   {}
set clk_scan_out  {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend clk_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set pclk_scan_in  [get_ports {scan_in[36]}]
set pclk_scan_out [get_ports {scan_out[36]}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every data port, scan or not, gets 2.5 ns outside at 100 MHz against the
# clock of the logic behind it
set shift_budget 2500.0

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

set clk_inputs  [concat $local_inputs $clk_scan_in]
set clk_outputs [concat $local_outputs $clk_scan_out]
set pclk_inputs  [concat $apb_inputs $pclk_scan_in]
set pclk_outputs [concat $apb_outputs $pclk_scan_out]

set_input_delay  {*}$clk_outside  -max $shift_budget $clk_inputs
set_input_delay  {*}$clk_outside  -min 0.0           $clk_inputs
set_output_delay {*}$clk_outside  -max $shift_budget $clk_outputs
set_output_delay {*}$clk_outside  -min 0.0           $clk_outputs
set_input_delay  {*}$pclk_outside -max $shift_budget $pclk_inputs
set_input_delay  {*}$pclk_outside -min 0.0           $pclk_inputs
set_output_delay {*}$pclk_outside -max $shift_budget $pclk_outputs
set_output_delay {*}$pclk_outside -min 0.0           $pclk_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and presetn are asynchronous and reach only the clear pins of their
# reset synchronizers, which test_mode holds released in this mode. They keep
# the functional bounds so that both modes time the same wires.
set functional_period 740.7

# rst_n must reach its synchronizer within one functional clk period
set_max_delay $functional_period -ignore_clock_latency -from [get_ports rst_n]
# Removal of rst_n is cut because the synchronizer releases the reset
set_false_path -hold -from [get_ports rst_n]

# presetn must reach its synchronizer within one pclk period
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
# Removal of presetn is cut because the synchronizer releases the reset
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# Single bits cross through two-flop synchronizers, and the command and
# snapshot fields are held stable for at least two cycles of the receiving
# clock before the synchronized handshake samples them. Each direction is
# bounded to the functional clk period of data delay, which keeps the
# synchronizer inputs short and lands the held fields well inside their
# window.

# Crossings from clk into pclk take at most one functional clk period
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Crossings from pclk into clk take at most one functional clk period
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold from clk into pclk is cut because the clocks have no phase relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Hold from pclk into clk is cut because the clocks have no phase relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
