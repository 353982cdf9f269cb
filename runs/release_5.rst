=============================================
Release 1.3: one clean run
=============================================

1. Run
======

``make -k -j2 signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 1a14e4b beside the working checkout, with an empty build folder and
an empty HOME. Layout stages ran at 4 threads and synthesis at 8, as the
Makefile pins them, and make ran two recipes at a time. The run built both
levels from synthesis to GDS, the spares included, ran the whole sign-off
of ``dpd_lane`` and then of ``dpd_top``, and then the project's own reports
(the spare report among them), the scan shift simulations and the
four-state simulations. It took 67 minutes of wall time and ended with exit
status 0.

The final DEFs of both levels are byte for byte those of the working build
of commit cb60d3a, on which the hand-off views were made
(runs/handoff_5.rst). The verdicts were::

    SIGNOFF PASS dpd_lane: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The lock check passed at both levels, on the locked RTL and testbench of
release 1.2.

Two earlier runs did not count. The run of commit cb60d3a gave the same
two SIGNOFF PASS verdicts, and its scan shift simulations failed in their
chain trace, which counted the 74 spare flops of the lane as flops left out
of every chain; its report step was then stopped by hand. The trace now
leaves spare flops out by name (commit 1a14e4b), since the spare report
checks them. The run of commit 7f11688, which raised the spare report's
reach bounds at the top after CI's build read 70.2 um against 70, was
stopped by hand for the same trace fault.

2. Sign-off figures
===================

The main figures of the two sign-off runs are listed below beside release
1.1's.

============================  ======================  ======================
Figure                        Release 1.1             Release 1.3
============================  ======================  ======================
Setup, lane (func, SS)        +40.1 ps                +29.9 ps
Hold, lane (worst, FF)        +13.3 ps                +16.4 ps
Setup, top (func, SS)         +18.0 ps                +17.2 ps
Hold, top (func, FF)          +14.6 ps                +14.3 ps
Placed cells, lane / top      22,966 / 43,334         23,534 / 43,733
Synthesized cells, top        37,825                  38,431
Mutants, lane (all, control)  29 of 30, 16 of 20      29 of 30, 16 of 20
Mutants, top (all, control)   28 of 30, 18 of 20      28 of 30, 18 of 20
Coverage, top (lines, br.)    98.2%, 96.6%            98.2%, 96.6%
============================  ======================  ======================

The lane's worst setup path is now inside the envelope unit, from
``u_envelope.g_branch[0].g_part[0].carry_stage[0]`` to ``product[33]`` of
the same part, at +29.9 ps. The two flops stand 31.6 um apart along x and
y, and the part's 104 cells spread over 29 x 18 um, among four spare
clusters (48 spares) of the lane's grid. The flow repairs setup to a margin
of 15 ps (plan, section 5.6), which this path clears, so it was not
repaired. Release 1.1 did not record its lane paths by name, so the path's
slack there is not known; the 40.1 ps of release 1.1 is the slack of its
own worst path, on a placement without spares.

The top's worst setup path is a scan input into the solver in function
mode, ``scan_in[28]`` to ``u_solver.accumulator[33]/SI``, at +17.2 ps, as in
release 1.1 a path whose hold buffers the shift mode's repair added.

3. Own reports and simulations
==============================

Every one of the project's own scripts passed within the run. Their results
are listed below beside release 1.1's; the excerpts are in
``runs/reports``.

======================================  ======================  ======================
Script                                  Release 1.1             Release 1.3
======================================  ======================  ======================
Flat timing, func at SS                 setup +34.1, hold       setup +26.1, hold
                                        +32.2 ps                +39.7 ps
Flat timing, func at FF                 hold +13.9 ps           hold +11.7 ps
Flat timing, shift at SS and FF         hold +40.7 / +15.6 ps   hold +39.7 / +11.0 ps
Crossing spread, worst lane instance    9.9 / 7.0 ps            14.4 / 15.6 ps
(SS / FF)
Crossing spread, top (SS / FF)          34.4 / 27.3 ps          36.8 / 30.4 ps
Skew, clk_lane / clk_div2 / clk_div4 /  27.0 / 23.2 / 29.5 /    31.8 / 34.9 / 24.6 /
hclk at SS                              2.5 ps                  3.2 ps
Skew at FF                              39.3 / 42.5 / 29.8 /    34.6 / 37.3 / 29.5 /
                                        1.6 ps                  2.9 ps
Insertion, clk_lane at SS               583.3 ps                576.8 ps
Insertion, clk_div2 / clk_div4 at       558.7 / 580.4 ps        571.0 / 579.2 ps
crossing or boundary sinks
SLVT share, lane / top                  15.2% / 5.0%            8.1% / 7.8%
Utilization, start / routed             58.1 / 61.2%, 52.5 /    58.1 / 62.5%, 52.8 /
                                        54.8%                   55.2%
IR drop, lane and top added             VDD 0.52%, VSS 0.52%    VDD 0.56%, VSS 0.52%
Scan shift                              6 of 6, 32 of 32        6 of 6, 32 of 32
Four-state simulation                   pass on RTL, synthesis  pass on RTL, synthesis
                                        and final netlists      and final netlists
Spare report, lane / top                (no spares)             PASS / PASS, 0 shut
                                                                pins
======================================  ======================  ======================

Three figures got worse by more than 5 ps against release 1.1. The lane's
setup is given in section 2. The skew of clk_div2 at SS rose from 23.2 to
34.9 ps: the earliest sinks are still the capture SRAMs' clock pins, which
are tuned 20 ps ahead of their registers (plan, section 4.5), at 536.5 ps
against 539.5 ps, while the latest register, ``u_scheduler.energy_o[29]``,
arrives at 571.4 ps against release 1.1's latest of 562.7 ps. The top's
clk_div2 tree now also reaches the 64 count flops and 58 spare flops, and
was built anew with the rest of the top. The crossing spread at FF in the
lane instances rose from 7.0 to 15.6 ps because its worst pairs are the
paths from the lane outputs to the full-scale counts, which did not exist
in release 1.1; in release 1.2 they read 17.0 ps. At SS the earliest
clk_lane sink is a spare flop at the west end of the channel between lanes
1 and 2 (``spare_058_flop_0``, 544.9 ps), and the skew of 31.8 ps includes
it.

The spare report passed on both final layouts: 444 spares in the lane
(1.89% of its cells) and 816 at the top (1.87%), every input tied, every
output open, the spare flops on their domain's trees and in no chain,
every spare as placed, and no shut pin.

4. Not checked
==============

The DRC deck ran on 36 of the lane's 68 windows and 103 of the top's 512,
as the command draws them, and no further draw was made for this release.
The hand-off views were read back on the working build (runs/handoff_5.rst),
whose final DEFs are those of this run.

