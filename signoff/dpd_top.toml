# ----------------------------------------------------------------------------
# dpd_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/dpd_top.limits.toml"
design  = "designs/dpd_top.json"

# The lane's views: the routed lane's by default, and the placed lane's in the
# early run of CI, which places the lane but does not route it.
[vars]
lane_views = "build/dpd_lane/final"

[files]
synth = "build/dpd_top/synth/dpd_top.v"
def   = "build/dpd_top/final/dpd_top.def"
gds   = "build/dpd_top/final/dpd_top.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["flow/constraints/dpd_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/dpd_top.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# The lane's views come from its latest layout stage; routed views replace
# the placed ones once the lane is routed.
[[macro]]
name = "dpd_lane"
lef  = "$lane_views/dpd_lane.lef"
gds  = "build/dpd_lane/final/dpd_lane.gds"
lib  = { slow = "$lane_views/dpd_lane.SS.lib", typical = "$lane_views/dpd_lane.TT.lib", fast = "$lane_views/dpd_lane.FF.lib" }

# ============================================================================
# Scan, added after synthesis
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ============================================================================
# Ports that the locked budgets leave out
# ============================================================================
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.375]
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
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
