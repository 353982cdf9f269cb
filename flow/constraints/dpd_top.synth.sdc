# ----------------------------------------------------------------------------
# dpd_top.synth.sdc : synthesis-only bound on lane output paths
# ----------------------------------------------------------------------------

# ============================================================================
# clk_lane to clk_div2
# ============================================================================
# Read by synthesis only, after the function-mode constraints and with the
# lanes timed through their slow-corner view. The lane outputs reach the
# full-scale counts through the buffer chains to the sample output ports,
# and the layout takes about 100 ps more on these paths than synthesis
# estimates. Synthesis is therefore held to 700 ps against the 904 ps of the
# clock relation. Sign-off and the layout use the function-mode file alone.
set_max_delay 700 -from [get_clocks clk_lane] -to [get_clocks clk_div2]
