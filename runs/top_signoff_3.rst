=================================================
Whole sign-off of both levels with repair margins
=================================================

1. Run
======

``make signoff-top`` ran in the working checkout at commit efffdec, on
layouts built there from synthesis: the lane with the scripts of f685f88
(setup and hold margins of 15 ps) and the top with those of efffdec (setup
15 ps, hold 15 ps on global routes and 10 ps on extracted wires, the
constraints read after extraction in the ECO stage). The target runs the
lane's whole sign-off first and then the top's.

The verdicts were::

    SIGNOFF PASS dpd_lane: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF FAIL dpd_top (not signed off): 29 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, faults

The top's record check failed on two figures that the new placement was
meant to change, cell area (6,189.4 against the recorded 7,335.6 um2) and
wire length (322,340 against 355,180 um). Every check of the design passed.

2. Flow against sign-off
========================

The table below sets the flow's last readings, from the ECO stage on
extracted wires with one corner a session, beside the sign-off's. The lane's
ECO loads both corners in one session.

===================  ==============  ==============  ==========
Check                Flow (ps)       Sign-off (ps)   Difference
===================  ==============  ==============  ==========
Lane setup, SS       12.4            40.1            +27.7
Lane hold, FF        16.9            13.3 (shift)    -3.6
Top setup, SS        17.2            15.7            -1.5
Top hold, func FF    11.2            15.3            +4.1
Top hold, shift FF   15.6            15.3            -0.3
===================  ==============  ==============  ==========

The top's flow now reads its sign-off within 4.1 ps, against 15.3 ps before
(runs/top_eco_1.rst), since the port budgets count from the reference
register that the sign-off picks. The lane's flow reads setup 28 ps worse
than sign-off because its ECO session times both corners together. Its
finish stage, which reads the constraints before extraction, gave 30.0 ps.

3. Own reports on this layout
=============================

Flat timing across both levels passed in both modes at SS and FF (worst hold
14.6 ps at FF, 18.2 ps across a lane boundary in shift, where the layout of
52a9930 read -3.9 ps). Crossing spread, skew, utilization and SLVT share
passed. The clock-insertion report failed by 1.4 ps, because the root gate's
enable register came to 596.4 ps against 595 ps, which commit e2351a2 fixed by
tuning it 30 ps ahead of the target (runs/top_cts_2.rst).

4. Not checked
==============

This run was not from a clean checkout, and its layouts were replaced by
those of e2351a2 before the record was written. The release run holds the
figures that the README gives.
