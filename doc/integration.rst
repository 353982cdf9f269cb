=====================================
Rishiri-DPD integration notes
=====================================

1. Design
=========

Rishiri-DPD is a four-lane digital predistortion engine in ASAP7. The radio
ASIC places sixteen of them, one for each group of four antenna chains. Each
engine is delivered as one hard block, ``dpd_top``, which holds four
instances of the hardened lane ``dpd_lane``, the learning path, an AHB-Lite
slave and ten 256x64 SRAMs. Its function is defined in the engine
specification, and its ports and registers in the interface description.

The figures below come from the views of run handoff_8 (runs/handoff_8.rst),
made from the final layouts of release 1.6, unless another run is named.
Section 9 lists what a chip sees changed from release 1.5.

2. Outline
==========

2.1 Size
--------

The block is a rectangle with its origin at the south-west corner. Its outline
is given below.

=========================  ======================================
Quantity                   Value
=========================  ======================================
Width x height             317.52 x 158.76 um
Area                       50,409.48 um2
Keep-out                   x = 297.52 to 317.52 um, y = 0 to 20 um
Signal routing inside      M1 to M7
Power routing inside       M1 to M9, with M8 and M9 for power only
=========================  ======================================

2.2 Pins
--------

Every signal pin lies on the block's edge, 24 nm wide on M4 and M5 and 32 nm
wide on M6. The pins are grouped by edge as below, with their span along the
edge.

=====  ============================  =====  ==============================
Edge   Ports                         Layer  Span along the edge (um)
=====  ============================  =====  ==============================
West   ``tx_in0_iq``                 M4     y = 136.608 to 141.096
West   ``tx_in1_iq``                 M4     y = 96.864 to 101.352
West   ``tx_in2_iq``                 M4     y = 57.120 to 61.608
West   ``tx_in3_iq``                 M4     y = 17.376 to 21.864
West   ``tx_in_frame``,              M4     y = 79.152 to 79.464
       ``tx_in_sync``
East   ``tx_out0_iq``                M6     y = 141.504 to 146.016
East   ``tx_out1_iq``                M6     y = 101.760 to 106.272
East   ``tx_out2_iq``                M6     y = 62.016 to 66.528
East   ``tx_out3_iq``                M6     y = 22.272 to 26.784
South  ``obs_iq``, ``fbsw_sel``      M5     x = 278.736 to 283.512
North  clk_lane, hclk, scan_clk      M5     x = 177.408 to 178.584
North  ``rst_n``, ``hresetn``        M5     x = 179.136 to 179.448
North  ``scan_mode``, ``scan_en``,   M5     x = 180.000 to 189.384
       ``scan_in``, ``scan_out``
North  ``ahb_*``                     M5     x = 217.344 to 231.336
=====  ============================  =====  ==============================

Each lane's samples enter and leave at the height of that lane, lane 0 in the
north. Lane 3's outputs are lifted above the keep-out.

2.3 Keep-out
------------

The keep-out at the south-east corner is reserved for the radio's process and
temperature monitor. The block places no cells and routes no wires there on
any layer, and the LEF view leaves it free of obstructions on every layer.
The nearest M9 straps stop at y = 21 um. The corner position lets the
monitor's connections leave through the south and east edges.

3. Clocks
=========

3.1 Clock pins
--------------

The block takes three clocks at its north edge, listed below. clk_div2 and
clk_div4 are made inside from clk_lane by clock gates and reach no port.

=========  ==========  ============  =============================================
Clock      Period      Frequency     Source and use
=========  ==========  ============  =============================================
clk_lane   904.2 ps    1,105.92 MHz  the radio's sample PLL, clock of the sample
                                     ports and of the divided clocks
hclk       2,500 ps    400 MHz       fabric clock, asynchronous to clk_lane
scan_clk   10,000 ps   100 MHz       scan shift only, need not run in function
=========  ==========  ============  =============================================

The block's constraints take 3% of each period as setup uncertainty (27.2 ps
on clk_lane, 75.0 ps on hclk, 300 ps on scan_clk) and 8 ps for hold. Clock
jitter at the pins must fit within that uncertainty.

3.2 Clock insertion
-------------------

The Liberty views carry the block's clock insertion from each clock pin to
its registers, so that the chip's tree can balance its own registers against
it. The insertion at a clock slew of 0 ps is given below.

=========  ======  ================  ================
Clock      Corner  Shortest (ps)     Longest (ps)
=========  ======  ================  ================
clk_lane   SS      440.5             513.2
clk_lane   FF      236.2             296.6
hclk       SS      111.6             120.1
hclk       FF      68.4              74.8
=========  ======  ================  ================

3.3 Divider phase
-----------------

The phase of clk_div2 and clk_div4 is set by ``tx_in_sync``, a one-cycle
clk_lane pulse from the radio's timing that recurs at a multiple of four
cycles. It is timed like a sample input. After the engine reset is released,
the first pulse registered at clk_lane edge ``t0`` starts the divider, and
clk_div2 then rises at the edges ``t0 + 4 + 2k`` and clk_div4 at
``t0 + 4 + 4k``.

The observation converter must receive the same pulse and launch ``obs_iq`` on
the clk_div2 edges, and ``fbsw_sel`` is launched on them too. A later pulse at
edge ``t1`` with ``(t1 - t0) mod 4`` not zero moves nothing and sets
``STATUS.SYNC_ERR``. Until the first pulse the learning path stays in reset
and the lanes pass their samples with the identity coefficients. Each output
then equals its input, except that an input part of -32768 leaves as -32767
(engine specification, section 3.1).

4. Resets
=========

The block has two active-low resets, described below.

=========  ============  =======================================================
Reset      Timing        Requirement
=========  ============  =======================================================
rst_n      asynchronous  Engine reset. It may be asserted at any time and is
                         released through synchronisers inside the block. Its
                         wire to the root is bounded to 904 ps and has no hold
                         check.
hresetn    hclk          AHB-Lite reset. It must be released synchronously to
                         hclk and is timed as an AHB-Lite input.
=========  ============  =======================================================

While ``rst_n`` is asserted the sample outputs are zero, from at most six
clk_lane cycles after the assertion. After the release the engine becomes
ready at the first ``tx_in_sync``, and ``HSTATUS.ENGINE_READY`` shows it to
software. Until then every AHB access to the engine's registers and memories
ends with an ERROR response. ``hresetn`` alone leaves the lanes transmitting
with their active coefficients.

5. Port budgets
===============

The budgets below are the delays left to the chip outside the block. They
count from the mean clock arrival at the block's port registers, whose
insertion the Liberty views carry. Each input is assumed to be driven by a
BUFx2_ASAP7_75t_R cell and each output loaded with 10 fF, and the shortest
external delay is 0 ps.

==============================  ========  ============  ============
Ports                           Clock     Input (ps)    Output (ps)
==============================  ========  ============  ============
``tx_in*``                      clk_lane  405
``tx_out*``                     clk_lane                450
``obs_iq``                      clk_div2  720
``fbsw_sel``                    clk_div2                720
``ahb_*``, ``hresetn``          hclk      1,375         1,375
``scan_in``, ``scan_out``       clk_lane  450           450
All ports but the clocks,       scan_clk  2,000         2,000
resets and ``scan_mode``, in
scan shift
==============================  ========  ============  ============

``obs_iq`` and ``fbsw_sel`` are timed on clk_div2, whose period is 1,808.4 ps.
The Liberty views relate them to clk_lane, since clk_div2 has no pin, so the
chip must time these paths over two clk_lane cycles for setup, with hold
checked at the launch edge.

``scan_mode`` is static. It must be 0 in function and held at 1 for the whole
of a test, because it puts scan_clk on the clk_lane and hclk trees and opens
the clock gates.

6. Power
========

The block has one supply (VDD) and one ground (VSS). Its supply pins in the
LEF view are the straps of an M8 and M9 mesh over the block, described below.
The chip's grid must connect to them.

=====  ==========  ======  ========  ==============  ===================
Layer  Direction   Width   Pitch     First VSS, VDD  Extent
=====  ==========  ======  ========  ==============  ===================
M9     vertical    1.6 um  10.8 um   x = 3.52, 6.32  y = 2.151 to 156.609
M8     horizontal  1.6 um  10.8 um   y = 3.52, 6.32  x = 3.52 to 310.32
=====  ==========  ======  ========  ==============  ===================

The straps that cross the keep-out are cut short of it. The static drop inside
the block is at most 3% of the supply on each rail, measured from the M9
straps, of which 2% is the top level's and 1% the lanes'. The chip's own drop
up to the straps is not part of this share. The analysis counts 2.5 mW for
each SRAM. The sign-off runs of both levels in the release run
(runs/release_10.rst) gave 0.58% on VDD and 0.55% on VSS for the two levels
together.

7. Registers
============

The register map and the memory windows are given in the interface
description, sections 4 and 5. The slave takes single 32-bit transfers from
one AHB-Lite master, and an interconnect in front of it must present a single
master at its port (interface description, section 3).

8. Views
========

8.1 Files
---------

``make handoff`` writes the views of both levels to ``build/handoff/dpd_top``
and ``build/handoff/dpd_lane``. The lane's netlist and parasitics serve a
flat timing run across the hierarchy. The files of the top are listed below,
and the lane has the same set with the name ``dpd_lane``.

==========  =========================================  ==========================================
View        Files                                      Content
==========  =========================================  ==========================================
GDS         ``dpd_top.gds``                            layout, with the lanes merged in
LEF         ``dpd_top.lef``                            outline, pins, obstructions, supply pins
Liberty     ``dpd_top.SS.lib``, ``dpd_top.TT.lib``,    timing model of the function mode, one
            ``dpd_top.FF.lib``                         corner a file
Netlist     ``dpd_top.v``                              routed gate-level netlist
SPEF        ``dpd_top.SS.spef``, ``.TT.spef``,         parasitics of the top's own nets
            ``.FF.spef``
SDC         ``dpd_top.func.SS.sdc`` and so on, for     resolved constraints, one mode and
            ``func`` and ``shift`` at each corner      corner a file
==========  =========================================  ==========================================

The corners are those of the PDK's cell libraries, listed below.

======  =======  ===========
Corner  Supply   Temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

8.2 What the views model
------------------------

Each view's model and what it leaves out are given below.

==========  =================================================  ==================================================
View        Models                                             Leaves out
==========  =================================================  ==================================================
GDS         every layer of the block and the lanes             the SRAMs, for which the PDK has no layout: their
                                                               cells are empty
LEF         pins as placed, obstructions on M1 to M7 over      the layers above M7 apart from the supply pins
            the die less the keep-out, VDD and VSS on M8
            and M9
Liberty     port arcs and clock insertion of the function      the shift mode's arcs on scan_clk, the clk_div2
            mode, the SRAMs by their typical view at every     relation of ``obs_iq`` and ``fbsw_sel`` (section
            corner, the lanes by their own views               5), the derates on clock-to-output arcs, and the
                                                               constraints' exceptions given with -to
Netlist     every cell with a function                         taps, fillers and decaps, and the lanes' insides,
                                                               which are in ``dpd_lane.v``
SPEF        one extraction, written once for each corner       the lanes' nets, which ``dpd_lane.*.spef`` gives
                                                               for each instance ``u_lane0`` to ``u_lane3``, and
                                                               nets that have no load
SDC         clocks, derates, case analysis, exceptions and     the comments of the source constraints, and
            port budgets, with the reference register of       needs none of the sign-off command's files
            each budget named
==========  =================================================  ==================================================

The PDK ships a typical view of the SRAM only, so every timing figure that
involves an SRAM is an estimate. No port path passes through an SRAM, because
every port is registered.

The Liberty views include the 5% derates of the block's constraints in their
setup and hold arcs but not in their clock-to-output arcs. The chip must
therefore time the views with the same derates on cell delays. Timed so, the
top's view agrees with its netlist within 0.6 ps on every port path compared.
Without them, the latest arrival at an output comes out up to 38.2 ps early
and the earliest up to 35.8 ps late at SS (runs/handoff_8.rst, section 3).

Because the exceptions given with -to are left out of the timing model,
``hresetn`` has setup and hold arcs to clk_lane as well as to hclk, and
``rst_n`` setup arcs to both. The block's constraints bound the paths of
``hresetn`` into the clk_lane family as clock-domain crossings of 1,808 ps
without a hold check, and ``rst_n`` by 904 ps without a clock. The chip
should treat these arcs the same way.

The reference register of each port budget is chosen at each corner, so the
SDC differs between corners in those names only.

9. Changes from release 1.5
===========================

Release 1.6 is built from its RTL at both levels, with one control fault of
the lane mended. Both layouts are new. The changes that a chip sees are
listed below, with figures from runs/handoff_8.rst.

==============  ===============================================================
Item            Release 1.6
==============  ===============================================================
rst_n           a pulse of any length, one shorter than a clk_lane cycle
                included, leaves every lane with nothing armed and bank 0
                active, so a host load after it arms and ends normally
                (engine specification, sections 3.3 and 5.1). In release 1.5
                a pulse that ended before a clk_lane edge that is not a
                clk_div2 edge could leave a lane armed.
Layouts         both levels placed and routed anew; the GDS, netlists, SPEF,
                LEF obstructions and Liberty views of both levels are new
Lane Liberty    316 arcs (314 in release 1.5): ``rst_div2_n`` now also has
                setup and hold arcs to clk_lane
Insertion       clk_lane at SS 440.5 to 513.2 ps (release 1.5: 429.7 to
                508.8 ps), at FF 236.2 to 296.6 ps (233.0 to 295.7 ps)
Clock-to-out    the latest clock to ``tx_out0_iq[0]`` at SS is 801.3 ps
                (792.7 ps in release 1.5)
==============  ===============================================================

The register map, ``ID.VERSION`` (0x03), the function and latency apart from
the fault above, the outline, the keep-out, the pins, their layers, shapes
and order, the port budgets of section 5, the clocks and resets of sections
3 and 4, the power grid and its pins, the spare cells (444 in each lane and
828 at the top), and the scan chains' ports and counts are those of release
1.5. The top's Liberty views have the same ports and arcs.
