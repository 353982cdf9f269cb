=========================================
First synthesis of the base of release 1.3
=========================================

1. Run
======

The top was synthesized from the RTL of release 1.2 in the release run of
commit cb60d3a (runs/release_5.rst), with the lanes timed through the SS
view of the final lane of the same run, spares included, and with the synthesis-only bound of 700 ps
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
Cells                38,431
Logic cells          38,400
Registers            6,811
Cell area            5,299.6 um2
RVT, LVT, SLVT       92.4%, 5.2%, 2.4%
===================  =============

The 68 new registers are the four flag flops and the four 16-bit counts.
The synthesis estimate of the layout reads clk_div2 30 ps and clk_div4 8
ps short of their periods, with ideal clocks and its own wire estimate. Placement met every
clock at SS with more than 140 ps (section 3).

3. Count paths
==============

The count paths were timed at SS with 5% derates and ideal clocks, on the
synthesized netlist and on the placed top (``place/dpd_top.def``,
parasitics estimated from placement), against the 904.2 ps of the
clk_lane to clk_div2 relation. The worst paths are listed below.

=====================  ==================================  =======  =======
Netlist                Path                                Arrival  Slack
=====================  ==================================  =======  =======
synthesized            ``u_lane3/tx_out_iq[15]`` to count  523.8    +296.2
                       3 bit 1
placed                 ``u_lane2/tx_out_iq[15]`` to count  578.6    +250.0
                       2 bit 12
placed, flag flops     lane output to                      298.8    +513.9
                       ``u_clip_flag3.full_held``
=====================  ==================================  =======  =======

Arrivals are in ps from the launching clock edge.

ECO 1's first netlist, synthesized with the lanes as black boxes, missed
setup on these paths by 709.7 ps after placement (runs/eco1_1.rst). With
the lane's view and the bound, the worst placed path runs through the AND2
to AND4 gates of the count's carry logic, and the paths keep 250 ps or
more after placement.
