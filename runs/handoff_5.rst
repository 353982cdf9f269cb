=============================================
Hand-off views of release 1.3
=============================================

1. Run
======

``make handoff handoff-check handoff-timing`` ran in the working build of
commit cb60d3a, whose final DEFs of both levels are byte for byte those of
the release runs (runs/release_5.rst). It ran beside the release run, at
four threads a session. The scripts and checks are those of
runs/handoff_2.rst.

2. Read-back
============

Both levels read back with ``result PASS``. The main lines of the top's
report are given below::

    LEF           macro dpd_top, class BLOCK, 317.520 x 158.760 um, 463 pins, 14 obstructions
    pins          461 signal pins, 0 shapes off the plan's edges and layers
    keep-out      (297.52 0.00) to (317.52 20.00) um, free of obstructions and pins
    Liberty       SS: dpd_top_SS/dpd_top, 461 ports, 906 arcs, 383 of 383 data ports timed
    timer         func at SS: netlist with SPEF, 0 loaded nets unannotated (774 drivers
                  with no load); setup +41.30 ps, hold +41.48 ps
    timer         func at FF: ... setup +201.77 ps, hold +7.08 ps
    timer         shift at FF: ... setup +861.51 ps, hold +16.82 ps

The outline, the pins and the Liberty's ports and arcs are those of
releases 1.1 and 1.2. Of the 774 drivers with no load, 748 are the open
outputs of the top's spares (68 clusters of 11 gates and flops). The timer reads the flow's own
extraction; the sign-off of the release run reads its own (runs/release_5.rst).

3. Top view against its netlist
===============================

The top's Liberty view and its netlist with the SPEF gave the slacks below
on port paths, in ps. Timed with the derates, every path agrees within
0.6 ps, as for releases 1.1 and 1.2.

================  ======  ======  =======  ======  ===============  ==================
Port              Check   Corner  Netlist  View    View - netlist   Derated - netlist
================  ======  ======  =======  ======  ===============  ==================
tx_in0_iq[0]      hold    SS      366.1    365.5   -0.6             -0.6
obs_iq[0]         hold    SS      387.4    386.9   -0.5             -0.5
ahb_hwdata[0]     hold    SS      -48.3    -47.9   +0.4             +0.4
ahb_hrdata[0]     max     SS      362.3    345.2   -17.1            +0.1
tx_out0_iq[0]     max     SS      795.7    757.9   -37.8            +0.1
tx_out0_iq[0]     min     FF      389.8    410.3   +20.5            -0.1
fbsw_sel[0]       max     SS      926.7    882.6   -44.1            +0.1
================  ======  ======  =======  ======  ===============  ==================

The latest clock to ``tx_out0_iq[0]`` at SS is 795.7 ps, against 810.7 ps
in release 1.2 (runs/handoff_4.rst) and 800.8 ps in release 1.1
(runs/handoff_2.rst). The top is laid out anew with the counts in its
netlist, so the buffer chains of the ``tx_out`` nets and their taps are
placed anew as well.

The insertion that the top's Liberty views give at the smallest clock slew
of their tables (``min_clock_tree_path`` and ``max_clock_tree_path``,
rising edge) is given below, in ps, with release 1.2's beside it.

=========  ======  ===================  ===================
Clock      Corner  Release 1.3          Release 1.2
=========  ======  ===================  ===================
clk_lane   SS      470.5 / 534.7        473.9 / 543.5
clk_lane   FF      251.6 / 307.0        249.0 / 307.4
hclk       SS      108.9 / 118.2        97.0 / 105.0
hclk       FF      66.3 / 72.7          57.7 / 62.3
=========  ======  ===================  ===================

The hclk tree is about 12 ps later at SS, since it now also reaches the
spare flops beside the AHB-Lite slave and was built anew with the rest of
the top.

4. Not checked
==============

The views of the release run's own build were not read back; its final
DEFs are those read here. Shift-mode views are not written, and the GDS was
not checked beyond the sign-off runs.
