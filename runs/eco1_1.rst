=============================================
ECO 1 on the released top
=============================================

1. Run
======

``make eco1-backend`` ran in the working build, whose released stages are
those of the release 1.1 run (runs/release_2.rst), with the layout scripts of
commit 1e2917f. It went from release 1.1's final top to the ECO'd top with
its GDS in 8.9 minutes at 4 threads. ``signoff run signoff/dpd_top_eco1.toml``
then ran on it for 36.7 minutes, the check against the RTL taking 36 of
them. The ECO and its sign-off are described in the plan, section 10. The
release run of release 1.2 (runs/release_3.rst) rebuilt the same ECO'd top,
byte for byte, from a clean checkout, and its sign-off passed whole.

2. Cells, nets and layers
=========================

The sign-off's frozen check compares the final layout with release 1.1's.
Its figures, and those of the ECO's own lists, are given below.

=======================  ======  =====  ================================================
Figure                   Bound   Run    Content
=======================  ======  =====  ================================================
cells_added              1,056   1,041  892 cone gates, 68 scan flops, 44 buffers for slew
                                        and load, 37 hold buffers
cells_removed            188     188    dead gates of the changed registers' old cones
cells_moved              0       0
cells_resized            0       0      released cells only; 31 new cells were resized
nets_rerouted            2,484   2,253  2,065 new or rewired nets and 188 removed ones
=======================  ======  =====  ================================================

Of the 2,065 nets whose DEF entry differs from the release, 1,042 are new and
1,023 were wired before. These are the 652 nets whose pins the import, clock
step and scan step changed (among them the 128 ``tx_out`` taps and the 10
clock leaves that took new flops), the nets of the repair passes, and 444
held signal nets let go at the faults of the new wiring: 69 that shut in
pins of new cells, and 375 next to the 188 faults that the first detailed
route left among the new nets on M2, where the new cells sit close together.
No clock net was let go. The new wiring uses M2 to M7 (nets with wiring on
M2 2,065, M3 2,043, M4 1,629, M5 1,054, M6 686, M7 236), so every signal
layer is touched. The other 45,781 nets were compared entry by entry with
the release and are equal.

3. Timing
=========

The sign-off's worst slack in each mode and corner, before (release 1.1)
and after the ECO, is given below in ps.

============  =======  =======  ===================================================
Check         1.1      ECO 1    Worst path after the ECO
============  =======  =======  ===================================================
setup, func   +18.0    +12.4    ``u_lane1/tx_out_iq[28]`` to a bit of count 1 (new)
SS
hold, func    +39.8    +39.8    in the solver's divider, as released
SS
setup, func   +197.1   +195.3   ``scan_in[31]`` into the solver, as released
FF
hold, func    +14.6    +10.2    ``u_scheduler.res_floor_q[15]`` to ``[14]`` (scan
FF                              input), whose clock leaf took count flops
hold, shift   +39.8    +27.5    ``tx_in_sync`` to ``u_clock_root.sync_seen``, whose
SS                              port budget counts from the mean clk_lane arrival
                                of the top's registers, which the flag flops moved
hold, shift   +15.3    +10.2    as func at FF
FF
============  =======  =======  ===================================================

Flat timing across both levels (runs/reports/eco1/flat_timing.txt) reads
setup +34.3 ps and hold +27.8 ps in func at SS, hold +10.6 ps at FF, and
hold +40.6 ps in shift at SS, against +34.1, +32.2, +13.9 and +40.7 ps for
release 1.1.

The clock figures of the project's reports, flat across both levels, are
given below.

===================================  ===========  ===========  =====
Figure                               1.1          ECO 1        Limit
===================================  ===========  ===========  =====
Insertion, clk_lane (SS)             583.3 ps     589.8 ps     595
Crossing spread, top (SS)            34.4 ps      38.7 ps      50
Crossing spread, worst lane (FF)     7.0 ps       15.5 ps      50
Skew, clk_lane (SS)                  27.0 ps      32.9 ps      100
Skew, clk_div2 (SS)                  23.2 ps      22.9 ps      100
===================================  ===========  ===========  =====

The latest clk_lane register is the reset stage of lane 3, whose leaf took
that lane's flag flop, and the top's worst crossing runs from it to the
scheduler. The worst crossing in a lane instance at FF is now the new path
from a lane output register to a count, across the boundary.

4. Faults found and mended
==========================

The first patched netlist was synthesized with the lanes as black boxes. Its
counts were ripple adders fed from the lane outputs through the port buffer
chains, and setup at SS missed by 709.7 ps after placement, beyond repair.
Synthesis with the lanes' SS view and a 700 ps bound from clk_lane to
clk_div2 brought it to -172.7 ps before repair and +18.6 ps after, on
estimated wires.

The first scan stitching inserted a count segment after
``u_scheduler.solve_abort`` by moving the buffer that carried the chain on.
That buffer also drove the abort's function loads, which then took a count
bit. Gate simulation failed in ``lane_disable`` from every start state (the
turn of a lane switched off during its solve ran on and wrote entry 13), and
the equivalence check found 757 registers different. The scan step now cuts
the chain at the scan input behind such a buffer. Both checks pass after it.

The first route let six clock leaf nets go at faults of the new wiring. Clock
nets are now never let go, and the route closed with the same number of
signal nets let go (444 against 450).

Two trials did not help and were not kept. A free site on each side of every
new cell gave 25 shut-in pins instead of 39 but left 205 faults after the
first route instead of 188, and 442 held nets let go. More detailed-route
iterations changed nothing.

5. Sign-off
===========

The ECO's sign-off ended as follows (record fails only for want of a row in
``runs/signoff.csv``, which the release run writes)::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 188 changes
            note: clock_tree: frozen.except allows 68 changes
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 723 of 21823 compare points rest on 20000 random cycles
    PASS  goals        9 of 9 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL dpd_top_eco1 (not signed off): 30 passed; failed: record

The routing check noted that nets with a non-default rule were held to the
LEF's spacing, not to that rule's. A special wire carries no non-default
rule, so at 179 places the new wires sit at the default spacing from a clock
trunk's wires instead of the trunk's double spacing. The extracted timing
above includes the coupling that this gives. The kit has no antenna rules,
so the antenna loop of the route stage never ran.

6. Own checks seen to fail
==========================

``make test-eco1-compare`` runs the ECO's comparison with the release on the
released top's routed database before its repairs, which differs from the
final one, and the comparison must fail on it. ``make test-eco1-held-check``
spoils four copies of the routed ECO (a moved held wire, a missing held net,
a listed net unrouted, a wire in the keep-out), and each must fail with its
own message. Both were run in this build and failed as they must::

    held_wire: failed as expected
    held_missing: failed as expected
    unrouted: failed as expected
    keepout: failed as expected
