==============================================================
Top clock structure: insertion, SRAM clocks and lockup latches
==============================================================

1. Run
======

The top's clock stage (``flow/dpd_top/clock.tcl``) was changed in five
steps and the top was laid out again from placement to the final database
after each of them, on the lane views of the lane layout of commit f685f88:
commits f685f88, 1562d49, 120a8db, f6726eb (the lockup latches) and
e2351a2. The project's clock reports read both levels flat from the final
databases (``make report-insertion report-crossing-spread
report-clock-skew``).

2. Cause and fix
================

The clock-insertion report of the layout of 52a9930 put the divider counter
``u_clock_root.count[1]`` at 606.9 ps against the 595 ps limit for clk_lane.
The top has only 14 clk_lane registers, and the tuning of their tree counted
the root gate's enable register among them while that register, on the
ungated clock, still waited for its own delay stages at 170 ps. The mean was
pulled 27 ps early, and the delay stages added to meet it carried the other
13 registers past the target. The enable register and the divider's phase
registers are now tuned first, and the phase registers (count, started,
aligned) hang on a leaf of their own fed ahead of the branches, tuned to
the target. Routed, the enable register then came to 596.4 ps, since its run
of 16 delay stages grew by about 3 ps a stage from the placed estimate to
the extracted wires. It drives only the root gate beside it, so it now aims
30 ps ahead of the target.

The Gram SRAM's clk_div2 pin sat at 619.0 ps, 40 ps after the registers
(crossing spread 54.4 ps on the clk_div4 to clk_div2 path from
``u_solver.gram_addr``). Its clock buffer was fed from the input of the
nearest leaf buffer, and that net ran a long way to the macro. Each SRAM
clock buffer now takes its feed from the tree level that brings the pin to
its registers' arrival, less a lead of 20 ps, and is then tuned with delay
stages. A pin still late at the head of the tree gets a stronger buffer
halfway along its feed (none needed one in the final run).

A first try built every delay stage from SLVT buffers, so that tuned
branches would scale with the trees' own SLVT buffers between the corners.
The stages gave 9.7 ps each on the placed estimate and 16.5 ps routed, so
the top's clk_lane registers came 100 ps past their target, the port budgets
counted from a register at 813 ps, and the route stage stopped on its guard
at -274 ps. RVT stages went back in, and the tuning now adds at most three
quarters of what the gap seems to need in each round.

The top's worst setup slack of exactly 0.0 ps at SS, in the flow and in
sign-off, was time borrowed by a lockup latch. The chain from
``u_clock_root.root_enable`` into ``scan_top24_lockup_2`` launched at 580 ps,
and the latch, clocked from its tree's root net, opened at 606 ps on the
falling edge and borrowed 115.5 ps. Each of the four lockup latches now takes
the clock net of the register on its D input, once the trees stand.

3. Results
==========

The reports give these figures at SS (late arrivals). SRAM figures rest on
the typical-only SRAM view and are estimates.

=======================================  ===================  ===================
Figure                                   52a9930              e2351a2
=======================================  ===================  ===================
clk_lane insertion, latest register      606.9 ps, count[1]   583.3 ps, reset sync
Gram SRAM clk_div2 pin                   619.0 ps             547.9 ps (placed)
clk_div2 insertion, latest sink          622.2 ps             562.7 ps
clk_div4 insertion, latest sink          586.8 ps             580.4 ps
Crossing spread, top                     54.4 ps              34.4 ps
Crossing spread, lanes                   11.5 ps              9.9 ps
Skew clk_lane / clk_div2 / clk_div4      47.9 / 67.1 / 28.0   27.0 / 23.2 / 29.5
Worst setup at SS (flow, ECO stage)      0.0 ps (borrowing)   15.6 ps
=======================================  ===================  ===================

The Gram SRAM figure in the right column is the clock stage's own reading on
placed wires. The reports read the routed arrival of every SRAM within the
clk_div2 window above.

4. Not checked
==============

The SRAM lead of 20 ps was taken from the fakeram's 50 ps hold need and was
not varied. The effect of the SRAM feeds on the count of hold buffers at the
SRAM inputs was not separated from that of the new repair margins.
