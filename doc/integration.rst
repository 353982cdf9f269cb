=====================================
Rishiri-DPD integration notes
=====================================

1. Design
=========

Rishiri-DPD is a four-lane digital predistortion engine in ASAP7. The radio
ASIC places sixteen of them, one for each group of four antenna chains. Each
engine is delivered as one hard block, ``dpd_top``, which contains four
instances of the lane partition ``dpd_lane`` and ten SRAMs. Its ports and
registers are defined in the interface description, and its function in the
engine specification.

The block is a rectangle twice as wide as it is tall, about 296 x 148 um at the
estimates. Its final size is fixed from the first synthesis, as the
implementation plan describes in section 3.

2. Hand-off views
=================

The views below are built by ``make views`` from the routed database of each
level and are written to ``build/views/``. The lane's netlist and parasitics
are included for a flat timing run across the hierarchy.

=======================  =======================================  ===============================
View                     Files                                    Content
=======================  =======================================  ===============================
GDS                      ``dpd_top.gds``                          layout, lanes merged in
LEF                      ``dpd_top.lef``                          abstract with pins, obstructions
                                                                  and the M9 supply straps
Liberty                  ``dpd_top_ss.lib``, ``dpd_top_tt.lib``,  timing model per corner
                         ``dpd_top_ff.lib``
Netlist                  ``dpd_top.v``, ``dpd_lane.v``            routed netlists of both levels
SPEF                     ``dpd_top_<corner>.spef``,               parasitics per corner
                         ``dpd_lane_<corner>.spef``
SDC                      ``dpd_top.func.sdc``,                    constraints per mode
                         ``dpd_top.shift.sdc``
=======================  =======================================  ===============================

The corners are those of the PDK's cell libraries, listed below.

======  =======  ===========
Corner  Supply   Temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

Each Liberty view is written in a session with one corner loaded, from
constraints with no driving cell on the clock ports, so the chip's own clock
driver is not counted twice. The views include the block's clock insertion to its
port registers (planned at about 550 ps at SS), so the chip's clock tree can
balance its own registers against it.

For a flat run, the lane's SPEF is read once for each of the instances
``u_lane0`` to ``u_lane3``.

The SRAMs are the PDK's ``fakeram_256x64`` macros, which come with a typical
timing view only. Every timing figure that involves an SRAM is therefore an
estimate. No port path passes through an SRAM, because every port is
registered.

3. Clocks and resets
====================

3.1 Clocks
----------

The block takes three clocks at its north edge and makes clk_div2 and clk_div4
inside. The requirements at the boundary are given below.

=========  ============  =============================================================
Clock      Frequency     Requirement
=========  ============  =============================================================
clk_lane   1,105.92 MHz  from the radio's sample PLL, the clock of the sample ports
hclk       400 MHz       fabric clock, asynchronous to clk_lane
scan_clk   100 MHz       used in scan shift only, need not run in function
=========  ============  =============================================================

The block's constraints take 3% of each period as setup uncertainty and 8 ps
for hold. Clock jitter at the pins must fit within that uncertainty.

3.2 Divider phase
-----------------

The phase of clk_div2 and clk_div4 is set by ``tx_in_sync``, a one-cycle
clk_lane pulse from the radio's timing that recurs at a multiple of four
cycles. It is timed like a sample input. The first pulse after reset starts the
divider, and clk_div2 then rises at the clk_lane edges ``t0 + 4 + 2k``, where
``t0`` is the edge that registered the pulse.

The same pulse must also reach the observation converter, which launches
``obs_iq`` on these clk_div2 edges. ``fbsw_sel`` is launched on them as well. A
later pulse off that phase moves nothing and sets ``STATUS.SYNC_ERR``. Until
the first pulse, the learning path stays in reset and the lanes pass samples
unchanged.

3.3 Resets
----------

The two resets are described below.

=========  ============  ==============================================================
Reset      Timing        Requirement
=========  ============  ==============================================================
rst_n      asynchronous  engine reset, active low. It may be asserted at any time, and
                         its release is synchronised inside the block.
hresetn    hclk          AHB-Lite reset, active low. It must be released synchronously
                         to hclk and is timed as an AHB-Lite input.
=========  ============  ==============================================================

While ``rst_n`` is asserted the sample outputs are zero, from at most six
clk_lane cycles after the assertion. After the release the engine becomes
ready at the first ``tx_in_sync``, and ``HSTATUS.ENGINE_READY`` shows it to
software. ``hresetn`` alone leaves the lanes transmitting with their active
coefficients.

4. Ports
========

4.1 Port budgets
----------------

The budgets below are the delays left to the chip outside the block. They are
counted from the mean clock arrival at the block's port registers. Each port
is assumed to be driven by a BUFx2 cell and loaded with 10 fF, and the
shortest external delay is 0 ns.

=========================  =====  ========  ========  ========
Ports                      Edge   Clock     Input     Output
=========================  =====  ========  ========  ========
``tx_in*``                 west   clk_lane  405 ps
``tx_out*``                east   clk_lane            450 ps
``obs_iq``                 south  clk_div2  720 ps
``fbsw_sel``               south  clk_div2            720 ps
``ahb_*``                  north  hclk      1,375 ps  1,375 ps
=========================  =====  ========  ========  ========

4.2 Pin edges
-------------

The pins are placed to follow the data flow through the block, as listed
below.

=======  ============================================  ===================================
Edge     Ports                                         Place
=======  ============================================  ===================================
West     ``tx_in0_iq`` to ``tx_in3_iq``                at the height of their own lane,
                                                       lane 0 in the north
West     ``tx_in_frame``, ``tx_in_sync``               between lanes 1 and 2
East     ``tx_out0_iq`` to ``tx_out3_iq``              at the height of their own lane,
                                                       lane 3's above the keep-out
South    ``obs_iq``, ``fbsw_sel``                      west of the keep-out
North    clk_lane, hclk, scan_clk                      above the clock root, near the
                                                       middle of the block
North    resets, AHB-Lite, scan                        east of the clock pins
=======  ============================================  ===================================

Pins on the east and west edges are on M4 or M6, and pins on the north and
south edges on M5 or M7.

5. Keep-out
===========

A keep-out of 20 x 20 um at the south-east corner of each block is reserved
for the radio's process and temperature monitor. The block places no cells and
routes no signals there on any layer. The corner position lets the monitor's
connections leave through the south and east edges.

6. Power
========

The block has one supply (VDD) and one ground (VSS). An M8 and M9 mesh covers
the block, and its M9 straps are the supply pins in the LEF view. The chip's
grid must connect to these straps.

The static drop inside the block is at most 3% of the supply on each rail,
measured from the M9 straps. Of that, 2% is the top level's and 1% the lanes'.
The chip's own drop up to the straps is not part of this share and must be
budgeted by the chip team. The analysis counts 2.5 mW for each SRAM.

7. Scan
=======

The block has full scan with 32 chains, from ``scan_in[k]`` to
``scan_out[k]``. They are assigned as follows.

==============  ======  ==========
Chains          Count   Bits
==============  ======  ==========
Lane 0          6       5:0
Lane 1          6       11:6
Lane 2          6       17:12
Lane 3          6       23:18
Top level       8       31:24
==============  ======  ==========

``scan_mode`` is static. It must be 0 in function and held at 1 for the whole
of a test, because it selects scan_clk in place of clk_lane and hclk and opens
the clock gates. ``scan_en`` is the shift enable and is timed on scan_clk,
which runs at 100 MHz. The chain lengths will be added after the first
synthesis. Only the function and shift modes are timed, and a capture cycle in
scan mode is not signed off. The flops of the reset synchronisers with
asynchronous assertion are not in any chain.

8. AHB-Lite slave
=================

The slave has the following limits.

* It supports one AHB-Lite master. An interconnect in front of it must present
  a single master at its port.
* It takes word transfers only. Any other ``ahb_hsize`` ends with a two-cycle
  ERROR response and changes nothing.
* Bursts are served beat by beat, and ``ahb_hburst`` and ``ahb_hprot`` are
  ignored.
* The address is 16 bits wide, so each block takes a 64 KiB region.
* Registers in the hclk domain (ID, HSTATUS) answer with no wait state. Other
  registers and the memory windows are reached through a handshake and take
  about ten hclk cycles.
* Accesses end with ERROR while the engine is not ready, while the engine owns
  the addressed memory, and for a ``LOAD`` written while the engine is busy.
* A 64-bit memory word is written low half first.
* ``ahb_irq`` is a level, active high, in the hclk domain.

9. Status
=========

The design is not signed off yet. Figures will be added here as runs complete.
The items below have no figure at present.

=====================================================  ==========
Item                                                   Status
=====================================================  ==========
Cell counts and BRANCHES (first synthesis)             pending
Die size and utilization                               pending
Setup and hold at SS and FF, both levels               pending
Crossing spread for each lane instance                 pending
Clock insertion and skew across both levels            pending
Static IR drop and power                               pending
DRC and LVS                                            pending
Scan chain lengths and shift simulation                pending
Hand-off views                                         pending
=====================================================  ==========
