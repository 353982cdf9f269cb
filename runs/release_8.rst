=============================================
Release 1.5, first clean run
=============================================

1. Run
======

``make -k -j2 signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit c9b3f76 beside the locked files, with an empty build folder and an
empty HOME, layout stages at 4 threads and synthesis at 8. It was the first
build of both levels from the RTL that holds ECO 2's clamp and the two
control mends (the divided-domain reset release held by ``rst_lane_n``, and a
turn that ends at a fall of its lane's enable whenever the enable was seen
high). It took 71 minutes and ended with exit status 2. The verdicts were::

    SIGNOFF PASS dpd_lane: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The scan shift runs (6 of 6 lane chains, 32 of 32 top chains) and the
four-state runs of the RTL, synthesized and final netlists passed. Two of
the project's own reports failed.

2. Failures
===========

Flat timing in function mode at SS read a hold miss on the one sample input
that a top register takes::

    flat timing, func mode at SS
    result        FAIL
    worst hold         -3.4 ps (limit 0 ps)
           -3.4 ps  tx_in_sync -> u_clock_root.sync_seen$_DFF_P_/D (clk_lane)

The sample inputs count from the register nearest the mean clk_lane arrival.
In the flat timing that is a lane register (``u_lane2`` sum stage, early
arrival 474.0 ps), and the capture clock of ``sync_seen`` arrived at
591.1 ps late, so the 122.7 ps of the input's two buffers and gate fell
3.4 ps short. The top's own session takes the reference among its few
clk_lane registers, which read the path with a large margin, so its repair
left it alone. The spread came from the clock tuning: the lane pins were
tuned 9.5 ps past their target (287.6 to 313.5 ps against 304.0 ps, one
stage of 25.9 ps) and the top's clk_lane registers 10.5 ps past the lanes'
registers (567.7 ps against 557.2 ps, rounding to the nearest stage of
20.7 ps). In the flat arrivals the top's clk_lane registers sat 23 ps after
the lanes' (mean of early and late, 540.9 ps against 517.6 ps), and the
top's clk_lane insertion read 591.6 ps against its 595 ps limit.

The spare report of the top failed its reach item::

    item 3        FAIL  distances to the nearest spare
      clk_div4      75.57 um (limit 74.0) over 2797 registers,
                    farthest u_clock_root.u_div4_reset.stage[0]$_DFF_PN0_

The clock root's two clk_div4 reset stages stand in the root channel, which
takes no cluster, and the grid points near the root voted for clk_lane and
clk_div2 in this placement, so the nearest clk_div4 spare flop stood at
cluster 034, 75.6 um away.

3. Fix
======

Commit bc9ad18 changes the top's tuning so that no round passes its target
and a first stage needs a gap of 25 ps, and puts one unit cluster of
clk_div4 spare flops at the clock root's clk_div4 registers (69 clusters,
828 spares at the top). The lane does not change. A working run of the top
on this run's lane gave the figures below, with every flat timing report
and both spare reports passing.

=====================================  ===============  ===============
Figure                                 c9b3f76          bc9ad18 (work)
=====================================  ===============  ===============
Lane pins, clk_lane, at the tuning     313.5 ps         287.5 ps
Top clk_lane registers, at the tuning  567.7 ps         519.4 ps
Flat hold, func, SS                    -3.4 ps          +37.3 ps
Flat hold, func, FF                    +9.4 ps          +9.8 ps
Flat setup, func, SS                   +23.4 ps         +23.6 ps
clk_lane insertion, SS                 591.6 ps         549.5 ps
Crossing spread, worst lane, SS        29.8 ps          15.2 ps
Crossing spread, top, SS               45.8 ps          25.1 ps
Spare reach, clk_div4, top             75.6 um          54.9 um
=====================================  ===============  ===============

4. What was not done in this run
================================

``make handoff`` was not run on these layouts, and their recorded figures
were not committed, since the layouts were replaced.
