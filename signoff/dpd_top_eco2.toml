# ----------------------------------------------------------------------------
# dpd_top_eco2.toml : sign-off of the top after ECO 2
# ----------------------------------------------------------------------------
include = "signoff/dpd_top.limits.toml"
design  = "designs/dpd_top_eco2.json"

# The lane's views: the routed lane's by default, and the placed lane's in the
# early run of CI, which places the lane but does not route it.
[vars]
lane_views = "build/dpd_lane_eco2/final"

# The patched RTL's netlist, which the final layout is proved equal to
[files]
synth = "build/dpd_top_eco2/synth/dpd_top.v"
def   = "build/dpd_top_eco2/final/dpd_top.def"
gds   = "build/dpd_top_eco2/final/dpd_top.gds"

# ============================================================================
# Release 1.3 top, changed in metal only
# ============================================================================
# M8 and M9, and the cuts that reach them, carry the power grid alone.
[frozen]
start  = "build/dpd_top/final/dpd_top.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "ECO 2 changes the full-scale detects and the VERSION field with spare gates of release 1.3 and rewired pins of its cells; every cell, the fill included, keeps its master and place"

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

# The 22 changed nets (2 new nets, 2 tie nets and the 18 nets of the rewired pins), and
# one released neighbour for every five of them
[[goal]]
figure = "nets_rerouted"
max = 27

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
gds  = "build/dpd_lane_eco2/final/dpd_lane.gds"
lib  = { slow = "$lane_views/dpd_lane.SS.lib", typical = "$lane_views/dpd_lane.TT.lib", fast = "$lane_views/dpd_lane.FF.lib" }
report = "build/so_lane_eco2_full/report.json"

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

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "latch"
names  = ["scan_top*_lockup_*"]
reason = "lockup latches where a top scan chain passes from one clock tree to another"

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave serves bursts beat by beat and ignores the protection type (interface description, section 3), and tells a transfer from IDLE or BUSY by the upper bit of the transfer type alone"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.u_front.request", "u_ahb_regs.u_regs.acknowledge", "u_ahb_regs.u_regs.engine_ready_q", "u_ahb_regs.u_regs.handshake_ready", "u_ahb_regs.u_regs.interrupt"]
reason = "the handshake's request and acknowledge levels, the engine-ready and handshake-ready flags and the interrupt level, each into a two-flop synchroniser of the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.u_front.request_address", "u_ahb_regs.u_front.request_wdata", "u_ahb_regs.u_front.request_write"]
reason = "address and data of a request, held unchanged from the request until its acknowledge and taken in clk_div2 only after the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.u_regs.response_error", "u_ahb_regs.u_regs.response_rdata"]
reason = "response of a request, held unchanged while the acknowledge is high and taken in hclk only after the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the engine reset: asynchronous assertion and synchronous release into clk_lane, clk_div2 and clk_div4, and both edges synchronised into hclk"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_clock_root.u_hreset_div2.meta"]
modes  = ["func"]
reason = "the bus reset, both edges synchronised into clk_div2 for the far end of the handshake; in hclk it is a synchronous input"
