=====================================
Top clock trees, first runs
=====================================

1. Run
======

The clock stage (``make cts-top``, ``flow/dpd_top/clock.tcl``) ran on the
placed top at commit bdaaeca, first with the lane's placed views, then at
d60ac55 with the lane's final views. It stitches the top's eight chains,
moves the clk_lane root to the root channel at the height of the lanes'
middle, builds an H-tree of a root buffer and two taps to the lanes' clock
pins for clk_lane and clk_div2, lets the tree builder take the top's own
sinks, and adds delay ahead of each head buffer until its registers reach
the target. Timing is at SS and FF with estimated wires.

2. Cause and fix
================

With the placed views the lane's clock pins carry the whole unbuffered
lane clock net (227 fF on clk_lane, 33 fF on clk_div2) and no insertion, so
the lane pins arrived 185 ps apart and the top aimed its registers at
663 ps from the plan's 250 ps stand-in. The path from the clk_lane pin to
the gates also took 263 ps, because the AO22 scan mux drove the three gates
and the enable register's delay with a 140 ps edge, and ICGx1 added 69 ps.

A buffer now takes the gates off the mux, the three gates are ICGx3, the
port nets get a buffer at the pin and one every 40 um, and each tap drives
its two lane pins itself. With the final views the gates' outputs come at
212 ps, and the top's registers aim at each clock's lane pins plus that
clock's insertion in the view (215 ps for clk_lane and 243 ps for clk_div2
at a 40 ps edge).

3. Results
==========

The clock stage's own report (``dpd_top.clocks.rpt``) gave these figures
before and after the fix.

=====================================  ================  ================
Figure at SS                           placed views      final views
=====================================  ================  ================
clk_lane at lane pins (mean)           500.7 ps          308.5 ps
clk_div2 at lane pins (mean)           316.5 ps          308.0 ps
Spread over both clocks and all lanes  188.8 ps          1.5 ps
Top clk_div2 registers (mean, skew)    683.0, 42.6 ps    544.6, 40.4 ps
Setup WNS, TNS                         -147.1, -929.1    0.0, 0.0
Hold WNS at FF                         6.7 ps            5.9 ps
=====================================  ================  ================

::

    tune clk_lane_registers     267.9 ->   532.6 ps (target 535.7), 12 stages of  21.1 ps
    tune clk_div2_registers     360.7 ->   549.9 ps (target 555.8),  8 stages of  23.4 ps

4. Not checked
==============

The setup misses with the placed views sit on paths into the lanes, whose
placed view gives setup times up to 601 ps and were not worth repairing.
Shift mode is not timed in the flow.
