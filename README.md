# Rishiri-DPD

Rishiri-DPD is a four-lane digital predistortion engine in ASAP7 at
1.10592 GHz. Each lane predistorts one antenna chain's transmit samples with a
pruned memory polynomial at one complex sample per clk_lane cycle, and a shared
observation path captures one lane's power-amplifier output at a time, fits new
coefficients by indirect learning and loads them at a frame strobe. Four
hardened `dpd_lane` partitions sit in the `dpd_top` level with the learning
path, an AHB-Lite slave and ten 256x64 SRAMs.

Release 1.6 is built from its RTL at both levels. It mends one control
fault of the lane: an `rst_n` pulse that ended before a clk_lane edge that is
not a clk_div2 edge left a lane armed, so the next host load never ended and
a strobe could swap banks with nothing armed. The RTL holds ECO 2's
symmetric full scale (a lane output part never carries -32768, VERSION reads
0x03) and the two control mends of release 1.5 at the top. Both levels
carry spare cells for fixes in metal only (444 in each lane, 828 at the
top).

![Routed top level of release 1.6: four lanes on the west, capture SRAM pairs, Gram and history SRAMs, keep-out at the south-east corner](doc/images/dpd_top_route.png)

**Release 1.6, commit 73be71f.** Signed off. One run of `make -k -j2
signoff SIGNOFF_FLAGS=--record` from a clean checkout at commit 73be71f,
beside the locked files (runs/release_10.rst), gave SIGNOFF PASS for
`dpd_lane` and `dpd_top` with the lock check passing at both, and every own
report, scan shift and four-state simulation passed within that run. The
hand-off views were written and read back in the same build
(runs/handoff_8.rst). Later commits change only the lane's unit bench
`tests/lane/tb_lane_reset.sv` and its make target, documents, run records,
report excerpts, pictures and `runs/signoff.csv`.

Release 1.5 (commit bc9ad18) stands in runs/release_9.rst and
runs/handoff_7.rst, and releases 1.1 to 1.4 in runs/release_2.rst,
runs/release_4.rst, runs/release_5.rst, runs/release_6.rst and
runs/release_7.rst. Their commits rebuild their layouts. Those of 1.1 to 1.4
do not hold today's locked `tb/` and `signoff/`, so they are not claimed to
sign off against today's lock. ECO 2's stages, patches, change lists and
sign-off configurations (`eco/`, `flow/eco2/`, `flow/dpd_*_eco2/`,
`mk/eco2*.mk`, `signoff/dpd_*_eco2.toml`, `designs/dpd_*_eco2.json`,
`scripts/eco2_*`, `tests/eco2/`, `tests/cases/eco2_*`) stay in the tree
outside the build and CI, since this RTL no longer builds their base. They
run at commit c91313b. Release 1.6 used no ECO or metal change.

## Targets and measured results

The release 1.6 column comes from its release run at commit 73be71f
(runs/release_10.rst) and the release 1.5 column from its release run at
commit bc9ad18 (runs/release_9.rst). Timing is at SS with 5% OCV, hold also
at FF. Figures that involve an SRAM rest on the kit's typical-only SRAM view
and are estimates.

| Target | Limit | Release 1.6 | Release 1.5 | Source |
|---|---|---|---|---|
| Throughput per lane | 1.10592 GS/s | 1.10595 GS/s | 1.10595 GS/s | sign-off bench |
| Latency, port to port | 16 clk_lane cycles | 16 | 16 | sign-off bench |
| Latency spread over lanes | 0 | 0 | 0 | sign-off bench |
| Setup, lane / top | met | +40.0 ps / +22.3 ps | +44.3 ps / +12.6 ps | whole sign-off |
| Hold, lane / top | met | +13.4 ps / +12.7 ps | +9.4 ps / +15.0 ps | whole sign-off |
| Flat timing across levels, func | met at SS and FF | setup +23.5 ps (SS), hold +38.1 ps (SS) and +15.8 ps (FF) | setup +23.6 ps (SS), hold +37.3 ps (SS) and +9.8 ps (FF) | own report |
| Flat timing across levels, shift | met at SS and FF | setup +835.3 ps (SS), hold +38.1 ps (SS) and +15.2 ps (FF) | setup +821.8 ps (SS), hold +37.3 ps (SS) and +9.8 ps (FF) | own report |
| Crossing spread, every lane instance and the top | 50 ps at SS and FF | 11.1 ps SS and 23.3 ps FF in the worst lane instance, 27.1 ps SS and 25.4 ps FF at the top | 15.2 ps SS and 15.7 ps FF in the worst lane instance, 25.1 ps SS and 26.4 ps FF at the top | own report |
| Skew per domain across levels | 100 ps | 35.0 / 33.8 / 9.0 / 2.0 ps at SS, 36.4 / 47.6 / 18.3 / 3.1 ps at FF (clk_lane, clk_div2, clk_div4, hclk) | 36.5 / 49.6 / 9.1 / 3.6 ps at SS, 35.6 / 51.0 / 17.6 / 2.9 ps at FF | own report, spare flops counted |
| Insertion delay | 595 ps clk_lane and crossing sinks, 714 ps other divided sinks | 557.3 ps clk_lane; 539.3 ps clk_div2 and 532.3 ps clk_div4 at crossing or boundary sinks; 539.2 / 531.8 ps at the others | 549.5 ps clk_lane; 543.7 / 526.7 ps at crossing or boundary sinks; 543.4 / 526.0 ps at the others | own report, spare flops counted |
| Static IR drop per rail | 3% (lane 1%, top 2%) | VDD 0.58%, VSS 0.55% (lane + top) | VDD 0.54%, VSS 0.54% (lane + top) | own report of both sign-off runs |
| SLVT share | 32% of cells | 6.7% lane, 4.9% top | 12.4% lane, 7.5% top | own report |
| DRC, LVS | clean | clean at both levels; the deck ran on 36 of the lane's 68 windows and 103 of the top's 512 | clean at both levels, same windows | whole sign-off |
| Die area, lane / top | 5,943.98 / 50,409.48 um2 | 5,943.97 / 50,409.48 um2 | the same outline | whole sign-off |
| Placed cells, total | about 115,000 | 137,344 (4 x 23,186 + 44,600), spares included | 136,827 (4 x 23,333 + 43,495) | whole sign-off |
| Utilization, plan's definition | 58% lane, 52% top at the start of layout | 58.0% / 52.8% at the start; 61.9% / 55.3% routed | 58.2% / 52.7% at the start; 62.5% / 55.1% routed | own report |
| Scan shift through every chain | all chains | 6 of 6 chains in the lane, 32 of 32 at the top, the longest 851 bits; no spare flop in a chain | the same | own simulation |
| Four-state simulation | no control output unknown after reset | pass on RTL, synthesized and final netlists | the same | own simulation |
| Coverage, lines / branches | 90% | 98.2% / 96.7% (top bench), 97.4% / 96.4% (lane) | 98.2% / 96.6% (top), 97.3% / 96.1% (lane) | whole sign-off |
| Mutants, all / control | 26 of 30, 14 of 20 | 28 / 18 (top), 28 / 16 (lane) | 28 / 18 (top), 29 / 16 (lane) | whole sign-off |
| Spare cells | about 2% of each level | 444 in each lane (1.91%), 828 at the top (1.86%); every pin open on the routed layouts | 444 (1.90%), 828 (1.90%) | own report |

Against release 1.5, the top's setup rose by 9.7 ps and the lane's hold by
4.0 ps, and the lane's setup fell by 4.3 ps and the top's hold by 2.3 ps,
all within their limits. The crossing spread in the worst lane instance
rose by 7.6 ps at FF to 23.3 ps. The top is synthesized against the lane's
view, so it is built anew too. The top's clk_div4 spare reach read 73.0 um
against its bound of 74 um, because the spare cluster for the clock root's
clk_div4 registers is placed before the clock stage moves those registers
into the root channel (runs/release_10.rst, section 3). The other figures
moved by less than 5 ps or improved.

The review findings R1 to R15, the cases S1 to S3, ECO 1's findings E1 to
E4, the findings B1 to B5 of release 1.3 and G1 to G5 of ECO 2
(doc/design_review.rst) each name the run that covers them. The findings
H1 to H3 concern a faster speed grade that is not built, and stay open.

## RTL and lock

`tb/` equals the locked testbench of release 1.4, and `signoff/` holds the
locked limits of both speed grades, which the sign-off's lock check compares
at both levels. Only the requirements' grade has sign-off configurations;
the limits of the 1,228.8 MHz grade (`signoff/*_1228.limits.toml`) are
copied in and nothing else of that grade is built. The RTL is not locked.
The die outline is a goal of the specification's limits (`die_area_um2`),
listed below, and every release keeps it.

| Level | Width | Height | Area |
|---|---|---|---|
| dpd_top | 317.52 um | 158.76 um | 50,409.48 um2 |
| dpd_lane | 169.344 um | 35.100 um | 5,943.97 um2 |

## What is closed and what is open

Closed:

- Release 1.6 (runs/release_10.rst): the lane's arm, disarm and write
  requests dropped while its `rst_div2_n` is low, so an `rst_n` pulse of
  any length leaves nothing armed (`rtl/dpd_lane_swap.sv`,
  `rtl/dpd_lane_coef_bank.sv`); the unit bench `tb_lane_reset`
  (`make test-lane-reset`), seen to fail before the change
  (doc/verification.rst, section 10); both levels laid out, signed off and
  handed off anew (runs/handoff_8.rst).
- Release 1.5 (runs/release_9.rst): ECO 2's RTL, testbench and unit-bench
  changes in `rtl/`, `tb/` and `tests/`; the divided-domain resets held by
  `rst_lane_n`, so a short `rst_n` pulse keeps them low until the next sync
  (`rtl/dpd_clock_root.sv`); a turn or host load that ends at a fall of its
  lane's enable whenever the enable was seen high (`rtl/dpd_scheduler.sv`);
  unit-bench cases of both, seen to fail before the change
  (doc/verification.rst, section 10).
- Specification (`doc/specification.rst`, `doc/interface.rst`), plan as
  built (`doc/plan.rst`, with the spare cells and the top's synthesis in
  section 10), integration notes (`doc/integration.rst`, with the changes
  from release 1.5 in section 9), the design review table
  (`doc/design_review.rst`), verification (`doc/verification.rst`) and the
  layout reports (`doc/reports.rst`). The plans of ECO 1 and ECO 2 stand in
  runs/eco1_plan.rst and runs/eco2_plan.rst.
- Bit-exact reference model with its self-test (`model/`), RTL of every unit
  at full size, unit testbenches, and the self-checking top-level testbench
  with twelve runs.
- Constraints for `func` and `shift` at both levels, synthesis (the top with
  the lane's view and the synthesis-only bound), floorplan, scan (32
  chains), clock trees, routing, ECO and GDS of both levels.
- Spare cells at both levels (plan, section 10; runs/spares_1.rst), every
  pin reachable on the routed layouts, and the spare report
  (`make report-spares`, in CI on the placed levels as
  `make check-spares-lane check-spares-top`).
- Hand-off views of both levels (`make handoff`): GDS, LEF, Liberty at SS,
  TT and FF, netlist, SPEF and resolved SDC of each mode, read back by
  `make handoff-check` and timed against the netlist by
  `make handoff-timing` (runs/handoff_8.rst).
- CI (`make ci`): lock, design, bench, mutants and coverage at both levels,
  the flow through placement, equivalence, early sign-off, floorplan and
  spare checks, and the unit tests. Green on a clean checkout with an empty
  HOME of 1a1167f in 28 minutes.

Open and known limits:

- The findings H1 to H3 of the design review concern the 1,228.8 MHz grade,
  which is not built; its locked limits are copied into `signoff/` only.
- The locked top-level testbench has no run with an `rst_n` pulse shorter
  than a clk_lane cycle or a host load that starts on a disabled lane; the
  unit benches cover both, and their listed weaknesses stand
  (doc/verification.rst, section 10). The disarm part of the lane's reset
  change cannot be seen at the lane's ports and is not checked.
- The lane's sign-off mutant draw leaves the `rst_lane_n` reset of the swap
  logic removed as a survivor of the top testbench; `tb_lane_reset` catches
  it (doc/verification.rst, section 3.3).
- The top's spare cluster for the clock root's clk_div4 registers is placed
  where global placement leaves them, 60 um from where the clock stage puts
  them, so their spare reach is 73.0 um against 74 um (plan, section
  10.2).
- The total of placed cells is 19% over the planned 115,000 (137,344). The
  top's own logic is about twice its estimate (runs/first_synthesis.rst),
  and the spares add 2% at each level.
- At the top, the correlator's basis registers at the south end of the root
  channel are 48 um from the nearest spare gate and 58 um from the nearest
  clk_div2 spare flop, since the channel between the clock trunks and the
  capture SRAMs' halo leaves no room for a cluster (plan, section 10.2).
- The spare report does not see `dont_touch`, which the DEF does not carry,
  and reads the spare flops' clocks in function mode at SS only
  (runs/spares_1.rst).
- The DRC deck of the sign-off command runs on a sample of windows (36 of
  the lane's 68, 103 of the top's 512), as the command draws them, and no
  further draws were made of release 1.6's layouts.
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
`runs/signoff.csv`). `make handoff` writes the hand-off views into
`build/handoff`, and `make handoff-check handoff-timing` reads them back and
times them.

Other targets: `make synth-lane synth-top`, `make backend-lane backend-top`,
`make bench` (all testbench runs in Verilator), `make test-model`,
`make reports`, `make report-spares`, `make check-spares-lane
check-spares-top`, `make picture-lane-route picture-top-route`.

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
| `eco/` | ECO 2's patches to release 1.3's RTL, testbench and unit benches, kept outside the build |
| `tests/` | unit, scan and four-state testbenches, test cases (`tests/cases/`) |
| `model/` | bit-exact reference model and its tests |
| `flow/` | constraints and layout scripts, with the spare cells in `flow/lib/spares.tcl`; ECO 2's stages in `flow/eco2/` and `flow/dpd_*_eco2/` stay outside the build |
| `scripts/` | layout checks, hand-off checks and the project's own reports |
| `tools/` | tool-specific make includes and scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions (open items in `tb/pending`) |
| `doc/` | specification, plan, interface, integration notes, review, verification, reports |
| `runs/` | run table, run records, recorded sign-off figures and report excerpts |
