=====================================
First synthesis and the branch count
=====================================

1. Purpose
==========

The first synthesis replaces the plan's cell estimates, and the parameter
``BRANCHES`` is then set within 2 to 3 to come nearest to 115,000 placed
cells. Both levels were synthesized at the SS corner with RVT, LVT and SLVT
cells, registers kept, at both branch counts (``make branch-trial``, RTL at
commit 0a976a1, lane Booth modules included).

2. Counts
=========

The counts of the first synthesis are given below. Logic cells leave out
buffers, as the size check counts them. The last column adds about 15% for
scan, clock trees and repair.

==========  ================  =================  =================  ===========
BRANCHES    Lane (all/logic)  Top (all/logic)    4 lanes + top      Placed, est.
==========  ================  =================  =================  ===========
2           20,923 / 20,915   37,525 / 37,493    121,217            139,400
3           29,927 / 29,919   41,403 / 41,365    161,111            185,300
==========  ================  =================  =================  ===========

``BRANCHES = 2`` comes nearest to 115,000 placed cells and is kept, as the
plan had it. The lane is near its estimate of 24,000 cells, and the top's own
logic is about twice its estimate of 19,000, mostly in the solver (32 x 32
multiplier, 80-bit accumulator and shifters, about 18,700 cells) and the
correlator (about 10,400 cells). Both stay under the locked ceilings (48,000
and 38,000 cells, with the size check's factor of 1.5).

The first placement (runs/placement_trial.rst, commit 1e9258a) counted
22,060 placed cells in the lane and 50,408 at the top, 138,648 in all with
four lanes, against the 139,400 estimated above.

3. Threshold voltage share
==========================

At ``BRANCHES = 2`` the lane's netlist holds 78.7% RVT, 14.7% LVT and 6.6%
SLVT cells, and the top's 92.5% RVT, 5.3% LVT and 2.1% SLVT. Placement
repair raised the lane's SLVT share to 24.0% (5,302 of 22,060 cells), under
the limit of 32%.

4. Open
=======

The top is 21% over the planned total. Reducing the solver's datapath is the
first candidate, and is listed as open in the README.
