=====================================
Rishiri-DPD design review
=====================================

1. Scope
========

The findings below were raised against the implementation plan of
Rishiri-DPD before design work, from the statement of work and the plan
alone. Each finding came with a worked failing case. A second reading of the
plan added the cases S1 to S3. The fix column gives what the plan or the
specification now says, and the last column names the testbench run
(``+test=NAME`` of the top-level testbench), unit bench or flow run that covers
the finding. Its status in the current design is kept in the README.

2. Findings
===========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Known coefficients (1, 0.2j, 0.1-0.05j, 0) on a 100 MHz carrier were
       fitted with a 30.7 dB error, because the Gram matrix was conjugated on
       the wrong side.
     - serious
     - ``R[i][j] = sum conj(psi_i) psi_j`` and ``b[i] = sum conj(psi_i) z`` in
       the specification (section 6.3), the model and the RTL.
     - model tests ``test_recovery`` and ``test_recovery_fails_with_conjugated_gram``,
       and the ``workload`` run, which converges on an amplifier model
   * - R2
     - A divider phase chosen inside the block left 130 ps instead of 1,034 ps
       for ``obs_iq`` on about half the resets.
     - serious
     - ``tx_in_sync`` sets the divider phase (specification, section 4). A
       later sync that disagrees moves nothing and sets ``STATUS.SYNC_ERR``.
     - ``sync`` run (resets at both phases, capture alignment and
       ``fbsw_sel`` timing, a disagreeing sync) and the clock-root unit bench
   * - R3
     - The first solve after reset started from an uninitialised history SRAM.
     - serious
     - The scheduler writes the identity set into entry 0 of every lane before
       the engine is ready. Every set reaches a lane through the history.
     - ``first_update`` run and gate-level simulation from random SRAM contents
       (sign-off check gatesim)
   * - R4
     - With ``rst_n`` alone an AHB read waited for ever. After ``hresetn``
       alone the two ends of the handshake disagreed.
     - serious
     - Engine-ready and handshake-ready flags in hclk, with ERROR while they
       are low and for a waiting transfer. Both handshake ends are reset by
       either reset (specification, section 5).
     - ``reset_engine`` and ``reset_fabric`` runs, each with an access in the
       first cycle after the reset
   * - R5
     - ``hresetn`` alone re-enabled a lane disabled by software. A capture
       length rewritten mid-capture was read unsynchronised.
     - serious
     - Settings live in clk_div2 under ``rst_n``, are written whole through
       the handshake and are latched at the start of each turn.
     - ``reset_fabric`` run (settings and lane enables survive) and
       ``engine_meet`` run (settings rewritten mid-turn)
   * - R6
     - Zero input drove ``c[0][0]`` from 1.0 to 0.0001 in one iteration. A
       silent observation gave 0/0.
     - serious
     - Energy floors on both captures, early stops on residual and curvature,
       and a step bound. A skipped update sets a status bit and arms nothing.
     - ``energy`` run (zero input, zero observation, single tone) and model
       tests of the floors
   * - R7
     - A lane disabled mid-turn, or a silent frame strobe, left
       ``coef_armed`` set for ever and starved the other lanes.
     - serious
     - Frame, arm and bank logic run on the ungated clk_lane, a time-out
       withdraws the arm, and a disabled lane ends its turn.
     - ``timeout`` and ``lane_disable`` runs and the scheduler unit bench
   * - R8
     - clk_lane and clk_div2 reached the lane flops 100 ps apart against the
       50 ps crossing spread.
     - serious
     - One arrival target for both clocks at the lane pins, matched within
       20 ps at SS and FF.
     - crossing-spread report per lane instance at SS and FF
   * - R9
     - A clk_div2 path from a top register to a lane port register saw 250 ps
       of skew and missed hold at SS by about 162 ps.
     - serious
     - Every register of the three related clocks, at both levels, within
       40 ps of a common target near 550 ps.
     - flat timing across the hierarchy and the skew report per domain
   * - R10
     - Three root bits a stage needed 750 to 1,200 ps against about 731 ps.
     - serious
     - Eight root stages at two bits, with the products formed beside the
       root, keep the latency at 16 cycles.
     - one root stage synthesized at SS (runs/lane_r10.rst), then placed
       timing of the lane
   * - R11
     - The locked cell ceilings allow three times the estimates.
     - serious, not adopted
     - The locked figure is a ceiling against a runaway netlist. The size is
       held by the project's own count, with ``BRANCHES`` set nearest to
       115,000 placed cells.
     - first-synthesis run record and the README's size row
   * - R12
     - A counter both free-running and reset froze the divided clocks. Shift
       pulses vanished when the root gate's enable register held 0.
     - minor
     - The counter is held at zero in reset, so the divided clocks run at the
       clk_lane rate, and every root gate's test enable is ``scan_mode``.
     - clock-root unit bench, the four-state simulation after reset and the
       scan shift simulation
   * - R13
     - ``sum |o|^4`` over 2,048 samples at -12 dBFS reached 1.9e19, above
       2^63.
     - minor
     - Basis parts rounded to 16 bits, sums at most 44 bits a part.
     - ``gram`` run (full-scale capture, sums read back and compared) and the
       correlator unit bench against the model
   * - R14
     - Four 34 um lanes with their channels needed 145 to 172 um against a
       148 um die, and eight capture SRAMs did not fit one row.
     - minor
     - Channels start at 4 um, the die grows with the lane column at 2:1, and
       the capture SRAMs stand in two rows of facing pairs.
     - first floorplan run and the floorplan check in CI
   * - R15
     - The limits bind no skew or insertion-delay goal.
     - minor, not adopted
     - Those figures count one level's registers only and cannot state the
       cross-level targets.
     - the project's skew, insertion-delay and crossing-spread reports
   * - S1
     - ``hresetn`` alone falls while a write is reaching clk_div2. Flops that
       take the asynchronously asserted reset through D clear unevenly and
       corrupt a setting, or ``rst_n`` alone leaves the hclk end in an illegal
       state with HREADYOUT low.
     - serious
     - A reset that enters another, running domain is synchronised at both
       edges. The handshake's address and data registers have no reset and
       are held (specification, sections 5.1 and 5.2).
     - ``reset_fabric`` and ``reset_engine`` runs and the AHB unit bench
   * - S2
     - A lane disabled after its swap is armed kept the arm. A host load then
       went live half written, or a swap after the turn was never recorded.
     - serious
     - Before any turn ends with an arm pending the scheduler disarms, waits
       for ``coef_armed`` to fall and records the active set from
       ``coef_bank``. It never writes an armed lane's shadow bank.
     - ``lane_disable`` and ``host_load`` runs and the scheduler unit bench
   * - S3
     - An AHB transfer in the first cycle after ``hresetn`` was accepted by
       logic still held by the reset synchroniser and lost.
     - serious
     - ``hresetn`` is released synchronously to hclk and resets the AHB front
       end directly. The front end answers ERROR until the handshake is
       ready (specification, section 5.3).
     - ``reset_fabric`` run and the AHB unit bench

3. ECO 1
========

ECO 1 adds the full-scale counts of release 1.2 (specification, section 3.6)
to the released top. Its plan was read against the requirements and the
released design's documents and constraints, and four faults were found. They
are fixed in the plan of the ECO (runs/eco1_plan.rst) and listed in the
following table. The runs named in its last column were made at commit
2fefb29 (runs/release_4.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - About 64 new clk_lane flops (four 16-bit counts) on a top tree whose
       latest register sits at 583.3 ps against 595 ps, with the crossing
       spread at 34.4 of 50 ps. An untuned leaf of 17 flops near a lane's
       output pins broke insertion by 11.7 ps and the spread into the
       register file by 15.6 ps.
     - serious
     - One clk_lane flag flop a lane, with the counts on clk_div2 beside the
       register file. A clock step joins each new flop to the nearest leaf of
       its own tree and reports the arrivals before and after.
     - the insertion, skew and crossing-spread reports on the ECO'd top, and
       the clock step's arrival report
   * - E2
     - A register write holds for one clk_div2 cycle, so a clear meets two
       samples. With the sample winning, a full-scale sample in the first
       clk_lane cycle was counted and then cleared by the second, and a test
       with its sample in the second cycle alone passed.
     - serious
     - Both samples of the clear's clk_div2 cycle are added in one step and
       kept by the clear. The specification (section 3.6) and the interface
       description (section 6) state the outcome for each position.
     - ``engine_meet`` run (full-scale samples at both positions of the
       clear's cycle) and the AHB unit bench
   * - E3
     - The 128 ``tx_out`` nets gain a load and are routed again through the
       root channel, where the router also moves neighbours and clock trunks,
       and the repair starts a few ps above its margins, so it resized base
       cells. The frozen check of the clock tree compares cells, places and
       sinks, not wires.
     - serious
     - Base cells locked, every other net's wiring held while the changed
       nets are routed, new cells seated where the held wires leave their
       pins room, and repair confined to the new cells and changed nets. 38
       held signal nets are still let go at the faults of the first route,
       the open item of release 1.2.
     - the ECO's goals (``cells_moved`` of 0, ``cells_resized``,
       ``nets_rerouted``), the held-wire comparison of the route stage, the
       clock arrivals before and after, and runs/eco1_2.rst
   * - E4
     - The RTL check, bench, coverage and mutants read the design description,
       not the netlist of the patched RTL, so with the released description
       they compared the ECO'd netlist with the release 1.1 RTL and failed at
       the read data bits and the new registers.
     - serious
     - The ECO has its own description, ``designs/dpd_top_eco1.json``, which
       names the patched copy.
     - the ECO's whole sign-off run

4. Release 1.3
==============

Release 1.3 takes ECO 1 into the RTL and adds spare cells at both levels
(implementation plan, section 10). Its plan was read against the
requirements, the plan of the release and the released design's documents,
run records, layout scripts and constraints, and five faults were found.
They are fixed in the plan and listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - The top is synthesized with the lane as a black box. The counts'
       second-sample path (lane output register, ``tx_out`` buffers,
       full-scale detect, add into a clk_div2 count) has 904.2 ps, and
       without its timing synthesis builds ripple adders. ECO 1's first
       netlist built so missed setup at SS by 709.7 ps after placement.
     - serious
     - The top's synthesis reads the lane's SS view and keeps ECO 1's 700 ps
       bound on the clk_lane to clk_div2 paths, in a file that synthesis
       alone reads (``flow/constraints/dpd_top.synth.sdc``).
     - the base's first-synthesis record and the placed timing of the CLIP
       paths (runs/first_synthesis_2.rst)
   * - B2
     - Spares placed after global placement exist when the clock stage
       stitches the chains. The stitcher groups every scan flop by the net on
       its clock pin, so a spare with a tied clock stops the lane's clock
       stage (one gated clock net expected) or joins a top chain behind a
       lockup latch on a constant.
     - serious
     - Spare flops are left out of stitching by name, and the spare report
       reads the clock stage's chain files and the final layout.
     - the spare report and the scan shift simulation of all 32 chains
   * - B3
     - Spare flops kept off every tree cannot be joined in metal only. ECO
       1's one join beside a leaf moved its latest register from 583.3 to
       589.1 ps against 595, a tuning stage is a cell, and the top's
       clk_lane sinks sit 33 um or more from the AHB-Lite slave.
     - serious
     - Spare flops are sinks of their domain's tree before the clock stage,
       balanced like any register, with D and the scan pins tied and the mix
       split by domain.
     - the insertion, skew and crossing-spread reports with the spare flops
       counted
   * - B4
     - The base is routed after the spares are placed, so M2 can cover their
       M1 pins. A spare cannot move, and in ECO 1 the shut pins of two scan
       flops made 38 released nets be routed again.
     - serious
     - The base route keeps every spare pin reachable (routing blockages on
       M2 over the pins, removed after routing), and the spare report applies
       the pin-access test of ECO 1's stages to every spare on the routed
       base.
     - the spare report
   * - B5
     - Locking release 1.2's testbench makes the lock check fail at the
       commits of releases 1.1 and 1.2, and lifting the RTL lock left the RTL
       freeze unenforced.
     - moderate
     - The lock holds release 1.2's RTL and testbench together. The README
       states that the old commits rebuild their layouts and that their
       sign-off stands in their release records.
     - the lock check on main and the README

5. Release 1.4, ECO 2
=====================

ECO 2 clamps -32768 to -32767 at the lane outputs in metal only on release
1.3 (runs/eco2_plan.rst). Its plan was read against the requirements, the
plan of release 1.3, the spare layout and the design's documents, and five
faults were found. They are fixed in the plan and listed in the following
table. G1 to G4 concern the metal-only change, whose stages and tests run at
commit c91313b (runs/release_6.rst, runs/release_7.rst). G5 holds for the
RTL, which now carries the change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The change takes every NAND- and NOR-type spare of eight or more lane
       clusters beside the output stage, so the base's reach bounds (15 um,
       read at 13.3 to 13.8 um) fail on the ECO'd lane, and new wires can
       shut unused spares' pins once the base's blockages are gone.
     - serious
     - The spare report judges an ECO'd level against reach bounds of ECO
       2's own settings, and the ECO route puts the base's M2 blockages back
       over the pins of every unused spare before the new nets are routed.
     - the spare report on the ECO'd levels, with its own reach bounds and
       the pin access of every unused spare
   * - G2
     - A change to a file that the base build reads, or a base that does not
       rebuild byte for byte, makes the change list wire the wrong
       synthesized nets.
     - serious
     - Checksums of both start DEFs and netlists and of the lane's views are
       committed beside the change lists. The apply stage stops when a start
       differs from them, writes the change list again from the start and
       stops when it differs from the committed one.
     - the committed start checksums, the apply stage's stop on a mismatch,
       and its test on a changed start (``make test-eco2-start``)
   * - G3
     - Held wiring of the tie nets and of the rewired pins' old nets lands
       on the reconnected pins and shorts the new nets, and a bound counted
       from new nets alone fails at the first neighbour moved.
     - serious
     - The changed nets include the used spares' tie nets and the old nets
       of rewired pins, whose wiring is cut back and routed anew. The bound
       on rerouted nets counts them and adds an allowance for released
       neighbours.
     - the ECO's routing, DRC and LVS, and the ``nets_rerouted`` goal
   * - G4
     - The DRC deck's sample of windows can miss every window with ECO
       wiring, so a pass says nothing of the change.
     - moderate
     - The run record lists the 10 um windows that hold ECO wiring, and
       further draws of the command's DRC are run until each is checked, or
       the record names those that stayed unchecked.
     - the run record's list of those windows (``make eco2-drc-windows``)
   * - G5
     - The specification's ``sat16`` range, the identity case of section 3.1
       and the bench's case at -32767 become false.
     - moderate
     - The specification, interface description and integration notes state
       the symmetric range, and the bench moves its case one step inside
       negative full scale to -32766.
     - the bench's identity and near-full-scale cases and the documents

6. The 1,228.8 MHz grade
========================

A faster grade that signs off the same layouts at 1,228.8 MHz against
limits of its own was planned and its plan read against the requirements,
the grade's limits and release 1.4's documents, run records, reports,
constraints and sign-off configurations. Three faults were found and are
listed in the following table. The grade is not built in this release:
its locked limits are copied into ``signoff/``, but it has no sign-off
configuration, constraints or run, so none of the three is covered yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The plan let the learning path change a cycle count that the
       specification states, with a failing locked run listed as a miss.
       One RTL is judged at both grades, and no locked run measures
       correlation's n(n+3)/2 = 14 clk_div2 cycles a sample (2,048 samples
       take 46.7 us, and the Gram run waits 400 us), so a longer count
       passes unseen.
     - serious
     - No change may alter a stated count or fail a locked run. The
       multiply-accumulate may take more stages, since each sum recurs once
       every 14 cycles. A unit bench counts the correlator's cycles a
       sample, and the plan states the solver's cycles a solve against
       TIMEOUT.
     - open: the grade is not built
   * - H2
     - Both levels time the scan ports in function mode on clk_lane at
       450 ps. At the faster grade the top's worst path, ``scan_in[28]``
       into the solver's accumulator at +17.2 ps, loses 90.4 ps of relation
       and gains 10.9 ps of uncertainty, about -62 ps at 450 ps and -19 ps
       at 407 ps.
     - serious
     - 407 ps at the faster grade, and the chain heads placed near the scan
       pins, keeping the shift mode's hold buffers.
     - open: the grade is not built
   * - H3
     - The lane's budgets give the top a fixed 150 ps on ``tx_in`` and
       250 ps on ``tx_out``. Kept at the faster grade, they leave the lane
       274.8 ps and 134.3 ps, and the lane's ``tx_out`` path (+34.7 ps)
       reads about -8 ps, while the top uses about 170 of its 250 ps.
     - serious
     - The split is derived again at each grade from the top's measured
       boundary paths.
     - open: the grade is not built
