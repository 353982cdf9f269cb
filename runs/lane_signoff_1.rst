=====================================
Lane sign-off from a clean checkout
=====================================

1. Run
======

``make -k signoff-lane SIGNOFF_FLAGS=--record`` ran in a fresh clone at
commit 1ed31f3 with an empty build folder and an empty HOME. It rebuilt the
lane from synthesis through floorplan, placement, scan stitching, clock
trees, routing, ECO, fill and GDS, wrote the hand-off views, and then ran the
whole sign-off of ``dpd_lane``. The run took 22 minutes of wall time.

The verdict was::

    SIGNOFF PASS dpd_lane: 25 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

The lock check was not applicable in that clone, which stands outside the
project's usual folder, and was run as its own item in the working checkout.
``runs/signoff.csv`` holds the recorded figures.

2. Figures
==========

The main figures of the run are given below.

=====================================  ==================  =================
Figure                                 Value               Limit
=====================================  ==================  =================
Setup slack, func SS                   +36.1 ps            0
Hold slack, worst (shift FF)           +4.4 ps             0
Hold slack, func FF                    +7.3 ps             0
Clock arrival, clk_lane / clk_div2 SS  234.4 / 236.8 ps    250 planned
Clock arrival, clk_lane / clk_div2 FF  147.0 / 151.2 ps
Clock skew                             12.9 ps
Port skew                              7.5 ps
Clock slew at the flops, TT            25.1 ps             60 ps
Placed cells                           22,579
Utilization                            61.1%               58% at start
Static IR drop                         0.29% (2.0 mV)      1.0%
Power on the workload                  15.06 mW
DRC, router violations                 0, 0                0
Lines, branches covered                97.3%, 95.7%        90%
Mutants caught, all / control          96.7%, 80.0%        85%, 70%
=====================================  ==================  =================

3. Not checked here
===================

The lane's figures inside the top (flat timing across the levels, the
crossing spread in each instance, skew across levels) belong to the top's
run and the project's own reports. The hold margin of 4.4 ps lies within the
4 to 6 ps by which flat timing has been seen to read worse than a block
alone, so the flat hold report is the one to watch.
