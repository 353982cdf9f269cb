=====================================
Rishiri-DPD verification
=====================================

1. Top-level testbench
======================

The testbench ``dpd_top_tb`` drives ``dpd_top`` through its ports alone and
judges every result against the specification. It holds no reference into the
design and overrides no parameter. Three models sit beside the design: a
radio that sends the four sample streams, the frame strobe and the sync pulse
and judges every lane output, an amplifier with its feedback switch and
observation converter, and an AHB-Lite master. One run is chosen with
``+test=NAME``, and the last plusarg ``+period_ns`` sets the clk_lane period.

The clocks and static inputs are set as follows.

==============  ===============================================================
Input           Setting
==============  ===============================================================
clk_lane        period from ``+period_ns`` (0.9042 ns), edges placed from their
                index so that the mean period is exact at a 1 ps step
hclk            2.5 ns, first edge at 0.37 ns, asynchronous to clk_lane
scan_clk        held low
scan_mode       0
scan_en         0
rst_n, hresetn  asserted from time zero, released by the run
==============  ===============================================================

1.1 Lane checkers
-----------------

Each lane has its own bit-exact reference of the actuator (specification,
section 3.1) and judges every output sample of every run, 16 clk_lane cycles
after its input, from the first reset on. A set can change only at a frame
strobe. While a swap is possible the checker keeps every strobe since the arm
as a candidate and drops those that the outputs contradict, so the swap must
fall on a strobe and use the new set in every branch. Where the new set comes
from a learning turn, the outputs are held until the turn has ended and the
set named by ``ACTIVEn`` has been read from the history SRAM. The outputs must
then agree with that set, and a changed ``ACTIVEn.BANK`` must match a swap
seen at the outputs.

Outputs around a reset or a lane enable are judged by the rules below.

==============================  ===============================================
Event                           Rule
==============================  ===============================================
Time zero until reset acts      not judged
``rst_n`` asserted              zero from six cycles after the assertion
``rst_n`` released              zero until the first accepted sample arrives,
                                earlier samples count as zero, identity set
``lane_en`` cleared             reference, zero or the previous output until
                                eight cycles after the write, then zero
``lane_en`` set                 zero until the first new sample arrives, the
                                next ``2(B-1)`` outputs as held samples allow
==============================  ===============================================

The first ``2(B-1)`` outputs after an enable may take their delayed terms from
samples that the lane held since the stop (specification, section 3.4). They
are judged together. The lane must have accepted, as its last sample before
the stop, one input sample from 4 cycles before to 80 cycles after the start
of the CTRL write that switched it off, such that every one of these outputs
equals the reference with the held samples in the delayed terms and the new
samples in all others. For a CTRL write issued alone, the last held sample
was found 14 to 16 cycles after its start. With the identity set the delayed terms
carry no weight, so only lanes that hold a full set at the enable test the
held samples themselves (lane_disable and host_load).

1.2 Amplifier and observation
-----------------------------

Each lane drives its own amplifier model, written in integers so that every
simulator gives the same words. With ``y`` the lane output and ``a`` its
envelope, the model is ``y (1 - 0.12 a) exp(j 0.25 a) + 0.05 y[n-2]``, rounded
and saturated to Q1.15. A linear and a silent amplifier are also available.
The feedback switch follows ``fbsw_sel``. The converter takes its phase from
the first ``tx_in_sync`` after ``rst_n`` rises, as the engine does
(specification, section 4), and presents the amplifier output of ``D``
clk_lane cycles earlier, with ``D = 2*OFFSET + 2 + TAP_PHASE``
(specification, section 6.2). A sample is driven only in the
clk_lane cycle around the clk_div2 edge that should register it, and its
inverse in the other cycle, so a capture on the wrong divider phase reads
wrong words instead of passing unnoticed in a zero-delay simulation.
``fbsw_sel`` may change only right after a clk_div2 edge of that phase.

Capture alignment is judged by reading 25 samples of each capture SRAM,
spread over the capture, and finding one clk_div2 edge ``S`` for which every
lane sample is ``y(S + 2j - 2 - P)`` and every observation sample is the word
registered at ``S + 2*OFFSET + 2j``. The correlation sums and the two energy
registers are compared with sums that the testbench forms itself from its
record of the same samples (specification, section 6.3).

1.3 AHB-Lite master
-------------------

The master issues single transfers with an idle cycle between them, back to
back pairs, transfers held behind another slave's wait states, and IDLE and
BUSY transfers. Every ERROR response must take two cycles. A transfer whose
``ahb_hreadyout`` stays low for 4,000 hclk cycles is reported as hung. The
master also drives ``hresetn``, asserted and released on a falling hclk edge,
and can raise it together with an address phase or drop it a chosen number of
cycles into a data phase. Single transfers and the transfer held behind
another slave are driven by the master's own process, because a build with
coverage did not update ``ahb_hready`` in time when the caller's process set
the other slave's ready. In every hclk cycle of a bus reset after its first
rising edge, ``ahb_hreadyout`` must be high and ``ahb_hresp`` low, as AHB-Lite
requires of a slave in reset.

1.4 Output
----------

A run prints one ``CHECK`` line per group of checks, a ``MISMATCH`` line with
the time, lane, expected and actual value for each of the first eight failures
of a group, and ``BENCH PASS`` or ``BENCH FAIL`` last. A watchdog ends any run
that is still going after 1.2 ms of simulated time. The workload run also
prints the figures of section 3.2.

2. Runs
=======

The twelve runs are listed in the following table with the findings of the
Rishiri-DPD design review that each one covers.

==============  ==================================================================  ================
Run             Checks                                                              Findings
==============  ==================================================================  ================
workload        four lanes at one sample a cycle, one learning turn per lane        R1
                against the compressing amplifier, ``TURN_DONE``, swap at a
                strobe, error against the linear output falls by 3 dB or more,
                throughput and latency figures
reset_engine    ``rst_n`` alone during a turn, four times at divider phases         R2, R4, S1
                0, 1, 1, 0, with an access in the first hclk cycle after the
                release (ERROR), ERROR in reset and before the sync, reset
                values, identity outputs and history, capture alignment and
                ``fbsw_sel`` timing, and ten reads met by ``rst_n`` at swept
                points of the handshake (none hangs)
reset_fabric    ``hresetn`` alone during a turn at both divider phases, with 16     R2, R4, R5,
                writes to settings met by the reset at swept points (each one       S1, S3
                whole or absent), transfers in the first cycle after the release
                (ID at once, HS_READY low, others OKAY and correct or ERROR),
                lanes, lane enables, settings and the turn carry on
engine_meet     ERROR and no change for the ten memories while busy and for         R5
                ``LOAD`` while busy, settings rewritten mid-turn (read back at
                once, used from the next turn: capture offset and phase, energy
                floor), ``CTRL.RUN`` cleared mid-turn, memory traffic and STATUS
                clears across a back-to-back turn start and on after the run of
                turns is stopped (no ``TURN_DONE`` lost, ``BUSY`` not low before
                the turn's end is flagged, reads meet busy and idle engine), a
                read swept over 16 points across a turn start placed by a strobe
                (one point completes in the single idle cycle), byte and halfword
                sizes, unmapped addresses, IDLE and BUSY, register masks,
                read-only registers, back-to-back pairs, foreign wait states,
                low-half staging, every capture window written and read back
swap            host loads at strobes, with a strobe every cycle, back-to-back      R7
                loads, and strobes every 4 to 37 cycles around the arm
timeout         host load and learning turn with a silent strobe (``TIMEOUT``,      R7
                no later swap, other lanes still served), 32 strobes swept
                around the time-out so that both outcomes occur
lane_disable    lane switched off with a host load armed (8 strobe positions),      R7, S2
                during the load's history reads and shadow writes (16 points),
                with a turn armed, and in the settle, capture, correlation and
                solve of a turn (the turn ends within 2 us, ``ACTIVEn`` agrees
                with the outputs, no swap afterwards, an abandoned solve writes
                no entry, a later load goes live whole)
energy          zero input and zero observation (``SKIP_ENERGY``, energy            R6
                registers, no swap, outputs unchanged, ``ahb_irq``), a single
                tone (``EARLY_STOP``, step within ``STEP_BOUND``, error does not
                grow, output power kept)
gram            random full-range sets on every lane at two amplitudes,             R1, R13
                saturating coefficient sets on full-scale input, 2,048-sample
                capture with ``OBS_GAIN`` 1.5 and ``TAP_PHASE`` 1, all sums and
                both energies against the testbench's own sums, and a 256-sample
                capture of the compressing amplifier
sync            lanes and registers before the first sync, first sync at the        R2
                odd phase, syncs off phase by 1, 2 and 3 cycles (``SYNC_ERR``,
                nothing moves, also during a turn), reset to the even phase,
                STATUS clear against a ``SYNC_ERR`` event swept over 40 points
first_update    identity in entry 0 after power-on and after a reset over stale     R3
                entries, the first update of every lane gives the identity set
                in entry 1 and unchanged outputs, and an exact update at
                amplitude 1200 leaves the identity set
host_load       known set into a disabled lane (swap completes, outputs use it      S2
                on enable), ``LOAD`` fields, entry 15 then a turn wraps to 0
==============  ==================================================================  ================

The divider phase of a reset is the parity of the clk_lane edge that registers
the first sync after the release.

3. Results
==========

3.1 Runs
--------

The runs were built with Verilator 5.046 (``--binary --timing``) by
``make bench`` and also run in the team's simulator on the same sources. The
results below were taken on commit 9a96fc2, whose RTL drops ``BUSY`` one
clk_div2 cycle after the end event of a turn. The wall times are those of one
pass of ``make bench`` on four build threads, with the machine at a load
average of 13 on 15 cores, and they vary by up to half with the load.

==============  =========  ==========  ==============  ==============
Run             Verilator  Simulator   Simulated time  Verilator wall
==============  =========  ==========  ==============  ==============
workload        pass       pass        148 us          5.4 s
reset_engine    pass       pass        96 us           3.9 s
reset_fabric    pass       pass        61 us           2.0 s
engine_meet     pass       pass        63 us           2.5 s
swap            pass       pass        10 us           0.3 s
timeout         pass       pass        36 us           1.1 s
lane_disable    pass       pass        74 us           2.9 s
energy          pass       pass        54 us           1.4 s
gram            pass       pass        108 us          1.9 s
sync            pass       pass        50 us           2.1 s
first_update    pass       pass        88 us           5.9 s
host_load       pass       pass        22 us           1.1 s
==============  =========  ==========  ==============  ==============

All twelve runs together took 31.7 s in that pass. Earlier versions of this
testbench took 21 s at a lower load and 46 s while a mutant check ran beside
them.
The sign-off's bench check passed in both levels' runs. The build takes about
35 s on four threads.

The previous revision of the RTL let ``BUSY`` fall before step 9 of a turn had
set ``TURN_DONE``, which engine_meet reported as a miss. With ``BUSY`` now
falling one cycle after the end event, the continuous traffic of engine_meet
no longer landed in the single idle clk_div2 cycle between two turns, and its
check that reads met both a busy and an idle engine failed on poll timing
alone. The group now stops the run of turns once the second turn has started
and keeps the traffic going until the engine has been idle for eight rounds,
so reads meet an idle engine on every run. A separate group places the end of
a host load with a frame strobe, puts a waiting turn of another lane behind
it, and starts a read 8 cycles before to 7 cycles after the strobe. The reads
that reach the clk_div2 end in the idle cycle complete and the turn follows
them, and the others end with ERROR. The pattern printed on commit 9a96fc2
was ``0000000011100000``.

3.2 Figures
-----------

The workload run printed the figures below on commit 9a96fc2.

==========================  ========  ===========================================
Figure                      Value     Meaning
==========================  ========  ===========================================
``tx_gsps``                 1.10595   good output samples of the slowest lane
                                      per ns of simulated time
``tx_latency_cycles``       16        largest measured port-to-port latency
``tx_latency_spread``       0         largest minus smallest latency
==========================  ========  ===========================================

The rate is one sample per cycle at 0.9042 ns, which is 1.10595 GS/s. The
nominal 1.10592 GS/s corresponds to a period of 0.904225 ns. The amplifier
error against the linear output fell from -20.4 dB to -48 dB in every lane
after one turn.

3.3 Mutants
-----------

The sign-off's mutant check ran the twelve runs against 30 mutants drawn over
all modules and 20 drawn in control logic, once for each level, on commit
9a96fc2. The lane's mutants sit in the lane module and are run through the
top testbench. The results are given below against the bars of 26 of 30 and
14 of 20.

=========  =======  ======  ========  ==========  =========  ========
Level      Draw     Caught  Survived  Equivalent  Set aside  Bar
=========  =======  ======  ========  ==========  =========  ========
dpd_top    all      28      2         2           1          26 of 30
dpd_top    control  18      2         4           0          14 of 20
dpd_lane   all      29      1         0           0          26 of 30
dpd_lane   control  16      4         0           0          14 of 20
=========  =======  ======  ========  ==========  =========  ========

A run that hangs counts as caught. The first draws, on commit 70cc9c8 for the
top and d42d9e2 for the lane, left five and six survivors. Two of them were
caught by the full-range sets added to gram, first in a rebuild of the mutated
design with the new testbench and then in the draws on commit 9a96fc2. The
others cannot be caught from the top ports, for the reasons given below,
which were read from the RTL and are not proved.

==========================================  ======  ===============================================
Mutant                                      Level   Answer
==========================================  ======  ===============================================
carry bit 27 of a product row stuck at 1,   top     caught by the full-range sets of gram, lane 1
branch 0 weight product of lane 1                   mismatch at sample 10437
``coefficients[182]`` stuck at 0 (a Booth   lane    caught by the full-range sets of gram, lane 2
flag of digit 6 of ``c[1][1]``)                     mismatch at sample 1575
Gram word bit 14 stuck at 0 on the hold     top     not reachable, because the solver takes the
path of the solver's read                           word at the clk_div4 edge one clk_div2 cycle
                                                    after the acknowledge, before the hold path
                                                    acts, and the clock root fixes that phase
``swap_busy`` stuck at 0 in the             top     not reachable from the top, because the scheduler
coefficient bank                                    never writes a shadow bank while its lane is
                                                    armed or a swap is in progress
``tag_valid`` stuck at 1 as the enable of   top     no effect, because every sum restarts at its
the imaginary accumulator                           first term, and the stored part is taken one
                                                    edge after the last term
divider state constant in the logic of      top     needs the divider reset on its last step and
``done``                                            then a division with a nonzero numerator
first root stage ``digits >= 9``            lane    not reachable, because ``I^2 + Q^2`` is at
                                                    most 2^31, so the top radicand digit never
                                                    exceeds 8
write event, write toggle and arm toggle    lane    not reachable from the top, because the
stuck (three mutants)                               scheduler writes all coefficients of a set
                                                    before every arm, and a second arm event
                                                    finds the lane armed or a swap in flight
``coef_bank`` register without its          lane    no effect at the ports, because it follows the
clk_div2 reset                                      bank, which ``rst_n`` resets, within one cycle
``rst_lane_n`` reset of the swap logic      lane    not caught by the top testbench, because every
removed                                             reset in its runs finds bank 0 active; caught
                                                    by ``tb_lane_reset`` (section 10)
==========================================  ======  ===============================================

The low-amplitude update of first_update was written against the Gram word
survivor and did not catch it, which led to the reading above. It stays as a
check that the first residual is exactly zero when every bit of every sum
counts.

3.4 Coverage
------------

The sign-off's coverage check merges all twelve runs. The figures on commit
9a96fc2 are given below against the bar of 90%.

=========  ====================  ==================
Level      Lines                 Branches
=========  ====================  ==================
dpd_top    98.2% (1704 of 1735)  96.6% (677 of 701)
dpd_lane   97.3% (180 of 185)    95.7% (45 of 47)
=========  ====================  ==================

The release run of release 1.6 at commit 73be71f (runs/release_10.rst) gave
98.2% of lines and 96.7% of branches at the top and 97.4% and 96.4% in the
lane, and caught 28 of 30 and 18 of 20 mutants at the top and 28 of 30 and
16 of 20 in the lane. No code is excluded. The branches still not reached
on commit 9a96fc2 are listed below by reason.

* Not reachable with ``BRANCHES = 2``: the basis terms of branch 2 in the
  correlator.
* Not reachable by any input: the square root's top digit above 8, the
  correction rows of the unsigned square, the negative observation energy,
  the units' own refusal of a memory access while the engine owns it (the
  register block refuses first, and a turn cannot start while an access is
  in progress), the scheduler's default state, a shadow write found armed,
  an arm that falls with no swap and no disarm, and the wait arms of
  handshakes between clk_div2 and clk_div4 whose other side always answers
  in time.
* Reachable, not reached: a scheduler stop in its one-cycle ``OWN`` and
  ``CHECK`` states,
  a refusal at the clk_div2 end of the handshake, the loss of the link while
  a transfer waits in its ``START`` cycle, a division of zero and a negative
  quotient in the solver.

4. Checks seen to fail
======================

Each family of checks was shown to fail by a copy of the testbench, kept
outside the repository, that corrupts one port between the design and the
testbench under ``+fault=N``. The faults and the failures they gave are
listed below.

===============================================  =============  ==============================================
Fault                                            Run            Failure reported
===============================================  =============  ==============================================
bit 3 of ``tx_out1_iq`` inverted for one cycle   swap           lane 1 sample 4985, expected and actual words
``tx_in_frame`` one cycle late at the design     swap           outputs of the new set one sample early
``fbsw_sel`` one clk_lane cycle late             sync           switch moved off a clk_div2 edge
``tx_in_sync`` one cycle late at the design      sync           no capture alignment, switch off phase
observation conjugated at the design             workload       ``SKIP_STEP`` instead of ``TURN_DONE``, no swap
bit 0 of read data inverted in the Gram window   gram           all 14 sums differ
``ahb_hreadyout`` held low from 5 us             swap           transfer hung after 4,000 cycles
===============================================  =============  ==============================================

The checks added in this revision were shown to fail by temporary edits of
the testbench, listed below. None of these edits is kept.

===============================================  =============  ==============================================
Edit                                             Run            Failure reported
===============================================  =============  ==============================================
bit 16 of the early outputs after an enable      lane_disable   no held sample gives the outputs of samples
inverted at the checker                                         1097 and 1098
``ahb_hresp`` expected high in bus reset         swap           ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0 in the
                                                                bus reset
reads started 20 to 35 cycles after the strobe   engine_meet    no read completed between the load and the
                                                                turn
lane switched off 30,000 cycles after its        lane_disable   lane 1 still swapped, entry 14 written
solve began
===============================================  =============  ==============================================

5. Limits
=========

The following points are not checked, or checked only in part.

* The shadow bank is not visible at the ports, so its return to the identity
  set under ``rst_n`` is not checked. Only the active bank is.
* The exact clk_div2 cycle in which an AHB write lands is not visible, so a
  STATUS clear and an event in the same cycle (event wins) cannot be told from
  a clear one cycle later. The sweep checks that an event before the write
  is cleared, that one after the write has ended is kept, and prints the
  outcome of each point.
* ``coef_arm`` while armed, ``coef_we`` while armed and the disarm against a
  swapping strobe in the same cycle coincide at the lane ports. They are
  judged only through their effect on the outputs and on ``ACTIVEn``.
* The held samples of the first ``2(B-1)`` outputs after an enable are
  judged only in lanes that hold a set with a nonzero second branch.
* The learned sets are not compared with a bit-exact solver. A learning turn
  is judged by the set it leaves in the history SRAM, by the outputs that use
  it, by the error against the linear output, by ``STEP_BOUND`` and by the
  status bits. The first update after reset is exact, because an exact
  observation leaves the identity set.
* ``lane_en`` timing is judged against the end of the CTRL write (eight
  clk_lane cycles), not against the internal ``lane_en`` edge.
* An access that meets a host load at its start is refused in every swept
  point, because the load starts within the handshake time of its own write.
  An access that meets an automatic turn start is judged by the strobe-placed
  sweep of engine_meet, where only one clk_div2 edge lets a read complete.
  The outcome of a memory write in that cycle is not swept.
* Every STATUS read with ``BUSY`` low must hold the end of the turn, but the
  read lands in the cycle where ``BUSY`` has just fallen only by chance.
* Several coincident requests at the lane ports (a write or a second arm
  while armed, a swap without a full write) are not reachable from the top,
  so the mutants in that logic survive at both levels.
* Scan shift is not exercised (scan_en and scan_mode stay 0).

6. Readings of the specification
================================

Where the specification leaves a choice, the testbench takes the reading
given below.

====================================  ==========================================================
Point                                 Reading taken
====================================  ==========================================================
TURN_DONE after a skipped update      either is accepted, and the RTL sets it
STATUS.LANE once the next turn runs   names the new turn, and the ended lane is taken from ACTIVEn
Host load of a lane switched off      ends at once, as a turn does (specification, section 6.1)
Access in the first cycle after       ERROR, because the engine cannot be ready before the
``rst_n`` rises                       first sync
Write to a read-only register         OKAY or ERROR, and no change (the interface description gives OKAY)
Throughput at 0.9042 ns               one sample per cycle, 1.10595 GS/s
====================================  ==========================================================

7. Running
==========

``make bench`` builds the testbench in ``build/tb`` and runs every run, and
``BENCH_RUNS`` selects some of them. Each run writes its log beside the
build. The testbench needs the cell and SRAM models of the simulation folder
for the clock gates, clock muxes and SRAMs.

8. Full-scale counts
====================

The checks of the full-scale counts (specification, section 3.6) in the
testbench, the AHB unit bench and the four-state bench were written from the
specification, separately from the RTL of the counts and without reading it.
The twelve runs hold them as listed below.

==============  ==============================================================
Run             Checks of the counts
==============  ==============================================================
workload        counts of all four lanes against the bench model: lane 0 at
                full scale for 1,500 outputs, lane 1 one output in seven with
                near-full-scale words between, lane 2 every full-scale code in
                I and Q, lane 3 none; read during and after the traffic and
                after the learning turns, then cleared and driven until the
                learned sets saturate (365 to 386 outputs a lane)
reset_engine    a CLIP read in the first hclk cycle after ``rst_n`` ends with
                ERROR; counts read zero once the engine is ready, although the
                identity set passed full-scale outputs before the first sync;
                333 later full-scale outputs read exactly 333
reset_fabric    a CLIP read in the first cycle after each of four ``hresetn``
                pulses (ERROR, or OKAY with the model's count), and every
                count kept and still counting; eight clears met by
                ``hresetn`` are each performed or not
engine_meet     16 clears inside a full-scale run whose last output falls at a
                known position of the clk_div2 cycle, so the count after the
                clear must be even or odd: a lost or doubled sample of the
                clear's own cycle flips the parity whichever edge the clear
                lands on; single full-scale outputs at the first and at the
                second position swept over 24 points across a clear; byte and
                halfword writes refused
gram            lane 3 passes 78,905 full-scale outputs and reads 0xFFFF, and
                a clear restarts the held count
==============  ==============================================================

The AHB unit bench drives the two flag inputs of each lane directly. It checks
the reset value, counting from either flag and from both, that a read does
not clear, that a write of any value clears only its own count, the clear at
a placed edge with a flag two edges before to two after it (0 0 1 1 1 for one
flag, 0 0 2 2 2 for both), the hold at 0xFFFF from 0xFFFE by one and by two,
counts held at zero while ``rst_div2_n`` is low, and counts kept through
``hresetn`` alone.

Each group of these checks was seen to fail on a deliberate fault in a build
that was not kept: the model dropping a sample, a missed Q code of -32768, no
hold at 0xFFFF, counts cleared by ``hresetn``, an inverted bit 0 of a read and
a sample lost from a read after a run on the top testbench, and a shifted
clear edge, no hold in the model and a model cleared by ``hresetn`` on the
unit bench.

The following points of the counts are checked only in part.

* The clk_div2 edge of a clear is not visible at the ports. The parity check
  proves that neither sample of the clear's cycle is lost or counted twice,
  but a clear that dropped both samples of its own cycle looks like a
  handshake one clk_div2 cycle slower. The unit bench, which places the
  clear's edge, covers that case.
* A read is judged only against the counts at the start and the end of its
  transfer, so the rule that it returns the count before its own edge is not
  told apart from the count after it at the top.
* The first counting edge after the first sync is not pinned in clk_lane
  edges, and full-scale outputs are kept at least 14 cycles away from it.
* A single full-scale output near a clear is judged only where it falls
  clearly before or after the write. In between either result is allowed and
  printed.
* The hold at 0xFFFF is reached by lane 3 alone in the top testbench.

9. Symmetric full scale
=======================

A lane output part of -32768 leaves as -32767, the counts take 0x8001 and
0x7FFF as full scale, and ``ID.VERSION`` reads 0x03 (specification,
sections 2, 3.1 and 3.6). The testbench's checks of this were written from
the specification without reading the RTL of the clamp. The bench's
reference ends in the clamp, and each lane's checker also fails any judged
output with a part at 0x8000 and counts the parts at 0x8001. The case one
step inside negative full scale is -32766. The runs hold these checks as
listed below.

==============  ==============================================================
Run             Checks of the symmetric full scale
==============  ==============================================================
every run       ``ID.VERSION`` reads 0x03, also while ``rst_n`` is held
workload        through the identity set, in every lane and in I and Q:
                -32768, -32767, -32766, +32767, +32766 and 0, every value of
                0x8000 with one bit flipped, and 50 words with -32768, each
                output and each CLIPn against its exact value
swap            in every lane, with the set c[0][0] = 1 + 0.5j, 22 words
                computed by hand with their outputs: the lowest sum that
                rounds exactly to -32768, -32768 exactly, -32767 reached by
                the sum, the highest sum that saturates below -32768, +32767
                exactly and saturated, one step inside (-32766), in I and in
                Q; CLIPn reads exactly 20. -32768 into disabled lanes gives
                zero and no count, and across the enable the outputs stay
                zero until the lane fills, then read 0xC0008001
sync            edge words through the identity set before the first sync,
                and every CLIPn zero after it
gram            the 2,048-sample capture of lane 3 reads back samples at
                -32767 (16 of the 25 read)
reset_engine    lane 0 at full scale on every third input in the four turns,
                at both tap phases, with samples at -32767 read back
==============  ==============================================================

The lane unit bench reads vectors that the model writes
(``tests/cases/lane_vectors.hex``, with 662 outputs at -32767 that the
saturation alone leaves at -32768), and checks every output for a part at
0x8000. The clip-flag unit bench (``tests/clip/tb_clip_flag.sv``) drives
every 16-bit value of each part of the full-scale detect. The AHB unit bench
and the four-state bench expect VERSION 0x03.

Each of these checks was seen to fail on the RTL without the clamp: the
testbench failed all twelve runs, the lane unit bench missed 1,763 of 9,073
checks, the AHB unit bench failed its two ID checks, and the clip-flag bench
failed 30 checks on the former detect. Three count checks (zero before the
first sync, zero in a switched-off lane, the count after the enable) were
not seen to fail on a design fault, since the former design behaves the same
there.

10. Short engine resets and host loads
======================================

Two unit-bench cases cover the reset and load rules below, and each was seen
to fail on the RTL before the change that made the design meet the rule
(commit 0fd7dd7) and to pass after it (commit c9b3f76).

==================  =======================================  ==========================================
Bench               Case                                     Failure before the change
==================  =======================================  ==========================================
tb_clock_root       a 100 ps ``rst_n`` pulse that ends       6 checks: a divided reset released at 2
                    100 ps before a clk_div4 edge, and one   edges and rising once with no sync, and 1
                    before a clk_div2 edge that is not a     edge for the clk_div2-only case; 72 of 78
                    clk_div4 edge, with every rising edge    checks passed
                    of ``rst_div2_n`` and ``rst_div4_n``
                    counted; both must stay low for 40
                    cycles and release at ``t0 + 12`` after
                    the next sync
tb_scheduler        a host load started on a disabled lane,  the load still busy 200 clk_div2 cycles
                    the lane enabled 150 clk_div2 cycles     after the disable and ending with
                    later and disabled 50 cycles after       TIMEOUT; with the strobe, the disabled
                    that, without and with a frame strobe    lane swapped to the loaded entry; 15 of
                    after the disable, on all four lanes;    17 cases passed
                    the load must end within 200 cycles
                    with a disarm, LOAD_DONE and no TIMEOUT
==================  =======================================  ==========================================

After the change, tb_clock_root passes 78 of 78 checks and tb_scheduler 17
of 17 cases, each load ending 9 clk_div2 cycles after the disable. The top
testbench, which is locked, has no run with a reset pulse shorter than a
clk_lane cycle or a host load that starts on a disabled lane.

A third bench, ``tb_lane_reset`` (``make test-lane-reset``), holds the
clock and reset root, the two reset stages and one lane, wired as in the
top, and follows the rule that a short ``rst_n`` pulse leaves nothing
armed in a lane (specification, section 3.3). Each of its two cases writes
a full set, arms and swaps once, and leaves the lane's arm and write
requests at an odd count, with address 0 and data 0x12345678 held on the
write port. The frame strobes then stop, and ``rst_n`` is pulsed inside one
clk_lane cycle, ending before edge P. The bench checks ``coef_armed`` and
``coef_bank`` at every clk_div2 edge until 200 cycles after the divided
release and through five strobes without an arm, then a swap at the first
strobe after an arm with no write, whose outputs must equal the inputs,
and a swap of a written set back to bank 0. Every lane output is compared
with the actuator arithmetic. The table gives the result before the change
(commit f5a29f1) and after it (commit 73be71f).

======  ========================  ============================  ==================  ==========
Case    ``rst_n`` low (ps)        Edge P                        Before the change   After
======  ========================  ============================  ==================  ==========
A       2,866,709 to 2,867,274    3172, not a clk_div2 edge     7 of 43 failed      43 of 43
B       4,543,684 to 4,544,004    5027, a clk_div2 edge         43 of 43            43 of 43
======  ========================  ============================  ==================  ==========

In case A before the change, ``coef_armed`` rose with the divided release
although nothing was armed, the first strobe swapped to bank 1, and 469 of
942 outputs used a set with 0x12345678 at address 0. With the change's
write-path part removed, the identity check after the swap failed (2
checks). The same cases at ``BRANCHES = 3``, run by hand with a copy of the
package, gave 7 failures before the change and 86 of 86 checks after it.

The lane's sign-off mutant draw on commit 73be71f left a survivor that the
earlier draws did not hold: the ``rst_lane_n`` reset of the swap logic
removed (``armed``, the strobe's travel and the active bank). The top
testbench does not catch it, because every reset in its runs finds bank 0
active. ``tb_lane_reset`` catches it with 6 failed checks, since the bank
reads 1 after the reset.

The following weaknesses of the unit benches were found while these cases
were written and are not mended.

* In ``tb_clock_root``, ``check`` fails only on a false condition, so an
  unknown condition would pass in a four-state simulator (the bench runs in
  two-state Verilator). ``after_edge`` does nothing when its edge has
  passed, so a step can run late without notice, the edge record holds the
  first 4,096 edges only, and apart from the rising-edge counts the divided
  resets are sampled 100 ps after each clk_lane edge alone.
* In ``tb_scheduler``, no case disables a host load's lane that was enabled
  at its start, and none keeps a load's lane disabled throughout (the load
  then waits for a strobe or the time-out). The disarm count does not check
  which lane the disarm went to, ``disarm_delay`` stays at 3 after the
  time-out case, and the refusal of LOAD while busy rests on the register
  block alone, which this bench does not hold.
* In ``tb_lane_reset``, each case has one pulse placement and width, and
  no pulse falls while a swap is armed or travelling, or before the first
  sync. ``coef_disarm`` is never sent, so the disarm part of the change is
  not checked; a disarm event made by the reset would only clear an arm
  that the reset has already cleared, so it cannot be seen at the lane's
  ports. ``coef_bank`` is not checked on the one or two clk_div2 edges
  before the reset reaches it, ``tap_iq``, ``lane_en`` and writes while
  armed are not used, and the bench runs in two-state Verilator with one
  seed, so unreset registers never start unknown.
