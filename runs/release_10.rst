=============================================
Release 1.6, release run
=============================================

1. Cause and change
===================

A pulse of ``rst_n`` that ended before a clk_lane edge P that is not a
clk_div2 edge left a lane armed. The lane's clk_lane registers were held in
reset at P+1 and P+2 only, while ``rst_div2_n`` cleared the arm toggle at
P+2, so the toggle's follower, which had no reset, saw the fall at P+3 and
``armed`` took it as an arm. ``coef_armed``
was then high from the release of the divided domains, and the next host
load waited for it to fall with no time-out. With strobes, the first strobe
swapped the lane with nothing armed. The write toggle had the same fault and
could write whatever the top held on ``coef_wdata`` into the shadow bank.

Commit 73be71f gives the followers of the arm, disarm and write toggles the
toggles' reset ``rst_div2_n``, takes no event while it is low, and holds
``armed`` cleared while it is low. Both levels were built anew from the RTL;
no ECO stage or metal change was used. The unit bench ``tb_lane_reset``
(doc/verification.rst, section 10) failed 7 of 43 checks in its case A
before the change (commit f5a29f1) and passes 86 of 86 after it.

2. Run
======

``make -k -j2 signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 73be71f beside the locked files, with an empty build folder and an
empty HOME, layout stages at 4 threads and synthesis at 8. It took 69
minutes and ended with exit status 0. The verdicts were::

    SIGNOFF PASS dpd_lane: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The lock check passed at both levels (3 of 3 items). Every one of the
project's own reports passed within the run, as did the scan shift runs
(6 of 6 lane chains, 32 of 32 top chains, the longest 851 bits) and the
four-state runs of the RTL, synthesized and final netlists. The hand-off
views were then written and read back in the same build
(runs/handoff_8.rst). Later commits change only the unit bench, documents,
run records, report excerpts, pictures and ``runs/signoff.csv``.

3. Figures
==========

The run wrote ``runs/signoff.csv`` and the report excerpts in
``runs/reports/``. The main figures are given below with release 1.5's
(runs/release_9.rst) beside them.

=======================================  ============================  ============================
Figure                                   Release 1.6                   Release 1.5
=======================================  ============================  ============================
Setup, lane / top                        +40.0 / +22.3 ps              +44.3 / +12.6 ps
Hold, lane / top                         +13.4 / +12.7 ps              +9.4 / +15.0 ps
Flat setup, func, SS                     +23.5 ps                      +23.6 ps
Flat hold, func, SS / FF                 +38.1 / +15.8 ps              +37.3 / +9.8 ps
Flat hold, shift, SS / FF                +38.1 / +15.2 ps              +37.3 / +9.8 ps
Crossing spread, worst lane, SS / FF     11.1 / 23.3 ps                15.2 / 15.7 ps
Crossing spread, top, SS / FF            27.1 / 25.4 ps                25.1 / 26.4 ps
Skew, clk_lane / clk_div2 / clk_div4,    35.0 / 33.8 / 9.0 ps          36.5 / 49.6 / 9.1 ps
SS
Insertion, clk_lane, SS                  557.3 ps                      549.5 ps
IR drop, VDD / VSS, lane + top           0.58 / 0.55 %                 0.54 / 0.54 %
SLVT, lane / top                         6.7 / 4.9 %                   12.4 / 7.5 %
Placed cells, lane / top                 23,186 / 44,600               23,333 / 43,495
Spares, lane / top                       444 / 828                     444 / 828
Spare reach, top clk_div4 flop           73.0 um (bound 74)            54.9 um
Mutants caught, top / lane (all)         28 of 30 / 28 of 30           28 of 30 / 29 of 30
Coverage, lines / branches, lane         97.4 / 96.4 %                 97.3 / 96.1 %
=======================================  ============================  ============================

The top changes although only the lane's RTL did, because the top is
synthesized against the lane's SS view. The lane's crossing spread at FF
rose by 7.6 ps to 23.3 ps, from clk_div2 to clk_lane across the boundary,
and stays within 50 ps. The lane's mutant draw holds a new survivor, the
``rst_lane_n`` reset of the swap logic removed, which the top testbench
cannot catch and ``tb_lane_reset`` catches (doc/verification.rst,
sections 3.3 and 10).

The top's clk_div4 spare reach read 73.0 um against its bound of 74 um, at
``u_clock_root.u_div4_reset.stage[1]``. The spare cluster meant for the
clock root's clk_div4 registers is placed at their centre after global
placement, at (191.1, 138.5) um in this run, and the clock stage then moves
those registers into the root channel at about (178, 79) um. The cluster
therefore stands 60 um north of them. The reach passes, but with 1 um to
spare, and the placement of that cluster was not changed in this release.

4. What was not done in this run
================================

No further draws of the DRC deck were made: the deck ran on 36 of the
lane's 68 windows and 103 of the top's 512. The locked top testbench has no
run with a short ``rst_n`` pulse, so the change is checked at the ports of
the whole design only through the unit bench, which holds the clock root
and one lane.
