=============================================
Release 1.5, release run
=============================================

1. Run
======

``make -k -j2 signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit bc9ad18 beside the locked files, with an empty build folder and an
empty HOME, layout stages at 4 threads and synthesis at 8. It built both
levels from the RTL (ECO 2's clamp and the two control mends in ``rtl/``),
with the top's tuning that stops short of its targets and the spare cluster
at the clock root (runs/release_8.rst, section 3). It took 80 minutes and
ended with exit status 0. The verdicts were::

    SIGNOFF PASS dpd_lane: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The lock check passed at both levels (3 of 3 items). Every one of the
project's own reports passed within the run, as did the scan shift runs
(6 of 6 lane chains, 32 of 32 top chains, the longest 851 bits) and the
four-state runs of the RTL, synthesized and final netlists. The final DEFs
and the top's final netlist equal those of the working build that wrote the
hand-off views (runs/handoff_7.rst, section 4).

2. Figures
==========

The run wrote ``runs/signoff.csv`` and the report excerpts in
``runs/reports/``. The main figures are given below with release 1.4's
(runs/release_6.rst) beside them.

=======================================  ============================  ============================
Figure                                   Release 1.5                   Release 1.4
=======================================  ============================  ============================
Setup, lane / top                        +44.3 / +12.6 ps              +29.9 / +17.2 ps
Hold, lane / top                         +9.4 / +15.0 ps               +16.1 / +14.0 ps
Flat setup, func, SS                     +23.6 ps                      +26.1 ps
Flat hold, func, SS / FF                 +37.3 / +9.8 ps               +39.7 / +11.4 ps
Flat hold, shift, SS / FF                +37.3 / +9.8 ps               +39.7 / +10.4 ps
Crossing spread, worst lane, SS / FF     15.2 / 15.7 ps                13.4 / 16.3 ps
Crossing spread, top, SS / FF            25.1 / 26.4 ps                36.8 / 30.4 ps
Skew, clk_lane / clk_div2 / clk_div4,    36.5 / 49.6 / 9.1 ps          31.9 / 34.9 / 24.6 ps
SS
Insertion, clk_lane, SS                  549.5 ps                      576.8 ps
IR drop, VDD / VSS, lane + top           0.54 / 0.54 %                 0.57 / 0.52 %
SLVT, lane / top                         12.4 / 7.5 %                  8.1 / 7.8 %
Placed cells, lane / top                 23,333 / 43,495               23,534 / 43,733
Spares, lane / top                       444 / 828                     444 / 816
Mutants caught, top / lane               28 of 30 / 29 of 30           28 of 30 / 29 of 30
Coverage, lines / branches, top          98.2 / 96.6 %                 98.2 / 96.6 %
=======================================  ============================  ============================

The lane's hold of +9.4 ps is 6.7 ps below release 1.4's. The lane's
repair aims at 15 ps, and sign-off reads the lane's worst hold path lower
than the flow did. The clk_div2 skew of 49.6 ps at SS is the spread from
the earliest SRAM clock pin to the latest register, since each SRAM pin is
tuned ahead of its registers. Both stand within their limits, and neither
was traced further.

3. What was not done in this run
================================

``make handoff`` was not run in the release clone. The hand-off views were
written from the working build, whose final layouts are these
(runs/handoff_7.rst). No further draws of the DRC deck were made: the deck
ran on 36 of the lane's 68 windows and 103 of the top's 512.
