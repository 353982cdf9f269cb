=====================================
Rishiri-DPD layout reports
=====================================

1. Reports
==========

The engine is signed off one level at a time, so the sign-off command judges
the lane and the top each on its own. Several targets of the implementation
plan span both levels or are not judged there at all. The project's own
reports measure them from the layout results of both levels. Each report
writes a few lines into ``runs/reports`` with its figures, its limit and the
worst items, and exits non-zero when a figure is over its limit or cannot be
read. A missing file, a missing report section or a line that is not parsed
is a failure.

The reports are listed below. ``make reports`` runs them all and fails if any
of them fails, and each make target also runs alone.

======================  ==========================================  ====================================  =====================================  =========================  ==========================
Make target             Measures                                    Limit                                 Source of the limit                    Report file                Script
======================  ==========================================  ====================================  =====================================  =========================  ==========================
report-flat-timing      worst setup and hold slack of both levels   0 ps                                  sign-off timing limits of each level   ``flat_timing.txt``        ``flat_timing.tcl``
                        linked flat, and the worst paths across a
                        lane boundary, in func and shift at SS and
                        FF
report-crossing-spread  clock arrival difference between launch     50 ps                                 implementation plan, section 5.2       ``crossing_spread.txt``    ``crossing_spread.py``
                        and capture flop of every crossing pair,
                        worst per lane instance and corner
report-clock-skew       latest minus earliest clock arrival over    100 ps                                implementation plan, section 5.2       ``clock_skew.txt``         ``clock_skew.py``
                        the registers of both levels, per clock
report-insertion        latest clock arrival at the registers       595 ps (clk_lane, crossing and        implementation plan, section 5.2       ``clock_insertion.txt``    ``clock_insertion.py``
                                                                    boundary sinks), 714 ps (other
                                                                    divided-clock sinks)
report-slvt             SLVT cells as a share of each level's       32%                                   implementation plan, section 5.5       ``slvt_share.txt``         ``slvt_share.py``
                        standard cells
report-utilization      utilization of each level by the plan's     58% (lane) and 52% (top), within      implementation plan, section 3.1,      ``utilization.txt``        ``utilization.py``
                        definition at the start of layout, and      6 points, at the start of layout      with the tolerance of the floorplan
                        after routing                                                                     settings
report-ir-drop          static drop of lane and top added, per      3% of the supply                      implementation plan, section 5.4       ``ir_drop.txt``            ``ir_drop_sum.py``
                        rail
report-cells            the top's cells by kind and by unit at      none                                                                         ``cells.txt``              ``cell_breakdown.py``
                        each stage from the floorplan to the
                        final layout
report-spares           spare cells of each level: count and mix,   ``plan(spare_share)`` and the reach   plan figures of the layout library     ``spares_lane.txt``,       ``spare_report.py``,
                        ties, distance to the nearest spare,        figures, every other item must hold                                          ``spares_top.txt``         ``spare_report.tcl``
                        clock trees, scan chains, place against
                        the record and pin access
======================  ==========================================  ====================================  =====================================  =========================  ==========================

The implementation plan gives the starting utilizations but no tolerance. The
reports take the 6 points that the floorplan settings and the floorplan check
use. The start of layout is the floorplan after the scan swap. The routed
figure is printed beside it and is not judged.

The crossing report names the worst pair of each lane instance and of the
top. Every pair, with its spread, instance and corner, is listed worst first
in ``build/reports/crossing_spread.pairs.tsv``.

The cell report judges no figure. It fails when a stage's netlist and DEF do
not hold the same cells, or when a name matches patterns of two kinds.

The three clock reports also count the spare flops among the registers of
each corner, per clock, and fail when a spare flop of the lane or top layout
has no arrival. Every lane instance holds the lane's spare flops.

The spare report judges each level on its final layout in seven items, each
with a verdict of its own, listed in section 3.5. In CI, ``make
check-spares-lane`` and ``make check-spares-top`` judge the placed levels on
items 1, 2, 3 and 6 beside the floorplan check, and write their reports into
``build/reports/spares``.

The excerpts in ``runs/reports/eco1`` come from the reports on the top of
ECO 1 (release 1.2) at commit 2fefb29, and those in ``runs/reports/eco2``
from the reports on the ECO'd levels of release 1.4 at commit a13977f. The
make targets of both ECOs have left the build.

2. Inputs
=========

The reports read the final products of both levels by default. Until those
exist, ``REPORT_STAGE=place`` reads the placed levels, and each level's
parasitics are then estimated from its placement and used at both corners.
The files are read as they stand, and no report rebuilds a layout stage.
Every input is a make variable, listed below with its default.

=======================  =================================================  =============================================
Variable                 Default                                            Read by
=======================  =================================================  =============================================
``REPORT_STAGE``         ``final``                                          every default below
``REPORT_LANE_V``        ``build/dpd_lane/STAGE/dpd_lane.v``                timing reports
``REPORT_TOP_V``         ``build/dpd_top/STAGE/dpd_top.v``                  timing reports
``REPORT_LANE_SPEF``     ``build/dpd_lane/final/dpd_lane.CORNER.spef``      timing reports, by lane instance
``REPORT_TOP_SPEF``      ``build/dpd_top/final/dpd_top.CORNER.spef``        timing reports
``REPORT_LANE_DEF``      ``build/dpd_lane/STAGE/dpd_lane.def``              SLVT share, utilization
``REPORT_TOP_DEF``       ``build/dpd_top/STAGE/dpd_top.def``                SLVT share, utilization
``REPORT_LANE_LEF``      ``build/dpd_lane/STAGE/dpd_lane.lef``              SLVT share, utilization, cells
``REPORT_LANE_START``    ``build/dpd_lane/floorplan/dpd_lane.def``          utilization at the start of layout
``REPORT_TOP_START``     ``build/dpd_top/floorplan/dpd_top.def``            utilization at the start of layout
``REPORT_LANE_SIGNOFF``  ``build/so_lane_full/report.json``                 IR drop
``REPORT_TOP_SIGNOFF``   ``build/so_top_full/report.json``                  IR drop
``SPARE_LANE``           ``build/dpd_lane``                                 spare report, its clock, final and place stages
``SPARE_TOP``            ``build/dpd_top``                                  spare report, its clock, final and place stages
``SPARE_LANE_RECORD``    ``build/dpd_lane/place/dpd_lane.spares.tsv``       spare report
``SPARE_TOP_RECORD``     ``build/dpd_top/place/dpd_top.spares.tsv``         spare report
``SPARE_BLOCK_LEF``      ``build/dpd_lane/final/dpd_lane.lef``              spare report of the top
``SPARE_BLOCK_LIB``      ``build/dpd_lane/final/dpd_lane.SS.lib``           spare report of the top
=======================  =================================================  =============================================

The clock reports take their spare flops from ``REPORT_LANE_DEF`` and
``REPORT_TOP_DEF``.

3. Method
=========

3.1 Flat design
---------------

The timing reports link the top's netlist with the lane's netlist as a
hierarchy, read the lane's parasitics once for each lane instance and the
top's parasitics, and read the top's constraints of the mode. Every mode and
corner is timed in a session of its own, with the SS or FF views of the kit.
The SRAM has its typical view at both corners.

3.2 Clock tree
--------------

Clock arrivals are only figures once the trees are built. Before any other
step, the timing reports count the register clock pins on each driver. A
driver with more than 64 of them means that no tree is built, and the report
fails with "no clock tree". The flat timing report then still times the
design with ideal clocks and prints those figures, marked as not sign-off
figures.

3.3 Clock arrival
-----------------

The arrival of a register is the late arrival of the rising clock edge at its
clock pin, with propagated clocks and the 5% derates of the constraints, from
that clock's own rising edge. Flip-flops count as registers. Clock gates,
lockup latches and SRAM clock pins are left out.

A crossing pair is a capture register of one clock of a crossing and each
register of the other clock in its fan-in. Both directions are taken between
clk_lane and clk_div2 and between clk_div2 and clk_div4. A pair counts for the
lane instance that holds either of its flops, and for the top otherwise.

A boundary register is in the fan-in or fan-out of a lane instance's data
pins. The lane clock pins are left out. A divided-clock register on a
crossing pair or at a lane boundary is held to the 595 ps limit.

3.4 Cells by kind and unit
--------------------------

The cell report reads each stage's DEF with the gate netlist of the same
stage. The placement and final stages write a netlist. The floorplan, tree
and route stages get one written from their DEF, because the tree and route
stages write none and the synthesis netlist lacks the scan flops and the
scan input tie of the floorplan. A DEF component that the netlist lacks is
allowed only for taps, row ends and fill, which are counted from the DEF
alone.

The kind of a cell comes from its instance name, by the patterns in
``tools/cell_kinds.tsv`` of the names that the layout program, synthesis and
the flow's own scripts give. A name that matches no pattern counts as other
and is listed by its stem. A buffer or inverter of the repair kinds or of the
synthesis logic whose input traces back through buffers and inverters to the
``scan_en`` port counts as scan.

A register, SRAM, lane or named RTL cell takes its unit from its name
(``u_solver``, ``u_lane0``). Every other cell takes the unit of the nearest of
these in its fanout, searched breadth first, and of equally near ones the
first. A cell that reaches only output ports is counted under ports.

3.5 Spare cells
---------------

A spare is a cell named ``spare_<cluster>_<kind>_<n>``, or
``spare_<cluster>_tie`` for a cluster's tie cell. The placement stage records
every spare with its master, kind, cluster, clock domain, lower-left corner
and orientation, and that record is the reference of the report. The layout
program reads each layout from its DEF with the level's function-mode
constraints at SS, and writes the pins of every spare with their nets and
drivers, the clocks that the timer brings to every register clock pin and,
on the final layout, the pins that the layout library's pin access test
finds shut. The judged layout is the final one in ``make reports`` and the
placed one in CI. The items are listed below.

====  ==============================================================  ==========================
Item  Rule                                                            Layouts
====  ==============================================================  ==========================
1     the spares found by name equal the record, every name follows   judged
      the rule, their share of the placed cells (taps, fill and
      decap left out, spares counted in) is within the plan's
      tolerance, every kind and a tie in every cluster, and spare
      flops in every domain of the level
2     every spare gate input and the D, SE and SI of every spare      judged
      flop are driven by a tie cell, every spare output has no load,
      and no spare gate pin carries a clock
3     the Manhattan distance between cell centres from every logic    judged
      cell to the nearest spare of each gate kind, and from every
      functional register of a domain to the nearest spare flop of
      that domain, within the plan's reach figures
4     the timer brings to every spare flop's clock pin its recorded   clock stage and final
      domain alone
5     no spare in any chain file, and every spare flop's SI tied and  clock stage and final
      on no net of a chain member or scan input port
6     master, place and orientation of every spare as recorded        judged
7     no spare pin shut                                               final
====  ==============================================================  ==========================

The domains are clk_lane and clk_div2 in the lane, and clk_lane, clk_div2,
clk_div4 and hclk at the top. A register is in the domain of each clock that
reaches its clock pin, and SRAMs and lane blocks are left out.

4. Bad cases
============

Each report is seen to fail on a bad input. ``make test-reports`` runs the
cases below and checks that each report fails and names every failure.

=========================  =========================================  =================================================
Make target                Case                                       Failure named
=========================  =========================================  =================================================
test-report-flat-timing    a lane between two top registers, with a   setup slack across a lane boundary
                           50 ps clock
test-report-no-tree        the same design with a leaf limit of one   no clock tree
                           register
test-report-arrivals       arrival tables with a 60 ps crossing,      spread over 50 ps, skew over 100 ps, insertion
                           172 ps of skew and 622 ps of insertion,    over 595 ps, a line that is not parsed
                           and one table with a short line
test-report-crossing       a small lane whose clk_div2 flop is six    spread over 50 ps, measured by the timer
                           buffers behind its clk_lane flop
test-report-layout         a lane of four cells, three of them SLVT,  SLVT share over 32%, utilization off the plan,
                           and a top with a cell that no LEF names    an unknown master
test-report-ir-drop        lane and top drops of 3.25% on VDD, and    VDD over 3%, VSS not readable
                           a VSS item with no figure
test-report-cells          a netlist that lacks a cell of its DEF,    cells missing from the netlist and from the DEF,
                           holds a cell the DEF lacks and gives a     a cell of another master
                           third cell another master
test-spare-report          a small lane with two spare clusters,      one item-named failure for each spoiled spare
                           which passes, and a copy with a spare
                           moved, one resized, one recorded and
                           absent, an output with a load, an input
                           untied, a gate input on a clock, a flop
                           in a chain file, a flop on the other
                           clock, an SI on a chain net and no
                           clk_lane spare flop
test-spare-access          the small lane, open, and a copy with M2   the inverter's input and output shut
                           of another net on every track over a
                           spare inverter
=========================  =========================================  =================================================

The clock report case ``test-report-arrivals`` also reads the small spare
lane as the layout of its arrival tables, which lack its three spare flops.

5. Limitations
==============

The reports have the following limits.

* The crossing pairs and boundary registers are found by tracing the netlist,
  so a pair that the constraints make false still counts. The lane's reset
  and scan enable pins reach every lane register, so every divided-clock
  register of a lane counts as a boundary register.
* The spread of a pair compares the late arrivals at both flops. Early
  arrival at one flop against late arrival at the other is not taken.
* hclk has no insertion limit and is reported for skew only.
* The timer passes no rising clock edge through a clock gate whose test
  enable is held at 1. In shift mode the flat timing report therefore moves
  the constant of ``scan_mode`` from the port to its other loads (the clock
  mux selects) and leaves the gates' test enables free. The gates' enable
  checks are then timed in shift too, which the constraints do not ask for.
* The flat timing report fails when any register gets no rising clock edge,
  and the arrival tables fail the same way.
* The flat link reads the lane's parasitics by instance. Drivers of nets
  that cross a lane boundary come out as not or only partly annotated, and
  the flat timing report prints their count without failing on it.
* The no-clock-tree rule is a count of register clock pins on one driver. The
  bad case proves the rule acts, with a leaf limit lowered to fit the small
  design, and not the value of 64.
* The IR drop report adds the figures of the two sign-off runs as they stand.
  It does not check that both runs judged the current layouts.
* Cell kinds follow the names, not the stage that added a cell. At the top,
  the timing repair after the tree adds the remapped logic, which counts as
  placement repair. The two tie cells of synthesis have plain names and count
  as synthesis logic.
* A cell whose fanout reaches several units at the same depth counts for the
  first of them only, so a buffer that feeds all four lanes counts for one
  lane.
* The spare report's distances are between cell centres and take no account
  of the route that a fix would take.
* The spare report reads ties, clocks and chains from connectivity. It does
  not read the dont_touch marks of the gates and ties, which the DEF does not
  carry, nor whether a repair buffer was built from a spare.
* The spare flops' clocks are read at SS in function mode only.
