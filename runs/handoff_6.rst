=============================================
Hand-off views of release 1.4
=============================================

1. Run
======

``make handoff-eco2 handoff-check-eco2 handoff-timing-eco2`` ran in the
working build of commit 444f27c, on the ECO'd final layouts of both levels,
whose DEFs are byte for byte those of the release run (runs/release_6.rst).
``make handoff`` and ``make handoff-check`` run the same steps for release
1.4 into ``build/handoff_eco2`` beside release 1.3's ``build/handoff``. The
scripts and checks are those of runs/handoff_2.rst. The views took 16
minutes at four threads a session, beside a sign-off run.

2. Read-back
============

Both levels read back with ``result PASS``. The main lines are given
below::

    LEF           macro dpd_lane, class BLOCK, 169.344 x 35.100 um, 158 pins, 11 obstructions
    Liberty       SS: dpd_lane_SS/dpd_lane, 156 ports, 314 arcs, 139 of 139 data ports timed
    LEF           macro dpd_top, class BLOCK, 317.520 x 158.760 um, 463 pins, 14 obstructions
    pins          461 signal pins, 0 shapes off the plan's edges and layers
    keep-out      (297.52 0.00) to (317.52 20.00) um, free of obstructions and pins
    Liberty       SS: dpd_top_SS/dpd_top, 461 ports, 906 arcs, 383 of 383 data ports timed
    timer         func at SS: ... setup +41.30 ps, hold +41.48 ps
    timer         func at FF: ... setup +201.77 ps, hold +6.83 ps
    timer         shift at FF: ... setup +861.50 ps, hold +16.81 ps

The outline, pins, ports and arcs are those of release 1.3. The top's 774
drivers with no load are as many as in release 1.3: two spares now drive
the ECO's nets, and two inverters that fed rewired pins lost their load.
The lane's LEF holds the same pins and obstructions as release 1.3's, with
its supply pins written first. The top's hold at FF in function mode reads
0.25 ps less than release 1.3's (+7.08 ps), on the timer's own extraction.

3. Top view against its netlist
===============================

The top's Liberty view and its netlist with the SPEF gave the slacks below
on port paths, in ps. Timed with the derates, every path agrees within
0.6 ps, as in releases 1.1 to 1.3.

================  ======  ======  =======  ======  ===============  ==================
Port              Check   Corner  Netlist  View    View - netlist   Derated - netlist
================  ======  ======  =======  ======  ===============  ==================
tx_in0_iq[0]      hold    SS      366.6    366.0   -0.6             -0.6
obs_iq[0]         hold    SS      387.4    386.9   -0.5             -0.5
ahb_hwdata[0]     hold    SS      -48.3    -48.0   +0.3             +0.3
ahb_hrdata[0]     max     SS      362.3    345.1   -17.2            +0.1
tx_out0_iq[0]     max     SS      801.4    763.4   -38.0            +0.1
tx_out0_iq[0]     min     FF      393.2    414.0   +20.8            +0.1
fbsw_sel[0]       max     SS      926.7    882.6   -44.1            +0.1
================  ======  ======  =======  ======  ===============  ==================

The latest clock to ``tx_out0_iq[0]`` at SS is 801.4 ps, against 795.7 ps
in release 1.3 (runs/handoff_5.rst). About 1.3 ps of the 5.7 ps come from
the lane's view, whose clock-to-output arc of ``tx_out_iq[0]`` at SS rose
from 316.5 to 317.7 ps at the smallest slew and load: the new wires of the
clamp run beside the output register's clock and output nets, and add
coupling there. The rest is the top's path from the lane pin to the port,
whose buffer chain shares its neighbourhood with the rerouted detect nets
of lane 0. The pins' budgets are unchanged, and the path is checked by the
timer lines above and by the sign-off of the ECO'd top.

The insertion that the top's Liberty views give at the smallest clock slew
of their tables is given below, in ps, with release 1.3's beside it.

=========  ======  ===================  ===================
Clock      Corner  Release 1.4          Release 1.3
=========  ======  ===================  ===================
clk_lane   SS      470.5 / 534.7        470.5 / 534.7
clk_lane   FF      251.6 / 307.2        251.6 / 307.0
hclk       SS      108.9 / 118.2        108.9 / 118.2
hclk       FF      66.3 / 72.7          66.3 / 72.7
=========  ======  ===================  ===================

4. Not checked
==============

The views of the release run's own build were not read back; its final
DEFs are those read here. Shift-mode views are not written. The split of
the 4.4 ps on the top's path between wire coupling and load was not traced
net by net.
