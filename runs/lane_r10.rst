=====================================
One square-root stage at SS
=====================================

1. Purpose
==========

Before the lane's pipeline was frozen, one square-root stage was synthesized
at the SS corner to show that two result bits fit one clk_lane cycle (design
review finding R10).

2. Run
======

The widest stage (stage 8, ``dpd_lane_sqrt_step`` with a 14-bit partial root)
was synthesized between registers with the lane's uncertainty of 27.2 ps and
a 5% late derate, at several clock periods, first with RVT cells only and
then with RVT, LVT and SLVT (commit 4ec2e83). The results are given
below.

==========  ==============  ===================
Period      RVT only        RVT, LVT and SLVT
==========  ==============  ===================
700 ps      met             not run
600 ps      met             not run
550 ps      -34 ps          met
500 ps      not run         -3 ps
==========  ==============  ===================

Two bits a stage therefore fit the 904 ps period with about 300 ps to spare,
and the eight-stage root was kept. The placed lane (runs/placement_trial.rst)
met clk_lane with +32 ps at placement, and its worst path ends in the
coefficient products, not in the root.

3. Not checked
==============

The single stage was not placed on its own. The placed figure comes from the
whole lane.
