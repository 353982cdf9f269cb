=====================================
Hand-off views of the final layouts
=====================================

1. Run
======

``make handoff handoff-check handoff-timing`` ran in the working checkout at
commit f9d784f on the final databases of both levels in their own folders,
the layouts of the scripts of e2351a2 (the top) and f685f88 (the lane). It
took 24.5 minutes with every session at four threads, beside other runs.
The targets, scripts and checks are those of runs/handoff_1.rst, which ran
them on a copy of the layouts of 52a9930.

2. Read-back
============

Both levels read back with ``result PASS``. The main lines of the top's
report are given below::

    LEF           macro dpd_top, class BLOCK, 317.520 x 158.760 um, 463 pins, 14 obstructions
    pins          461 signal pins, 0 shapes off the plan's edges and layers
    keep-out      (297.52 0.00) to (317.52 20.00) um, free of obstructions and pins
    Liberty       SS: dpd_top_SS/dpd_top, 461 ports, 906 arcs, 383 of 383 data ports timed
    timer         func at SS: netlist with SPEF, 0 loaded nets unannotated (257 drivers
                  with no load); setup +30.47 ps, hold +40.69 ps
    timer         shift at FF: netlist with SPEF, 0 loaded nets unannotated (257 drivers
                  with no load); setup +862.72 ps, hold +20.03 ps
    GDS pins      463 of 463 LEF pins have a pin shape and their label on the same layer
                  inside the pin box

The lane's report gives 158 pins on M5 supplies and obstructions on M1 to
M5, 139 of 139 data ports timed in each Liberty corner, and setup +40.20 ps
and hold +38.55 ps at SS in function mode from its netlist with its SPEF.
Each timer session gave the same slack from the resolved constraints as from
the source constraints.

3. Top view against its netlist
===============================

The top's Liberty view and its netlist with the SPEF gave the slacks below on
port paths, in ps. The view's setup and hold arcs carry the 5% derates, its
clock-to-output arcs do not. Timed with the derates, every path agrees
within 0.6 ps (0.6 ps on the tx_in hold rows at SS, which the excerpt
below leaves out).

================  ======  ======  =======  ======  ===============  ==================
Port              Check   Corner  Netlist  View    View - netlist   Derated - netlist
================  ======  ======  =======  ======  ===============  ==================
tx_in0_iq[0]      hold    FF      216.7    216.5   -0.2             -0.2
obs_iq[0]         hold    SS      369.0    368.6   -0.4             -0.4
ahb_hwdata[0]     hold    SS      -102.8   -102.3  +0.5             +0.5
ahb_hrdata[0]     max     SS      356.6    339.7   -16.9            +0.1
tx_out0_iq[0]     max     SS      800.8    762.8   -38.0            +0.1
tx_out0_iq[0]     min     FF      389.3    409.8   +20.5            +0.0
fbsw_sel[0]       max     SS      885.5    843.6   -41.9            +0.3
================  ======  ======  =======  ======  ===============  ==================

The figures match those of the earlier layouts within 1.3 ps, so the
integration notes stand as written. The view must be timed with the 5%
derates, as the sign-off times it.

4. Not checked
==============

The views of the release run's own build were not read back. The release
run rebuilt the same layouts from a clean checkout (runs/release_1.rst).
Shift-mode views are not written, and the GDS was not checked for DRC or LVS
beyond the sign-off runs.
