=============================================
Release 1.4: a second clean run, with the lock
=============================================

1. Run
======

``make -k -j2 signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit c91313b, which builds the same layouts as the release commit a13977f
(later commits change only documents, run records, report excerpts,
pictures, ``runs/signoff.csv`` and one comment). The clone stood beside the
working checkout, so the sign-off's lock check had the locked files to
compare against, unlike the first release run of 1.4 (runs/release_6.rst).
The build folder was empty and HOME was empty. Layout stages ran at 4
threads and synthesis at 8, make ran two recipes at a time, and the run was
made on a new machine of the same kind, beside one CI run. It rebuilt
release 1.3 at both levels from synthesis to GDS, ran ECO 2 on both (the
start checksums committed with the change lists matched the rebuilt base,
so the ECO stage went on), then the whole sign-off of the four
configurations one after the other, and the own reports, scan shift and
four-state simulations of both releases. It took 80 minutes of wall time
and ended with exit status 0. The verdicts were::

    SIGNOFF PASS dpd_lane: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
    SIGNOFF PASS dpd_lane_eco2: 28 passed; not applicable: macros, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top_eco2: 30 passed; not applicable: antenna, rebuilt,
    faults, record

The lock check passed at all four configurations within the run (3 of 3
items at the base levels, 2 of 2 at the ECO'd levels).

2. Figures
==========

The recorded figures that the run wrote to ``runs/signoff.csv`` equal the
committed ones line for line (``git status`` in the clone showed no change
after the run), so every sign-off figure of runs/release_6.rst stands as
made by this run too. The flat timing of the ECO'd levels read the same
worst slacks as the committed excerpt
(``runs/reports/eco2/flat_timing.txt``): setup +26.1 ps and hold +39.7 ps
in func at SS, hold +11.4 ps in func at FF, setup +816.0 ps and hold
+39.7 ps in shift at SS, hold +10.4 ps in shift at FF. All 30 of the
project's own report results in the run's log read PASS, and the scan
shift and four-state simulations of both releases passed.

3. What was not done in this run
================================

No further DRC draws were made. The DRC windows with ECO wiring stand as
runs/release_6.rst section 4 gives them: 12 of 12 in the lane and 31 of 36
at the top checked by the command's deck, five top windows unchecked.
``make handoff`` was not run again; release 1.4's views are those of
runs/handoff_6.rst.
