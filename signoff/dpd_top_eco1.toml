# ----------------------------------------------------------------------------
# dpd_top_eco1.toml : sign-off of the top after ECO 1
# ----------------------------------------------------------------------------
include = "signoff/dpd_top.limits.toml"
design  = "designs/dpd_top_eco1.json"

# The lane's views: the routed lane's by default, and the placed lane's in the
# early run of CI, which places the lane but does not route it.
[vars]
lane_views = "build/dpd_lane/final"

# The patched RTL's netlist, which the final layout is proved equal to
[files]
synth = "build/dpd_top_eco1/synth/dpd_top.v"
def   = "build/dpd_top_eco1/final/dpd_top.def"
gds   = "build/dpd_top_eco1/final/dpd_top.gds"

# ============================================================================
# Released top
# ============================================================================
[frozen]
start  = "build/dpd_top/final/dpd_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_clip_flag*.full_held$_DFF_P_",
  "u_ahb_regs.u_regs.g_clip[*].u_count.count[*]$_SDFF_PP0_",
  "_42608_", "_42611_", "_42612_", "_42613_", "_42672_", "_42673_",
  "_42677_", "_42678_", "_42679_", "_42680_", "_42683_", "_42689_",
  "_42690_", "_42691_", "_42694_", "_42696_", "_42697_", "_42712_",
  "_42713_", "_42714_", "_42715_", "_42716_", "_42717_", "_42718_",
  "_42719_", "_42720_", "_42721_", "_42722_", "_42723_", "_42724_",
  "_42725_", "_42726_", "_42727_", "_42728_", "_42729_", "_42730_",
  "_42731_", "_42732_", "_42733_", "_42734_", "_42735_", "_42736_",
  "_42737_", "_42738_", "_42739_", "_42740_", "_42741_", "_42742_",
  "_42743_", "_42744_", "_42745_", "_42746_", "_42747_", "_42748_",
  "_42749_", "_42750_", "_42751_", "_42752_", "_42753_", "_42754_",
  "_42755_", "_42756_", "_42757_", "_42758_", "_42759_", "_42760_",
  "_42761_", "_42762_", "_42763_", "_42764_", "_42765_", "_42766_",
  "_42767_", "_42768_", "_42769_", "_42770_", "_42771_", "_42772_",
  "_42773_", "_42774_", "_42775_", "_42776_", "_42777_", "_42778_",
  "_42779_", "_42780_", "_42781_", "_42782_", "_42783_", "_42784_",
  "_42786_", "_42787_", "_42788_", "_42789_", "_42790_", "_42791_",
  "_42792_", "_42793_", "_42794_", "_42795_", "_42796_", "_42797_",
  "_42798_", "_42799_", "_42800_", "_42801_", "_42802_", "_42803_",
  "_42804_", "_42805_", "_42806_", "_42807_", "_42808_", "_42809_",
  "_42810_", "_42811_", "_42812_", "_42813_", "_42814_", "_42815_",
  "_42816_", "_42817_", "_42818_", "_42819_", "_42820_", "_42821_",
  "_42822_", "_42823_", "_42824_", "_42825_", "_42826_", "_42827_",
  "_42828_", "_42829_", "_42830_", "_42831_", "_42832_", "_42833_",
  "_42834_", "_42835_", "_42836_", "_42837_", "_42838_", "_42839_",
  "_42840_", "_42841_", "_42842_", "_42843_", "_42844_", "_42845_",
  "_42846_", "_42847_", "_42848_", "_42849_", "_42850_", "_42851_",
  "_42852_", "_42853_", "_42854_", "_42855_", "_42856_", "_42857_",
  "_42858_", "_42859_", "_42860_", "_42861_", "_42862_", "_42863_",
  "_42864_", "_42865_", "_42866_", "_42867_", "_42868_", "_42869_",
  "_69307_", "_69309_", "hold17851", "hold17858", "hold18016", "hold18064",
  "load_slew16191", "load_slew16192", "load_slew16193", "load_slew16194", "load_slew16212", "load_slew16213",
  "load_slew16214", "load_slew16444",
]
reason = "ECO 1 adds the full-scale counts to the released top. The 68 new flops join the clock tree (the four flag flops and the 64 count flops), and the 188 gates of the changed registers' old fan-in cones are removed, as the import stage lists them beside its layout (cells_removed.txt). Every other cell keeps its place, and the ports, pins, outline and clock tree stay as released"

# ============================================================================
# Goals of the ECO, bounds derived in the plan (section 10.6)
# ============================================================================
# The patch's 960 cells (892 gates and 68 flops) and at most one repair
# cell for every four of them: the new cells stand where the held wires
# leave their pins room, a third of them moved by a median of 3 um, and
# the longer new wires took about two repair cells for every ten
[[goal]]
figure = "cells_added"
max = 1200

# The dead gates of the changed registers' old cones
[[goal]]
figure = "cells_removed"
max = 188

# Released cells keep their place and size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 1,656 nets that the import changes, and at most half as many held
# neighbours let go at the faults of the new wiring
[[goal]]
figure = "nets_rerouted"
max = 2484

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
report = "build/so_lane_full/report.json"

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
