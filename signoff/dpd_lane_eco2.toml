# ----------------------------------------------------------------------------
# dpd_lane_eco2.toml : sign-off of the lane after ECO 2
# ----------------------------------------------------------------------------
include = "signoff/dpd_lane.limits.toml"
design  = "designs/dpd_lane_eco2.json"

# clk_div2 is the root's clock-gate division of clk_lane, and both reach the
# lane's two clock ports from one source with aligned rising edges.
related_clocks = [["clk_lane", "clk_div2"]]

# ============================================================================
# Layout
# ============================================================================
# The patched RTL's netlist, which the final layout is proved equal to
[files]
synth = "build/dpd_lane_eco2/synth/dpd_lane.v"
def   = "build/dpd_lane_eco2/final/dpd_lane.def"
gds   = "build/dpd_lane_eco2/final/dpd_lane.gds"

# ============================================================================
# Release 1.3 lane, changed in metal only
# ============================================================================
# The lane has no layer that carries the power grid alone: M1, M2 and M5
# carry rails and straps beside signal wires.
[frozen]
start  = "build/dpd_lane/final/dpd_lane.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = []
reason = "ECO 2 clamps the output register's input to -32767 with spare gates of release 1.3 and rewired pins of its cells; every cell, the fill included, keeps its master and place"

# ============================================================================
# Goals of the ECO, bounds derived in the plan (section 12.4)
# ============================================================================
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 73 changed nets (32 new nets, the 32 sum-register outputs and 9 tie nets), and
# one released neighbour for every five of them
[[goal]]
figure = "nets_rerouted"
max = 88

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["flow/constraints/dpd_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/dpd_lane.shift.sdc"]

# ============================================================================
# Scan, added after synthesis
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ============================================================================
# Port budgets, as the lane's constraints derive them from the top's
# ============================================================================
[[timing.port]]
name = "tx_in_iq*"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tx_frame"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tx_out_iq*"
modes = ["func"]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.877]
output_ns = [0.0, 0.877]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "latch"
names  = ["scan_chain_*_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk_lane tree to the clk_div2 tree"
