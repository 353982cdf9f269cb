# ----------------------------------------------------------------------------
# setup.tcl : top level settings
# ----------------------------------------------------------------------------

source [file dirname [file dirname [file normalize [info script]]]]/lib/setup.tcl

set design        dpd_top
set build_dir     [env_or BUILD_DIR $repo_dir/build/dpd_top]
set netlist       [env_or NETLIST $repo_dir/build/dpd_top/synth/dpd_top.v]
set sdc           [env_or SDC $repo_dir/flow/constraints/dpd_top.func.sdc]
set limits        $repo_dir/signoff/dpd_top.limits.toml
set corner        SS
set signal_layers $plan(top_layers)
set utilization   $plan(top_utilization)
set keepout_area  [expr {pow($plan(keepout) - $plan(top_margin), 2)}]

# ============================================================================
# Lane abstract
# ============================================================================
set lane_master   dpd_lane
set lane_views    [env_or LANE_VIEWS $repo_dir/build/dpd_lane/place]
set lane_lef      [env_or LANE_LEF $lane_views/dpd_lane.lef]
set lane_lib      $lane_views/dpd_lane.$corner.lib

# ============================================================================
# Row halos
# ============================================================================
set lane_halo    1.08
set sram_halo    1.00

# ============================================================================
# Pins
# ============================================================================
set west_layer   M4
set east_layer   M6
set edge_layer   M5
set pin_pitch    0.144
set pin_lift     2.0
set sample_side  {tx_in_frame tx_in_sync}
set clock_pins   {clk_lane hclk scan_clk}
set reset_pins   {rst_n hresetn}
set scan_pins    {scan_mode scan_en scan_in scan_out}
set ahb_pins     {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot
                  ahb_hwdata ahb_hready ahb_hrdata ahb_hreadyout ahb_hresp ahb_irq}

# ============================================================================
# Spare cells
# ============================================================================
# The top of release 1.2 places 39,967 cells of its own, so 2% is 799
# spares or 67 clusters of 12. A grid of 9 x 9 over the cell area east of
# the root channel, one a 14.5 x 17.2 um cell, keeps 57 points clear of the
# SRAMs and the keep-out. Each channel between lanes gets one for the
# sample input buffers there, and the bus slave, the register file, the
# scheduler, the capture control and the clip counts get eight more: 68
# clusters. The clock root's clk_div4 reset stages stand in the root
# channel, which takes no cluster, and a grid point near them may vote for
# another clock, so one more cluster stands at them: 69 clusters or 828
# spares. The channels and the strip along the root channel take clk_lane,
# as do the clip counts beside the lane outputs.
#   setting           value
set spare_columns     9
set spare_rows        9
set spare_shift       6.0
set spare_lane_strip  12.0
set spare_units {
  u_ahb_regs.*   hclk      hclk      2
  u_ahb_regs.*   clk_div2  clk_div2  1
  u_scheduler.*  clk_div2  clk_div2  2
  u_capture.*    clk_div2  clk_div2  2
  u_clip_flag*   clk_lane  clk_lane  1
  u_clock_root.* clk_div4  clk_div4  1
}
