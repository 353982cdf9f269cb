=========================================
Spare cells of release 1.3 in both levels
=========================================

1. Runs
=======

The spare clusters were built into the flow of both levels (plan, section
11) and both levels were taken to their final layouts and GDS at 4 layout
threads. The figures below come from the build of commit cb60d3a unless a
run is named; the release run of the same commit rebuilt the same layouts
(runs/release_5.rst). The spare report (``make report-spares``) judged the
final layouts, and its excerpts are in ``runs/reports/spares_lane.txt`` and
``runs/reports/spares_top.txt``.

2. Clusters
===========

The placement stage of each level inserts the clusters after global
placement and before the repair, legalizes them with the rest of the design
and places them as fixed. The counts are given below.

=====  ========  ======  =================  =============================
Level  Clusters  Spares  Share, placed      Spare flops by domain
                         / final
=====  ========  ======  =================  =============================
Lane   37        444     1.97% / 1.89%      clk_lane 70, clk_div2 4
Top    68        816     2.02% / 1.87%      clk_lane 18, clk_div2 58,
                                            clk_div4 54, hclk 6
=====  ========  ======  =================  =============================

The share falls after placement because the tree and the repairs add cells
and no spare. Every spare kept its master, place and orientation from the
placement record to the final layout, at both levels.

The top's grid keeps 57 of its 81 points. The others fall on the SRAMs,
their halos or the keep-out and find no free place within 6 um, and are
dropped, as the placement log lists them. A column of four clusters in the
east half of the root channel, 2.5 um or more from the trunks, was tried
for the correlator's basis registers there, in the build of commit
7991ec0. The two points beside the capture SRAMs found no free place, the
largest distances did not change (63.4 um to a gate, 67.7 um from a
clk_div2 register to a spare flop in that build), and the column was not
kept. On the release layouts the figures are 64.1 and 65.1 um (plan,
section 11.3).

3. Scan and trees
=================

The stitching leaves every spare flop out, so the chains are those of
release 1.2 in count: 6 lane chains of 568 or 569 bits and 8 top chains of
850 or 851 with four lockup latches. The tree builder took every spare flop
as a sink. The floorplan check counted the spare flops apart from the scan
flops (74 in the lane and 136 at the top), since their SE is tied.

4. Pin access
=============

The first scheme, M2 blockages over the spare outputs only before routing,
left 91 shut entries in the lane and 118 at the top on the final layouts of
commit 7991ec0. Flops
failed the line-end check of their own M2 pins (another net's M2 on the
track beside D, SE or SI), tied inputs had every via place taken by other
nets, and some AOI22 and OAI22 could not give each pin a track of its own.
Two further blockage schemes before routing were tried and not kept:

* blockages with the line-end margin around each flop, which left shorts
  and end-of-line faults, because the tie and clock nets must still reach
  the flop's own pins inside them;
* blockages over the tied inputs with holes at their via places, which left
  118 to 181 router faults in a trial run.

The kept scheme works on the routed layout. After detailed routing the test
is run on the spares, one via place is chosen for each shut pin where the
fewest other nets must move, those nets lose their wiring, and M2 blockages
cover the zones that the test checks, cut back 31 nm along the track and 20
nm across from every wire and pin shape of the spare's own nets. The nets
are then routed again. With the blockages cut back by only the minimum
spacing of 18 nm, the lane had 92 router faults after the first round. The
rounds of the release build are listed below.

==========  ========  ==================  =========  ============
Level       Start     Round 1             Round 2    Clean-up
==========  ========  ==================  =========  ============
Lane route  89 shut   6 shut, 5 faults,   0 shut, 5  0 shut, 0
                      85 nets moved       faults     faults
Top route   146 shut  5 shut, 23 faults,  0 shut,    0 shut, 0
                      131 nets moved      23 faults  faults
==========  ========  ==================  =========  ============

The clean-up takes away each blockage that the router still runs into and
routes once more. The routed repairs reopen what their own wiring shuts (2
pins in the lane, 3 at the top), and the finish stage removes every
blockage before the final layout is written. The final layouts have no
shut spare pin, and the sign-off routing and DRC checks passed on both.

5. Timing
=========

The spares moved the timing of the finish stages as listed below, in ps
(flow's own figures, SS setup and FF hold). The figures of sign-off are in
runs/release_5.rst.

=====  =====================  ======================
Level  Without spares         With spares
=====  =====================  ======================
Lane   setup 30.0, hold 16.9  setup 7.2, hold 16.8
Top    setup 13.4, hold 15.4  setup 19.5, hold 15.3
=====  =====================  ======================

Without spares, the lane is that of releases 1.1 and 1.2, and the top is
the rolled-in RTL synthesized against release 1.2's lane view and laid out
by the flow of commit 0753dd9, before the spares.

The lane's own figure of 7.2 ps is that of a port path and does not stand
at sign-off. With 70 spare flops added to the ungated clk_lane tree, the
register that the flow takes as the reference of the port budgets moved to
the gated tree, and the credit for the shared clock path on the
``tx_out`` port paths fell from 26.5 to 10.7 ps. Sign-off reads that path
at +34.7 ps.

6. Not checked
==============

* ``dont_touch`` is not in the DEF, so the report does not see it. That no
  repair used or changed a spare is covered only by the placement record
  and the tie and load checks.
* The clock of a spare flop is read at SS in function mode only.
* A blocking net found on M1 or on a via is routed again but gets no
  blockage of that layer. None was found here.
