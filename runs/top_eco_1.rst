=====================================
Top repairs on the routed layout
=====================================

1. Run
======

The ECO stage (``make eco-top``, ``flow/dpd_top/eco.tcl``) ran on the routed
top of commit 65cc138 in four passes, each in a session of one mode at one
corner as sign-off times them, each on the last pass's layout: hold in
function at FF (15 ps margin), hold in shift at FF and at SS (5 ps), then
setup in function at SS. Each pass that changes cells routes the touched
nets again and extracts.

2. Cause and fix
================

The first whole sign-off run (on the layout of 13bb387) failed hold in
function at TT and FF on 76 ends, the lanes' sample inputs (tx_in0_iq[5]
to u_lane0/tx_in_iq[5] by 11.7 ps at FF), and hold in shift on up to 68
ends, the hclk registers into the engine and the hresetn synchroniser. The
flow had repaired hold with both corners in one session, where the port
budgets count from a reference register chosen over both corners, and that
session read the lanes' inputs 13 ps better than sign-off. Shift mode was
not timed in the flow at all, and the run of buffers that brings the hclk
mux's scan_clk input level with clk_div2 at SS comes 64 ps early at FF.

The single-corner passes repair what sign-off sees. Shift takes a small
margin, since its hold buffers land on paths that function mode bounds as
well. A first try at 25 ps pushed the hresetn crossing 10 ps past its
1,808 ps bound and the scan inputs' paths to the chain heads 45 ps past
their 450 ps budget. The setup pass at SS then upsized 8 cells on the four
scan-input paths that shift's buffers had made late.

3. Results
==========

The passes' own reports give these figures.

=====================  =================  =================
Pass                   Before             After
=====================  =================  =================
func FF hold           9.2 ps             17.5 ps (964 buffers)
shift FF hold          -17.7 ps, -299.0   11.0 ps (322 buffers)
shift SS hold          36.7 ps            unchanged
func SS setup          -37.9 ps, -119.8   0.0 ps (8 cells sized)
=====================  =================  =================

Each pass's detailed route ended with no router violation.

4. Not checked
==============

The setup pass at SS was not followed by a second look at shift hold in
the flow. The whole sign-off run after it (runs/top_signoff_1.rst) judged both.
