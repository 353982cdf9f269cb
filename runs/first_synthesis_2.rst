=========================================
First synthesis of the base of release 1.3
=========================================

1. Run
======

The top was synthesized from the RTL of release 1.2 (``rtl/`` at commit
7991ec0) with the lanes timed through the SS view of the final lane of the
same commit, spares included, and with the synthesis-only bound of 700 ps
on the paths from clk_lane to clk_div2 (``flow/constraints/dpd_top.synth.sdc``).
The lane's RTL did not change, and its netlist is that of release 1.1.
The synthesis of release 1.1 took the lanes as black boxes.

2. Counts
=========

The counts are given below. The synthesis of release 1.1 gave 37,825
cells at the top (implementation plan, section 2.1).

===================  =============
Figure               Release 1.3
===================  =============
Cells                38,375
Logic cells          38,348
Registers            6,811
Cell area            5,297.6 um2
RVT, LVT, SLVT       92.2%, 5.4%, 2.4%
===================  =============

The 68 new registers are the four flag flops and the four 16-bit counts.
The synthesis estimate of the layout reads clk_div2 19 ps short of its
period, with ideal clocks and its own wire estimate. Placement met every
clock at SS with more than 140 ps (section 3).

3. Count paths
==============

The count paths were timed at SS with 5% derates and ideal clocks, on the
synthesized netlist and on the placed top (``place/dpd_top.def``,
parasitics estimated from placement), against the 904.2 ps of the
clk_lane to clk_div2 relation. The worst paths are listed below.

=====================  ================================  ==========  =======
Netlist                Path                              Arrival     Slack
=====================  ================================  ==========  =======
synthesized            ``u_lane0/tx_out_iq`` to count 0  548.0 ps    +272.4
placed                 ``u_lane0/tx_out_iq[15]`` to      585.9 ps    +222.3
                       count 0 bit 6
placed, flag flops     lane output to                    335.1 ps    +495.9
                       ``u_clip_flag2.full_held``
=====================  ================================  ==========  =======

ECO 1's first netlist, synthesized with the lanes as black boxes, missed
setup on these paths by 709.7 ps after placement (runs/eco1_1.rst). With
the lane's view and the bound, the worst placed path passes 14 gates,
through the AND4 and AND5 gates of the count's carry logic, and the paths
keep more than 220 ps after placement.
