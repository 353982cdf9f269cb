# ----------------------------------------------------------------------------
# flat_small.sdc : clock too fast for the path into the lane
# ----------------------------------------------------------------------------

# A 50 ps period is shorter than the four buffers in front of the lane, so
# setup fails on the path across the lane boundary.
create_clock -name clk_lane -period 50 [get_ports clk_lane]
set_input_delay  -max 0  -clock clk_lane [get_ports din]
set_input_delay  -min 60 -clock clk_lane [get_ports din]
set_output_delay 0      -clock clk_lane [get_ports dout]
