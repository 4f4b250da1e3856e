# ============================================================================
# cnoc_fabric_func.sdc : fabric top, functional mode
# ============================================================================

# Times in ps, capacitance in fF (ASAP7 Liberty units)

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

set clk_period  740.7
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

# Functional mode holds scan_en and test_mode low, which selects the
# functional data of every scan flop and lets the reset synchronizers work
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Local ports
# ----------------------------------------------------------------------------

set local_budget 300.0

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

set_input_delay  {*}$clk_outside -max $local_budget $local_inputs
set_input_delay  {*}$clk_outside -min 0.0           $local_inputs
set_output_delay {*}$clk_outside -max $local_budget $local_outputs
set_output_delay {*}$clk_outside -min 0.0           $local_outputs

# ----------------------------------------------------------------------------
# APB
# ----------------------------------------------------------------------------

set apb_budget 4500.0

set_input_delay  {*}$pclk_outside -max $apb_budget $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0         $apb_inputs
set_output_delay {*}$pclk_outside -max $apb_budget $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0         $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Scan data has no function while scan_en is low, and the chain ends lie
# wherever the stitch leaves them. The ports keep a token delay of their own
# clock so that no port is left open, and nearly the whole period inside.
# Shift mode holds them to their budget.
set scan_budget 50.0

set_input_delay  {*}$clk_outside  -max $scan_budget $clk_scan_in
set_input_delay  {*}$clk_outside  -min 0.0          $clk_scan_in
set_output_delay {*}$clk_outside  -max $scan_budget $clk_scan_out
set_output_delay {*}$clk_outside  -min 0.0          $clk_scan_out
set_input_delay  {*}$pclk_outside -max $scan_budget $pclk_scan_in
set_input_delay  {*}$pclk_outside -min 0.0          $pclk_scan_in
set_output_delay {*}$pclk_outside -max $scan_budget $pclk_scan_out
set_output_delay {*}$pclk_outside -min 0.0          $pclk_scan_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and presetn are asynchronous and reach only the clear pins of their
# reset synchronizers.

# rst_n must reach its synchronizer within one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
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
# bounded to one clk period of data delay, which keeps the synchronizer
# inputs short and lands the held fields well inside their window.

# Crossings from clk into pclk take at most one functional clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Crossings from pclk into clk take at most one functional clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold from clk into pclk is cut because the clocks have no phase relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Hold from pclk into clk is cut because the clocks have no phase relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
