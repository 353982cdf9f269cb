=============================================
Hand-off views of release 1.2, seated ECO
=============================================

1. Run
======

``make handoff handoff-check handoff-timing`` ran in the working build at
commit 2fefb29, on the lane's final database of release 1.1 and the ECO'd
top of runs/eco1_2.rst (trial H, whose final DEF the working build and the
release run of runs/release_4.rst both build). It ran beside the release
run, at four threads a session. The scripts and checks are those of
runs/handoff_2.rst.

2. Read-back
============

Both levels read back with ``result PASS``. The lane's views are those of
release 1.1, and its report is unchanged. The main lines of the top's report
are given below::

    LEF           macro dpd_top, class BLOCK, 317.520 x 158.760 um, 463 pins, 14 obstructions
    pins          461 signal pins, 0 shapes off the plan's edges and layers
    keep-out      (297.52 0.00) to (317.52 20.00) um, free of obstructions and pins
    Liberty       SS: dpd_top_SS/dpd_top, 461 ports, 906 arcs, 383 of 383 data ports timed
    timer         func at SS: netlist with SPEF, 0 loaded nets unannotated (260 drivers
                  with no load); setup +16.85 ps, hold +33.96 ps
    timer         func at FF: ... setup +209.49 ps, hold +9.92 ps
    timer         shift at FF: ... setup +862.82 ps, hold +20.00 ps

The outline, the pins and the Liberty's ports and arcs are those of release
1.1. The timer reads the flow's own extraction; the ECO's sign-off reads
setup +13.5 ps and hold +14.4 ps at FF with its own.

3. Top view against its netlist
===============================

The top's Liberty view and its netlist with the SPEF gave the slacks below
on port paths, in ps. Timed with the derates, every path agrees within
0.6 ps, as for release 1.1.

================  ======  ======  =======  ======  ===============  ==================
Port              Check   Corner  Netlist  View    View - netlist   Derated - netlist
================  ======  ======  =======  ======  ===============  ==================
tx_in0_iq[0]      hold    SS      342.3    341.7   -0.6             -0.6
obs_iq[0]         hold    SS      370.5    370.0   -0.5             -0.5
ahb_hwdata[0]     hold    SS      -102.4   -101.8  +0.6             +0.6
ahb_hrdata[0]     max     SS      359.0    341.9   -17.1            +0.0
tx_out0_iq[0]     max     SS      810.7    772.2   -38.5            +0.1
tx_out0_iq[0]     min     FF      394.5    415.2   +20.7            +0.0
fbsw_sel[0]       max     SS      886.8    844.9   -41.9            +0.3
================  ======  ======  =======  ======  ===============  ==================

The latest clock to ``tx_out0_iq[0]`` at SS is 810.7 ps against 800.8 ps in
release 1.1 (runs/handoff_2.rst) and 815.0 ps in the first release 1.2 run
(runs/handoff_3.rst), because every ``tx_out`` net drives a tap of its
count.

The insertion that the top's Liberty views give at the smallest clock slew
of their tables (``min_clock_tree_path`` and ``max_clock_tree_path``,
rising edge) is given below, in ps.

=========  ======  ========  =======
Clock      Corner  Shortest  Longest
=========  ======  ========  =======
clk_lane   SS      473.9     543.5
clk_lane   FF      249.0     307.4
hclk       SS      97.0      105.0
hclk       FF      57.7      62.3
=========  ======  ========  =======

4. Not checked
==============

The views of the release run's own build were not read back. Shift-mode
views are not written, and the GDS was not checked beyond the sign-off runs.
