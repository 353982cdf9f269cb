=============================================
Hand-off views of release 1.2
=============================================

1. Run
======

``make handoff handoff-check handoff-timing`` ran in the working build at
commit 1e2917f, on the lane's final database of release 1.1 and the ECO'd
top of runs/eco1_1.rst, whose layout stages are those of the release 1.2
commit. ``make handoff`` now takes the ECO'd top by default
(``HANDOFF_TOP_FINAL``). It took 14.7 minutes at four threads a session, beside
the release run. The scripts and checks are those of runs/handoff_2.rst.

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
                  with no load); setup +2.08 ps, hold +37.43 ps
    timer         func at FF: ... setup +208.18 ps, hold +9.50 ps
    timer         shift at FF: ... setup +862.76 ps, hold +20.03 ps
    GDS pins      463 of 463 LEF pins have a pin shape and their label on the same layer
                  inside the pin box

The outline, the pins and the Liberty's ports and arcs are those of release
1.1. The worst setup at SS, +2.08 ps, is on a new path, from lane 1's output
register to bit 12 of its count, timed on the flow's own extraction. The
sign-off reads +12.4 ps on the same path with its extraction
(runs/eco1_1.rst). Of the other slacks of the timer, hold at SS in function
mode fell by 3.3 ps (+37.43 against +40.69 ps) and the rest differ from
release 1.1 by at most 0.6 ps (hold at FF in function mode +9.50 against
+9.87 ps).

3. Top view against its netlist
===============================

The top's Liberty view and its netlist with the SPEF gave the slacks below
on port paths, in ps. Timed with the derates, every path agrees within 0.6 ps,
as for release 1.1.

================  ======  ======  =======  ======  ===============  ==================
Port              Check   Corner  Netlist  View    View - netlist   Derated - netlist
================  ======  ======  =======  ======  ===============  ==================
tx_in0_iq[0]      hold    SS      343.2    342.6   -0.6             -0.6
obs_iq[0]         hold    SS      370.0    369.5   -0.5             -0.5
ahb_hwdata[0]     hold    SS      -100.7   -100.1  +0.6             +0.6
ahb_hrdata[0]     max     SS      357.9    341.0   -16.9            +0.1
tx_out0_iq[0]     max     SS      815.0    776.3   -38.7            +0.1
tx_out0_iq[0]     min     FF      396.4    417.2   +20.8            +0.0
fbsw_sel[0]       max     SS      885.2    843.4   -41.8            +0.4
================  ======  ======  =======  ======  ===============  ==================

The latest clock to ``tx_out0_iq[0]`` at SS is 815.0 ps against 800.8 ps in
release 1.1 (runs/handoff_2.rst), because every ``tx_out`` net now drives a
tap of its count. The port budgets still hold, as the sign-off's slack check
shows.

4. Not checked
==============

The views of the release run's own build were not read back. Shift-mode
views are not written, and the GDS was not checked beyond the sign-off runs.
