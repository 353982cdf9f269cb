=====================================
Rishiri-DPD interface description
=====================================

1. Top-level ports
==================

The ports of ``dpd_top`` are listed below by interface. The prefix of each
group is the name that the port budgets use. A complex sample is one 32-bit
word with I in bits 31:16 and Q in bits 15:0.

================  ====  =====  =========  =====  =====================================
Port              Dir   Width  Clock      Edge   Function
================  ====  =====  =========  =====  =====================================
clk_lane          in    1      --         north  sample clock, 1,105.92 MHz
hclk              in    1      --         north  AHB-Lite clock, 400 MHz
scan_clk          in    1      --         north  scan shift clock, 100 MHz
rst_n             in    1      async      north  engine reset, active low
hresetn           in    1      hclk       north  AHB reset, active low, released on hclk
tx_in0_iq         in    32     clk_lane   west   lane 0 input sample
tx_in1_iq         in    32     clk_lane   west   lane 1 input sample
tx_in2_iq         in    32     clk_lane   west   lane 2 input sample
tx_in3_iq         in    32     clk_lane   west   lane 3 input sample
tx_in_frame       in    1      clk_lane   west   frame strobe, one cycle
tx_in_sync        in    1      clk_lane   west   divider phase pulse
tx_out0_iq        out   32     clk_lane   east   lane 0 output sample
tx_out1_iq        out   32     clk_lane   east   lane 1 output sample
tx_out2_iq        out   32     clk_lane   east   lane 2 output sample
tx_out3_iq        out   32     clk_lane   east   lane 3 output sample
obs_iq            in    32     clk_div2   south  observation sample
fbsw_sel          out   2      clk_div2   south  feedback switch select
ahb_hsel          in    1      hclk       north  slave select
ahb_haddr         in    16     hclk       north  byte address
ahb_htrans        in    2      hclk       north  transfer type
ahb_hwrite        in    1      hclk       north  write
ahb_hsize         in    3      hclk       north  transfer size
ahb_hburst        in    3      hclk       north  burst type, not used
ahb_hprot         in    4      hclk       north  protection, not used
ahb_hwdata        in    32     hclk       north  write data
ahb_hready        in    1      hclk       north  transfer done on the bus
ahb_hrdata        out   32     hclk       north  read data
ahb_hreadyout     out   1      hclk       north  slave ready
ahb_hresp         out   1      hclk       north  ERROR response
ahb_irq           out   1      hclk       north  interrupt, active high
scan_mode         in    1      static     north  test mode, 0 in function
scan_en           in    1      scan_clk   north  scan shift enable
scan_in           in    32     scan_clk   north  scan chain inputs
scan_out          out   32     scan_clk   north  scan chain outputs
================  ====  =====  =========  =====  =====================================

2. Lane ports
=============

The lane's sample input and frame strobe enter on its west edge, and every
other port sits on its east edge, which faces the top's logic. The ports of
``dpd_lane`` are listed below.

================  ====  =====  =========  ==========================================
Port              Dir   Width  Clock      Function
================  ====  =====  =========  ==========================================
clk_lane          in    1      --         sample clock (scan_clk in shift)
clk_div2          in    1      --         half-rate clock (scan_clk in shift)
rst_lane_n        in    1      clk_lane   synchronous reset, active low
rst_div2_n        in    1      clk_div2   synchronous reset, active low
tx_in_iq          in    32     clk_lane   input sample
tx_frame          in    1      clk_lane   frame strobe
tx_out_iq         out   32     clk_lane   output sample
lane_en           in    1      clk_div2   lane enable
tap_phase         in    1      clk_div2   tap phase
tap_iq            out   32     clk_div2   capture tap
coef_we           in    1      clk_div2   shadow bank write
coef_addr         in    3      clk_div2   coefficient address 2m+p
coef_wdata        in    32     clk_div2   coefficient, Q2.14 real in 31:16
coef_arm          in    1      clk_div2   arm swap, one-cycle pulse
coef_disarm       in    1      clk_div2   withdraw arm, one-cycle pulse
coef_armed        out   1      clk_div2   swap armed
coef_bank         out   1      clk_div2   active bank
scan_en           in    1      scan_clk   scan shift enable
scan_in           in    6      scan_clk   scan chain inputs
scan_out          out   6      scan_clk   scan chain outputs
================  ====  =====  =========  ==========================================

3. AHB-Lite slave
=================

The slave takes single 32-bit transfers. Bursts are served beat by beat, and
``ahb_hburst`` and ``ahb_hprot`` are ignored. A transfer with ``ahb_hsize``
other than word, or to an address that is not mapped, ends with a two-cycle
ERROR response and changes nothing. IDLE and BUSY transfers get a zero-wait
OKAY. Registers in the hclk domain answer with no wait state. Every other
register and the memory windows are reached through a handshake into clk_div2,
and ``ahb_hreadyout`` stays low until it completes (at most 16 hclk cycles).

An access through the handshake ends with ERROR, and changes nothing, when the
engine is not ready (``HSTATUS.HS_READY`` low), when it targets a memory that
the engine owns, or when it writes ``LOAD`` while the engine is busy. A
transfer that is waiting on the handshake when the engine-ready flag falls
ends with ERROR.

4. Register map
===============

Registers are 32 bits wide at word addresses. Bits that are not listed read as
zero and ignore writes. A write to a read-only register (access RO) ends with
OKAY and changes nothing. RW1C bits clear when written with 1, and a write of
any value clears a WC register. The registers are listed below.

==========  ================  ======  ===========  ===================================
Offset      Name              Access  Reset        Domain
==========  ================  ======  ===========  ===================================
0x0000      ID                RO      see below    hclk, constant
0x0004      HSTATUS           RO      0x0          hclk, reset by hresetn
0x0010      CTRL              RW      0x000000F0   clk_div2, reset by rst_n
0x0014      STATUS            RW1C    0x0          clk_div2, reset by rst_n
0x0018      IRQ_EN            RW      0x0          clk_div2, reset by rst_n
0x0020      SETTLE            RW      0x00000040   clk_div2, reset by rst_n
0x0024      CAPTURE           RW      0x00000007   clk_div2, reset by rst_n
0x0028      OBS_GAIN          RW      0x00004000   clk_div2, reset by rst_n
0x002C      SOLVE             RW      0x00000004   clk_div2, reset by rst_n
0x0030      RES_FLOOR         RW      0x00000001   clk_div2, reset by rst_n
0x0034      CURV_FLOOR        RW      0x00000001   clk_div2, reset by rst_n
0x0038      ENERGY_FLOOR_Z    RW      0x00000100   clk_div2, reset by rst_n
0x003C      ENERGY_FLOOR_O    RW      0x00000100   clk_div2, reset by rst_n
0x0040      STEP_BOUND        RW      0x00004000   clk_div2, reset by rst_n
0x0044      TIMEOUT           RW      0x00010000   clk_div2, reset by rst_n
0x0048      LOAD              RW      0x0          clk_div2, reset by rst_n
0x0050      ACTIVE0           RO      0x0          clk_div2, reset by rst_n
0x0054      ACTIVE1           RO      0x0          clk_div2, reset by rst_n
0x0058      ACTIVE2           RO      0x0          clk_div2, reset by rst_n
0x005C      ACTIVE3           RO      0x0          clk_div2, reset by rst_n
0x0060      ENERGY_Z          RO      0x0          clk_div2, reset by rst_n
0x0064      ENERGY_O          RO      0x0          clk_div2, reset by rst_n
0x0068      SOLVE_INFO        RO      0x0          clk_div2, reset by rst_n
0x0070      CLIP0             RO, WC  0x0          clk_div2, reset by rst_n
0x0074      CLIP1             RO, WC  0x0          clk_div2, reset by rst_n
0x0078      CLIP2             RO, WC  0x0          clk_div2, reset by rst_n
0x007C      CLIP3             RO, WC  0x0          clk_div2, reset by rst_n
==========  ================  ======  ===========  ===================================

The fields of each register are given in the following table.

================  =======  ==============  ==============================================
Register          Bits     Field           Meaning
================  =======  ==============  ==============================================
ID                31:16    DEVICE          0x4450
ID                15:8     VERSION         0x03
ID                7:0      BRANCHES        value of the parameter BRANCHES
HSTATUS           0        ENGINE_READY    engine-ready flag, synchronised into hclk
HSTATUS           1        HS_READY        handshake ready, with the engine ready and the far end out of reset
CTRL              0        RUN             scheduler runs learning turns
CTRL              7:4      LANE_EN         lane enables, bit 4 is lane 0
STATUS            0        SYNC_ERR        a tx_in_sync disagreed with the running phase
STATUS            1        SKIP_ENERGY     an update was skipped for low capture energy
STATUS            2        SKIP_STEP       an update was skipped for a step over STEP_BOUND
STATUS            3        TIMEOUT         an armed swap was withdrawn by the time-out
STATUS            4        EARLY_STOP      the solver stopped on a floor
STATUS            5        TURN_DONE       a learning turn ended
STATUS            6        LOAD_DONE       a host load ended
STATUS            9:8      LANE            lane of the current or last turn (RO)
STATUS            12       BUSY            a turn or host load is in progress (RO)
STATUS            13       INIT            history initialisation in progress (RO)
IRQ_EN            6:0      MASK            ahb_irq = OR of (STATUS[6:0] AND MASK)
SETTLE            15:0     CYCLES          clk_div2 cycles between fbsw_sel and capture
CAPTURE           2:0      LENGTH          N = 256 * (LENGTH + 1) samples
CAPTURE           25:16    OFFSET          observation delay in clk_div2 cycles
CAPTURE           28       TAP_PHASE       tap phase given to the lane
OBS_GAIN          15:0     GAIN            observation gain, unsigned Q2.14
SOLVE             3:0      ITERATIONS      most CG iterations a turn
RES_FLOOR         31:0     FLOOR           residual floor, section 6.5 of the specification
CURV_FLOOR        31:0     FLOOR           curvature floor, section 6.5 of the specification
ENERGY_FLOOR_Z    31:0     FLOOR           skip when Ez >> 12 is below this
ENERGY_FLOOR_O    31:0     FLOOR           skip when Eo >> 12 is below this
STEP_BOUND        15:0     BOUND           largest change of a coefficient part, in Q2.14 LSBs
TIMEOUT           23:0     CYCLES          clk_div2 cycles to wait for a swap
LOAD              1:0      LANE            lane of a host load
LOAD              7:4      ENTRY           history entry of a host load
LOAD              31       GO              write 1 to start a host load, reads as 0
ACTIVEn           3:0      ENTRY           lane n's active history entry
ACTIVEn           8        BANK            lane n's active bank (coef_bank)
ENERGY_Z          31:0     ENERGY          Ez >> 12 of the last learning turn, saturated
ENERGY_O          31:0     ENERGY          Eo >> 12 of the last learning turn, saturated
SOLVE_INFO        3:0      ITERATIONS      CG updates in the last learning turn
                                           (specification, section 6.5)
CLIPn             15:0     COUNT           samples that left on tx_out<n>_iq with the I or
                                           the Q part at -32767 or +32767, holding at
                                           0xFFFF (specification, section 3.6)
================  =======  ==============  ==============================================

5. Memory windows
=================

Each SRAM is mapped as a 2 KiB window of 256 64-bit words. Byte offset
``8*w`` reads or writes bits 31:0 of word ``w``, and ``8*w + 4`` bits 63:32.
A write to the low half is held in a staging register, and a write to the high
half then writes the whole word with the staged low half, so software writes a
word low half first. One staging register serves all ten windows. A read
returns the addressed half of the stored word.
The windows are listed below.

=================  ==========  ================================================
Window base        SRAM        Content
=================  ==========  ================================================
0x8000 + 0x800*k   CAP_OBS k   observation capture, k = 0 .. 3
0xA000 + 0x800*k   CAP_LANE k  lane output capture, k = 0 .. 3
0xC000             GRAM        correlation sums, 64 words per lane
0xC800             HISTORY     coefficient history, 16 sets per lane
=================  ==========  ================================================

The history SRAM holds set ``s`` of lane ``l`` at words ``64*l + 4*s`` to
``64*l + 4*s + B - 1``. Word ``w`` holds coefficient ``2w`` in bits 31:0 and
``2w + 1`` in bits 63:32, each with the real part in the upper half.

6. Concurrent requests
======================

The table below gives the outcome wherever two requests can coincide on one
register, SRAM, shadow bank or handshake.

======================================  ==========================================
Concurrent requests                     Outcome
======================================  ==========================================
AHB write to a setting during a turn    written at once, used from the next turn
AHB write to CTRL.LANE_EN during a      lane_en follows at the next clk_div2 edge,
turn                                    and the turn of a disabled lane ends
                                        (specification, section 6.1)
CTRL.RUN cleared during a turn          the turn finishes, no new one starts
AHB STATUS clear and a status event     the event wins, the bit stays set
in the same clk_div2 cycle
AHB memory access and turn start in     the access completes, the turn starts after
the same cycle
AHB memory access during a turn         ERROR, nothing changes
AHB LOAD while busy                     ERROR, nothing changes
AHB write of LOAD and a turn start in   the write is accepted, and the load runs
the same cycle                          after the turn
AHB access and rst_n                    ERROR while the engine is not ready, and
                                        a waiting transfer ends with ERROR. A
                                        memory write among the waiting transfers
                                        may have been performed
hresetn during a write through the      performed whole if it reached clk_div2,
handshake                               else not performed
coef_we and armed swap                  write ignored (never issued by the top)
coef_arm and coef_disarm together       disarm wins
coef_disarm and a swapping strobe       swap takes effect, coef_bank shows it
rst_n and a lane's coef_we, coef_arm    the request is dropped. After a pulse of
or coef_disarm                          any length nothing is armed, both banks
                                        hold the identity set and bank 0 is active
Later tx_in_sync off phase              ignored, STATUS.SYNC_ERR set
AHB write to CLIPn (clear) and a        counted after the clear, so the count is 1
full-scale sample in the first          (2 with both samples of the cycle at full
clk_lane cycle of the clk_div2 cycle    scale)
that ends at the edge where the clear
is performed
AHB write to CLIPn (clear) and a        counted after the clear, so the count is 1
full-scale sample in the second         (2 with both samples of the cycle at full
clk_lane cycle of that clk_div2 cycle   scale)
AHB write to CLIPn (clear) and a        cleared
full-scale sample in an earlier
clk_div2 cycle
AHB read of CLIPn and a full-scale      the read returns the count before that
sample in the clk_div2 cycle in which   cycle's samples, and the next read shows
the read is performed                   them
Full-scale samples at a count of        the count stays at 0xFFFF
0xFFFF
rst_n and the counts                    zero while the clk_div2 domain is in
                                        reset, counting from the first clk_div2
                                        edge after it
hresetn alone and the counts            unchanged, counting goes on
Two AHB masters                         not supported (one AHB-Lite master only)
======================================  ==========================================
