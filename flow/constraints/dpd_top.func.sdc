# ----------------------------------------------------------------------------
# dpd_top.func.sdc : top level constraints, function mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk_lane -period 904.2  [get_ports clk_lane]
create_clock -name hclk     -period 2500.0 [get_ports hclk]

# The divided clocks are the outputs of the root's divider clock gates. Each
# gate passes one clk_lane pulse in two or in four, so its output is high for
# half a clk_lane period and rises on clk_lane edge 1, 5, 9 and so on.
set div2_gate u_clock_root.u_div2_gate.u_cell
create_generated_clock -name clk_div2 -master_clock clk_lane \
  -source [get_pins $div2_gate/CLK] -edges {1 2 5} [get_pins $div2_gate/GCLK]

# As above, with one pulse in four.
set div4_gate u_clock_root.u_div4_gate.u_cell
create_generated_clock -name clk_div4 -master_clock clk_lane \
  -source [get_pins $div4_gate/CLK] -edges {1 2 9} [get_pins $div4_gate/GCLK]

set_clock_uncertainty -setup 27.2  [get_clocks clk_lane]
set_clock_uncertainty -setup 54.3  [get_clocks clk_div2]
set_clock_uncertainty -setup 108.6 [get_clocks clk_div4]
set_clock_uncertainty -setup 75.0  [get_clocks hclk]
set_clock_uncertainty -hold  8     [get_clocks {clk_lane clk_div2 clk_div4 hclk}]

# ============================================================================
# Test
# ============================================================================
# Test mode is off in function: the root muxes pass clk_lane and hclk, and
# the root gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off in function: every scan flop takes its functional input
# and the lanes' datapath gates follow lane_en.
set_case_analysis 0 [get_ports scan_en]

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
# Sample interface (clk_lane)
# ============================================================================
set lane_clock [at_mean_arrival clk_lane]
set sample_inputs [get_ports {tx_in0_iq* tx_in1_iq* tx_in2_iq* tx_in3_iq* tx_in_frame tx_in_sync}]

set_input_delay  {*}$lane_clock -max 405 $sample_inputs
set_input_delay  {*}$lane_clock -min 0   $sample_inputs
set_output_delay {*}$lane_clock -max 450 [get_ports tx_out*]
set_output_delay {*}$lane_clock -min 0   [get_ports tx_out*]

# ============================================================================
# Observation and feedback switch (clk_div2)
# ============================================================================
set div2_clock [at_mean_arrival clk_div2]

set_input_delay  {*}$div2_clock -max 720 [get_ports obs_*]
set_input_delay  {*}$div2_clock -min 0   [get_ports obs_*]
set_output_delay {*}$div2_clock -max 720 [get_ports fbsw_*]
set_output_delay {*}$div2_clock -min 0   [get_ports fbsw_*]

# ============================================================================
# AHB-Lite (hclk)
# ============================================================================
# hresetn is released on hclk and timed as one of the bus inputs.
set bus_clock  [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_* hresetn} -filter {direction == input}]

set_input_delay  {*}$bus_clock -max 1375 $bus_inputs
set_input_delay  {*}$bus_clock -min 0    $bus_inputs
set_output_delay {*}$bus_clock -max 1375 [get_ports ahb_* -filter {direction == output}]
set_output_delay {*}$bus_clock -min 0    [get_ports ahb_* -filter {direction == output}]

# ============================================================================
# Engine reset (asynchronous)
# ============================================================================
# rst_n has no clock: it asserts the root synchronisers at once and is
# sampled by the hclk synchroniser, so its wire to the root is bounded to
# one clk_lane period and has no hold check.
set_max_delay 904 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Crossings between hclk and the clk_lane family
# ============================================================================
set engine_clocks [get_clocks {clk_lane clk_div2 clk_div4}]

# hclk is asynchronous to clk_lane, so every crossing ends in a synchroniser
# or in held handshake data. Each direction is bounded to one clk_div2
# period, less than the synchroniser delay, and has no hold check.
set_max_delay 1808 -ignore_clock_latency -from [get_clocks hclk] -to $engine_clocks
set_false_path -hold -from [get_clocks hclk] -to $engine_clocks
set_max_delay 1808 -ignore_clock_latency -from $engine_clocks -to [get_clocks hclk]
set_false_path -hold -from $engine_clocks -to [get_clocks hclk]

# ============================================================================
# Scan ports
# ============================================================================
# With scan_en at 0 the chains carry nothing in function. Their ports are
# still timed on clk_lane, at half the period, so that no port goes untimed.
set_input_delay  {*}$lane_clock -max 450 [get_ports scan_in*]
set_input_delay  {*}$lane_clock -min 0   [get_ports scan_in*]
set_output_delay {*}$lane_clock -max 450 [get_ports scan_out*]
set_output_delay {*}$lane_clock -min 0   [get_ports scan_out*]
