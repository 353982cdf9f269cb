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

clk_lane and the two clocks divided from it leave one root through three clock
gates of the same cell and are balanced to one arrival target at both levels.
This keeps the crossings between clk_lane and clk_div2 inside the lanes within
their spread at both corners. hclk and scan_clk have trees of their own.

This plan completes the engine specification with the sizes, floorplan, clock
plan, budgets, repair margins, SRAMs and scan as the layout scripts in
``flow/`` build them. Function, ports and registers are defined in the engine
specification and the interface description. A figure measured on a layout
names its run record (``runs/*.rst``) or report (``runs/reports/*.txt``) and
the commit of the layouts it was measured on. A figure derived from the
scripts names the script. Timing is at SS unless stated.

2. Levels and sizes
===================

2.1 Cell counts
---------------

The cell counts of both levels are given below as standard cells without taps,
fillers or macros. The ceilings are the specification's limits, twice the
estimates, and the size check counts the synthesized logic cells against them,
buffers left out.

==============  =========  ========  =================  ==================  ============
Level           Instances  Estimate  Synthesized        Placed at sign-off  Ceiling
                                     (logic cells)
==============  =========  ========  =================  ==================  ============
dpd_lane        4          24,000    20,923 (20,915)    22,966              48,000 each
dpd_top (own)   1          19,000    37,525 (37,493)    43,334              38,000
Engine                     115,000   121,217            135,198
==============  =========  ========  =================  ==================  ============

The synthesized counts come from runs/first_synthesis.rst (RTL of commit
0a976a1), and the placed counts from the release sign-off at commit f9d784f
(runs/release_1.rst). The synthesis of the release gave 20,923 cells in the
lane and 37,825 at the top. The top's own logic is about twice its estimate,
mostly in the solver and the correlator. The top signed off at 52a9930 held
55,990 cells, about 11,700 of them buffers that the placer had added unasked,
which it no longer adds (section 3.2). Of the release top's 43,334 cells,
1,556 are hold buffers (runs/reports/cells.txt, f9d784f).

2.2 Branch count
----------------

``BRANCHES`` is 2. The first synthesis was run at both counts
(runs/first_synthesis.rst, RTL of 0a976a1) and gave an estimated 139,400
placed cells at 2 and 185,300 at 3. The count of 2 comes nearer to the planned
115,000. The value is in the sizes package and ``ID.BRANCHES`` reports it. At
``BRANCHES = 2`` a lane holds four complex coefficients, and a captured sample
takes 14 clk_div2 cycles of correlation (``n(n+3)/2`` with ``n = 4``).

3. Floorplan
============

3.1 Die size and utilization
----------------------------

Utilization is counted by the plan's definition. In the lane it is the
standard-cell area over the core. At the top it is the top's standard cells
and the SRAM footprints over the core that the four lanes and the keep-out
leave free, channels included. Taps, row ends and fillers are left out.

The specification's utilizations, 58% in the lane and 52% at the top, are
figures at the start of layout, and the target holds that figure alone. It is
read on the floorplan after the scan swap and judged within 6 points
(``utilization_tolerance`` in ``flow/lib/plan.tcl``). The routed figure is
reported beside it and is not judged. It shows what the clock trees, repair
and hold buffers added.

The die follows from the synthesized cell areas recorded in
``flow/lib/plan.tcl``, 3,323.8 um2 in the lane and 5,204.2 um2 at the top. The
lane strip is a whole number of row pairs (0.54 um) high, and its width brings
the lane's core to 58%, snapped up to the 0.432 um grid. The core is inset by
0.432 um at the sides and 0.54 um at the top and bottom. Of the heights whose
die leaves the south edge at least 10.8 um for the observation pins, the one
that brings the top nearest 52% is kept. A strip of 35.1 um gives the top
50.4% and one of 34.56 um gives 55.0%. The strip is therefore 35.1 um high::

    core width  = 3,323.8 / 0.58 / (35.1 - 2 x 0.54)  = 168.45 um
    lane width  = 168.45 + 2 x 0.432 = 169.31 um      -> 169.344 um (392 x 0.432)

The column stacks the lanes from the core's south edge, which lies 2.16 um
inside the die. The planned channel is 4.32 um, and each lane's origin is
snapped up to the 0.432 um grid, which makes the lane pitch 39.744 um (92 x
0.432) and each channel 4.644 um. The die is twice as wide as it is tall::

    H = 2.16 + 3 x 39.744 + 35.1 + 2.16 = 158.652 um  -> 158.76 um (on the 0.27 um row grid)
    W = 2 x H                                         =  317.52 um

Because a wider channel only lowers the top's utilization, the floorplan keeps
the narrowest (``flow/dpd_top/floorplan.tcl``). The sizes that result are
listed below.

======================  =============================  ==========================================
Quantity                Value                          Source
======================  =============================  ==========================================
Lane die                169.344 x 35.100 um            runs/placement_trial.rst (1e9258a)
Lane core               168.48 x 34.02 um, 126 rows    ``flow/lib/plan.tcl``
Channels                4.644 um                       runs/placement_trial.rst (1e9258a)
Top die                 317.52 x 158.76 um             runs/placement_trial.rst (1e9258a)
Top core                313.20 x 154.44 um             ``flow/lib/plan.tcl``
Free core at the top    24,276 um2                     runs/reports/utilization.txt (f9d784f)
======================  =============================  ==========================================

The free core is the core of 48,371 um2 less 23,776 um2 of lanes and the 318
um2 of the keep-out that lies within the core (17.84 x 17.84 um). The
utilization of both levels is given below.

========  ========================  ================  ================
Level     Specification, at start   Start of layout   Routed
========  ========================  ================  ================
dpd_lane  58%, within 6 points      58.1%             61.2%
dpd_top   52%, within 6 points      52.5%             54.8%
========  ========================  ================  ================

The figures are from runs/reports/utilization.txt, on the release layouts of
commit f9d784f. At the start the lane holds 3,329.1 um2 of cells in 5,731.7
um2 of core, and the top holds 5,726 um2 of cells and 7,022 um2 of SRAM in the
free 24,276 um2. Routed, the lane holds 3,510.0 um2 and the top 6,278 um2 of
cells, 3.1 points higher in the lane and 2.3 points higher at the top. The
sign-off command prints a utilization by another definition (79.1% at the top
at 52a9930, runs/top_signoff_2.rst), which is not this figure.

3.2 Placement
-------------

Positions are given from the south-west corner of the die, with x to the east
and y to the north. The picture below shows the top's floorplan, drawn at
commit b4a21ce before the rows of the lane channels were cut.

.. image:: images/dpd_top_floorplan.png
   :alt: Top floorplan with the lane column on the west, two rows of capture
         SRAM pairs, the Gram and history SRAMs and the keep-out

``flow/dpd_top/floorplan.tcl`` places the blocks at the lower-left corners
listed below, derived from the sizes of section 3.1 and the settings of
``flow/lib/plan.tcl``. The history SRAM's place is confirmed in
runs/top_route_1.rst, and the keep-out in the integration notes, section 2.1.

=============================  ===========  ==================================  ==================
Block                          Orientation  x (um)                              y (um)
=============================  ===========  ==================================  ==================
u_lane0, u_lane1               R0           2.160                               121.392, 81.648
u_lane2, u_lane3               R0           2.160                               41.904, 2.160
Observation captures 0 to 3    MY, R0,      184.464, 206.368, 226.112, 248.016  2.160
                               MY, R0
Lane output captures 0 to 3    MY, R0,      184.464, 206.368, 226.112, 248.016  50.640
                               MY, R0
Gram SRAM                      R0           281.664                             58.320
History SRAM                   R0           216.000                             114.480
Keep-out                                    297.52 to 317.52                    0 to 20
=============================  ===========  ==================================  ==================

All four lanes keep R0, which keeps their clocks and timing alike. Lane 0 is
in the north. The channels between lanes keep rows only at their west 20 um,
for the buffers of the sample inputs. Without the cut, placement parked about
400 of the correlator's basis registers there, away from everything they drive
(runs/top_place_2.rst).

The root channel, 12.96 um wide, runs down the east side of the column (x =
171.504 to 184.464 um). It holds the clock root and the taps of the lane clock
branches. Since the channel rows were cut, it also takes the correlator's
basis registers beside the capture SRAMs that feed them
(runs/top_place_2.rst). The lane ports of lanes 2 and 3 face this channel and
not an SRAM.

The eight capture SRAMs form a block of 80.272 x 90.48 um east of the root
channel. It has two rows of two facing pairs. In each pair an MY macro stands
west of an R0 macro with their pins facing a shared logic channel of 5.184 um,
and the pairs are 3.024 um apart, a gap too narrow for rows. The rows are 6.48
um apart. The south row holds the observation captures, nearest their pins,
and the north row the lane output captures.

The Gram SRAM stands in the middle of the strip east of the capture block, at
the die's mid-height and above the keep-out, beside the correlator. The
history SRAM stands over the middle of the capture block in the north band,
beside the solver and under the AHB pins. Its origin is stepped down from the
core edge onto the 0.432 um grid, since its M4 pins reach the tracks only from
there (runs/top_route_1.rst).

The keep-out of 20 x 20 um takes the south-east corner. It is a placement
blockage, an obstruction on every routing layer and a cut in the rows. The
routed top kept no cell and no signal wire in it (runs/top_route_1.rst), and
the top's LEF view leaves it free on every layer (runs/handoff_1.rst).

Global placement is timing-driven at a target density 0.08 above the
utilization. The placer adds no buffers of its own (a setting of the layout
program, kept with the tools). The repair after it buffers only what the slew,
load and length limits ask for, and then repairs setup. The trial that decided
this is summarised below (runs/top_place_2.rst, floorplan of f69f7fc).

===================================  ========  ========  =========  ==========  ===========
Placement                            Cells     Buffers   HPWL (um)  WNS (ps)    Utilization
===================================  ========  ========  =========  ==========  ===========
Placer's own buffers on              54,628    12,254    312,773    +108.4      57.0%
Placer's own buffers off             44,924    2,528     252,098    +159.9      54.4%
Off, lane channel rows cut (built)   44,935    2,539     246,764    +158.4      54.3%
===================================  ========  ========  =========  ==========  ===========

Regions that placed the correlator and solver by their data flow were tried
and not adopted, because they lengthened the wires and cost slack. On the
release layouts of f9d784f, placement added 1,188 cells to the 37,840 of the
floorplan, 981 of them design-repair buffers (runs/reports/cells.txt).

3.3 Pins
--------

The top's pins are placed on the edges and layers listed below, at a pitch of
0.144 um. Their spans as measured on the hand-off LEF are given in the
integration notes, section 2.2.

=====  ============================  =====  =================================================
Edge   Ports                         Layer  Place
=====  ============================  =====  =================================================
West   tx_in0_iq to tx_in3_iq        M4     level with the input pins of their lane
West   tx_in_frame, tx_in_sync       M4     middle of the channel between lanes 1 and 2,
                                            y = 79.3 um
East   tx_out0_iq to tx_out3_iq      M6     level with the output pins of their lane,
                                            lane 3's lifted to 2 um above the keep-out
South  obs_iq, fbsw_sel              M5     centred between the capture block and the
                                            keep-out, x = 281.1 um
North  clk_lane, hclk, scan_clk      M5     over the root channel, centred at x = 178.0 um
North  rst_n, hresetn, scan ports    M5     east of the clock pins
North  AHB-Lite                      M5     centred over the history SRAM
=====  ============================  =====  =================================================

The frame strobe and the sync pulse enter in the middle channel because the
lane column takes the rest of the west edge. The sync pulse runs east along
that channel to the divider at the clock root, and the strobe fans out to the
four lanes' ``tx_frame`` pins. The south edge leaves 32.8 um between the
capture block and the keep-out for the observation pins. The lane outputs
cross the top region on M6 over the SRAMs, which block M1 to M4 only.

The lane's pins are all on M4 (``flow/dpd_lane/setup.tcl``). The sample input
and the frame strobe sit at the middle of its west edge. clk_lane and clk_div2
sit at the middle of its east edge, with the output, scan and reset group to
the north of them and the coefficient and tap group to the south.

3.4 Routing layers and power grid
---------------------------------

The routing layers of both levels are listed below. Global routing holds back
a quarter of each layer's tracks for the detailed router's vias and pin
access.

=========  ============  ============  ===========================================
Level      Signals       Clock trunks  Power
=========  ============  ============  ===========================================
dpd_lane   M2 to M5      M4, M5        M1 and M2 rails, M5 straps (supply pins)
dpd_top    M2 to M7      M4 to M7      M1 and M2 rails, M5 to M9 (supply pins M9)
=========  ============  ============  ===========================================

M8 and M9 carry power only. The lanes block M1 to M5 and the SRAMs M1 to M4.
The straps of both grids are set in ``flow/lib/power.tcl`` as listed below, in
um.

=====  =====  =======  =====  ======  ===============================================
Layer  Width  Spacing  Pitch  Offset  Extent
=====  =====  =======  =====  ======  ===============================================
M1     0.018           0.54   0       rails under the rows, both levels
M2     0.018           0.54   0       rails under the rows, both levels
M5     0.120  0.072    4.32   1.08    over the lane, the lane's supply pins
M5     0.120  0.072    2.16   1.08    the top's region, and across the SRAMs' M4 supply
                                      bars
M6     0.288  0.096    4.32   1.08    whole die, joined down to the lanes' M5 pins
M7     0.544  0.352    10.80  2.16    whole die
M8     1.600  1.200    10.80  2.16    whole die
M9     1.600  1.200    10.80  2.16    whole die, the top's supply pins, which the LEF
                                      view gives with the M8 straps
=====  =====  =======  =====  ======  ===============================================

The via cuts from M6 to M7 and from M8 to M9 are spread wider than the grid
generator's default, whose closer cuts break the kit's via spacing rules. The
straps that cross the keep-out are cut short of it.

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
while ``scan_mode`` is 1. A BUFx12f takes the three gates off the clk_lane
mux, which is a weak cell. The root clock gate, enabled by a register on the
ungated clk_lane, gives clk_lane. Two gates enabled by a two-bit counter give
clk_div2 and clk_div4. The three gates are ICGx3, one size up from the
wrapper's cell, and stand together at the root, so the three clocks leave it
through alike cells at one place. The test enable of each gate is driven by
``scan_mode``.

A divided clock is high for one clk_lane high phase, 452 ps, so its duty cycle
is 25% (clk_div2) or 12.5% (clk_div4). It is declared as a generated clock on
its gate's output with the edges of clk_lane (1, 2, 5 and 1, 2, 9). Only its
rising edges are used.

The divider's phase is set by ``tx_in_sync`` as the specification describes.
The counter is held at zero while the clk_lane reset is asserted, so both
divided clocks run at the clk_lane rate and their synchronous resets act.
After the release the first sync starts the counter, and a later sync off
phase moves nothing.

In scan shift the muxes give scan_clk to clk_lane and hclk, and all three
gates are open. All clock pins of the engine then carry scan_clk.

4.3 Arrival target
------------------

Every register of clk_lane, clk_div2 and clk_div4 at both levels aims at one
clock arrival of 550 ps at SS. The plan shares it as 300 ps from the clk_lane
pin to the lanes' clock pins and 250 ps inside a lane. A boundary path from a
top register to a lane register then sees no more skew than a path within
either level.

The lane's clock stage brings its trees to 250 ps at SS on estimated wires.
Extracted wires read about 15 ps earlier, and the routed lane reads 234.4 ps
on clk_lane and 236.8 ps on clk_div2 (runs/lane_signoff_1.rst, 1ed31f3). The
top therefore takes the lane's share from the lane's Liberty view, which
carries the insertion from each clock pin to the lane's registers. It reads
the insertion of each lane clock at a 40 ps edge, midway between the earliest
and latest register, and aims the lane pins at 550 ps less the mean of the two
clocks. It then aims the top's registers of each clock at the measured mean at
that clock's lane pins plus that clock's insertion in the view, and clk_div4
at clk_div2's target. The lane's registers and the top's then meet wherever
the lane's tree lands. With the lane views of commit d60ac55 the insertion was
215 ps (clk_lane) and 243 ps (clk_div2), and the top aimed its registers at
535.7 ps and 555.8 ps (runs/top_cts_1.rst). A view written before the lane's
tree gives no insertion, and 250 ps then stands in for it.

The branches to the lanes form a two-level H-tree, whose geometry follows from
``flow/dpd_top/clock.tcl`` and the floorplan. The root stands at
x = 177.98 um, midway between the lane column and the capture block, level with the
middle of the column (about y = 79 um). Two taps stand 2 um east of the
column, midway between the clock pins of lanes 0 and 1 and of lanes 2 and 3,
39.744 um north and south of the root. Each tap is 19.872 um from its two lane
pins. Every lane pin therefore lies about 66 um of wire from the root.
clk_lane and clk_div2 run side by side along the same branches to pins that
sit together on each lane's east edge.

At FF the same trees give an earlier arrival, and the matching of section 5.2
holds at both corners. hclk is balanced within its own domain and has no
common target.

4.4 Lane clock trees
--------------------

The lane's clock stage (``flow/dpd_lane/clock.tcl``) builds the clk_lane and
clk_div2 trees from SLVT buffers (BUFx4 to BUFx12f) in clusters of at most 32
sinks within 20 um. It then adds SLVT BUFx4 buffers at the clk_lane root until
the mean arrival at SS reaches 250 ps, adds buffers at the clk_div2 root until
it matches clk_lane, and sizes the last clk_div2 buffer for the best match at
SS and FF together. Because trees and buffers are of one flavour, the match
holds at both corners. The mean arrivals of the routed lane are given below
(runs/release_2.rst, 9bdd06d).

=====================  ============  ============
Clock                  SS            FF
=====================  ============  ============
clk_lane               236.6 ps      148.3 ps
clk_div2               236.7 ps      151.2 ps
=====================  ============  ============

The same sign-off run measured a clock skew of 11.1 ps inside the lane.

4.5 Top clock trees
-------------------

The top's clock stage (``flow/dpd_top/clock.tcl``) moves the scan mux, the
three gates, the divider's phase registers and the reset synchronisers of the
clk_lane family to the root. The hclk mux and its synchroniser stay by the
hclk pin. The stage builds the clock network by hand from the RVT cells listed
below, apart from the trees of the top's sinks.

===========================  ===================  ==================================================
Part                         Cell                 Place and role
===========================  ===================  ==================================================
clk_lane and scan_clk feeds  BUFx12f              from the pin, one every 40 um of the way to the root
Mux drive                    BUFx12f              at the root, drives the three gates
Clock gates                  ICGx3                at the root, for clk_lane, clk_div2 and clk_div4
Top heads                    BUFx12f              at the root, one for each clock's sinks at the top,
                                                  whose trees the tree builder makes
Trunk roots                  BUFx12f              at the root, one for clk_lane and one for clk_div2
Taps                         BUFx16f              2 um east of the column, each driving two lane pins
Phase head                   BUFx4                at the root, a leaf of its own for the divider's
                                                  phase registers
SRAM clock buffers           BUFx8 (BUFx16f)      one at each SRAM's clock pin
Delay stages                 BUFx2                ahead of the buffer or pin being tuned
===========================  ===================  ==================================================

The tree builder makes the trees of the top's sinks under the three top heads
and under the hclk mux, with a skew bound of 25 ps that keeps them within the
window the two levels share. The SRAM clock pins are kept off these trees
while they are built. Each then gets a buffer of its own beside the nearest
leaf of its clock, fed from the net that feeds that leaf, since the SRAM's pin
load on the leaf itself slowed the edge at the leaf's registers past the slew
limit (runs/top_signoff_1.rst).

Arrivals are then tuned with delay stages, in the order below. A stage is an
RVT BUFx2. An SLVT stage was tried (commit f685f88) and dropped again (commit
1562d49), because its delay grew on routed wires and put clk_lane past its
target. Each tuning adds one stage to learn what a stage gives, then adds
three quarters of the stages that the gap seems to need in each round, until
the arrival is within one stage below its target. No round passes the
target, and the first stage needs a gap of 25 ps, since a stage gives 20 to
29 ps. Rounding to the nearest stage had left the top's registers 10.5 ps
past the lanes' and the top's clk_lane insertion at 591.6 ps
(runs/release_8.rst).

====  ===========================================  ========================================  ===========================================
Step  Arrival tuned                                Delay put                                 Target
====  ===========================================  ========================================  ===========================================
1     mean at the lanes' clk_lane pins             ahead of the clk_lane trunk root          550 ps less the lane view's insertion
2     mean at the lanes' clk_div2 pins             ahead of the clk_div2 trunk root          the same
3     root gate's enable register                  ahead of its clock pin                    clk_lane target less 30 ps
4     divider's phase registers                    ahead of the phase head                   clk_lane target
5     each SRAM clock pin                          its buffer's feed moved up the tree       20 ps ahead of its registers' mean
6     clk_lane, clk_div2, clk_div4 registers       ahead of each top head                    each clock's target, clk_div2's for clk_div4
7     each SRAM clock pin                          ahead of its buffer                       clk_div2 target less 20 ps
8     hclk registers in scan shift                 on the scan_clk input of the hclk mux     clk_div2 target in shift plus 25 ps
====  ===========================================  ========================================  ===========================================

Steps 3 to 5 come before the register trees are tuned. The enable and phase
registers stand apart from the top's tree and would otherwise count early in
its mean, which made the tree overshoot (commit 120a8db). The SRAM feeds are
settled before the trees below them are tuned, because a feed taken from
higher up loads the upper tree.

The root gate's enable register drives only the gate beside it. Its run of
delay stages grows by about 3 ps a stage once routed and took it past the
insertion limit (commit e2351a2). It therefore aims 30 ps early.

The divider's phase registers (the counter, its start and its alignment flag)
drive only the gates beside them. On the layouts of 52a9930 the top's tree put
the counter at 606.9 ps, past the 595 ps insertion limit
(runs/reports/clock_insertion.txt). They now hang on a separate leaf, fed from
the root gate's output ahead of the branches and tuned to the clk_lane target.

Each SRAM clock pin is brought ahead of its registers by ``sram_lead`` (20
ps). While it arrives later than that, its buffer takes its input from the net
one tree level up. If it is still late at the head of the tree, the buffer
moves halfway towards its feed and becomes a BUFx16f, which splits the long
wire. Once the register trees are tuned, delay stages bring each SRAM pin to
the clk_div2 target less 20 ps. The lead spares hold buffers on the SRAM
inputs, whose hold time in the typical view is 50 ps (an estimate), and gives
the read data the same time.

hclk keeps its short tree in function mode (112.3 to 114.8 ps at its
registers at SS, runs/reports/clock_skew.txt, f9d784f). In scan shift every
tree carries scan_clk, and the paths from the hclk registers into the engine
are timed as paths of one clock. The delay that brings the hclk registers
level with the engine therefore sits on the scan_clk input of the hclk mux
alone. A probe clock on scan_clk measures that input, and the hclk tree's
delay is added to it. hclk aims 25 ps after clk_div2 in shift, since the
fast corner brings the run of stages in sooner than the tree and most shift
paths between the two run from hclk into the engine.

The chains are stitched before the trees are built, with a lockup latch
wherever a chain passes from one tree to another. Once the trees stand, each
of the top's lockup latches takes the clock net of the register that launches
into it. On its tree's root net a latch opened a whole tree ahead of that
register, and the shift path borrowed to exactly 0.0 ps of setup slack
(runs/reports/flat_timing.txt, 52a9930). The hand-built cells and nets of the
trees are kept from repair, which would otherwise buffer the branches as
signals.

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
``scan_*``     904.2     27.2         450       pin to chain, chain to pin    427.0
``obs_*``      1,808.4   54.3         720       pin to input register         1,034.1
``fbsw_*``     1,808.4   54.3         720       scheduler register to pin     1,034.1
``ahb_*`` in   2,500.0   75.0         1,375     pin to hclk register          1,050.0
``ahb_*`` out  2,500.0   75.0         1,375     hclk register to pin          1,050.0
=============  ========  ===========  ========  ============================  ========

For example, 904.2 - 27.2 - 405 = 472.0 ps. Each port is registered, so no
port path passes through an SRAM. A port register whose clock arrives early
against the mean loses that much of an input budget, and one that arrives late
loses it from an output budget. This is one reason for the tight matching at
the lane pins. The release sign-off measured a port skew of 7.2 ps in the
lane and 57.9 ps at the top (runs/release_2.rst, 9bdd06d).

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

Divided-clock sinks on no crossing have a limit of 714 ps. They aim at the
same target, which leaves 164 ps of margin.

Skew is held per domain by keeping all registers of clk_lane, clk_div2 and
clk_div4 within 40 ps of the 550 ps target at both levels. The window of 510
to 590 ps gives at most 80 ps of skew against the limit of 100 ps. hclk is
held to the same limit on its own tree. Note that a register at the late edge
of the window has 590 ps of insertion and only 5 ps of margin to 595 ps. The
45 ps margin holds at the target and not at the edge of the window, so the
insertion limit is checked on the latest register of each domain.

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

The figures measured on the clock arrivals of both levels, timed flat, in the
release run at commit f9d784f (runs/release_1.rst) are given below. The
release 1.1 run at 9bdd06d built the same layouts and gave the same figures
(runs/release_2.rst). Figures at an SRAM clock pin rest on the SRAM's
typical-only view and are estimates.

=================================  ========  ==========================================  ===================================
Figure                             Limit     Measured                                    Report, layouts
=================================  ========  ==========================================  ===================================
Insertion, clk_lane                595 ps    583.3 ps at a clk_lane reset synchroniser   clock_insertion.txt, f9d784f
Insertion, clk_div2 on crossings   595 ps    558.7 ps at a lane tap register             clock_insertion.txt, f9d784f
Insertion, clk_div2 elsewhere      714 ps    562.7 ps at a capture SRAM (estimate)       clock_insertion.txt, f9d784f
Insertion, clk_div4 on crossings   595 ps    580.4 ps at a solver register               clock_insertion.txt, f9d784f
Insertion, clk_div4 elsewhere      714 ps    578.5 ps at the solver's divider            clock_insertion.txt, f9d784f
Skew, clk_lane / clk_div2          100 ps    27.0 / 23.2 ps                              clock_skew.txt, f9d784f
Skew, clk_div4 / hclk              100 ps    29.5 / 2.5 ps                               clock_skew.txt, f9d784f
Crossing spread, lanes, SS / FF    50 ps     9.9 / 7.0 ps                                crossing_spread.txt, f9d784f
Crossing spread, top, SS / FF      50 ps     34.4 / 27.3 ps (FF at the Gram SRAM,        crossing_spread.txt, f9d784f
                                             estimate)
=================================  ========  ==========================================  ===================================

Every register of clk_lane, clk_div2 and clk_div4 lies inside the 510 to 590
ps window at SS, the latest clk_lane register 33.3 ps past the target. None of
the 14,826 crossing pairs is over 50 ps. At 52a9930, before the phase leaf, the
SRAM feeds and the enable register's lead of section 4.5, the latest clk_lane
register sat 56.9 ps past the target, and the divider counter (606.9 ps) and
the Gram SRAM (619.0 ps) broke the insertion limit
(runs/reports/clock_insertion.txt at that commit). The top's sign-off there
read mean arrivals of 540.1, 533.5 and 521.1 ps on clk_lane, clk_div2 and
clk_div4 (runs/top_signoff_2.rst).

5.3 Latency
-----------

The actuator latency is 16 clk_lane cycles (14.47 ns), all of it inside the
lane. The lane's stages add up to 1 + 2 + 8 + 2 + 2 + 1 = 16 as the
specification lists them. The top adds buffers only, so the latency is equal
in all lanes by construction and no stage is left to spare for the top. The
sign-off bench measured 16 cycles with no spread over the lanes at both levels
(runs/release_1.rst, f9d784f).

One square-root stage was synthesized at SS before the pipeline was frozen,
with the lane's uncertainty and derate. It met at 600 ps with RVT cells alone,
so two result bits fit the 904.2 ps cycle (runs/lane_r10.rst, 4ec2e83). The
stage was not placed by itself. The placed lane met clk_lane with +32.0 ps,
and its worst path ends in the coefficient products, not in the root
(runs/placement_trial.rst, 1e9258a).

5.4 IR drop
-----------

The static drop is at most 3% of the supply on each rail. The drops of the two
levels add, so the specification's limits share it as 2% for the top, from its
M9 straps to the lanes' M5 pins and to its own cells, and 1% inside a lane,
from its M5 pins to its cells. The top's analysis counts the specification's
2.5 mW for each SRAM, 25 mW for the ten. The SRAM has a typical view only, so
the part of the top's drop that the SRAMs draw is an estimate. The drops
measured by the release sign-off of both levels at f9d784f are given below
(runs/reports/ir_drop.txt).

=========  ======  =============  =============
Level      Share   VDD            VSS
=========  ======  =============  =============
dpd_lane   1%      0.20%          0.23%
dpd_top    2%      0.32%          0.29%
Sum        3%      0.52%          0.52%
=========  ======  =============  =============

The top's worst drop lies at lane 0's supply pins, and the lane's at its east
edge.

5.5 Threshold voltage mix
-------------------------

At most 32% of the cells of each level are SLVT. Because each level holds it,
the engine as a whole holds it too. The lane builds its clock trees, its clock
delay buffers and the buffers of its functional ports from SLVT cells, and the
top builds the hand-made part of its clock network from RVT cells. The rest is
the choice of synthesis and repair. The measured shares are given below
(runs/reports/slvt_share.txt).

=========  ========  ========  =============  ========================
Level      Cells     SLVT      Share (limit)  Layouts
=========  ========  ========  =============  ========================
dpd_lane   22,966    3,485     15.2% (32%)    f9d784f
dpd_top    43,334    2,177     5.0% (32%)     f9d784f
=========  ========  ========  =============  ========================

5.6 Repair margins
------------------

Repair in the layout flow aims at a margin above zero slack, set in the
scripts below, in ps. The lane's margins are set in
``flow/dpd_lane/setup.tcl``.

=========  ==================================  ===========================  =====  ====
Level      Stage                               Script                       Setup  Hold
=========  ==================================  ===========================  =====  ====
dpd_lane   placement                           ``flow/dpd_lane/place.tcl``  0      none
dpd_lane   clock tree, estimated wires         ``flow/dpd_lane/clock.tcl``  15     15
dpd_lane   global routes                       ``flow/dpd_lane/route.tcl``  15     15
dpd_lane   extracted wires (ECO)               ``flow/dpd_lane/eco.tcl``    15     15
dpd_top    placement                           ``flow/dpd_top/place.tcl``   0      none
dpd_top    clock tree, estimated wires         ``flow/dpd_top/clock.tcl``   0      10
dpd_top    global routes                       ``flow/dpd_top/route.tcl``   15     15
dpd_top    extracted wires (ECO)               ``flow/dpd_top/eco.tcl``     15     10
=========  ==================================  ===========================  =====  ====

The lane's ECO repairs at SS and FF in one session, and only when a check is
short of its margin. The top's ECO runs four passes, each on the last one's
layout and each in one mode at one corner as sign-off times them: hold in
function mode at FF, hold in shift at FF and at SS, then setup in function
mode at SS, which shift's hold buffers on the scan inputs can cost. Both ECO
stages read the constraints after extraction, so that the port budgets count
from the reference register that sign-off picks. The top's detailed routing
starts only if setup at SS after the repair on global routes misses by less
than 50 ps.

The margins are derived from the flow's last reading against sign-off's on the
same layout. The runs give the figures below, in ps. The flow's hold is at FF
in function mode, with the scan enable left free so that the chains' paths are
repaired too, and its setup at SS.

======  ==========================  ==================================  ==================================  ==============================================
Level   Layouts                     Flow, hold / setup                  Sign-off, hold / setup              Records
======  ==========================  ==================================  ==================================  ==============================================
Lane    12bc948, signed off at      10.2 / 28.9 after routing, with     4.4 (shift FF) / 36.1               runs/lane_route_1.rst, runs/lane_signoff_1.rst
        1ed31f3                     a hold margin of 5
Lane    a3e7d68                     16.9 / 12.4 in the ECO, setup       13.3 (shift FF) / 40.1              runs/top_signoff_3.rst
                                    30.0 in the finish stage
Top     65cc138                     17.5 / 0.0 in the ECO               2.2 (function FF) / 0.0             runs/top_eco_1.rst, runs/top_signoff_1.rst
Top     efffdec                     11.2 / 17.2 in the ECO              15.3 (function FF) / 15.7           runs/top_signoff_3.rst
Top     f9d784f, release 1.0        11.3 / 15.6 in the ECO              14.6 (function FF) / 18.0           runs/release_1.rst
======  ==========================  ==================================  ==================================  ==============================================

Hold in the lane read 5.8 ps and then 3.6 ps worse in sign-off than in the
flow, both times on shift paths at FF, whose clocking the flow does not time
as such. In function mode at FF the two agreed within 2.9 ps (sign-off 7.3 ps
at 1ed31f3) and 0.2 ps (16.7 ps at a3e7d68). Flat timing of both levels
(runs/reports/flat_timing.txt, 52a9930, whose lanes are those of 1ed31f3)
reads the worst hold inside a lane at FF as 9.3 ps, 0.9 ps below the lane
flow's 10.2 ps. The lane's 15 ps covers the largest gap seen and the flat read
and leaves sign-off about 8 ps, where the earlier margin of 5 ps left 4.4 ps.

Hold at the top read 15.3 ps worse in sign-off than in the flow, on the lanes'
sample inputs, and the rebuild at 52a9930 read the same 2.2 ps
(runs/top_signoff_2.rst). The port budgets of those inputs count from a
reference register, which the flow had chosen before extraction and over both
corners, while sign-off chooses it on extracted wires at one corner
(runs/top_eco_1.rst). The ECO now reads the constraints after extraction, one
mode and corner a session, and on the layout of efffdec sign-off read hold
4.1 ps better than the flow and setup 1.5 ps worse. The 10 ps hold margin
covers a gap of the lane's size, under 6 ps, and leaves sign-off about 4 ps. With a margin of 20 ps in
function mode, the ECO passes added 2,697 hold buffers at a3e7d68
(runs/reports/cells.txt), for paths whose sign-off slack the flow now reads
within a few ps. The repair on global routes keeps the lane's 15 ps, and the
ECO adds buffers only where extraction reads less than 10 ps.

Setup has read at most 1.5 ps worse in sign-off than in the flow (the top at
efffdec), and better in the lane: 7.2 ps at 1ed31f3 and 27.7 ps against the
lane's ECO at a3e7d68. The 15 ps setup margin therefore covers the gap to
sign-off several times over. It keeps
slack for the flow's readings, which differ by 17.6 ps between the lane's ECO
and its finish stage on the same layout (the finish stage reads the
constraints before extraction). The lane's ECO at a3e7d68 did not lift setup
from 12.4 ps to its margin.

6. SRAMs
========

All ten SRAMs are ``fakeram_256x64`` macros (16.72 x 42.0 um, pins on one long
side, supply bars on M4, blocking M1 to M4), each behind the wrapper
``dpd_sram_256x64``. Their clocks and contents are listed below.

==============  =====  ========  =====================================  ==========
SRAM            Count  Clock     Content                                Words used
==============  =====  ========  =====================================  ==========
CAP_OBS 0..3    4      clk_div2  observation capture, 512 samples each  256 each
CAP_LANE 0..3   4      clk_div2  lane output capture, 512 samples each  256 each
GRAM            1      clk_div2  correlation sums, 64 words a lane      112
HISTORY         1      clk_div4  16 coefficient sets a lane             128
==============  =====  ========  =====================================  ==========

The Gram SRAM is written on clk_div2 and read by the solver on clk_div4. The
history SRAM is written with the identity sets and read for host loads from
the clk_div2 scheduler. These paths are synchronous and are timed as such.
Each SRAM clock pin has a separate buffer and feed and comes 20 ps ahead of
its registers (section 4.5).

The PDK ships a typical view of ``fakeram_256x64`` only, which stands in at
every corner, and the constraints give the SRAM cells twice the derate of the
standard cells (10%). Every timing figure that involves an SRAM is therefore
an estimate. This covers the SRAM clock pins against the arrival target, the
register-to-SRAM paths (1,808.4 - 54.3 = 1,754.1 ps on clk_div2, less the
macro's setup of 50 ps in the typical view) and the SRAM-to-register paths.
Reports mark these figures as estimates.

7. Scan
=======

Every functional register is an SDFHx1 scan flop, of the flavour of the flop
it replaces, from the floorplan on. The swap follows the floorplan's first
utilization report, and the chains are stitched after placement, in each
level's clock stage. There are 32 chains at the top's scan ports, assigned as
follows.

=========  ======  ====================  ===================================
Level      Chains  scan_in, scan_out     Clock trees in shift
=========  ======  ====================  ===================================
Lane 0     6       bits 5:0              clk_lane, clk_div2
Lane 1     6       bits 11:6             clk_lane, clk_div2
Lane 2     6       bits 17:12            clk_lane, clk_div2
Lane 3     6       bits 23:18            clk_lane, clk_div2
Top        8       bits 31:24            clk_lane, clk_div2, clk_div4, hclk
=========  ======  ====================  ===================================

In the lane five chains take the gated datapath flops in bands from north to
south. The sixth takes the ungated clk_lane flops, a lockup latch and then the
clk_div2 flops, and every chain holds 568 or 569 bits (runs/lane_cts_1.rst).
The top's eight chains follow the trees in the order hclk, ungated clk_lane,
gated clk_lane, clk_div2 and clk_div4, in order of place, each starting at its
end nearer its scan input. They pass between trees through four lockup latches
(runs/top_signoff_1.rst), each clocked as section 4.5 describes.

A lockup latch is a DLLx1, transparent while its clock is low. A chain is
never cut after a synchroniser's first stage, which is followed at once by its
second, to keep that flop's output loaded by its second stage only. The reset
synchronisers with asynchronous assertion use flops that have no scan twin and
stay out of the chains.

``scan_mode`` is static and set by case analysis in each mode. ``scan_en`` is
timed on scan_clk at 100 MHz. Only the function and shift modes are timed. The
layout flow times function mode with ``scan_en`` left free and given an early
arrival at the mean clock arrival, so that hold repair sees the chains' short
paths and those of the scan enable. The top's ECO also repairs hold in shift
at FF and SS (section 5.6).

8. Risks
========

The known risks named in the customer's statement of work, and those that
layout brought up, are listed below with how the design answers them.

+------------------------------------+------------------------------------------------+
| Risk                               | Answer                                         |
+====================================+================================================+
| The coefficient bus and capture    | One arrival target for clk_lane and clk_div2   |
| tap cross between clk_lane and     | at both levels, three gates of one cell at one |
| clk_div2 at each lane boundary,    | root, H-tree branches of equal length, and a   |
| and the divided tree carries the   | crossing spread of 20 + 20 + 10 ps. Measured   |
| divider's delay to four instances, | at most 9.9 ps at SS and 7.0 ps at FF in every |
| so hold at FF and setup at SS pull | lane instance on the layouts of f9d784f        |
| apart.                             | (runs/reports/crossing_spread.txt).            |
+------------------------------------+------------------------------------------------+
| The keep-out sits where the        | Capture SRAMs in two rows of facing pairs west |
| observation input meets the        | of the observation pins, the keep-out alone in |
| capture SRAMs.                     | the corner with 32.8 um of edge beside it, and |
|                                    | the observation registered at its pins with    |
|                                    | 1,034 ps. The routed top keeps the keep-out    |
|                                    | clear (runs/top_route_1.rst).                  |
+------------------------------------+------------------------------------------------+
| The fixed latency leaves no stages | All 16 stages inside the lane, buffers only at |
| to spare on the transmit path.     | the top, 472 and 427 ps at the ports. The      |
|                                    | bench measures 16 cycles in every lane.        |
+------------------------------------+------------------------------------------------+
| The top's registers that stand     | The enable register aims 30 ps early, the      |
| apart from its tree (the root      | phase registers have a separate leaf, and      |
| gate's enable, the divider's       | each SRAM clock pin a tuned feed 20 ps ahead   |
| phase) and the SRAM clock pins     | of its registers (section 4.5).                |
| broke the insertion limit.         |                                                |
+------------------------------------+------------------------------------------------+
| The flow reads hold better than    | Repair margins derived from the gap seen in    |
| sign-off, which left the top 2.2   | each run (section 5.6), and constraints read   |
| ps at 52a9930.                     | after extraction in the ECO.                   |
+------------------------------------+------------------------------------------------+

9. Changes from the first plan
==============================

The plan as first written, before layout, differs from what was built in the
items listed below.

==========================  ==================================  ============================================
Item                        First plan                          As built
==========================  ==================================  ============================================
Lane strip, die             160 x 34 um, 296 x 148 um           169.344 x 35.1 um, 317.52 x 158.76 um
Channels, root channel      at least 4 um, 12 um                4.644 um with rows at the west 20 um only,
                                                                12.96 um
Lane origins (y)            114, 76, 38, 0 um                   121.392, 81.648, 41.904, 2.160 um
Capture block               80 x 90 um at x = 172 um            80.272 x 90.48 um at x = 184.464 um
Keep-out                    x = 276 to 296 um                   x = 297.52 to 317.52 um
Clock root, H-tree          at x = 166, y = 74 um, branches     at x = 177.98, y = 79 um, branches of 39.744
                            of 38 and 19 um                     and 19.872 um
Signal layers               M1 to M5, M1 to M7                  M2 to M5, M2 to M7
North and south pins        M5 and M7                           M5
Power grid                  M8 and M9 mesh joined to the lanes  M7 to M9 mesh, M6 straps over the whole die
                            through M6 and M7                   joined to the lanes' M5 pins
Lane share of the target    250 ps at the lane                  read from the lane's view (section 4.3)
SRAM clock pins             at the arrival target               20 ps ahead of their registers
Square-root stage           placed by itself                    synthesized only (section 5.3)
Repair margins              not stated                          section 5.6
==========================  ==================================  ============================================

10. Spare cells and synthesis of the top
========================================

Both levels carry spare cells, so that a later fix of a few gates can be
made in metal only with every other cell in its place. The top is
synthesized with the lanes timed through the lane's SS view instead of a
black box, the final lane's view in ``make signoff`` and the placed lane's
in CI, which does not route the lane, so that the paths from the lane
outputs to the full-scale counts are built for their clock. The 700 ps bound
on the paths from clk_lane to clk_div2 stands in
``flow/constraints/dpd_top.synth.sdc``, which synthesis alone reads. The
slack of the count paths at synthesis and after placement is given in
runs/first_synthesis_2.rst.

10.1 What a fix needs
---------------------

A fix of a few gates is built from the cells that the spares offer, so the
mix follows the cells that the design's own logic and ECO 1's patch use.
The shares of the cell types in the final layouts of release 1.2 (lane
22,966 and top 44,306 cells) and in ECO 1's patch of 960 cells are given
below, as a percentage of each set's logic cells, with fill, decap and tap
cells left out.

============================  ====  ====  =============
Cell type                     Lane  Top   ECO 1's patch
============================  ====  ====  =============
Inverters                     21.6  20.8  33.6
Buffers                       5.8   11.2  0.3
Flops, latches, clock gates   14.9  15.4  7.1
Adders (FA, HA, MAJ)          14.3  6.8   0.4
AND-OR and OR-AND (AO, OA)    20.2  30.9  36.8
AND, OR                       6.5   9.5   16.9
XOR2, XNOR2                   12.9  1.1   1.0
NAND, NOR, AOI, OAI           3.7   4.2   3.9
============================  ====  ====  =============

Inverters are the most common cell in every set, and a third of ECO 1's
patch, so a cluster holds two. A buffer serves a long wire or a load split.
The AND-OR and OR-AND gates that synthesis uses are built in a fix from
NAND2, NOR2, AOI22 and OAI22 with inverters, one of each per cluster. The
lane's datapath is adders, whose sum bits need XOR2 and XNOR2, one each.
Flops are 7% of ECO 1's patch and 15% of both levels, and a fix that adds a
status bit or a pipeline stage needs one on the right tree, so a cluster
holds two SDFHx1 flops, the type that every register of the design uses. A
TIELOx1 ties the cluster's inputs. Every spare is of the RVT flavour. A
cluster thus holds 12 cells:

================  =========================  =====
Kind              Cell                       Count
================  =========================  =====
Inverter          INVx1_ASAP7_75t_R          2
Buffer            BUFx2_ASAP7_75t_R          1
NAND2, NOR2       NAND2x1, NOR2x1            1 each
AOI22, OAI22      AOI22x1, OAI22x1           1 each
XOR2, XNOR2       XOR2x2, XNOR2x2            1 each
Scan flop         SDFHx1_ASAP7_75t_R         2
Tie               TIELOx1_ASAP7_75t_R        1
================  =========================  =====

10.2 Quantity and spread
------------------------

Spares are about 2% of each level's placed cells. The placed lane of release
1.2 held 22,016 cells, so 440 spares or 37 clusters, and the top 39,967 of
its own, so 799 spares or 67 clusters. The clusters stand on a regular grid,
with more where late fixes are likeliest, as listed below
(``flow/dpd_lane/setup.tcl``, ``flow/dpd_top/setup.tcl``).

=====  =================================  ==================================  ========
Level  Grid                               More clusters                       Clusters
=====  =================================  ==================================  ========
Lane   11 x 3 over the core, cells of     coefficient bank 1, swap control    37
       15.3 x 11.3 um                     1, output stage 2
Top    9 x 9 over the cell area east of   one in each channel between lanes,  69
       the root channel, cells of 14.5 x  AHB-Lite slave 2 (hclk), register
       17.2 um, 57 points clear of the    file 1, scheduler 2, capture
       SRAMs and the keep-out             control 2, clip counts 1, the
                                          clock root's clk_div4 reset
                                          stages 1
=====  =================================  ==================================  ========

No cluster stands in the keep-out, on an SRAM or a lane or within their
halos, or in the root channel, whose middle carries the clock trunks. The
cells of a cluster stand within 3.5 x 1.9 um of each other.

The largest distance from any logic cell to the nearest spare of each gate
kind, and from any register of a domain to the nearest spare flop of that
domain, measured between cell centres along x and y on the final layouts of
the release run (runs/release_10.rst, ``runs/reports/spares_*.txt``), is
given below with the bound that the spare report holds each level to
(``flow/lib/plan.tcl``).

=====  ===================  ==============================================  ==========
Level  Gate of each kind    Flop of the register's domain                   Bounds
=====  ===================  ==============================================  ==========
Lane   13.6 um              clk_lane 12.5 um, clk_div2 13.4 um              15 / 26 um
Top    48.2 um              clk_lane 38.3, clk_div2 57.6, clk_div4 73.0,    68 / 74 um
                            hclk 41.6 um
=====  ===================  ==============================================  ==========

The bounds hold the larger figure of the builds measured, rounded up: in CI
the top is synthesized against the placed lane's view, places a little
differently and read 64.3 um to a gate and 70.2 um from a clk_div2
register. At the top the farthest cells and clk_div2 registers are the
correlator's basis registers at the south end of the root channel, beside
the capture SRAMs. Between the trunks and the SRAMs' halo the channel
leaves no room for a cluster there. A column of four clusters in the
channel's east half, 2.5 um or more from the trunks, was tried: the two
beside the capture SRAMs found no free place, and the reaches did not
change, so it was not kept (runs/spares_1.rst).

The cluster for the clock root's clk_div4 reset stages is placed at their
centre as global placement leaves them, and the clock stage later moves
them into the root channel. In the release run the cluster stood at
(191.1, 138.5) um and the stages at about (178, 79) um, so the clk_div4
reach of 73.0 um, at ``u_clock_root.u_div4_reset.stage[1]``, is 1 um under
its bound.

10.3 Connections, trees and scan
--------------------------------

Every input of a spare gate, and D, SI and SE of a spare flop, is on the
cluster's tie net. Outputs are open. The gates, ties and tie nets get
``dont_touch``, so repair neither sizes, removes nor buffers them, and every
spare is placed as fixed after legalization. The flops get no
``dont_touch``, since the tree builder does not take a sink that has it.
Each stage from the clock stage on checks every spare against the placement
record (``place/<design>.spares.tsv``), and the finish stage fails if one
moved or changed.

Spare flops are sinks of their domain's tree from the start of the clock
stage, so the tree builder balances them like any register. A cluster's
flops take the domain of the registers around it, or of the unit or area
that the settings give, and their clock pin goes on the clock net of the
nearest register of that domain. The mix by domain follows the plan of the
release: clk_lane at the lane outputs and along the root channel, clk_div2
at the register file and capture, clk_div4 at the solver and hclk at the
AHB-Lite slave. The flops of each level by domain are given below.

=====  ========  ========  ========  ====
Level  clk_lane  clk_div2  clk_div4  hclk
=====  ========  ========  ========  ====
Lane   70        4         -         -
Top    18        60        52        8
=====  ========  ========  ========  ====

The insertion, skew and crossing-spread reports count the spare flops among
the registers of each domain, 434 in all with the four lane instances.

No spare flop is in a scan chain. The stitching leaves every ``spare_*``
flop out by name, so no spare's clock net is taken for a tree of its own,
and the chains keep their counts and lengths (section 7). The spare report
checks this on the clock stage's chain file and on the final layout.

10.4 Pin access
---------------

A spare cannot move once the base is routed, so each of its pins must still
be reachable by a fix. The test (``flow/lib/access.tcl``) is that a pin is open when an M2 track over its M1 shape
gives a via place with no other net's M2 within the line-end reach, pins
closer than 110 nm get tracks of their own, and no other net's M2 comes
within line-end reach of the cell's own M2. A tied input's own tie net does
not count, since a fix removes that branch first. Before routing, M2
blockages keep one via place free over each spare output, with the
line-end reach along one track over the pin and the tracks beside it. They
stay through the routed repairs and are removed before the final layout is
written. The route stage reports the shut pins, and the spare report fails
on any shut pin of the final layout.

10.5 Utilization
----------------

The spares and the full-scale counts add to the standard-cell area at the
start of layout. The figures are given below against the
specification's starting utilization. The floorplan and routed figures come
from runs/release_10.rst, and those with spares from release 1.3's placement
(runs/release_5.rst).

=====  =======  ===============================  ============  ======
Level  Target   Floorplan (scripts/utilization)  With spares   Routed
=====  =======  ===============================  ============  ======
Lane   58%      58.0%                            59.2%         61.9%
Top    52%      52.8%                            53.3%         55.3%
=====  =======  ===============================  ============  ======
