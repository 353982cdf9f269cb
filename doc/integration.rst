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

The figures below come from the views of run handoff_2 (runs/handoff_2.rst),
made at commit f9d784f from the final layouts of release 1.0, unless another
run is named. The release 1.1 run at 9bdd06d rebuilt the same layouts from
a clean checkout and wrote views that gave the same figures
(runs/release_2.rst). Release 1.2 is release 1.1 with ECO 1, and section 9
gives what changed in it and what did not. Release 1.3 rebuilds both levels
from the RTL of release 1.2 with spare cells, and section 10 gives what
changed in it.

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
clk_lane   SS      473.7             538.0
clk_lane   FF      248.9             307.5
hclk       SS      95.4              103.4
hclk       FF      56.8              61.4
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
then equals its input, except that since release 1.4 an input part of -32768
leaves as -32767 (engine specification, section 3.1). Up to release 1.3 the
lanes pass the samples unchanged.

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
(runs/release_1.rst) gave 0.52% on VDD and 0.52% on VSS for the two levels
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
Without them, the latest arrival at an output comes out up to 41.9 ps early
and the earliest up to 39.0 ps late at SS (runs/handoff_2.rst, section 3).

Because the exceptions given with -to are left out of the timing model,
``hresetn`` has setup and hold arcs to clk_lane as well as to hclk, and
``rst_n`` setup arcs to both. The block's constraints bound the paths of
``hresetn`` into the clk_lane family as clock-domain crossings of 1,808 ps
without a hold check, and ``rst_n`` by 904 ps without a clock. The chip
should treat these arcs the same way.

The reference register of each port budget is chosen at each corner, so the
SDC differs between corners in those names only.

9. Release 1.2
==============

9.1 What changed
----------------

Release 1.2 adds a full-scale count for each lane's output, as ECO 1 on the
routed top of release 1.1. The changes that a chip sees are listed below.

==============  ===============================================================
Item            Release 1.2
==============  ===============================================================
Registers       CLIP0 to CLIP3 at 0x0070 to 0x007C, read, and cleared by a
                write of any value (interface description, section 4;
                specification, section 3.6). The four offsets answered ERROR
                up to release 1.1.
ID              VERSION reads 0x02 (0x01 up to release 1.1). DEVICE and
                BRANCHES are unchanged.
Views           the top's GDS, netlist, SPEF and Liberty are rebuilt from the
                ECO'd top, with the lane's views of release 1.1
                (runs/handoff_4.rst)
Scan            chains 24, 25 and 26 are 20, 32 and 16 cells longer, the
                longest chain 874 bits against 846
Clock-to-out    the latest clock to ``tx_out0_iq[0]`` at SS is 9.9 ps later
                (810.7 ps against 800.8 ps), because each ``tx_out`` net
                drives a tap of its count; the other ``tx_out`` pins were not
                timed one by one in the hand-off run
==============  ===============================================================

9.2 What did not change
-----------------------

The outline, the keep-out, the pins, their layers, shapes and order, the
port budgets of section 5, the clocks and resets of sections 3 and 4, the
power grid and its pins, and the lanes are those of release 1.1. The
Liberty views have the same ports and arcs. The figures of sections 2 to 6
stand, apart from the clock-to-output figure above and the clock insertion,
which moves by a few ps because the count flops join existing leaves of the
top's trees. The insertion of release 1.2's views at a clock slew of 0 ps
(runs/handoff_4.rst) is given below.

=========  ======  ================  ================
Clock      Corner  Shortest (ps)     Longest (ps)
=========  ======  ================  ================
clk_lane   SS      473.9             543.5
clk_lane   FF      249.0             307.4
hclk       SS      97.0              105.0
hclk       FF      57.7              62.3
=========  ======  ================  ================

10. Release 1.3
===============

10.1 What changed
-----------------

Release 1.3 builds the function of release 1.2 from its RTL and adds spare
cells at both levels. Both layouts are new. The changes that a chip sees
are listed below, with figures from runs/handoff_5.rst.

==============  ===============================================================
Item            Release 1.3
==============  ===============================================================
Layouts         both levels placed and routed anew from the RTL of release
                1.2; the GDS, netlists, SPEF, LEF obstructions and Liberty
                views of both levels are new
Spares          444 spare cells in each lane (37 clusters) and 816 at the top
                (68 clusters): inverters, buffers, NAND2, NOR2, AOI22, OAI22,
                XOR2, XNOR2 and SDFHx1 flops with a tie cell each, inputs
                tied low, outputs open, every pin reachable on the routed
                layout (implementation plan, section 11). The spare flops
                are sinks of the clock trees and in no scan chain.
Clock-to-out    the latest clock to ``tx_out0_iq[0]`` at SS is 795.7 ps
                (810.7 ps in release 1.2, 800.8 ps in release 1.1)
Insertion       as given in section 10.2
Netlist         the top's netlist holds 748 spare outputs with no load, the
                lane's 407
==============  ===============================================================

10.2 What did not change
------------------------

The register map (CLIP0 to CLIP3, ``ID.VERSION`` 0x02), the function and
latency, the outline, the keep-out, the pins, their layers, shapes and
order, the port budgets of section 5, the clocks and resets of sections 3
and 4, the power grid and its pins, and the scan chains' ports and counts
are those of release 1.2. The Liberty views have the same ports and arcs.
The insertion of release 1.3's views at a clock slew of 0 ps is given
below.

=========  ======  ================  ================
Clock      Corner  Shortest (ps)     Longest (ps)
=========  ======  ================  ================
clk_lane   SS      470.5             534.7
clk_lane   FF      251.6             307.0
hclk       SS      108.9             118.2
hclk       FF      66.3              72.7
=========  ======  ================  ================

11. Release 1.4
===============

11.1 What changed
-----------------

Release 1.4 is release 1.3 with ECO 2, made in metal only on its final
layouts at both levels (implementation plan, section 12). Every cell of
release 1.3 keeps its master and place, the fill included, and only wires
and vias changed. The changes that a chip sees are listed below, with
figures from runs/handoff_6.rst.

==============  ===============================================================
Item            Release 1.4
==============  ===============================================================
Lane outputs    a part of ``tx_out<n>_iq`` never carries -32768 (0x8000); a
                part that would be -32768 leaves as -32767 (0x8001), so every
                part lies in [-32767, +32767] (engine specification, sections
                2 and 3.1). Zero outputs, latency and every other value are
                those of release 1.3
Full scale      CLIP0 to CLIP3 count outputs with a part at -32767 or +32767
                (interface description, section 4)
VERSION         ``ID.VERSION`` reads 0x03
Lane views      the lane's LEF lists the same pins and obstructions (its
                supply pins come first in the file), and its Liberty views
                differ from release 1.3's by about 1 ps in the clock-to-output
                arcs of ``tx_out_iq``, from the coupling of the new wires
Clock-to-out    the latest clock to ``tx_out0_iq[0]`` at SS is 801.4 ps
                (795.7 ps in release 1.3)
Netlist         the lane uses 32 of its spares and the top 2; the top's
                netlist holds two inverters whose outputs have no load
==============  ===============================================================

11.2 What did not change
------------------------

The pins, their layers, shapes and order, the outline and keep-out, the
port budgets of section 5, the clocks and resets of sections 3 and 4, the
clock trees, the power grid and its pins, the register map (apart from the
VERSION value), and the scan chains' ports, counts and lengths are those of
release 1.3. The Liberty views have the same ports and arcs. The insertion
of release 1.4's top views at a clock slew of 0 ps is given below, within
0.3 ps of release 1.3's.

=========  ======  ================  ================
Clock      Corner  Shortest (ps)     Longest (ps)
=========  ======  ================  ================
clk_lane   SS      470.5             534.7
clk_lane   FF      251.6             307.2
hclk       SS      108.9             118.2
hclk       FF      66.3              72.7
=========  ======  ================  ================

An identity set passes input to output as before, except that an input part
of -32768 leaves as -32767 (section 3.3).
