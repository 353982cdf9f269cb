# ----------------------------------------------------------------------------
# synth_bound.sdc : ECO 1 synthesis bound on lane output paths
# ----------------------------------------------------------------------------

# ============================================================================
# clk_lane to clk_div2
# ============================================================================
# The lane outputs reach the counters through the buffer chains to the
# ports, so the layout takes about 100 ps more from the tap to a counter
# than synthesis estimates. Synthesis is held to 700 ps here, against the
# 904 ps of the clock relation, and read with the lane's timing view.
set_max_delay 700 -from [get_clocks clk_lane] -to [get_clocks clk_div2]
