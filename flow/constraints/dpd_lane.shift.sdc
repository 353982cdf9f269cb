# ----------------------------------------------------------------------------
# dpd_lane.shift.sdc : lane partition constraints, scan shift mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
# In shift the top's root muxes drive scan_clk onto both lane clock ports,
# so every register of the lane is on one clock.
create_clock -name scan_clk -period 10000 [get_ports {clk_lane clk_div2}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Port electrical
# ============================================================================
set_load         10                                  [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y  [all_inputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Scan interface (scan_clk)
# ============================================================================
# scan_en stays free, so both the shift path and the capture path are timed
# and the datapath clock gate keeps passing the clock.
set scan_clock [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_en scan_in*}]

set_input_delay  {*}$scan_clock -max 2000 $scan_inputs
set_input_delay  {*}$scan_clock -min 0    $scan_inputs
set_output_delay {*}$scan_clock -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0    [get_ports scan_out*]

# ============================================================================
# Functional ports (scan_clk)
# ============================================================================
# In shift the top's registers on the far side of these ports run on
# scan_clk too, so they keep a plain budget on that clock.
set function_inputs  [get_ports {rst_lane_n rst_div2_n tx_in_iq* tx_frame lane_en tap_phase coef_we coef_addr* coef_wdata* coef_arm coef_disarm}]
set function_outputs [get_ports {tx_out_iq* tap_iq* coef_armed coef_bank}]

set_input_delay  {*}$scan_clock -max 2000 $function_inputs
set_input_delay  {*}$scan_clock -min 0    $function_inputs
set_output_delay {*}$scan_clock -max 2000 $function_outputs
set_output_delay {*}$scan_clock -min 0    $function_outputs
