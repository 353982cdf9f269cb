=====================================
Lane routing and first sign-off
=====================================

1. Run
======

The route stage (``make route-lane``) routes the lane on M2 to M5 with the
clocks on M4 and M5 and a quarter of each layer's tracks held back, repairs
at SS and FF on global routes, fills the rows and routes in detail. The ECO
stage reads the routed layout with its extraction and changes nothing while
setup and hold are met at both corners. Finish, views and GDS followed. The
whole sign-off run ``build/so_lane_full`` was made on the first layout
(commit 7040152), and ``--only slack,electrical,clocks,structure`` on the
second (commit 12bc948), while another level's whole run held the machine.

2. Cause and fix
================

On the first layout sign-off failed four checks that the layout decides.
Hold in shift missed by 30.7 ps on the flops that scan_en reaches without a
buffer, because the flow timed scan_en only under case analysis. The port
check found 39 ports that meet logic directly. The latch check names the
lockup latch, which the configuration does not list. The crossing check
found the clk_lane and clk_div2 paths of the lane unlisted. The first two
were mended in the clock stage (runs/lane_cts_1.rst). The last two
are for the configuration.

::

    fail hold/shift/SS: -0.030674 ns (at least 0), scan_en to tx_out_iq[25]$_SDFF_PP0_/SE; 7 of 10194 endpoints miss
    fail port_buffers: 39 ports meet logic with no buffer or pad between: coef_arm, coef_we, lane_en, rst_div2_n, rst_lane_n and 34 more
    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_chain_5_lockup_1

3. Results
==========

The figures of both layouts are given below, from the flow's extraction
and from sign-off.

=====================================  =============  =============
Figure                                 Layout 1       Layout 2
=====================================  =============  =============
Global route, edges over 75% capacity  15             12
Global route overflow (real capacity)  0              0
Router violations at the end           0              0
Setup WNS at SS, flow (ps)             +10.7          +28.9
Hold WNS at FF, flow (ps)              +8.0           +10.2
Setup slack, sign-off (ps)             +32.5          +36.1
Hold slack, sign-off (ps)              -30.7 (shift)  +4.4 (shift, FF)
clk_lane mean at SS, FF (ps)           229.6, 143.2   234.4, 147.0
clk_div2 mean at SS, FF (ps)           237.0, 150.9   236.8, 151.2
Cell area, sign-off (um2)              3,477          not run
=====================================  =============  =============

4. Not checked
==============

The whole sign-off run has not been repeated on the second layout. DRC,
LVS, routing, power, drop and the logic checks passed on the first, and the
second differs by port buffers and hold buffers. The bench check's coverage
run failed on the top's bench (an AHB reset mismatch), which this layout
does not touch. Sign-off reads hold 6 ps worse than the flow's extraction,
and the margin of 5 ps that the flow keeps does not cover it.
