# ----------------------------------------------------------------------------
# dpd_top.shift.sdc : top level constraints, scan shift mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
# The root muxes put scan_clk on the clk_lane and hclk trees and the root
# gates stay open, so every register of both levels shifts on scan_clk.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ============================================================================
# Test
# ============================================================================
# Test mode selects scan_clk at the root muxes and holds the root gates open.
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Port electrical
# ============================================================================
set_load         10                                  [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y  [all_inputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Scan interface (scan_clk)
# ============================================================================
# scan_en stays free, so both the shift path and the capture path are timed.
set scan_clock  [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_en scan_in*}]

set_input_delay  {*}$scan_clock -max 2000 $scan_inputs
set_input_delay  {*}$scan_clock -min 0    $scan_inputs
set_output_delay {*}$scan_clock -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0    [get_ports scan_out*]

# ============================================================================
# Functional ports (scan_clk)
# ============================================================================
# In shift the registers behind every functional port run on scan_clk, so
# these ports keep a plain budget on that clock.
set function_inputs  [get_ports {tx_in* obs_* ahb_* hresetn} -filter {direction == input}]
set function_outputs [get_ports {tx_out* fbsw_* ahb_*} -filter {direction == output}]

set_input_delay  {*}$scan_clock -max 2000 $function_inputs
set_input_delay  {*}$scan_clock -min 0    $function_inputs
set_output_delay {*}$scan_clock -max 2000 $function_outputs
set_output_delay {*}$scan_clock -min 0    $function_outputs

# ============================================================================
# Engine reset (asynchronous)
# ============================================================================
# rst_n has no clock: it asserts the root synchronisers at once, so its wire
# to the root is bounded and has no hold check.
set_max_delay 904 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
