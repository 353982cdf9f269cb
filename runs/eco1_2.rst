=============================================
ECO 1: new cells seated for pin access
=============================================

1. Why
======

Release 1.2 at 0f700ef met the ECO's held-wire requirement only in part:
to finish the new wiring, 444 released signal nets were routed again with
the changed nets (runs/eco1_1.rst). Three attempts had not removed them: a
release of held nets by the router's fault report (450, then 444 with clock
nets kept), a free site beside every new cell (442), and more iterations of
the detailed router (no change). This record gives the cause found in the
router's fault report and the placement that follows from it. Every run
below was made in the working build, from the same released top (its
stages rebuilt from the release 1.1 scripts, byte for byte as released),
with the layout stages at 4 threads. A trial took about 12 minutes from
legalization to GDS.

2. Cause
========

The first detailed route of the release 1.2 method, with every released wire
held, left 188 faults, all of them on M2: 78 line-end keep-outs, 39 line-end
spacings, 56 shorts, 13 spacings and 2 corner spacings. 65 of them named
only nets of the release (held ones, or released nets whose pins changed),
60 a new net and a net of the release, and 63 two new nets. The router's
summary of the places left found more nets than free tracks there, with scan
flops (SDFHx1) and many-input AO and OA gates of the read multiplexer under
them.

Two readings of this were tried and did not hold:

- Density (trial A). The first positions drew the read multiplexer's cone and
  the counts into the register file's middle, where released cells fill 56
  to 74% of each 5 um bin, and the new cells filled the bins to 80 to 95%;
  145 of the 188 faults lay in bins above 75%. A spread that let each bin
  take new cells only up to 70% of its area, released cells included, halved
  the new cells' crowding but gave 254 faults after the first route and 511
  held nets let go. Not kept.
- Layers (a scratch copy of the route step, not kept in the flow). With M3
  as the lowest layer for the new wires, so that M2 serves
  only the pins' vias, the first route left 208 faults on the release 1.2
  placement and 254 on the spread one, still all on M2. Not kept.

So the faults come from the pins themselves. A pin of ASAP7 lies on M1; its
via and the short M2 piece that leaves it need a free track, and the
line-end rules of M2 (end-to-end 31 nm, keep-out 25 nm, within 20 nm of the
next track) want the neighbouring tracks free near it as well. The scan
flop carries M2 of its own, pins and obstructions, on five of the row's
seven tracks. Where held wires run over such a cell, the router can only
finish by moving them.

3. Seating for pin access
=========================

``flow/dpd_top_eco1/access.tcl`` seats each new cell where the held wires
leave its pins room (plan, section 10.5). The criterion was tightened in
steps, each by what the last route left:

=====  ========================================================  =======  ==========  =========
Trial  Placement                                                 Faults,  Held nets   SS setup
                                                                 first    let go      at the
                                                                 route                finish
=====  ========================================================  =======  ==========  =========
1.2    force model and legalization (release 1.2)                188      444         +1.5 ps
A      bins capped at 70% (not kept)                             254      511 *       not read
B      a free via place on the pin's own track and the tracks    95       278 *       not read
       beside it, own M2 clear; 6 rows and 100 sites searched
C      scan flops first; 10 rows and 150 sites                   62       215 *       not read
D      and then 40 rows and 300 sites                            26       117 *       not read
E      and then 80 rows and 600 sites                            25       94 + 34     +11.3 ps
F      pins closer than 110 nm do not share a track              13       64 + 41     -1.3 ps
G      cells of the repairs seated too; pins of released cells   5        20          -26.1 ps
       not counted as shut in before routing; setup margin
       45 ps
H      as G with setup margin 15 ps, and one more repair before  9        38          +11.4 ps
       routing when seating leaves the check short (kept)
=====  ========================================================  =======  ==========  =========

The faults are those that the first detailed route leaves with every
released wire held. The held nets let go count those released before the
first route for shut-in pins and those released at its faults, and after a
plus sign those let go in the routes of the later repair passes; * marks
trials whose later passes were not read.

In trials E and F the repair passes placed their new cells without the
check, and 34 and 41 more held nets were let go in their routes. In trial G
the seating moved cells after the setup repair, and the finish missed setup
by 26.1 ps; the larger margin before routing did not help. A trial that let
the second repair of H size cells only (no buffers) missed setup by 17.0 ps
at the finish, after the repair on extracted wires had buffered and seated
again, and was not kept. The figures of SS setup are the flow's
own reading after extraction (``finish/dpd_top.corners.rpt``).

4. Outcome of trial H
=====================

- Legalization: 350 of the 960 new cells were not open; 348 moved to open
  places, by 3.13 um at the median and 29.21 um at most. The flag flops of
  lanes 2 and 3 stay beside their reset stages in the root channel, where no
  place east of the channel is open within 80 rows and 600 sites.
- Repair before routing: the slew pass added 62 buffers and seated 18 cells;
  the setup pass went from -224.1 ps to a first repair, seated 23 cells
  (new paths at -4.0 ps), repaired again and seated 54 of 63 cells, ending
  at +17.1 ps on the new paths and +14.6 ps in the design.
- Routing: no pin of a new, moved or resized cell was shut in. The first
  route left 9 faults (5 at the two flag flops, 3 at an OA22x2 and 1 at an
  XNOR2x1), and 38 held signal nets next to them were let go; the route
  then closed. The repairs on extracted wires resized 4 cells for setup and
  added 28 hold buffers in shift at SS, and their routes let no held net go.
- 1,856 nets were routed by the ECO: 1,790 changed by the import, clock,
  scan and repair steps, 38 held nets let go, and 28 nets of the last
  repair. The held-wire proof compared the other 46,187 nets with the
  release: all equal. The routed nets' wiring in the final DEF starts at
  the pins' vias on M1 and reaches M7: nets with wiring on M2 1,856, M3
  1,830, M4 1,505, M5 1,025, M6 678 and M7 178, so every signal layer is
  touched, as in release 1.2's first run.
- Cells added 1,160 (960 of the patch and 200 of the repairs), against
  1,041 in release 1.2; the goal's bound was re-derived as 1,200 (plan,
  section 10.6).
- Timing at the finish (flow extraction): setup +11.4 ps and hold +40.6 ps
  at SS, hold +15.0 ps at FF.

The sign-off figures of this layout are those of the release run
(runs/release_4.rst).

5. What is still open
=====================

38 held signal nets are let go where 9 faults are left after the first
route, 5 of them at the pins of the two flag flops that no open place takes.
This stands in ``signoff/pending`` as ``eco1_held_wires``. A further step
would seat the flag flops in the root channel with their clock leaves, or
move the count logic towards the lane outputs, where the rows are emptier;
either changes the ECO's clock step or the first positions, and was not
tried.
