=============================================
Hand-off views of release 1.5
=============================================

1. Run
======

``make -k handoff handoff-check handoff-timing`` ran in the working build of
commit bc9ad18, whose lane was built from the same inputs in the first clean
run of release 1.5 (runs/release_8.rst) and whose top was built from
bc9ad18's own flow. The scripts and checks are those of runs/handoff_2.rst.
The views took 22 minutes at four threads a session, beside a release run,
and the run ended with exit status 0. Section 4 compares these layouts with
those of the release run.

2. Read-back
============

Both levels read back with ``result PASS``. The main lines are given
below::

    LEF           macro dpd_lane, class BLOCK, 169.344 x 35.100 um, 158 pins, 11 obstructions
    Liberty       SS: dpd_lane_SS/dpd_lane, 156 ports, 314 arcs, 139 of 139 data ports timed
    timer         func at SS: ... setup +36.62 ps, hold +38.06 ps
    timer         func at FF: ... setup +109.42 ps, hold +16.94 ps
    LEF           macro dpd_top, class BLOCK, 317.520 x 158.760 um, 463 pins, 14 obstructions
    pins          461 signal pins, 0 shapes off the plan's edges and layers
    keep-out      (297.52 0.00) to (317.52 20.00) um, free of obstructions and pins
    Liberty       SS: dpd_top_SS/dpd_top, 461 ports, 906 arcs, 383 of 383 data ports timed
    timer         func at SS: ... setup +34.11 ps, hold +37.28 ps
    timer         func at FF: ... setup +204.76 ps, hold +8.04 ps
    timer         shift at FF: ... setup +863.75 ps, hold +17.73 ps

The outline, pin count, ports and arcs are those of release 1.4. The top
has 783 drivers with no load (774 in release 1.4), most of them spare
outputs, whose count rose with the extra cluster. The timer's hold at FF in
function mode on its own extraction reads +8.04 ps, against +6.83 ps in
release 1.4.

3. Top view against its netlist
===============================

The top's Liberty view and its netlist with the SPEF gave the figures below
on port paths, in ps (setup or hold time at an input, clock to output at an
output). Timed with the derates, every path agrees within 0.7 ps.

================  ======  ======  =======  ======  ===============  ==================
Port              Check   Corner  Netlist  View    View - netlist   Derated - netlist
================  ======  ======  =======  ======  ===============  ==================
tx_in0_iq[0]      hold    SS      333.2    332.8   -0.4             -0.4
tx_in_sync        hold    SS      346.2    345.6   -0.6             -0.6
obs_iq[0]         hold    SS      345.6    345.1   -0.5             -0.5
ahb_hwdata[0]     hold    SS      -54.0    -53.3   +0.7             +0.7
ahb_hrdata[0]     max     SS      364.2    347.2   -17.0            +0.4
tx_out0_iq[0]     max     SS      792.7    755.3   -37.4            +0.3
tx_out0_iq[0]     min     SS      672.7    708.0   +35.3            -0.1
fbsw_sel[0]       max     SS      844.6    804.6   -40.0            +0.3
fbsw_sel[0]       min     SS      705.5    742.5   +37.0            -0.1
tx_out0_iq[0]     min     FF      384.2    404.4   +20.2            -0.1
================  ======  ======  =======  ======  ===============  ==================

The latest clock to ``tx_out0_iq[0]`` at SS is 792.7 ps, against 801.4 ps
in release 1.4 (runs/handoff_6.rst), since the top's trees now stop short of
their targets instead of passing them.

The insertion that the top's Liberty views give at the smallest clock slew
of their tables is given below, in ps, with release 1.4's beside it.

=========  ======  ===================  ===================
Clock      Corner  Release 1.5          Release 1.4
=========  ======  ===================  ===================
clk_lane   SS      429.7 / 508.8        470.5 / 534.7
clk_lane   FF      233.0 / 295.7        251.6 / 307.2
hclk       SS      111.5 / 121.3        108.9 / 118.2
hclk       FF      67.8 / 73.8          66.3 / 72.7
=========  ======  ===================  ===================

4. Layouts
==========

The working build's final files had the checksums below.

=================================  ================================================================
File                               SHA-256
=================================  ================================================================
``dpd_lane/final/dpd_lane.def``    0b882ac27ad19d692e5e3e984481877485c20b2855ebc9284b641b7d1fd9b8a8
``dpd_top/final/dpd_top.def``      6a9184df839817145ee2ede384ea10b288d4321e9319242361e381f9e6fd7f54
``dpd_top/final/dpd_top.v``        9f27b1fee74cc60e2b6cf5b95bfe97f6fc0d15e725a8615d639ee2d4cd40c641
=================================  ================================================================

5. Not checked
==============

Shift-mode Liberty views are not written. The views of the release run's
own build were not read back.
