# Rishiri-DPD

Rishiri-DPD is a four-lane digital predistortion engine in ASAP7 at
1.10592 GHz. Each lane predistorts one antenna chain's transmit samples with a
pruned memory polynomial at one complex sample per clk_lane cycle, and a shared
observation path captures one lane's power-amplifier output at a time, fits new
coefficients by indirect learning and loads them at a frame strobe. Four
hardened `dpd_lane` partitions sit in the `dpd_top` level with the learning
path, an AHB-Lite slave and ten 256x64 SRAMs.

Release 1.2 adds a full-scale count for each lane's output, read and
cleared over AHB-Lite (CLIP0 to CLIP3), as ECO 1 on the signed-off top of
release 1.1. The lanes did not change.

![Routed top level of release 1.2: four lanes on the west, capture SRAM pairs, Gram and history SRAMs, keep-out at the south-east corner](doc/images/dpd_top_eco1_route.png)

**Release 1.2, commit 2fefb29: release 1.1 with ECO 1.** Not signed off
as a whole: one requirement of the ECO is still open and stands in
`signoff/pending` (`eco1_held_wires`). The ECO routes its changed nets with
every released wire held, but 38 released signal nets (no clock net) next to
the 9 faults that the first route leaves are routed again with them
(runs/eco1_2.rst). One run of `make -k -j2 signoff SIGNOFF_FLAGS=--record`
from a clean checkout at commit 2fefb29 (layout stages at 4 threads and
synthesis at 8, runs/release_4.rst) rebuilt release 1.1's layouts byte for
byte, built ECO 1 on its top, and gave SIGNOFF PASS for `dpd_lane`,
`dpd_top` and `dpd_top_eco1`; every one of the project's own reports, the
scan shift simulations and the four-state simulations passed within that
run, on the released and on the ECO'd top. Later commits change only
documents, run records, report excerpts, `runs/signoff.csv` and the ECO's
picture.

The first run of release 1.2, at commit 0f700ef (runs/release_3.rst), also
gave SIGNOFF PASS at all three levels, but let 444 released signal nets go;
the new cells are now seated where the held wires leave their pins room
(plan, section 10.5), and commit 2fefb29 replaces it.

**Release 1.1, commit 9bdd06d.** Signed off. One run of `make -k signoff
SIGNOFF_FLAGS=--record` from a clean checkout at commit 9bdd06d
(runs/release_2.rst) gave SIGNOFF PASS for `dpd_lane` and for `dpd_top`, and
every one of the project's own reports and simulations passed within that
run. `make signoff` still builds release 1.1's layouts, byte for byte, as
the base of the ECO. Release 1.0 at f9d784f built the same layouts
(runs/release_1.rst).

## Targets and measured results

The release 1.1 column comes from its release run at 9bdd06d, and the release
1.2 column from its release run at 2fefb29 (runs/release_4.rst, with the
ECO's figures in runs/eco1_2.rst and its reports in runs/reports/eco1). The
lanes are the same in both. Timing is at SS with 5% OCV, hold also at FF.
Figures that involve an SRAM rest on the kit's
typical-only SRAM view and are estimates.

| Target | Limit | Release 1.1 | Release 1.2 (ECO 1) | Source |
|---|---|---|---|---|
| Throughput per lane | 1.10592 GS/s | 1.10595 GS/s | 1.10595 GS/s | sign-off bench |
| Latency, port to port | 16 clk_lane cycles | 16 | 16 | sign-off bench |
| Latency spread over lanes | 0 | 0 | 0 | sign-off bench |
| Setup, lane / top | met | +40.1 ps / +18.0 ps | +40.1 ps / +13.5 ps | whole sign-off |
| Hold, lane / top | met | +13.3 ps / +14.6 ps | +13.3 ps / +14.4 ps | whole sign-off |
| Flat timing across levels, func | met at SS and FF | setup +34.1 ps (SS), hold +32.2 ps (SS) and +13.9 ps (FF) | setup +36.2 ps (SS), hold +23.4 ps (SS) and +13.8 ps (FF) | own report |
| Flat timing across levels, shift | met at SS and FF | setup +822.2 ps (SS), hold +40.7 ps (SS) and +15.6 ps (FF) | setup +822.4 ps (SS), hold +40.6 ps (SS) and +15.0 ps (FF) | own report |
| Crossing spread, every lane instance and the top | 50 ps at SS and FF | 9.9 ps SS and 7.0 ps FF in the worst lane instance, 34.4 ps SS and 27.3 ps FF at the top | 10.3 ps SS and 17.0 ps FF in the worst lane instance (the new paths to the counts at FF), 38.2 ps SS and 28.4 ps FF at the top | own report |
| Skew per domain across levels | 100 ps | 27.0 / 23.2 / 29.5 / 2.5 ps at SS, 39.3 / 42.5 / 29.8 / 1.6 ps at FF (clk_lane, clk_div2, clk_div4, hclk) | 33.1 / 23.3 / 34.4 / 2.6 ps at SS, 39.3 / 42.0 / 31.1 / 1.8 ps at FF | own report |
| Insertion delay | 595 ps clk_lane and crossing sinks, 714 ps other divided sinks | 583.3 ps clk_lane; 558.7 ps clk_div2 and 580.4 ps clk_div4 at crossing or boundary sinks; 562.7 / 578.5 ps at the others | 589.1 ps clk_lane; 559.6 / 585.2 ps at crossing or boundary sinks; 563.1 / 579.8 ps at the others | own report |
| Static IR drop per rail | 3% (lane 1%, top 2%) | VDD 0.52%, VSS 0.52% (lane + top) | VDD 0.52%, VSS 0.52% | own report of both sign-off runs |
| SLVT share | 32% of cells | 15.2% lane, 5.0% top | 15.2% lane, 5.3% top | own report |
| DRC, LVS | clean | clean at both levels; the deck ran on 36 of the lane's 68 windows and 103 of the top's 512, and three further draws of each passed | clean; 103 of the top's 512 windows | whole sign-off |
| Die area, lane / top | 5,943.98 / 50,409.48 um2 | 5,943.97 / 50,409.48 um2 | the same outline | whole sign-off |
| Placed cells, total | about 115,000 | 135,198 (4 x 22,966 + 43,334) | 136,170 (4 x 22,966 + 44,306) | whole sign-off |
| Utilization, plan's definition | 58% lane, 52% top at the start of layout | 58.1% / 52.5% at the start; 61.2% / 54.8% routed | 55.2% routed at the top | own report |
| Scan shift through every chain | all chains | 6 of 6 chains in the lane, 32 of 32 at the top (24 through the lanes) | 32 of 32 at the top, the longest 874 bits | own simulation |
| Four-state simulation | no control output unknown after reset | pass on RTL, synthesized and final netlists | pass on the patched RTL, its netlist and the final netlist | own simulation |
| Coverage, lines / branches | 90% | 98.2% / 96.6% (top bench), 97.3% / 95.7% (lane) | 98.2% / 96.6% (patched bench) | whole sign-off |
| Mutants, all / control | 26 of 30, 14 of 20 | 28 / 18 (top), 29 / 16 (lane) | 28 / 18 | whole sign-off |

The ECO's own goals, bounded in the plan (section 10.6) from the size of the
patch, are given below. The bound on cells added was 1,056 with the first
placement and is 1,200 since the new cells are seated for pin access, whose
longer wires take more repair cells.

| Goal | Bound | Release 1.2 |
|---|---|---|
| Cells added | 1,200 | 1,160 |
| Cells removed | 188 | 188 |
| Cells moved | 0 | 0 |
| Cells resized | 0 | 0 |
| Nets rerouted | 2,484 | 2,041 |

The review findings R1 to R15, the cases S1 to S3 and the ECO's findings E1
to E4 (doc/design_review.rst) each name the run that covers them, and those
runs pass at this commit.

## RTL freeze

The RTL is frozen at commit 2fd6281, and `rtl/` and `tb/` of release 1.1
are now locked files that the sign-off's lock check compares. The changes of
release 1.2 are patches in `eco/` (RTL, testbench, AHB unit bench and
four-state bench) that `make eco1-sources` applies to a copy in the build
folder. The die outline at the freeze is a goal of the specification's
limits (`die_area_um2`), listed below, and ECO 1 keeps it.

| Level | Width | Height | Area |
|---|---|---|---|
| dpd_top | 317.52 um | 158.76 um | 50,409.48 um2 |
| dpd_lane | 169.344 um | 35.100 um | 5,943.97 um2 |

## What is closed and what is open

Closed:

- Specification (`doc/specification.rst`, `doc/interface.rst`), plan as
  built (`doc/plan.rst`, with the repair margins derived from the runs),
  integration notes (`doc/integration.rst`), the design review table
  (`doc/design_review.rst`), verification (`doc/verification.rst`) and the
  layout reports (`doc/reports.rst`).
- Bit-exact reference model with its self-test (`model/`), RTL of every unit
  at full size, unit testbenches, and the self-checking top-level testbench
  with twelve runs.
- Constraints for `func` and `shift` at both levels, synthesis, floorplan,
  scan (32 chains), clock trees, routing, ECO and GDS of both levels.
- Sign-off of release 1.1 as a whole: SIGNOFF PASS at both levels and
  every own report and simulation passing in one clean run
  (runs/release_2.rst). For release 1.2, SIGNOFF PASS for `dpd_lane`,
  `dpd_top` and `dpd_top_eco1` with every own report and simulation passing
  on both tops in one clean run (runs/release_4.rst); release 1.2 as a whole
  waits for the held-wire item below.
- Closure of the layout: the top places without the placer's own buffers
  (9,700 fewer cells, runs/top_place_2.rst), its clock trees meet insertion
  and crossing spread at every register and SRAM (runs/top_cts_2.rst), and
  the flow repairs to stated margins, which sign-off reads within 4.1 ps
  (runs/top_signoff_3.rst).
- ECO 1 (release 1.2): full-scale counts CLIP0 to CLIP3 and VERSION 0x02 in
  the specification and the interface description, the RTL patch and the
  testbench patches written from the specification apart from the RTL patch,
  the ECO's stages from the released database (cone import, placement with
  released cells locked, clock joins, scan, routing with held wires, repair
  of new cells only, finish), its own sign-off configuration
  (`signoff/dpd_top_eco1.toml`) with a `[frozen]` table and goals, the
  seating of new cells for pin access among held wires, and the run records
  (runs/eco1_1.rst, runs/eco1_2.rst).
- Hand-off views of both levels (`make handoff`): GDS, LEF, Liberty at SS,
  TT and FF, netlist, SPEF and resolved SDC of each mode, read back by
  `make handoff-check` and timed against the netlist by
  `make handoff-timing` (runs/handoff_2.rst).
- CI (`make ci`): lock, design, bench, mutants and coverage at both levels,
  the ECO's lock, design and bench checks on the patched copy, the flow
  through placement, equivalence, early sign-off, floorplan checks and unit
  tests, the patched AHB unit bench among them (green on a clean checkout of
  b97dcaf in 35 minutes with an empty HOME, beside the release run).

Open and known limits:

- ECO 1's held wires (`signoff/pending`, `eco1_held_wires`): the changed
  nets are routed with every released wire held, but 38 held signal nets (no
  clock net) next to the 9 faults that the first route leaves, 5 of them at
  the pins of the flag flops of lanes 2 and 3, are routed again with them
  (runs/eco1_2.rst; 444 in the first release 1.2 run). Release 1.2 is
  therefore not signed off as a whole. Three attempts of the first release
  1.2 run and the trials of runs/eco1_2.rst did not remove them all.
- The released layout held no spare cells, so ECO 1 is an all-layer ECO (plan,
  section 10.1). A special wire carries no non-default rule, so the new wires
  keep the default spacing from a clock trunk rather than the trunk's double
  spacing where they pass one (plan, section 10.5).

- The total of placed cells is 18% over the planned 115,000. The
  top's own logic is about twice its estimate (runs/first_synthesis.rst);
  its layout adds about 5,500 cells, of which 1,556 hold buffers
  (runs/reports/cells.txt).
- The DRC deck of the sign-off command runs on a sample of windows (36 of
  the lane's 68, 103 of the top's 512), as the command draws them. Three
  further draws of each level passed (runs/release_2.rst), but how many
  windows all draws covered together is not known.
- SRAM timing rests on the kit's typical-only view, so every figure that
  involves an SRAM is an estimate.
- The hand-off Liberty views carry the 5% derates in their checks but not in
  their clock-to-output arcs, so a chip must time them with the derates
  (doc/integration.rst).

## How to run

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. `make signoff` rebuilds every level from a clean checkout to GDS,
ECO 1 included, runs the sign-off command on `dpd_lane`, `dpd_top` and
`dpd_top_eco1`, and then the project's own reports, the scan shift
simulations and the four-state simulations on the released and on the ECO'd
top (`make -k signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`).
`make handoff` writes release 1.2's hand-off views into `build/handoff`
(runs/handoff_4.rst).

ECO 1 has its own targets: `make eco1-sources eco1-synth eco1-backend`,
`make signoff-eco1`, `make reports-eco1` and `make picture-eco1`.

Other targets: `make synth-lane synth-top`, `make backend-lane backend-top`,
`make bench` (all testbench runs in Verilator), `make test-model`,
`make reports`, `make handoff-check handoff-timing`.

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
| `tests/` | unit, scan and four-state testbenches, test cases (`tests/cases/`) |
| `model/` | bit-exact reference model and its tests |
| `flow/` | constraints and layout scripts, ECO 1's in `flow/dpd_top_eco1` |
| `scripts/` | layout checks, hand-off checks and the project's own reports |
| `tools/` | tool-specific make includes and scripts |
| `eco/` | patches of ECO 1 to the released RTL and benches |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending items, design descriptions |
| `doc/` | specification, plan, interface, integration notes, review, verification, reports |
| `runs/` | run table, run records, recorded sign-off figures and report excerpts |
