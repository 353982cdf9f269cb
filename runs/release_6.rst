=============================================
Release 1.4: one clean run
=============================================

1. Run
======

``make -k -j2 signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit a13977f under ``/var/cache``, with an empty build folder and an empty
HOME. Layout stages ran at 4 threads and synthesis at 8, and make ran two
recipes at a time. The run rebuilt release 1.3 at both levels from
synthesis to GDS, ran ECO 2 on both (patched copy, synthesis of the patched
RTL, start checksums, change lists written again and compared, connections,
held routing, finish, the ECO'd lane's views), then the whole sign-off of
``dpd_lane``, ``dpd_top``, ``dpd_lane_eco2`` and ``dpd_top_eco2`` one after
the other, and the own reports, scan shift and four-state simulations of
both releases. It took 140 minutes of wall time, beside a CI run and four
DRC draws, and ended with exit status 0. The verdicts were::

    SIGNOFF PASS dpd_lane: 26 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults, record
    SIGNOFF PASS dpd_lane_eco2: 27 passed; not applicable: lock, macros,
    antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top_eco2: 29 passed; not applicable: lock, antenna,
    rebuilt, faults, record

The clone had no lock folder beside it, so the four lock checks read N/A,
unlike the release run of 1.3, whose clone stood beside the working
checkout. ``signoff run --only lock`` passed at all four configurations in
the working checkout of the same commit (3 of 3 items at the base levels, 2
of 2 at the ECO'd levels).

The final DEFs and netlists of all four levels and both patched netlists
are byte for byte those of the working build (runs/eco2_1.rst), on which
the hand-off views and the further DRC draws were made.

2. Sign-off figures
===================

=============================  ==============  ==============  ===============  ===============
Figure                         dpd_lane        dpd_top         dpd_lane_eco2    dpd_top_eco2
=============================  ==============  ==============  ===============  ===============
Setup                          +29.9 ps        +17.2 ps        +29.9 ps         +17.2 ps
Hold                           +16.4 ps        +14.3 ps        +16.1 ps         +14.0 ps
Cells added, removed, moved,   n/a             n/a             0, 0, 0, 0       0, 0, 0, 0
resized
Nets rerouted                  n/a             n/a             73 (at most 88)  22 (at most 27)
Mutants, all / control         96.7% / 80%     93.3% / 90%     96.7% / 80%      93.3% / 90%
=============================  ==============  ==============  ===============  ===============

Both ECO'd levels passed ``frozen`` (base layers, ports, pins, pin order,
outline, placement and clock tree unchanged; M8, M9, V7 and V8 at the top),
``equiv`` against the patched RTL's netlists and ``rtl`` against the
patched RTL. The hold of the ECO'd levels is 0.3 ps lower than the base's.

3. Own reports, ECO'd levels
============================

Every report passed (``runs/reports/eco2/``). Flat timing across the levels
with the ECO'd lane's netlist: func setup +26.1 ps at SS, hold +39.7 ps at
SS and +11.4 ps at FF; shift hold +39.7 and +10.4 ps. Crossing spread:
13.4 ps at SS and 16.3 ps at FF in the worst lane instance, 36.8 and
30.4 ps at the top, with the CLIP paths of every lane instance listed. The
clock trees moved by 0.4 ps or less in skew and insertion against release
1.3 (``clock_change.txt``). IR VDD 0.57% and VSS 0.52%. The spare report
passed at both levels: 32 and 2 used spares connected as the change lists
say, 0 shut pins of the 412 and 814 unused ones, reach within ECO 2's own
bounds (plan, section 12.5). Scan shift passed on 6 of 6 lane chains and
32 of 32 top chains of the ECO'd netlists, and the four-state runs passed
on the patched RTL, its netlists and the ECO'd final netlists. The reports
of release 1.3 in the same run passed and gave the figures of
runs/release_5.rst.

Against release 1.3, the crossing spread in the lanes fell by 1.0 ps at SS
and rose by 0.7 ps at FF, and the flat hold at FF fell by 0.3 ps (func) and
0.6 ps (shift). No figure got worse by more than 5 ps.

4. DRC windows with ECO wiring
==============================

The command's deck checks 36 of the lane's 68 windows and 103 of the top's
512, the same ones for the same seed on any layout of a die. The windows
that hold ECO wiring and the draws that checked them are listed in
``runs/reports/eco2/drc_windows.txt`` (``make eco2-drc-windows``, on the
working build's layouts, equal to the release's).

=====  ===================  =================================  ==============
Level  Windows with wiring  Draws (seed)                       Checked
=====  ===================  =================================  ==============
Lane   12                   whole run, 1, 3, 4                 12 of 12
Top    36                   whole run, 7, 30, 15, 1            31 of 36
=====  ===================  =================================  ==============

Every draw passed. The top's seeds were chosen by starting draws of seeds 1
to 36, reading the 103 window clips that each writes first, and stopping
it, then taking a greedy cover of the windows left. Windows 211, 213, 466,
467 and 470 (row 6, columns 19 and 21; row 14, columns 18, 19 and 22 of the
table's grid) were drawn by none of the 36 seeds, which together reached
374 of the 512 windows, and stay unchecked by the deck. The router's check,
the wiring check and LVS passed on the whole layout. A top draw took about
70 minutes at 2 threads beside the release run.

5. Not checked
==============

The lock check did not run in the release clone (section 1). The five top
windows above were not checked by the deck. Each of the four DRC draws of
the top and three of the lane ran on the working build, not in the release
clone.
