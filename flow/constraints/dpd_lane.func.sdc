# ----------------------------------------------------------------------------
# dpd_lane.func.sdc : lane partition constraints, function mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
# clk_div2 is the top's clock-gate divider output, one clk_lane pulse in two,
# so its rising edges fall on every second clk_lane rising edge.
create_clock -name clk_lane -period 904.2                    [get_ports clk_lane]
create_clock -name clk_div2 -period 1808.4 -waveform {0 452.1} [get_ports clk_div2]

set_clock_uncertainty -setup 27.2  [get_clocks clk_lane]
set_clock_uncertainty -setup 54.3  [get_clocks clk_div2]
set_clock_uncertainty -hold  8     [get_clocks {clk_lane clk_div2}]

# ============================================================================
# Test
# ============================================================================
# Scan shift is off in function, so the datapath clock gate follows lane_en
# and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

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
# Sample interface (clk_lane)
# ============================================================================
# The top's budgets leave 472 ps from a sample input pin to this input
# register (904.2 - 405 - 27.2). The top's buffers and the frame strobe's
# wire along all four lanes take 150 ps of it, so 322 ps stay in the lane.
set lane_clock [at_mean_arrival clk_lane]
set_input_delay  {*}$lane_clock -max 555 [get_ports {tx_in_iq* tx_frame}]
set_input_delay  {*}$lane_clock -min 0   [get_ports {tx_in_iq* tx_frame}]

# They leave 427 ps from this output register to the sample output pin
# (904.2 - 450 - 27.2). The top's M6 run across its own region to the east
# edge takes 250 ps, so 177 ps stay in the lane.
set_output_delay {*}$lane_clock -max 700 [get_ports tx_out_iq*]
set_output_delay {*}$lane_clock -min 0   [get_ports tx_out_iq*]

# The reset comes from a register placed beside the lane.
set_input_delay  {*}$lane_clock -max 150 [get_ports rst_lane_n]
set_input_delay  {*}$lane_clock -min 0   [get_ports rst_lane_n]

# ============================================================================
# Coefficient, tap and enable interface (clk_div2)
# ============================================================================
# These ports meet top registers on clk_div2, and each level gets half of
# the period after uncertainty. The reset register stands beside the lane.
set div2_clock   [at_mean_arrival clk_div2]
set div2_inputs  [get_ports {lane_en tap_phase coef_we coef_addr* coef_wdata* coef_arm coef_disarm}]
set div2_outputs [get_ports {tap_iq* coef_armed coef_bank}]

set_input_delay  {*}$div2_clock -max 877 $div2_inputs
set_input_delay  {*}$div2_clock -min 0   $div2_inputs
set_output_delay {*}$div2_clock -max 877 $div2_outputs
set_output_delay {*}$div2_clock -min 0   $div2_outputs
set_input_delay  {*}$div2_clock -max 150 [get_ports rst_div2_n]
set_input_delay  {*}$div2_clock -min 0   [get_ports rst_div2_n]

# ============================================================================
# Scan ports
# ============================================================================
# With scan_en at 0 the chains carry nothing in function. Their ports are
# still timed on clk_lane, at half the period, so that no port goes untimed.
set_input_delay  {*}$lane_clock -max 450 [get_ports scan_in*]
set_input_delay  {*}$lane_clock -min 0   [get_ports scan_in*]
set_output_delay {*}$lane_clock -max 450 [get_ports scan_out*]
set_output_delay {*}$lane_clock -min 0   [get_ports scan_out*]
