=============================================
Release 1.2 with the seated ECO: one clean run
=============================================

1. Run
======

``make -k -j2 signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
2fefb29 beside the working checkout, with an empty build folder and an empty
HOME. Layout stages ran at 4 threads and synthesis at 8, as the Makefile pins
them, and make ran two recipes at a time. The run rebuilt both levels from
synthesis to GDS, ran the whole sign-off of ``dpd_lane`` and of ``dpd_top``,
built ECO 1 on the released top and ran its whole sign-off
(``dpd_top_eco1``), and then the project's own reports, the scan shift
simulations and the four-state simulations on the released and on the
ECO'd top. It took 145 minutes of wall time and ended with exit
status 0.

The final DEFs of ``dpd_lane`` and ``dpd_top`` are byte for byte those of
release 1.1, so the released design is rebuilt unchanged, and the ECO'd
top's final DEF is byte for byte that of the working build's ECO of
runs/eco1_2.rst (trial H).

The verdicts were::

    SIGNOFF PASS dpd_lane: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
    SIGNOFF PASS dpd_top_eco1: 30 passed; not applicable: antenna, rebuilt,
    faults, record

The lock check passed at all three. The ECO's sign-off read setup +13.5 ps
(func, SS) and hold +14.4 ps (func and shift, FF); its goals read 1,160
cells added (bound 1,200), 188 removed, 0 moved, 0 resized and 2,041 nets
rerouted (bound 2,484); mutants 28 of 30 and 18 of 20 in control logic, and
coverage 98.2% of lines and 96.6% of branches. The rtl check noted that 727
of its 21,823 compare points rest on 20,000 random cycles, and the routing
check that nets with a non-default rule were held to the LEF's spacing.

2. Own reports and simulations
==============================

Every one of the project's own scripts passed within the run, on the
released top with the lane and on the ECO'd top with the same lane. The
results on the ECO'd top are listed below; those on the released top equal
release 1.1's.

======================================  =====================================
Script                                  ECO'd top
======================================  =====================================
Flat timing, func at SS                 PASS, setup +36.2 ps, hold +23.4 ps
Flat timing, func at FF                 PASS, hold +13.8 ps
Flat timing, shift at SS and FF         PASS, hold +40.6 ps (SS), +15.0 ps
                                        (FF)
Crossing spread, every lane instance    PASS, 10.3 ps SS and 17.0 ps FF in
and the top                             the worst lane instance, 38.2 ps SS
                                        and 28.4 ps FF at the top
Clock skew per domain                   PASS, clk_lane 33.1 ps SS
Clock insertion                         PASS, 589.1 ps clk_lane at SS
SLVT share                              PASS, 5.3% at the top
Utilization                             PASS, 55.2% routed at the top
IR drop, lane and top added             PASS, 0.52% on each rail
Scan shift                              32 of 32 chains, the longest 874
                                        flops; 6 of 6 in the lane
Four-state simulation, RTL, synthesis   PASS on the patched RTL, its netlist
and final netlists                      and the final netlist
======================================  =====================================

The worst crossing in a lane instance at FF is a new path from a lane
output register to a count, across the boundary (u_lane0, 17.0 ps). The
worst setup path across a lane boundary in func at SS is also one of them,
from ``u_lane0/tx_out_iq[19]`` to bit 1 of count 0, at +44.3 ps.

3. Figures
==========

The recorded figures of ``dpd_lane`` and ``dpd_top`` equal those of
release 1.1, and the run renewed the row of ``dpd_top_eco1`` in
``runs/signoff.csv``. The excerpts of the ECO'd top's own reports are in
``runs/reports/eco1``. The ECO's own figures are those of runs/eco1_2.rst,
since its layout is the same.

4. What stays open
==================

38 released signal nets are still routed again with the changed nets
(``signoff/pending``, ``eco1_held_wires``; runs/eco1_2.rst), so release 1.2
is not signed off as a whole, although every check of the sign-off command
and every own report passed.

5. Not checked
==============

The DRC deck ran on its default draw of windows on the ECO'd top, and no
further draw was run on it. The GDS of the ECO'd top was not checked beyond
the sign-off.
