# Rishiri-DPD lane partition, 1,228.8 MHz grade: the specification's limits (locked)
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the lane's estimate of 24,000 cells

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% per rail; the top holds 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Functional clocks: 1,228.8 MHz and its synchronous half; setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "clk_lane"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.0245]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 1.6276
uncertainty_ns = [0.008, 0.0489]

# Scan shift: scan_clk reaches the lane on both clock ports
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Die outline of the released partition
[[goal]]
figure = "die_area_um2"
max = 5943.98
