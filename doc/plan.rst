=====================================
Rishiri-DPD implementation plan
=====================================

1. Design
=========

The engine is built in two levels. The lane partition ``dpd_lane`` is hardened
once and placed four times, in one column along the west edge of the die, so
that each antenna chain's samples enter at the west edge of their own lane and
leave it on the east side. The top ``dpd_top`` fills the rest of the die with
the clock and reset root, the learning path, the AHB-Lite slave and the ten
SRAMs. It adds no register to the transmit path.

clk_lane and the two clocks divided from it leave one root through clock gates
of the same cell and are balanced to one arrival target at both levels. This
keeps the crossings between clk_lane and clk_div2 at the lane boundary inside
their spread at both corners. hclk and scan_clk have trees of their own.

This plan completes the engine specification with the sizes, floorplan,
clocking, budgets, SRAMs and scan. Function, ports and registers are defined in
the engine specification and the interface description.

2. Levels and sizes
===================

2.1 Planned cells
-----------------

The planned sizes are given below as placed standard cells, without fillers,
tap cells or SRAMs. The ceilings are the specification's limits and are twice
the estimates.

==============  =========  ================  ==============  ===============
Level           Instances  Estimate (cells)  Total (cells)   Ceiling (cells)
==============  =========  ================  ==============  ===============
dpd_lane        4          24,000            96,000          48,000 each
dpd_top (own)   1          19,000            19,000          38,000
Engine                                       115,000
==============  =========  ================  ==============  ===============

The estimates hold at ``BRANCHES = 2``, which gives four complex coefficients a
lane and 14 clk_div2 cycles of correlation a captured sample
(``n(n+3)/2`` with ``n = 4``).

2.2 Choice of BRANCHES
----------------------

``BRANCHES`` is 2 or 3. Most of what it moves is in the lanes, where each
branch adds two complex coefficient products, one product with the envelope and
its share of the delay line. At the top it lengthens the correlation
(27 cycles a sample at ``n = 6``) and the solver's vectors, and the single
multiply-accumulate stays.

The first synthesis is run at ``BRANCHES = 2``, and the design is placed. The
engine total is the lane count times four plus the top's own count. If that
total is below 115,000, one run at ``BRANCHES = 3`` is placed as well. The value
whose total comes nearer to 115,000 placed cells is kept and entered in the
sizes package, and ``ID.BRANCHES`` reports it. Both runs are recorded.

2.3 Measured counts
-------------------

The measured counts will be entered in the following table.

==============  ================  ==========================
Level           Estimate (cells)  Measured (cells)
==============  ================  ==========================
dpd_lane        24,000            first synthesis pending
dpd_top (own)   19,000            first synthesis pending
Engine          115,000           first synthesis pending
BRANCHES        2                 first synthesis pending
==============  ================  ==========================

3. Floorplan
============

3.1 Die size
------------

The die is a rectangle twice as wide (east to west) as it is tall. Its height
is set by the lane column, and its size is fixed from the first synthesis at a
starting utilization of 58% in the lanes and 52% at the top. Top utilization is
the top's standard cells and SRAM footprints over the core area that the lanes
and the keep-out leave free, channels included.

The lane strip follows from its cell area. At the estimate, with about
0.13 um2 a cell, a lane holds about 3,120 um2 of cells and needs about
5,400 um2 at 58%. The strip is made long in the direction of the sample flow,
about 160 x 34 um (126 rows of 0.27 um, 5,440 um2).

The column holds four strips and three channels. A channel is at least 4 um
wide, for the lanes' port buffers and the clock branches, and at most 12 um.
The die height is therefore::

    H = 4 x 34 + 3 x c    = 148 um   (c = 4 um)
                          = 172 um   (c = 12 um)

The die is larger than the column by the core margin on each side, a few
microns for the pins, which the figures here leave out. At ``c = 4 um`` the die
is about 296 x 148 um (43,800 um2). The top region east
of the column is then 136 um wide, which the south edge needs for the root
channel (12 um), the capture block (80 um), the observation pins (24 um) and
the keep-out (20 um).

At the estimates this die leaves the top below its starting utilization. The
free core is 43,800 - 4 x 5,440 - 400 = 21,650 um2, which holds about
2,470 um2 of the top's cells and 7,020 um2 of SRAM (ten macros of
16.72 x 42.0 um), or 44%. The 52% start is reached at this die only if the top's
cells average about 0.22 um2 against the lanes' 0.13 um2, which the first
synthesis shows. If they are
not, the strip is made lower and longer until the top reaches 52% or the south
edge has no more room. A strip of about 33 um gives 288 x 144 um and 49% at
the estimates, with 123 um left on the south edge, which narrows the gap for
the observation pins to 11 um. The figure that results is recorded against
the 52% start.

The die size will be entered in the following table.

=====================  =========================  ==========================
Quantity               At the estimates           At the first synthesis
=====================  =========================  ==========================
Lane strip             160 x 34 um                first synthesis pending
Channels               4 um                       first synthesis pending
Die                    296 x 148 um               first synthesis pending
Lane utilization       58%                        first synthesis pending
Top utilization        44%                        first synthesis pending
=====================  =========================  ==========================

3.2 Placement
-------------

Positions are given from the south-west corner of the die at the estimates,
with x to the east and y to the north. Lane 0 is in the north and lane 3 in
the south, at y = 114, 76, 38 and 0 um. A lane's sample input and frame strobe
enter on its west edge, and its other ports sit at the middle of its east edge.

A root channel 12 um wide runs down the east side of the column. It holds the
clock root at its middle (about x = 166, y = 74 um), the registers that drive
each lane's ``rst_lane_n`` and ``rst_div2_n`` beside that lane, and the buffers
of the lane ports. The lane ports of lanes 2 and 3 face this channel and not an
SRAM.

The eight capture SRAMs form a block of about 80 x 90 um in the south-west of
the top region (x = 172 to 252 um). It has two rows of two facing pairs, and
in each pair an MY macro stands beside an R0 macro with their pins facing a
shared logic channel. Its width is 4 x 16.72 um of macro, two 5 um logic
channels and 3 um between the pairs. Its height is 2 x 42 um with 6 um between
the rows. The south row holds the observation captures, nearest their pins,
and the north row the lane output captures.

The observation input and the switch select leave on the south edge between
the capture block and the keep-out (x = 254 to 274 um). The observation
sample is registered beside its pins before it goes to the SRAMs.

The keep-out of 20 x 20 um takes the south-east corner (x = 276 to 296 um,
y = 0 to 20 um). It takes no cells and no signal routing on any layer.

The Gram SRAM stands beside the correlator in the middle of the top region,
east of the capture block and above the keep-out. The history SRAM stands
beside the solver and the AHB slave in the north, under the AHB pins.

3.3 Pins
--------

Pins on the east and west edges are on horizontal layers (M4, M6) and those on
the north and south edges on vertical layers (M5, M7). Their places are given
below.

=======  ==================================  =====================================
Edge     Ports                               Place
=======  ==================================  =====================================
West     tx_in0_iq to tx_in3_iq              at the height of their own lane
West     tx_in_frame, tx_in_sync             in the channel between lanes 1 and 2
East     tx_out0_iq to tx_out3_iq            at the height of their own lane, on
                                             M6, lane 3's above y = 20 um
South    obs_iq, fbsw_sel                    between capture block and keep-out
North    clk_lane, hclk, scan_clk            above the clock root
North    rst_n, hresetn, AHB-Lite, scan      east of the clock pins
=======  ==================================  =====================================

The frame strobe and the sync pulse enter in the middle channel because the
lane column takes the rest of the west edge. The sync pulse runs east along
that channel to the divider counter at the clock root, and the strobe fans out
to the four lanes' ``tx_frame`` pins, which sit on their west edges beside the
samples. The lane outputs cross the top region on M6 over the SRAMs, which
block M1 to M4 only.

3.4 Routing layers and power grid
---------------------------------

The lanes route on M1 to M5 and the top on M1 to M7. M8 and M9 carry power
only.

The lane's grid has M1 and M2 rails under the cell rows and M5 straps, which
are its supply pins. The top adds M5 and M6 straps in its own region, M5 straps
across the M4 supply bars of each SRAM, and an M8 and M9 mesh over the whole
die. The mesh is joined to the lanes' M5 pins by via stacks through M6 and M7,
and its M9 straps are the engine's supply pins. The strap pitch is set by the
grid script and held to the drop shares of section 5.4.

4. Clocking
===========

4.1 Clocks
----------

The engine has five clocks, listed below.

=========  ==============  =========  =======================================
Clock      Source          Period     Registers
=========  ==============  =========  =======================================
clk_lane   pin, north      0.9042 ns  lane datapaths, frame strobe, divider
clk_div2   clock gate      1.8084 ns  lane tap and coefficient ports,
                                      scheduler, capture, correlator
clk_div4   clock gate      3.6168 ns  solver, history SRAM
hclk       pin, north      2.5 ns     AHB-Lite slave, asynchronous
scan_clk   pin, north      10 ns      every register, in scan shift only
=========  ==============  =========  =======================================

4.2 Root and divided clocks
---------------------------

At the root clk_lane and hclk each pass a scan mux, which selects scan_clk
while ``scan_mode`` is 1. clk_lane then passes a root clock gate whose enable
comes from a register. clk_div2 and clk_div4 are made from the muxed clk_lane
by two clock gates of the same cell, enabled by a two-bit counter. The three
gates stand together at the root, so the three clocks leave it through alike
cells at one place. The test enable of each gate is driven by ``scan_mode``.

A divided clock is high for one clk_lane high phase, 452 ps, so its duty cycle
is 25% (clk_div2) or 12.5% (clk_div4). It is declared as a generated clock on
its gate's output with the edges of clk_lane (1, 2, 5 and 1, 2, 9). Only its
rising edges are used.

The divider's phase is set by ``tx_in_sync`` as the specification describes.
The counter is held at zero while the clk_lane reset is asserted, so both
divided clocks run at the clk_lane rate and their synchronous resets act.
After the release the first sync starts the counter, and a later sync off
phase moves nothing.

In scan shift the muxes give scan_clk to clk_lane and hclk, and all three gates
are open. All clock pins of the engine then carry scan_clk.

4.3 Arrival target
------------------

Every register of clk_lane, clk_div2 and clk_div4 has one clock arrival
target of about 550 ps at SS, at both levels (clk_div4 has registers at the
top only). This includes the lanes' clock pins
plus their internal insertion, the top's own registers and the SRAM clock pins
(estimate). The target splits into 300 ps from the clk_lane pin to the lanes'
clock pins and 250 ps inside a lane.

The top's own sinks are balanced to the lanes' internal insertion, which the
lane's Liberty view carries to the top's clock tree. A boundary path from a top
register to a lane register then sees no more skew than a path within either
level.

The branches to the lanes form a two-level H-tree. The root at y = 74 um feeds
two taps at y = 112 and 36 um (38 um each), and each tap feeds two lane clock
pins 19 um away. Each lane pin is thus 57 um of wire from the root. clk_lane and
clk_div2 run side by side along the same branches to pins that sit together on
each lane's east edge.

At FF the same trees give an earlier arrival. The matching of section 5.2
holds at both corners. hclk is balanced within its own domain and has no
common target.

5. Budgets
==========

5.1 Port budgets
----------------

The port budgets are counted from the mean clock arrival at the port
registers. What is left inside the engine after the external delay and the
setup uncertainty (3% of the period, rounded up to 0.1 ps in the
specification's limits) is derived below, in ps.

=============  ========  ===========  ========  ============================  ========
Ports          Period    Uncertainty  External  Path inside the engine        Left
=============  ========  ===========  ========  ============================  ========
``tx_in*``     904.2     27.2         405       pin to lane input register    472.0
``tx_out*``    904.2     27.2         450       lane output register to pin   427.0
``obs_*``      1,808.4   54.3         720       pin to input register         1,034.1
``fbsw_*``     1,808.4   54.3         720       scheduler register to pin     1,034.1
``ahb_*`` in   2,500.0   75.0         1,375     pin to hclk register          1,050.0
``ahb_*`` out  2,500.0   75.0         1,375     hclk register to pin          1,050.0
=============  ========  ===========  ========  ============================  ========

For example, 904.2 - 27.2 - 405 = 472.0 ps. Each port is registered, so no
port path passes through an SRAM. A port register whose clock arrives early
against the mean loses that much of an input budget, and one that arrives late
loses it from an output budget. This is one reason for the tight matching at
the lane pins.

5.2 Clock insertion, skew and crossing spread
---------------------------------------------

The insertion limit for clk_lane, and for divided clocks on a crossing or
boundary path, is 595 ps. It is shared as follows.

=====================================================  ======
Part                                                   ps
=====================================================  ======
clk_lane pin to the lanes' clock pins (top tree)       300
Lane clock pin to lane registers (lane tree)           250
Common arrival target                                  550
Margin                                                 45
Limit                                                  595
=====================================================  ======

Divided-clock sinks on no crossing have a limit of 714 ps. They aim at the same
target, which leaves 164 ps of margin.

Skew is held per domain by keeping all registers of clk_lane, clk_div2 and
clk_div4 within 40 ps of the 550 ps target at both levels. The window of 510 to
590 ps gives at most 80 ps of skew against the limit of 100 ps. hclk is held
to the same limit on its own tree. Note that a
register at the late edge of the window has 590 ps of insertion and only 5 ps
of margin to 595 ps. The 45 ps margin holds at the target and not at the edge
of the window, so the insertion limit is checked on the latest register of
each domain.

The window alone would allow 80 ps between two registers on a crossing path,
so the crossing spread is held separately. For every clk_lane to clk_div2 and
clk_div2 to clk_div4 path, in each lane instance at SS and FF, the spread is
at most 50 ps, shared as follows.

=====================================================  ======
Part                                                   ps
=====================================================  ======
clk_lane and clk_div2 matched at the lane pins         20
clk_lane and clk_div2 matched inside a lane            20
Margin                                                 10
Limit                                                  50
=====================================================  ======

5.3 Latency
-----------

The actuator latency is 16 clk_lane cycles (14.47 ns), all of it inside the
lane. The lane's stages add up to 1 + 2 + 8 + 2 + 2 + 1 = 16 as the
specification lists them. The top adds buffers only, so the latency is equal in
all lanes by construction and no stage is left to spare for the top. One
square root stage is synthesized, placed on its own and timed at SS before the
pipeline is frozen, to show that two result bits fit in one clk_lane cycle.

5.4 IR drop
-----------

The static drop is at most 3% of the supply on each rail. The drops of the two
levels add, so the specification's limits share it as 2% for the top, from its
M9 straps to the lanes' M5 pins and to its own cells, and 1% inside a lane,
from its M5 pins to its cells. The top's analysis counts 2.5 mW for each SRAM,
25 mW for the ten.

5.5 Threshold voltage mix
-------------------------

At most 32% of the cells of each level are SLVT. At the estimates that is 7,680
cells a lane and 6,080 at the top. Because each level holds it, the engine as a
whole holds it too.

6. SRAMs
========

All ten SRAMs are ``fakeram_256x64`` macros (16.72 x 42.0 um, pins on one long
side, supply bars on M4, blocking M1 to M4), each behind the wrapper
``dpd_sram_256x64``. Their clocks and contents are listed below.

==============  =====  ========  =====================================  ===========================
SRAM            Count  Clock     Content                                Words used
==============  =====  ========  =====================================  ===========================
CAP_OBS 0..3    4      clk_div2  observation capture, 512 samples each  256 each
CAP_LANE 0..3   4      clk_div2  lane output capture, 512 samples each  256 each
GRAM            1      clk_div2  correlation sums, 64 words a lane      112 (B = 2), 216 (B = 3)
HISTORY         1      clk_div4  16 coefficient sets a lane             128 (B = 2), 192 (B = 3)
==============  =====  ========  =====================================  ===========================

The Gram SRAM is written on clk_div2 and read by the solver on clk_div4. The
history SRAM is written with the identity sets and read for host loads from
the clk_div2 scheduler. These paths are synchronous and are timed as such.

The PDK ships a typical view of ``fakeram_256x64`` only, so every timing figure
that involves an SRAM is an estimate. This covers the SRAM clock pins against
the arrival target, the register-to-SRAM paths (1,808.4 - 54.3 = 1,754.1 ps on
clk_div2, less the macro's setup) and the SRAM-to-register paths. Reports mark
these figures as estimates.

7. Scan
=======

Every functional register is an SDFHx1 scan flop after the floorplan, and the
chains are stitched after placement. There are 32 chains at the top's scan
ports, assigned as follows.

=========  ======  ====================  ===================================
Level      Chains  scan_in, scan_out     Clock trees in shift
=========  ======  ====================  ===================================
Lane 0     6       bits 5:0              clk_lane, clk_div2
Lane 1     6       bits 11:6             clk_lane, clk_div2
Lane 2     6       bits 17:12            clk_lane, clk_div2
Lane 3     6       bits 23:18            clk_lane, clk_div2
Top        8       bits 31:24            clk_lane, clk_div2, clk_div4, hclk
=========  ======  ====================  ===================================

The chains of a level are balanced in length. A chain stays within one clock
tree or passes a lockup latch (DLLx1, transparent while the launching clock is
low) where it leaves one. No chain ends on a synchroniser's first stage, to
keep that flop's output loaded by its second stage only. The reset
synchronisers with asynchronous assertion use flops that have no scan twin and
stay out of the chains.

``scan_mode`` is static and set by case analysis in each mode. ``scan_en`` is
timed on scan_clk at 100 MHz. Only the function and shift modes are timed.

8. Risks
========

The known risks named in the customer's statement of work, and how this plan
answers them, are listed below.

+------------------------------------+------------------------------------------------+
| Risk                               | Answer                                         |
+====================================+================================================+
| The coefficient bus and capture    | One arrival target for clk_lane and clk_div2   |
| tap cross between clk_lane and     | at both levels, three gates of one cell at one |
| clk_div2 at each lane boundary,    | root, H-tree branches of equal length, and a   |
| and the divided tree carries the   | crossing spread of 20 + 20 + 10 ps, reported   |
| divider's delay to four instances, | per lane instance at SS and FF.                |
| so hold at FF and setup at SS pull |                                                |
| apart.                             |                                                |
+------------------------------------+------------------------------------------------+
| The keep-out sits where the        | Capture SRAMs in two rows of facing pairs west |
| observation input meets the        | of the observation pins, the keep-out alone in |
| capture SRAMs.                     | the corner, and the observation registered at  |
|                                    | its pins with 1,034 ps.                        |
+------------------------------------+------------------------------------------------+
| The fixed latency leaves no stages | All 16 stages inside the lane, buffers only at |
| to spare on the transmit path.     | the top, 472 and 427 ps at the ports, and one  |
|                                    | square root stage placed at SS first.          |
+------------------------------------+------------------------------------------------+
