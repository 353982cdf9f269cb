# Rishiri-DPD lane partition: the specification's limits (locked)
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the lane's estimate of 24,000 cells

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% per rail; the top holds 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Functional clocks: 1,105.92 MHz and its synchronous half; setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "clk_lane"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.0272]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 1.8084
uncertainty_ns = [0.008, 0.0543]

# Scan shift: scan_clk reaches the lane on both clock ports
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Die outline at RTL freeze, from the starting utilization of 58% in the partition
[[goal]]
figure = "die_area_um2"
max = 5943.98
