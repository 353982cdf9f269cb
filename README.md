# Rishiri-DPD

Rishiri-DPD is a four-lane digital predistortion engine in ASAP7 at
1.10592 GHz. Each lane predistorts one antenna chain's transmit samples with a
pruned memory polynomial at one complex sample per clk_lane cycle, and a shared
observation path captures one lane's power-amplifier output at a time, fits new
coefficients by indirect learning and loads them at a frame strobe. Four
hardened `dpd_lane` partitions sit in the `dpd_top` level with the learning
path, an AHB-Lite slave and ten 256x64 SRAMs.

Release 1.4 is release 1.3 with ECO 2, made in metal only on its signed-off
layouts at both levels: a lane output part never carries -32768, so full
scale is symmetric at +-32767, the full-scale counts look for 0x8001 and
0x7FFF, and VERSION reads 0x03. The lane's clamp uses 32 of its spare cells
and the top's change two spares and nine rewired pins; no cell of release
1.3 was added, removed, moved or resized. Release 1.3 is the base that
takes ECO 1 of release 1.2 into the RTL and adds spare cells at both levels
(444 in each lane, 816 at the top) for fixes in metal only.

![Routed top level of release 1.3: four lanes on the west, capture SRAM pairs, Gram and history SRAMs, keep-out at the south-east corner](doc/images/dpd_top_route.png)

**Release 1.4, commit a13977f.** Signed off. One run of `make -k -j2
signoff SIGNOFF_FLAGS=--record` from a clean checkout at commit a13977f
(runs/release_6.rst) rebuilt release 1.3's levels, ran ECO 2 on both and
gave SIGNOFF PASS for `dpd_lane`, `dpd_top`, `dpd_lane_eco2` and
`dpd_top_eco2`, and every own report, scan shift and four-state simulation
of both releases passed within that run. Later commits change only documents, run records, report
excerpts, pictures and `runs/signoff.csv`, and one comment in
`scripts/eco2_drc_windows.py`. The release clone had no lock folder beside
it, so its four lock checks read N/A. A second clean run at commit
c91313b, which builds the same layouts, stood beside the locked files on a
new machine and gave SIGNOFF PASS at all four configurations with the lock
check passing, every own report and simulation passing and the recorded
figures unchanged (runs/release_7.rst). Of
the 48 DRC windows that hold ECO wiring, 43 were checked by the command's
deck over its further draws; five top windows were drawn by none of 36
probed draws and stay unchecked (runs/release_6.rst).

**Release 1.3, commit 1a14e4b.** Signed off. One run of `make -k -j2 signoff
SIGNOFF_FLAGS=--record` from a clean checkout at commit 1a14e4b (layout stages
at 4 threads and synthesis at 8, runs/release_5.rst) gave SIGNOFF PASS for
`dpd_lane` and `dpd_top` against the locked files of release 1.2, and every
one of the project's own reports (the spare report among them), the scan
shift simulations and the four-state simulations passed within that run.
Commit 1a14e4b builds the same final layouts as cb60d3a, and later commits
change only documents, run records, report excerpts and `runs/signoff.csv`.

**Release 1.2, commit 2fefb29: release 1.1 with ECO 1 on its routed top.**
Not signed off as a whole: 38 released signal nets were routed again with
the ECO's nets (runs/eco1_2.rst), and that item stood open. Its one clean
run gave SIGNOFF PASS for `dpd_lane`, `dpd_top` and `dpd_top_eco1` with
every own report and simulation passing (runs/release_4.rst).

**Release 1.1, commit 9bdd06d.** Signed off: SIGNOFF PASS for `dpd_lane`
and `dpd_top` with every own report and simulation passing in one clean run
(runs/release_2.rst). Release 1.0 at f9d784f built the same layouts
(runs/release_1.rst).

Commits 9bdd06d and 2fefb29 rebuild the layouts of releases 1.1 and 1.2
byte for byte, and their sign-off stands in their release records, which
were made against the locked files of their time. Since release 1.3 the
locked RTL and testbench are those of release 1.2, which the `rtl/` and
`tb/` of those commits do not equal, so they are not claimed to sign off
against today's lock.

## Targets and measured results

The release 1.4 column comes from its release run at commit a13977f
(runs/release_6.rst), the release 1.3 column from its release run at commit
1a14e4b (runs/release_5.rst), the release 1.2 column from its release run at
2fefb29 (runs/release_4.rst) and the release 1.1 column from its release run
at 9bdd06d (runs/release_2.rst). Timing is at SS with 5% OCV, hold also at
FF. Figures that involve an SRAM rest on the kit's typical-only SRAM view and
are estimates.

| Target | Limit | Release 1.1 | Release 1.2 (ECO 1) | Release 1.3 | Release 1.4 (ECO 2) | Source |
|---|---|---|---|---|---|---|
| Throughput per lane | 1.10592 GS/s | 1.10595 GS/s | 1.10595 GS/s | 1.10595 GS/s | 1.10595 GS/s | sign-off bench |
| Latency, port to port | 16 clk_lane cycles | 16 | 16 | 16 | 16 | sign-off bench |
| Latency spread over lanes | 0 | 0 | 0 | 0 | 0 | sign-off bench |
| Setup, lane / top | met | +40.1 ps / +18.0 ps | +40.1 ps / +13.5 ps | +29.9 ps / +17.2 ps | +29.9 ps / +17.2 ps | whole sign-off |
| Hold, lane / top | met | +13.3 ps / +14.6 ps | +13.3 ps / +14.4 ps | +16.4 ps / +14.3 ps | +16.1 ps / +14.0 ps | whole sign-off |
| Flat timing across levels, func | met at SS and FF | setup +34.1 ps (SS), hold +32.2 ps (SS) and +13.9 ps (FF) | setup +36.2 ps (SS), hold +23.4 ps (SS) and +13.8 ps (FF) | setup +26.1 ps (SS), hold +39.7 ps (SS) and +11.7 ps (FF) | setup +26.1 ps (SS), hold +39.7 ps (SS) and +11.4 ps (FF) | own report |
| Flat timing across levels, shift | met at SS and FF | setup +822.2 ps (SS), hold +40.7 ps (SS) and +15.6 ps (FF) | setup +822.4 ps (SS), hold +40.6 ps (SS) and +15.0 ps (FF) | setup +816.0 ps (SS), hold +39.7 ps (SS) and +11.0 ps (FF) | setup +816.0 ps (SS), hold +39.7 ps (SS) and +10.4 ps (FF) | own report |
| Crossing spread, every lane instance and the top | 50 ps at SS and FF | 9.9 ps SS and 7.0 ps FF in the worst lane instance, 34.4 ps SS and 27.3 ps FF at the top | 10.3 ps SS and 17.0 ps FF in the worst lane instance, 38.2 ps SS and 28.4 ps FF at the top | 14.4 ps SS and 15.6 ps FF in the worst lane instance (the paths to the counts), 36.8 ps SS and 30.4 ps FF at the top | 13.4 ps SS and 16.3 ps FF in the worst lane instance, 36.8 ps SS and 30.4 ps FF at the top | own report |
| Skew per domain across levels | 100 ps | 27.0 / 23.2 / 29.5 / 2.5 ps at SS, 39.3 / 42.5 / 29.8 / 1.6 ps at FF (clk_lane, clk_div2, clk_div4, hclk) | 33.1 / 23.3 / 34.4 / 2.6 ps at SS, 39.3 / 42.0 / 31.1 / 1.8 ps at FF | 31.8 / 34.9 / 24.6 / 3.2 ps at SS, 34.6 / 37.3 / 29.5 / 2.9 ps at FF | 31.9 / 34.9 / 24.6 / 3.2 ps at SS, 34.9 / 37.6 / 29.5 / 2.9 ps at FF | own report, spare flops counted |
| Insertion delay | 595 ps clk_lane and crossing sinks, 714 ps other divided sinks | 583.3 ps clk_lane; 558.7 ps clk_div2 and 580.4 ps clk_div4 at crossing or boundary sinks; 562.7 / 578.5 ps at the others | 589.1 ps clk_lane; 559.6 / 585.2 ps at crossing or boundary sinks; 563.1 / 579.8 ps at the others | 576.8 ps clk_lane; 571.0 / 579.2 ps at crossing or boundary sinks; 571.4 / 579.2 ps at the others | 576.8 ps clk_lane; 571.0 / 579.2 ps at crossing or boundary sinks; 571.3 / 579.2 ps at the others | own report, spare flops counted |
| Static IR drop per rail | 3% (lane 1%, top 2%) | VDD 0.52%, VSS 0.52% (lane + top) | VDD 0.52%, VSS 0.52% | VDD 0.56%, VSS 0.52% (lane + top) | VDD 0.57%, VSS 0.52% (lane + top) | own report of both sign-off runs |
| SLVT share | 32% of cells | 15.2% lane, 5.0% top | 15.2% lane, 5.3% top | 8.1% lane, 7.8% top | 8.1% lane, 7.8% top | own report |
| DRC, LVS | clean | clean at both levels; the deck ran on 36 of the lane's 68 windows and 103 of the top's 512, and three further draws of each passed | clean; 103 of the top's 512 windows | clean at both levels; 36 of the lane's 68 windows and 103 of the top's 512 | clean at all four configurations; 12 of 12 lane and 31 of 36 top windows with ECO wiring checked over further draws | whole sign-off |
| Die area, lane / top | 5,943.98 / 50,409.48 um2 | 5,943.97 / 50,409.48 um2 | the same outline | the same outline | the same outline | whole sign-off |
| Placed cells, total | about 115,000 | 135,198 (4 x 22,966 + 43,334) | 136,170 (4 x 22,966 + 44,306) | 137,869 (4 x 23,534 + 43,733), spares included | 137,869, the same cells as release 1.3 | whole sign-off |
| Utilization, plan's definition | 58% lane, 52% top at the start of layout | 58.1% / 52.5% at the start; 61.2% / 54.8% routed | 55.2% routed at the top | 58.1% / 52.8% at the start, 59.2% / 53.3% with the spares; 62.5% / 55.2% routed | as release 1.3; 62.5% / 55.2% routed | own report |
| Scan shift through every chain | all chains | 6 of 6 chains in the lane, 32 of 32 at the top (24 through the lanes) | 32 of 32 at the top, the longest 874 bits | 6 of 6 chains in the lane, 32 of 32 at the top, the longest 851 bits; no spare flop in a chain | 6 of 6 and 32 of 32 chains on the ECO'd netlists, the longest 851 bits | own simulation |
| Four-state simulation | no control output unknown after reset | pass on RTL, synthesized and final netlists | pass on the patched RTL, its netlist and the final netlist | pass on RTL, synthesized and final netlists | pass on the patched RTL, its netlists and the ECO'd final netlists | own simulation |
| Coverage, lines / branches | 90% | 98.2% / 96.6% (top bench), 97.3% / 95.7% (lane) | 98.2% / 96.6% (patched bench) | 98.2% / 96.6% (top), 97.3% / 95.7% (lane) | 98.2% / 96.6% (top), 97.3% / 96.1% (lane), patched bench | whole sign-off |
| Mutants, all / control | 26 of 30, 14 of 20 | 28 / 18 (top), 29 / 16 (lane) | 28 / 18 | 28 / 18 (top), 29 / 16 (lane) | 28 / 18 (top), 29 / 16 (lane), patched bench | whole sign-off |
| Spare cells | about 2% of each level | none | none | 444 in each lane (1.89%), 816 at the top (1.87%); every pin open on the routed layouts | 32 of 444 used in each lane and 2 of 816 at the top; every pin of the unused ones open | own report |

Against release 1.3, every figure of release 1.4 in the table lies within
1.0 ps: the largest moves are the crossing spread in the lane instances
(1.0 ps lower at SS, 0.7 ps higher at FF) and the flat hold at FF (0.3 ps
lower in func, 0.6 ps in shift). No figure got worse by more than 5 ps. The
latest clock to `tx_out0_iq[0]` in the hand-off views rose by 5.7 ps to
801.4 ps at SS, which runs/handoff_6.rst explains.

Against release 1.1, release 1.3's lane setup is 10.2 ps lower, its
clk_div2 skew at SS 11.7 ps higher, and its crossing spread at FF in the lane
instances 8.6 ps higher (the paths to the counts, which came with ECO 1);
runs/release_5.rst gives the cause of each. The other figures moved by less
than 5 ps or improved.

The review findings R1 to R15, the cases S1 to S3, ECO 1's findings E1 to E4
the findings B1 to B5 of release 1.3 and G1 to G5 of ECO 2
(doc/design_review.rst) each name the run that covers them.

## RTL freeze

The RTL is frozen. `rtl/` and `tb/` equal the locked files of release 1.2
(release 1.1's files with ECO 1's RTL and testbench patches applied), which
the sign-off's lock check compares at both levels, and no other RTL change
came with release 1.3. ECO 2's RTL, testbench and unit-bench changes are
patches in `eco/`, which make applies to a copy in `build/eco2/src`, so
that make still rebuilds release 1.3 byte for byte. The die outline at the
freeze is a goal of the specification's limits (`die_area_um2`), listed
below, and every release keeps it.

| Level | Width | Height | Area |
|---|---|---|---|
| dpd_top | 317.52 um | 158.76 um | 50,409.48 um2 |
| dpd_lane | 169.344 um | 35.100 um | 5,943.97 um2 |

## What is closed and what is open

Closed:

- ECO 2, release 1.4 (plan, section 12; runs/eco2_1.rst,
  runs/release_6.rst): the change lists on the spares of release 1.3
  (`flow/dpd_lane_eco2/changes.tsv`, `flow/dpd_top_eco2/changes.tsv`) with
  the checksums of their start, the apply stage that stops on a start or
  change list that differs, routing of the changed nets with every other
  wire held (0 neighbours released), the ECO'd levels' own sign-off
  configurations with `[frozen]` tables and goals (0 cells added, removed,
  moved or resized; 73 and 22 nets rerouted against 88 and 27), the spare
  report of the ECO'd levels with bounds of their own, the own reports, scan
  shift and four-state runs on the ECO'd levels, the patched bench's cases,
  and hand-off views of release 1.4 (runs/handoff_6.rst).

- Specification (`doc/specification.rst`, `doc/interface.rst`), plan as
  built (`doc/plan.rst`, with the repair margins derived from the runs and
  the spare cells in section 11), integration notes (`doc/integration.rst`),
  the design review table with the findings of release 1.3
  (`doc/design_review.rst`, B1 to B5), verification
  (`doc/verification.rst`) and the layout reports (`doc/reports.rst`).
- Bit-exact reference model with its self-test (`model/`), RTL of every unit
  at full size, unit testbenches, and the self-checking top-level testbench
  with twelve runs, the full-scale counts among them.
- Constraints for `func` and `shift` at both levels, synthesis (the top with
  the lane's view and the synthesis-only bound, runs/first_synthesis_2.rst),
  floorplan, scan (32 chains), clock trees, routing, ECO and GDS of both
  levels.
- Spare cells at both levels (plan, section 11; runs/spares_1.rst): 37
  clusters in the lane and 68 at the top, flops on their domain's trees and
  out of the chains, every pin reachable on the routed layouts, and the
  spare report (`make report-spares`, in CI on the placed levels as
  `make check-spares-lane check-spares-top`).
- Sign-off of release 1.3 as a whole: SIGNOFF PASS at both levels and every
  own report and simulation passing in one clean run (runs/release_5.rst).
  Releases 1.1 and 1.2 stand in their own release records
  (runs/release_2.rst, runs/release_4.rst).
- Hand-off views of both levels (`make handoff`): GDS, LEF, Liberty at SS,
  TT and FF, netlist, SPEF and resolved SDC of each mode, read back by
  `make handoff-check` and timed against the netlist by
  `make handoff-timing` (runs/handoff_5.rst).
- CI (`make ci`): lock, design, bench, mutants and coverage at both levels,
  the flow through placement, equivalence, early sign-off, floorplan and
  spare checks, unit tests, and the lock, design and bench of both ECO'd
  levels with the patched unit benches and the ECO stages' own tests. Green
  on clean checkouts with an empty HOME of a13977f in 39 minutes and of
  c91313b in 25 minutes, each beside a release run.
- ECO 1 of release 1.2 (runs/eco1_1.rst, runs/eco1_2.rst, plan section 10),
  whose function the RTL now holds.

Open and known limits:

- Five top windows with ECO 2's wiring (211, 213, 466, 467, 470 of the
  table in runs/reports/eco2/drc_windows.txt) were drawn by none of 36
  probed draws of the command's DRC deck and stay unchecked by it; the
  router's own check and LVS passed on the whole layout.
- In the lane, the nearest NAND- and NOR-type spares now stand up to 35 to
  41 um from the output stage, since ECO 2 used those of seven clusters
  there (plan, section 12.5). The next base should hold more there.
- The release run's clone had no lock folder beside it, so its four lock
  checks read N/A; they passed in the working checkout of the same commit.

- The total of placed cells is 20% over the planned 115,000 (137,869). The
  top's own logic is about twice its estimate (runs/first_synthesis.rst),
  and the spares add 2% at each level.
- At the top, the correlator's basis registers at the south end of the root
  channel are 64 um from the nearest spare gate and 65 um from the nearest
  clk_div2 spare flop, since the channel between the clock trunks and the
  capture SRAMs' halo leaves no room for a cluster (plan, section 11.3).
- The spare report does not see `dont_touch`, which the DEF does not carry,
  and reads the spare flops' clocks in function mode at SS only
  (runs/spares_1.rst).
- The DRC deck of the sign-off command runs on a sample of windows (36 of
  the lane's 68, 103 of the top's 512), as the command draws them. Three
  further draws of each level passed at release 1.1 (runs/release_2.rst),
  but how many windows all draws covered together is not known.
- SRAM timing rests on the kit's typical-only view, so every figure that
  involves an SRAM is an estimate.
- The hand-off Liberty views carry the 5% derates in their checks but not in
  their clock-to-output arcs, so a chip must time them with the derates
  (doc/integration.rst).

## How to run

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. `make signoff` rebuilds both levels from a clean checkout to GDS, runs
the sign-off command on `dpd_lane` and `dpd_top`, and then the project's own
reports (the spare report among them), the scan shift simulations and the
four-state simulations (`make -k signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`). `make signoff` also runs ECO 2 on
the release 1.3 layouts and signs off `dpd_lane_eco2` and `dpd_top_eco2`
with their own reports and simulations. `make handoff` writes the hand-off
views of release 1.3 into `build/handoff` and those of release 1.4 into
`build/handoff_eco2`, and `make handoff-check` reads both back
(`make handoff-timing handoff-timing-eco2` times them). `make
eco2-drc-windows` runs further draws of the DRC deck over the windows with
ECO wiring.

Other targets: `make synth-lane synth-top`, `make backend-lane backend-top`,
`make bench` (all testbench runs in Verilator), `make test-model`,
`make reports`, `make report-spares`, `make check-spares-lane
check-spares-top`.

## Required tools

- `signoff`, the installed sign-off command, is the project's sign-off; only
  its verdict SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools, with
  their versions and the steps each runs, are listed in `tools/README.rst`.
- OpenROAD, Verilator, KLayout, Yosys and Python 3 with NumPy, as installed
  with the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macro and the few kit cells instantiated in RTL |
| `tb/` | self-checking top-level testbench |
| `eco/` | ECO 2's patches to the RTL, testbench and unit benches |
| `tests/` | unit, scan and four-state testbenches, test cases (`tests/cases/`) |
| `model/` | bit-exact reference model and its tests |
| `flow/` | constraints and layout scripts, with the spare cells in `flow/lib/spares.tcl` and ECO 2's stages in `flow/eco2/`, `flow/dpd_*_eco2/` |
| `scripts/` | layout checks, hand-off checks and the project's own reports |
| `tools/` | tool-specific make includes and scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions (open items in `tb/pending`) |
| `doc/` | specification, plan, interface, integration notes, review, verification, reports |
| `runs/` | run table, run records, recorded sign-off figures and report excerpts |
