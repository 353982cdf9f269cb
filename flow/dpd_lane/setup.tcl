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

# ============================================================================
# Spare cells
# ============================================================================
# The placed lane of release 1.2 holds 22,016 cells, so 2% is 440 spares or
# 37 clusters of 12. A grid of 11 columns by 3 rows over the core gives 33,
# one a 15.3 x 11.3 um cell, and the coefficient bank, the swap control and
# the output stage get four more: 444 spares.
#   setting          value
set spare_columns    11
set spare_rows       3
set spare_shift      5.0
set spare_units {
  u_coef_bank.*  clk_div2  clk_div2  1
  u_swap.*       clk_div2  clk_div2  1
  tx_out_iq*     clk_lane  clk_lane  2
}

# ============================================================================
# Scan, clock trees and repair
# ============================================================================
set repair_corners   {SS FF}
set view_corners     {SS TT FF}
set scan_chains      6
set scan_port_buffer BUFx2_ASAP7_75t_R
set port_buffer      BUFx3_ASAP7_75t_SL
set lockup_latch     DLLx1_ASAP7_75t_R

#   setting               value
set clock_layers          {M4 M5}
set clock_root_buffer     BUFx12f_ASAP7_75t_SL
set clock_buffers         {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_cluster_size    32
set clock_cluster_diameter 20
set lane_insertion        250.0
set setup_margin          15.0
set hold_margin           15.0
set clock_delay_buffer    BUFx4_ASAP7_75t_SL
set clock_delay_step      10.0
set clock_trim_buffers    {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# ============================================================================
# Routing and fill
# ============================================================================
set clock_route_layers {M4 M5}
set route_adjustment   0.25
set extraction_rules   $platform_dir/rcx_patterns.rules
set filler_cells       {}
foreach vt_tag {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt_tag
  }
}
