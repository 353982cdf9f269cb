=====================================
Runs
=====================================

Each run that decided something has a short record in this folder. The table
below lists the runs with the commit they were made from and their main
figures. Timing is at SS unless stated. Figures that involve an SRAM rest on
the kit's typical-only SRAM view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R10 root stage
     - 4ec2e83
     - synthesis
     - met at 600 (RVT)
     - 0
     - not run
     - n/a
     - n/a
     - n/a
     - lane_r10.rst
   * - first synthesis, lane
     - 0a976a1
     - synthesis
     - +1 (estimate)
     - 0
     - not run
     - n/a
     - n/a
     - 3,081
     - first_synthesis.rst
   * - first synthesis, top
     - 1e9258a
     - synthesis
     - -73 (estimate, clk_div2)
     - n/a
     - not run
     - n/a
     - n/a
     - 12,087
     - first_synthesis.rst
   * - trial placement, lane
     - 1e9258a
     - placement
     - +32.0
     - 0
     - not run
     - 0 (estimate)
     - not run
     - 3,437
     - placement_trial.rst
   * - trial placement, top
     - 1e9258a
     - placement
     - +90.4
     - 0
     - not run
     - 0 (estimate)
     - not run
     - 13,918
     - placement_trial.rst
   * - lane sign-off, clean checkout
     - 1ed31f3
     - GDS, whole sign-off
     - +36.1
     - 0
     - +4.4
     - 0
     - 0
     - 3,482
     - lane_signoff_1.rst
   * - lane clock trees, layout 1
     - 7040152
     - clock tree
     - +8.9
     - 0
     - +5.7
     - n/a
     - n/a
     - not kept
     - lane_cts_1.rst
   * - lane routing, layout 1
     - 7040152
     - detailed route, extracted
     - +10.7
     - 0
     - +8.0
     - 0
     - 0
     - 3,477
     - lane_route_1.rst
   * - lane sign-off, layout 1
     - 7040152
     - whole sign-off (FAIL)
     - +32.5
     - 0
     - -30.7 (shift)
     - n/a
     - 0
     - 3,477
     - lane_route_1.rst
   * - lane clock trees, layout 2
     - 12bc948
     - clock tree
     - +6.3
     - 0
     - +5.2
     - n/a
     - n/a
     - 3,490
     - lane_cts_1.rst
   * - lane routing, layout 2
     - 12bc948
     - detailed route, extracted
     - +28.9
     - 0
     - +10.2
     - 0
     - 0
     - 3,500
     - lane_route_1.rst
   * - top placement
     - a545777
     - placement
     - +108.4
     - 0
     - not run
     - 0 (estimate)
     - n/a
     - 13,845
     - top_cts_1.rst
   * - top clock trees
     - 65cc138
     - clock tree
     - 0.0
     - 0
     - +10.2
     - n/a
     - n/a
     - 14,097
     - top_cts_1.rst
   * - top routing
     - 65cc138
     - detailed route
     - 0.0
     - 0
     - +10.4
     - 0
     - 0
     - 38,169 with macros
     - top_route_2.rst
   * - top ECO
     - 65cc138
     - ECO on the routed top
     - 0.0
     - 0
     - +17.5
     - n/a
     - 0
     - n/a
     - top_eco_1.rst
   * - top sign-off
     - 52ae846
     - whole sign-off (FAIL: structure, crossings, levels, record)
     - 0.000
     - 0
     - +2.2
     - n/a
     - 0 beyond stock
     - 7,336 cells
     - top_signoff_1.rst
   * - top sign-off, clean checkout
     - 52a9930
     - GDS, whole sign-off (PASS)
     - 0.0
     - 0
     - +2.2
     - n/a
     - 0
     - 7,336 cells, 55,990 placed
     - top_signoff_2.rst
   * - own reports and simulations
     - 52a9930
     - flat timing, crossing spread, skew, insertion, SLVT, utilization, IR sum, scan shift, four-state
     - 0.0 (flat, func SS)
     - 0
     - +9.3 (flat, func FF), -3.9 (flat, shift FF)
     - n/a
     - n/a
     - n/a
     - ``reports/*.txt``
   * - hand-off views and read-back
     - 66daae1 (layouts copied at f69f7fc)
     - GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, read back (PASS)
     - 0.00 (top, func SS, flow's extraction)
     - 0
     - +4.90 (top, func FF); view outputs 40.6 ps optimistic without derate
     - n/a
     - n/a
     - n/a
     - handoff_1.rst
   * - top placement trials, six variants
     - f69f7fc (floorplan), adopted in f685f88
     - placement
     - +158.4 (adopted), +108.4 (as before)
     - 0
     - not run
     - n/a
     - n/a
     - 44,935 placed (54,628 before)
     - top_place_2.rst
   * - top layout with SLVT delay stages
     - f685f88
     - global route (stopped on the guard)
     - -274.0
     - -28,964
     - +15.1
     - n/a
     - n/a
     - n/a
     - top_cts_2.rst
   * - top layouts with the clock fixes
     - 1562d49, 120a8db, f6726eb, e2351a2
     - GDS
     - +15.6 (ECO, e2351a2)
     - 0
     - +11.2 (ECO, func FF)
     - n/a
     - 0
     - 6,189 cells
     - top_cts_2.rst
   * - whole sign-off of both levels with margins
     - efffdec
     - whole sign-off (lane PASS, top FAIL on the record only)
     - +40.1 lane, +15.7 top
     - 0
     - +13.3 lane, +15.3 top
     - n/a
     - 0 beyond stock
     - 3,510 / 6,189 cells
     - top_signoff_3.rst
   * - lane view against flat timing
     - 52a9930 and efffdec layouts
     - flat timing, sample inputs
     - n/a
     - n/a
     - -3.9 to +14.6 (shift FF)
     - n/a
     - n/a
     - n/a
     - flat_view_1.rst
   * - hand-off views of the final layouts
     - f9d784f (layouts of e2351a2)
     - GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, read back (PASS)
     - +30.47 (top, func SS, timer)
     - 0
     - +9.87 (top, func FF, timer)
     - n/a
     - n/a
     - n/a
     - handoff_2.rst
   * - release 1.0, clean checkout
     - f9d784f
     - GDS, whole sign-off of both levels (PASS), own reports and simulations
     - +40.1 lane, +18.0 top
     - 0
     - +13.3 lane, +14.6 top
     - 0
     - 0 beyond stock
     - 3,510 / 6,278 cells, 22,966 / 43,334 placed
     - release_1.rst
   * - release 1.1, clean checkout
     - 9bdd06d
     - GDS, whole sign-off of both levels (PASS), every own report and simulation within the run
     - +40.1 lane, +18.0 top
     - 0
     - +13.3 lane, +14.6 top
     - 0
     - 0 beyond stock
     - 3,510 / 6,278 cells, 22,966 / 43,334 placed
     - release_2.rst
   * - ECO 1 on the released top, working build
     - 1e2917f
     - GDS of the ECO'd top; every sign-off check passed but record, which had no row yet
     - +12.4 top
     - 0
     - +10.2 top
     - 0
     - 0 beyond stock
     - 1,041 cells added, 188 removed, 44,187 placed at the top
     - eco1_1.rst
   * - release 1.2, clean checkout
     - 0f700ef
     - GDS of both levels and of the ECO'd top, whole sign-off of dpd_lane, dpd_top and dpd_top_eco1 (PASS), every own report and simulation on both tops within the run
     - +40.1 lane, +18.0 top, +12.4 ECO'd top
     - 0
     - +13.3 lane, +14.6 top, +10.2 ECO'd top
     - 0
     - 0 beyond stock
     - 22,966 / 43,334 placed, 44,187 placed after the ECO
     - release_3.rst
   * - hand-off views of release 1.2
     - 1e2917f
     - views of the ECO'd top read back and timed against its netlist (PASS)
     - +2.08 ECO'd top (flow's extraction)
     - 0
     - +9.50 (FF)
     - n/a
     - n/a
     - outline and pins as released
     - handoff_3.rst
   * - ECO 1 seated for pin access, working build (trials A to H)
     - 2fefb29
     - GDS of the ECO'd top; sign-off checks frozen, goals (ECO figures), placement, routing, timing, equivalence, DRC and LVS passed in a partial run (the lane's levels and IR need the lane's whole run)
     - +13.5 top
     - 0
     - +14.4 top (FF)
     - 0
     - 0 beyond stock
     - 1,160 cells added, 188 removed, 38 held nets let go
     - eco1_2.rst
   * - hand-off views of release 1.2, seated ECO
     - 2fefb29
     - views of the ECO'd top read back and timed against its netlist (PASS)
     - +16.85 ECO'd top (flow's extraction)
     - 0
     - +9.92 (FF)
     - n/a
     - n/a
     - outline and pins as released
     - handoff_4.rst
   * - release 1.2 with the seated ECO, clean checkout
     - 2fefb29
     - GDS of both levels and of the ECO'd top, whole sign-off of dpd_lane, dpd_top and dpd_top_eco1 (PASS), every own report and simulation on both tops within the run; 38 held nets let go (pending)
     - +40.1 lane, +18.0 top, +13.5 ECO'd top
     - 0
     - +13.3 lane, +14.6 top, +14.4 ECO'd top
     - 0
     - 0 beyond stock
     - 22,966 / 43,334 placed, 44,306 placed after the ECO
     - release_4.rst
   * - first synthesis of the base, top with the lane's view
     - 1a14e4b
     - synthesis and placement; count paths timed at SS
     - +250.0 on the count paths (placed)
     - 0
     - not run
     - n/a
     - n/a
     - 38,431 cells, 5,299.6 um2
     - first_synthesis_2.rst
   * - spare cells in both levels, pin access repaired on the routed base
     - cb60d3a
     - GDS of both levels; spare report PASS (0 shut pins)
     - +7.2 lane, +19.5 top (flow's own)
     - 0
     - +16.8 lane, +15.3 top (FF, flow's own)
     - few edges over adjusted capacity, as released
     - 0
     - 444 spares a lane, 816 at the top
     - spares_1.rst
   * - hand-off views of release 1.3
     - cb60d3a
     - views of both levels read back and timed against the netlist (PASS)
     - +41.30 top (flow's extraction)
     - 0
     - +7.08 (FF)
     - n/a
     - n/a
     - outline and pins as released
     - handoff_5.rst
   * - release 1.3, clean checkout
     - 1a14e4b
     - GDS of both levels, whole sign-off of dpd_lane and dpd_top (PASS), every own report and simulation within the run
     - +29.9 lane, +17.2 top
     - 0
     - +16.4 lane, +14.3 top
     - 0
     - 0 beyond stock
     - 23,534 / 43,733 placed
     - release_5.rst
   * - ECO 2, working runs
     - 14dbcbd
     - change lists, connections, held routing and whole sign-off of both ECO'd levels (record and levels open until a recorded run)
     - +29.9 lane, +17.2 top
     - 0
     - +16.1 lane, +14.0 top
     - 0
     - 0 beyond stock
     - same cells as release 1.3; 73 and 22 nets rerouted
     - eco2_1.rst
   * - release 1.4 hand-off views
     - 444f27c
     - views of both ECO'd levels read back and timed (PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - outline and pins as released
     - handoff_6.rst
   * - release 1.4, clean checkout
     - a13977f
     - GDS of both levels and ECO 2 on both, whole sign-off of dpd_lane, dpd_top, dpd_lane_eco2 and dpd_top_eco2 (PASS), every own report and simulation within the run
     - +29.9 lane, +17.2 top (ECO'd)
     - 0
     - +16.1 lane, +14.0 top (ECO'd)
     - 0
     - 0 beyond stock
     - 23,534 / 43,733 placed, unchanged by ECO 2
     - release_6.rst
   * - release 1.4, second clean checkout, lock compared
     - c91313b
     - as release_6.rst on a new machine, lock PASS at all four configurations, recorded figures unchanged
     - +29.9 lane, +17.2 top (ECO'd)
     - 0
     - +16.1 lane, +14.0 top (ECO'd)
     - 0
     - 0 beyond stock
     - 23,534 / 43,733 placed, unchanged by ECO 2
     - release_7.rst
   * - release 1.5, first clean checkout
     - c9b3f76
     - GDS of both levels from the RTL with ECO 2's clamp and the control mends, whole sign-off of dpd_lane and dpd_top (PASS); flat hold in func at SS and the top's spare reach failed
     - +44.3 lane, +24.4 top
     - 0
     - +9.4 lane, +11.9 top; flat -3.4 (func SS)
     - 0
     - 0 beyond stock
     - 23,333 / 43,754 placed
     - release_8.rst
   * - hand-off views of release 1.5
     - bc9ad18
     - views of both levels read back and timed against the netlist (PASS), working build with the release run's final layouts
     - +34.11 top (flow's extraction)
     - 0
     - +8.04 (FF)
     - n/a
     - n/a
     - outline and pins as released
     - handoff_7.rst
   * - release 1.5, clean checkout
     - bc9ad18
     - GDS of both levels, whole sign-off of dpd_lane and dpd_top (PASS), every own report and simulation within the run
     - +44.3 lane, +12.6 top
     - 0
     - +9.4 lane, +15.0 top
     - 0
     - 0 beyond stock
     - 23,333 / 43,495 placed
     - release_9.rst
   * - release 1.6, clean checkout
     - 73be71f
     - GDS of both levels from the RTL with the lane's reset mend, whole sign-off of dpd_lane and dpd_top (PASS), every own report and simulation within the run
     - +40.0 lane, +22.3 top
     - 0
     - +13.4 lane, +12.7 top
     - 0
     - 0 beyond stock
     - 23,186 / 44,600 placed
     - release_10.rst
   * - hand-off views of release 1.6
     - 73be71f
     - views of both levels read back and timed against the netlist (PASS), in the release run's build
     - +42.56 top (flow's extraction)
     - 0
     - +8.10 (FF)
     - n/a
     - n/a
     - outline and pins as released
     - handoff_8.rst
