=====================================
Top sign-off from a clean checkout
=====================================

1. Run
======

The lane was rebuilt and signed off from a fresh clone at commit 1ed31f3
(lane_signoff_1.rst). The clone was then brought to commit 52a9930, which
changed no lane input, so every lane stage was kept by its content stamp.
``make -k backend-top`` then built the top from synthesis to GDS (about 8
minutes), and ``signoff run signoff/dpd_top.toml --out build/so_top_full
--record`` ran whole (32 minutes). The top's run read the lane's whole run
for the check 'levels'.

The verdict was::

    SIGNOFF PASS dpd_top: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults, record

The fixes since the first whole run (top_signoff_1.rst) were entries of the
configuration alone: the lockup latches and the three unread AHB inputs under
``[[allow]]``, the handshake synchronisers, the held request and response
words and the two resets under ``[[crossing]]``, and the lane's report for
'levels'.

2. Figures
==========

The main figures of the run are given below.

=====================================  ==================  =================
Figure                                 Value               Limit
=====================================  ==================  =================
Setup slack, worst (func SS)           0.0 ps              0
Hold slack, worst (func FF)            +2.2 ps             0
Hold slack, shift FF                   +12.0 ps            0
Clock arrival SS, clk_lane             540.1 ps            595 ps
Clock arrival SS, clk_div2 / clk_div4  533.5 / 521.1 ps    714 ps
Clock arrival SS, hclk                 109.1 ps
Port skew                              36.1 ps
Clock slew at the flops, TT            25.0 ps             60 ps
Static IR drop                         0.32% (2.2 mV)      2.0%
Power on the workload, with lanes      108.6 mW
Placed cells, own                      55,990
Logic cells, all levels                121,453
Die                                    317.52 x 158.76 um  2:1
Utilization (sign-off's definition)    79.1%
DRC beyond stock, router violations    0, 0                0
Lines, branches covered                98.2%, 96.6%        90%
Mutants caught, all / control          93.3%, 90.0%        85%, 70%
=====================================  ==================  =================

The sign-off's clock_skew_ns of 440 ps is the gap between the hclk tree and
the engine's trees, which share no path, not a spread within one clock.

3. Not checked here
===================

The lanes are timed by their Liberty views, so the top's slack leaves out
paths inside them. Flat timing across both levels, the crossing spread in
each lane instance, skew and insertion across the levels, and the IR-drop sum
are the project's own reports (runs/reports/). The DRC deck ran on 103 of the
die's 512 windows. Figures that touch an SRAM rest on its typical-only view
and are estimates. The worst setup slack is exactly zero, which leaves no
margin for the difference between the flow's extraction and the sign-off's.
