# ----------------------------------------------------------------------------
# setup.tcl : lane partition settings
# ----------------------------------------------------------------------------

source [file dirname [file dirname [file normalize [info script]]]]/lib/setup.tcl

set design        dpd_lane
set build_dir     [env_or BUILD_DIR $repo_dir/build/dpd_lane]
set netlist       [env_or NETLIST $repo_dir/build/dpd_lane/synth/dpd_lane.v]
set sdc           [env_or SDC $repo_dir/flow/constraints/dpd_lane.func.sdc]
set limits        $repo_dir/signoff/dpd_lane.limits.toml
set corner        SS
set signal_layers $plan(lane_layers)
set utilization   $plan(lane_utilization)
set keepout_area  0.0

# ============================================================================
# Pins
# ============================================================================
# West edge: the sample input and the frame strobe. East edge, north to
# south: the output and scan group, the clocks at the middle, then the
# coefficient and tap group.
set pin_layer     M4
set pin_pitch     0.144
set west_pins     {tx_in_iq tx_frame}
set east_north    {tx_out_iq scan_en scan_in scan_out rst_lane_n}
set east_clocks   {clk_lane clk_div2}
set east_south    {rst_div2_n lane_en tap_phase coef_we coef_addr coef_arm coef_disarm
                   coef_armed coef_bank coef_wdata tap_iq}
