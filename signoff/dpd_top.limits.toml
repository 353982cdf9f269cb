# Rishiri-DPD top level: the specification's limits (locked)
kind = "block"
kit = "asap7"
cells = 38000                  # ceiling: twice the top's own estimate of 19,000 cells

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; each lane holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.5

# Functional clocks; setup uncertainty 3% of each period, hold 8 ps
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

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 3.6168
uncertainty_ns = [0.008, 0.1086]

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

# Port budgets, counted from the mean clock arrival at the port registers
[[timing.port]]
name = "tx_in*"
modes = ["func"]
input_ns = [0.0, 0.405]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tx_out*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 0.720]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fbsw_*"
modes = ["func"]
output_ns = [0.0, 0.720]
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
min = 1.10592

[[goal]]
figure = "bench_tx_latency_cycles"
max = 16

[[goal]]
figure = "bench_tx_latency_spread"
max = 0

# Die outline at RTL freeze, from the starting utilization of 52% at the top
[[goal]]
figure = "die_area_um2"
max = 50409.48
