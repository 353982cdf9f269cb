# ----------------------------------------------------------------------------
# spares_small.sdc : clocks of the small spare-cell case
# ----------------------------------------------------------------------------
create_clock -name clk_lane -period 904.2                      [get_ports clk_lane]
create_clock -name clk_div2 -period 1808.4 -waveform {0 452.1} [get_ports clk_div2]
set_case_analysis 0 [get_ports scan_en]
