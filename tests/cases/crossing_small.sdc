# ----------------------------------------------------------------------------
# crossing_small.sdc : two clocks for the crossing spread case
# ----------------------------------------------------------------------------

create_clock -name clk_lane -period 1000 [get_ports clk_lane]
create_clock -name clk_div2 -period 2000 [get_ports clk_div2]
set_input_delay  0 -clock clk_lane [get_ports din]
set_output_delay 0 -clock clk_div2 [get_ports dout]
