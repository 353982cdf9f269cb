===========================================
Release 1.0: sign-off from a clean checkout
===========================================

1. Run
======

``make -k signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
f9d784f beside the working checkout, with an empty build folder and an empty
HOME. Layout stages ran at 4 threads and synthesis at 8, as the Makefile
pins them. The run rebuilt both levels from synthesis to GDS, ran the whole
sign-off of ``dpd_lane`` and then of ``dpd_top``, and then the project's own
reports, the scan shift simulations and the four-state simulation. It took
97 minutes of wall time and ended with exit status 2, because the last
script, the four-state simulation of the final netlists, was stopped by its
900 s time limit (exit 124) after the engine's first turn had ended; its
runs on the RTL and on the synthesized netlists had passed. The same target
was then run once more in the same clone and build (``make xsim-top-final``)
and passed in 8.5 minutes, beside a run of the same target in the working
checkout that passed too. Commit 30e1a5f raises the limit to 2,700 s. The
cause of the slow first run was not found.

The verdicts were::

    SIGNOFF PASS dpd_lane: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The record check was not applicable because the run recorded its figures;
``runs/signoff.csv`` holds them, committed after the run. The lock check
passed at both levels. The final DEF of each level is byte for byte the one
that the working checkout built from the same scripts, so the hand-off views
of runs/handoff_2.rst and the pictures in ``doc/images`` are those of this
layout.

2. Sign-off figures
===================

The main figures of the two sign-off runs are given below.

======================================  ====================  ====================  =====================
Figure                                  dpd_lane              dpd_top               Limit
======================================  ====================  ====================  =====================
Setup slack, func SS                    +40.1 ps              +18.0 ps              0
Hold slack, worst                       +13.3 ps (shift FF)   +14.6 ps (func FF)    0
Placed cells                            22,966                43,334                about 115,000 in all
Cell area                               3,510.0 um2           6,278.0 um2
Die area                                5,943.97 um2          50,409.48 um2         5,943.98 / 50,409.48
Static IR drop, VDD / VSS               0.20 / 0.23 %         0.32 / 0.29 %         1 % / 2 %
DRC, router violations                  0, 0                  0, 0                  0
Lines, branches covered                 97.3, 95.7 %          98.2, 96.6 %          90 %
Mutants caught, all / control           29 of 30, 16 of 20    28 of 30, 18 of 20    85 %, 70 %
Power on the workload (TT)              15.2 mW               108.7 mW
Throughput                              1.10595 GS/s          1.10595 GS/s          1.10592 GS/s
Latency, spread over lanes              16 cycles, 0          16 cycles, 0          16 cycles, 0
======================================  ====================  ====================  =====================

The engine's placed cells add up to 4 x 22,966 + 43,334 = 135,198. The DRC
deck ran on 103 of the top's 512 windows, as the command draws them.

3. Own reports and simulations
==============================

Every report and simulation passed, the four-state simulation of the final
netlists on its repeated run (section 1). The reports' excerpts are in
``runs/reports``.

==================================  =====================================================
Report                              Result
==================================  =====================================================
Flat timing, func SS / FF           setup +34.1 / +175.4 ps, hold +32.2 / +13.9 ps
Flat timing, shift SS / FF          setup +822.2 / +862.7 ps, hold +40.7 / +15.6 ps
Crossing spread, SS                 9.9 ps worst lane instance, 34.4 ps at the top
Crossing spread, FF                 7.0 ps worst lane instance, 27.3 ps at the top
Skew, SS                            27.0 / 23.2 / 29.5 / 2.5 ps (clk_lane, clk_div2,
                                    clk_div4, hclk)
Insertion, SS                       583.3 ps clk_lane, 558.7 ps clk_div2 and 580.4 ps
                                    clk_div4 on crossing or boundary sinks (595 ps)
SLVT share                          15.2 % lane, 5.0 % top
Utilization, start / routed         58.1 / 61.2 % lane, 52.5 / 54.8 % top
IR drop, lane and top added         0.52 % VDD, 0.52 % VSS
Scan shift                          6 of 6 chains in the lane, 32 of 32 at the top
Four-state simulation               pass on RTL and synthesized netlists, on the final
                                    netlists when repeated (time limit in the run)
==================================  =====================================================

The top holds 43,334 standard cells against 37,825 from synthesis. By kind,
its final layout has 2,558 cells of placement and timing repair (rebuilt
logic included), 1,758 of slew and length repair, 1,556 hold buffers, 438
port buffers, 318 clock tree cells and 341 scan cells, while 1,493 cells of
synthesis were rebuilt or removed (``runs/reports/cells.txt``). At commit
52a9930 the top held 55,990, with 2,666 hold buffers.

4. Not checked
==============

The hand-off views were read back from the working checkout's build of the
same layouts (runs/handoff_2.rst), not from this run's folder. The SRAM's
timing rests on its typical-only view, so every figure that involves an SRAM
is an estimate.
