# Rishiri-DPD top level, 1,228.8 MHz grade: the specification's limits (locked)
kind = "block"
kit = "asap7"
cells = 38000                  # ceiling: twice the top's own estimate of 19,000 cells

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; each lane holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.78 # 2.5 mW at the 1,105.92 MHz grade, scaled with the clock

# Functional clocks; setup uncertainty 3% of each period, hold 8 ps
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

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 3.2552
uncertainty_ns = [0.008, 0.0977]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets: the mission's share of each clock's period, counted from the mean clock arrival at the port registers
[[timing.port]]
name = "tx_in*"
modes = ["func"]
input_ns = [0.0, 0.3645]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tx_out*"
modes = ["func"]
output_ns = [0.0, 0.405]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 0.648]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fbsw_*"
modes = ["func"]
output_ns = [0.0, 0.648]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained workload throughput and actuator latency, printed by the top-level testbench
[[goal]]
figure = "bench_tx_gsps"
min = 1.2288

[[goal]]
figure = "bench_tx_latency_cycles"
max = 16

[[goal]]
figure = "bench_tx_latency_spread"
max = 0

# Die outline of the released top
[[goal]]
figure = "die_area_um2"
max = 50409.48
