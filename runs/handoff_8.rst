=============================================
Hand-off views of release 1.6
=============================================

1. Run
======

``make -k handoff handoff-check handoff-timing`` ran in the build of the
release run of commit 73be71f (runs/release_10.rst), right after it, with
the same empty HOME. The scripts and checks are those of
runs/handoff_2.rst. The views took 16 minutes at four threads a session and
the run ended with exit status 0.

2. Read-back
============

Both levels read back with ``result PASS``. The main lines are given
below::

    LEF           macro dpd_lane, class BLOCK, 169.344 x 35.100 um, 158 pins, 11 obstructions
    Liberty       SS: dpd_lane_SS/dpd_lane, 156 ports, 316 arcs, 139 of 139 data ports timed
    timer         func at SS: ... setup +31.55 ps, hold +38.13 ps
    timer         func at FF: ... setup +111.72 ps, hold +15.84 ps
    LEF           macro dpd_top, class BLOCK, 317.520 x 158.760 um, 463 pins, 14 obstructions
    pins          461 signal pins, 0 shapes off the plan's edges and layers
    keep-out      (297.52 0.00) to (317.52 20.00) um, free of obstructions and pins
    Liberty       SS: dpd_top_SS/dpd_top, 461 ports, 906 arcs, 383 of 383 data ports timed
    timer         func at SS: ... setup +42.56 ps, hold +38.26 ps
    timer         func at FF: ... setup +207.69 ps, hold +8.10 ps
    timer         shift at FF: ... setup +868.92 ps, hold +20.70 ps

The outline, pin count and ports are those of release 1.5. The lane's
Liberty views have 316 arcs, two more than release 1.5's 314, since
``rst_div2_n`` now also reaches clk_lane registers. The top's views have
the same 906 arcs.

3. Top view against its netlist
===============================

The top's Liberty view and its netlist with the SPEF gave the figures below
on port paths, in ps (setup or hold time at an input, clock to output at an
output). Timed with the derates, every path agrees within 0.6 ps.

================  ======  ======  =======  ======  ===============  ==================
Port              Check   Corner  Netlist  View    View - netlist   Derated - netlist
================  ======  ======  =======  ======  ===============  ==================
tx_in0_iq[0]      hold    SS      350.7    350.2   -0.5             -0.5
tx_in_sync        hold    SS      377.5    376.9   -0.6             -0.6
obs_iq[0]         hold    SS      347.7    347.3   -0.4             -0.4
ahb_hwdata[0]     hold    SS      -44.4    -44.0   +0.4             +0.4
ahb_hrdata[0]     max     SS      355.8    339.2   -16.6            +0.4
tx_out0_iq[0]     max     SS      801.3    763.1   -38.2            -0.1
tx_out0_iq[0]     min     SS      681.6    717.4   +35.8            +0.0
fbsw_sel[0]       max     SS      806.2    768.2   -38.0            +0.4
fbsw_sel[0]       min     SS      682.0    717.6   +35.6            -0.3
tx_out0_iq[0]     min     FF      390.1    410.6   +20.5            +0.0
================  ======  ======  =======  ======  ===============  ==================

The insertion that the top's Liberty views give at the smallest clock slew
of their tables is given below, in ps, with release 1.5's beside it.

=========  ======  ===================  ===================
Clock      Corner  Release 1.6          Release 1.5
=========  ======  ===================  ===================
clk_lane   SS      440.5 / 513.2        429.7 / 508.8
clk_lane   FF      236.2 / 296.6        233.0 / 295.7
hclk       SS      111.6 / 120.1        111.5 / 121.3
hclk       FF      68.4 / 74.8          67.8 / 73.8
=========  ======  ===================  ===================

4. Layouts
==========

The views were written from the release run's own final files, whose
checksums are given below.

=================================  ================================================================
File                               SHA-256
=================================  ================================================================
``dpd_lane/final/dpd_lane.def``    0af65aef6aaa1929ea5720939f08b32a0547ef6145df71c0d42b6d6568b3ee7f
``dpd_top/final/dpd_top.def``      7f3bfe129b9bda9385ed9e00bb4231cf1e7792d7a7b63e546ecfe911bf693231
``dpd_top/final/dpd_top.v``        565f43cfd4b26f0f524c272629b42283ab00cdea193041cf00e109da102f98a6
=================================  ================================================================

5. Not checked
==============

Shift-mode Liberty views are not written.
