=============================================
Release 1.2: sign-off in one clean run
=============================================

1. Run
======

``make -k -j2 signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
0f700ef beside the working checkout, with an empty build folder and an empty
HOME. Layout stages ran at 4 threads and synthesis at 8, as the Makefile pins
them, and make ran two recipes at a time, so that the lane's sign-off ran
beside the top's layout, the ECO's layout beside the top's sign-off, and the
released top's own reports and simulations beside the ECO's sign-off. The
run rebuilt both levels from synthesis to GDS, ran the whole sign-off of
``dpd_lane`` and of ``dpd_top``, built ECO 1 on the released top and ran its
whole sign-off (``dpd_top_eco1``), and then the project's own reports, the
scan shift simulations and the four-state simulations on the released and on
the ECO'd top. It took 119 minutes of wall time and ended with exit
status 0.

The final DEFs of ``dpd_lane`` and ``dpd_top`` are byte for byte those of
release 1.1 (runs/release_2.rst), so the released design is rebuilt
unchanged, and the ECO'd top's final DEF is byte for byte that of the
working build's ECO (runs/eco1_1.rst).

The verdicts were::

    SIGNOFF PASS dpd_lane: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
    SIGNOFF PASS dpd_top_eco1: 30 passed; not applicable: antenna, rebuilt,
    faults, record

The lock check passed at all three.

2. Own reports and simulations
==============================

Every one of the project's own scripts passed within the run, on the
released top with the lane and on the ECO'd top with the same lane. The
results are listed below.

======================================  ==================  ==================
Script                                  Released top        ECO'd top
======================================  ==================  ==================
Flat timing, func and shift, SS and FF  PASS                PASS
Crossing spread, every lane instance    PASS, 34.4 ps       PASS, 38.7 ps
and the top                             (top, SS)           (top, SS)
Clock skew per domain                   PASS                PASS
Clock insertion                         PASS, 583.3 ps      PASS, 589.8 ps
                                        (clk_lane)          (clk_lane)
SLVT share                              PASS                PASS
Utilization                             PASS                PASS
IR drop, lane and top added             PASS, 0.52%         PASS, 0.52%
Cells by kind and unit                  written             not run (released
                                                            stages only)
Scan shift                              32 of 32, and 6 of  32 of 32
                                        6 in the lane
Four-state simulation, RTL, synthesis   PASS, the final     PASS, the final
and final netlists                      netlist in 17 min   netlist in 16 min
======================================  ==================  ==================

The four-state simulations of both final netlists ran on the same two cores
one after the other, each under its limit of 45 minutes. The four-state run of
the ECO'd top reads CLIP0 to CLIP3 after the engine is ready and again after
the first update, and every read is known (zero, since its stimulus reaches
no full scale). The report excerpts of the released top are those committed
for release 1.1, and the run left them unchanged.

3. Figures
==========

The recorded figures of ``dpd_lane`` and ``dpd_top`` equal those of
release 1.1, and the run added the row of ``dpd_top_eco1`` to
``runs/signoff.csv``. The ECO's figures are those of runs/eco1_1.rst, since
its layout is the same, and the excerpts of the ECO'd top's own reports are
in ``runs/reports/eco1``.

4. Not checked
==============

The DRC deck ran on its default draw of windows (103 of the top's 512) on the
ECO'd top, and no further draw was run on it. The GDS of the ECO'd top was
not checked beyond the sign-off.
