=============================================
Release 1.1: sign-off in one clean run
=============================================

1. Run
======

``make -k signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
9bdd06d beside the working checkout, with an empty build folder and an empty
HOME. Layout stages ran at 4 threads and synthesis at 8, as the Makefile pins
them. The run rebuilt both levels from synthesis to GDS, ran the whole
sign-off of ``dpd_lane`` and then of ``dpd_top``, and then the project's own
reports, the scan shift simulations and the four-state simulations. It took
90 minutes of wall time and ended with exit status 0.

Commit 9bdd06d differs from the release 1.0 commit f9d784f in the
four-state simulation's time limit (2,700 s in place of 900 s), in documents,
and in banners, comments and spacing of report scripts and test cases. The
final DEF of each level is byte for byte that of release 1.0 and of the
working checkout's build. The
recorded figures and the report excerpts came out unchanged, so the run left
``runs/signoff.csv`` and ``runs/reports`` as committed.

The verdicts were::

    SIGNOFF PASS dpd_lane: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The lock check passed at both levels.

2. Four-state simulation of the final netlists
==============================================

This simulation was the one script that release 1.0 did not pass within its
run (runs/release_1.rst). Here it passed in 13.3 minutes, under the limit of
45 minutes but over the former 900 s. The last lines of its log were::

    XSIM first turn ended by clk_lane cycle 13416, STATUS 00001130
    XSIM pass lane 0 runs history entry 1 in bank 1 (ACTIVE0 00000101) from clk_lane cycle 45042
    XSIM tx_out0_iq first known at cycle 19, 0 faults while watched
    XSIM fbsw_sel first known at cycle 18, 0 faults while watched
    XSIM ahb_hreadyout first known at cycle 7, 0 faults while watched
    XSIM PASS

The final netlists hold the clock trees, delay cells and hold buffers, and
the simulator took 13.3 minutes on them here against 8.5 minutes on the
repeat of release 1.0. The cause of that spread was not found. The limit
leaves a factor of two over the slowest run seen.

3. Figures
==========

The sign-off figures and the own reports equal those of release 1.0, as the
layouts do. They are compared below.

======================================  ======================  ======================
Figure                                  Release 1.0, f9d784f    Release 1.1, 9bdd06d
======================================  ======================  ======================
Setup slack, lane / top (func SS)       +40.1 / +18.0 ps        +40.1 / +18.0 ps
Hold slack, lane / top                  +13.3 / +14.6 ps        +13.3 / +14.6 ps
Placed cells, lane / top                22,966 / 43,334         22,966 / 43,334
Flat timing, func hold SS / FF          +32.2 / +13.9 ps        +32.2 / +13.9 ps
Flat timing, shift hold SS / FF         +40.7 / +15.6 ps        +40.7 / +15.6 ps
Crossing spread, lanes / top (SS)       9.9 / 34.4 ps           9.9 / 34.4 ps
Insertion, clk_lane                     583.3 ps                583.3 ps
IR drop, lane and top added             0.52 / 0.52 %           0.52 / 0.52 %
Scan shift                              6 of 6, 32 of 32        6 of 6, 32 of 32
Four-state simulation, final netlists   time limit, then pass   pass within the run
======================================  ======================  ======================

The sign-off also gave the mean clock arrivals and port skew used in the plan.
The lane's mean arrivals at SS were 236.6 ps on clk_lane and 236.7 ps on
clk_div2 (148.3 and 151.2 ps at FF), its clock skew 11.1 ps and its port skew
7.2 ps. The top's port skew was 57.9 ps.

4. Hand-off views
=================

``make handoff handoff-check handoff-timing`` then ran in the same clone and
build, in 18 minutes. Both levels read back with ``result PASS``, with the
figures of runs/handoff_2.rst to the last digit. The top's timer lines were::

    timer   func at SS: netlist with SPEF, 0 loaded nets unannotated (257 drivers
            with no load); setup +30.47 ps, hold +40.69 ps
    timer   func at FF: ... setup +207.80 ps, hold +9.87 ps
    timer   shift at FF: ... setup +862.72 ps, hold +20.03 ps

The top's view timed with the 5% derates agreed with its netlist and SPEF
within 0.6 ps on every port path of the comparison.

5. Further DRC draws
====================

The sign-off's DRC deck runs on a sample of windows, and ``--seed`` draws
others. On the release build, ``signoff run ... --only drc --seed N`` ran with
seeds 1, 2 and 3 at each level, each with its own output folder. Every run
passed with no marker outside the rules that stock blocks break.

=======  ======================  =====================  ========
Level    Windows a draw          Seeds                  Result
=======  ======================  =====================  ========
lane     36 of 68                release, 1, 2, 3       PASS
top      103 of 512              release, 1, 2, 3       PASS
=======  ======================  =====================  ========

The command does not list the windows of a draw, and draws can overlap, so
the number of windows that the four draws covered together is not known. At
the top it is at most 412 of 512.

6. Not checked
==============

The SRAM's timing rests on its typical-only view, so every figure that
involves an SRAM is an estimate. The DRC deck of the sign-off command ran on
a sample of windows in each draw (section 5), so parts of both layouts were
never checked by it.
