# Rishiri-DPD

Rishiri-DPD is a four-lane digital predistortion engine in ASAP7 at
1.10592 GHz. Each lane predistorts one antenna chain's transmit samples with a
pruned memory polynomial at one complex sample per clk_lane cycle, and a shared
observation path captures one lane's power-amplifier output at a time, fits new
coefficients by indirect learning and loads them at a frame strobe. Four
hardened `dpd_lane` partitions sit in the `dpd_top` level with the learning
path, an AHB-Lite slave and ten 256x64 SRAMs.

![Routed top level: four lanes on the west, capture SRAM pairs, Gram and history SRAMs, keep-out at the south-east corner](doc/images/dpd_top_route.png)

**Sign-off status.** The sign-off command gave SIGNOFF PASS at both levels
from a clean checkout: `dpd_lane` at commit 1ed31f3 and `dpd_top` at commit
52a9930 (runs/lane_signoff_1.rst, runs/top_signoff_2.rst). The design is not
signed off as a whole, because items of the project's own reports, listed in
`signoff/pending`, are still open.

## Targets and measured results

Each figure names the run and commit that produced it (records in `runs/`).
Timing is at SS with 5% OCV, hold also at FF. Figures that involve an SRAM
rest on the kit's typical-only SRAM view and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput per lane | 1.10592 GS/s | 1.10595 (bench_tx_gsps) | sign-off bench, 52a9930 |
| Latency, port to port | 16 clk_lane cycles | 16 | same run |
| Latency spread over lanes | 0 | 0 | same run |
| Setup, lane / top | met | +36.1 ps / 0.0 ps | whole sign-off, 1ed31f3 / 52a9930 |
| Hold, lane / top | met | +4.4 ps / +2.2 ps | same runs |
| Flat timing across levels, func | met at SS and FF | setup 0.0 ps, hold +23.9 ps (SS) and +9.3 ps (FF) | own report, 52a9930 |
| Flat timing across levels, shift | met at SS and FF | setup +766 ps; hold +26.9 ps at SS, -3.9 ps at FF on sample inputs into the lanes (pending) | own report, 52a9930 (script at 157bb75) |
| Crossing spread, every lane instance | 50 ps | 11.5 ps SS, 7.1 ps FF in the lanes; 54.4 ps SS at the top's Gram SRAM (pending) | own report, 52a9930 |
| Skew per domain across levels | 100 ps | 47.9 / 67.1 / 28.0 / 2.9 ps (clk_lane, clk_div2, clk_div4, hclk, SS) | own report, 52a9930 |
| Insertion delay | 595 ps clk_lane, 714 ps divided | 606.9 ps clk_lane, 619.0 ps at a clk_div2 SRAM pin (pending) | own report, 52a9930 |
| Static IR drop per rail | 3% (lane 1%, top 2%) | VDD 0.61%, VSS 0.51% (lane + top) | own report of the sign-off runs above |
| SLVT share | 32% of cells | 11.7% lane, 4.2% top | own report, 52a9930 |
| DRC, LVS | clean | clean at both levels | sign-off runs above |
| Placed cells, total | about 115,000 | 146,306 (4 x 22,579 + 55,990) | sign-off runs above |
| Utilization, plan's definition | 58% lane, 52% top at start | 58.1% / 52.5% at the floorplan (1e9258a); 60.7% / 59.1% routed (pending) | own report, 52a9930 |
| Scan shift through every chain | all chains | 32 of 32 at the top (24 through the lanes), 6 of 6 in the lane | final netlists, 52a9930 (cell models at 3517fea) |
| Coverage, lines / branches | 90% | 98.2% / 96.6% (top bench) | top sign-off, 52a9930 |
| Mutants, all / control | 26 of 30, 14 of 20 | 28 / 18 (top), 29 / 16 (lane) | sign-off runs above |

The review findings R1 to R15 and the cases S1 to S3 (doc/design_review.rst)
each name the run that covers them. Those runs pass at the commits above,
except that finding R8 is met in every lane instance but not at the top's
Gram SRAM clock pin (`signoff/pending`).

## RTL freeze

The RTL is frozen at commit 2fd6281. Later RTL changes need a reason from a
report, a review or a failing test. The die outline that the planned
utilization gives is:

| Level | Width | Height | Area |
|---|---|---|---|
| dpd_top | 317.52 um | 158.76 um | 50,409.48 um2 |
| dpd_lane | 169.344 um | 35.100 um | 5,943.97 um2 |

These can join the specification's limits as goals (`die_width_um`,
`die_height_um`, `die_area_um2`).

## What is closed and what is open

Closed:

- Specification (`doc/specification.rst`, `doc/interface.rst`), plan
  (`doc/plan.rst`), integration notes, the design review table
  (`doc/design_review.rst`), verification (`doc/verification.rst`) and the
  layout reports (`doc/reports.rst`).
- Bit-exact reference model with its self-test (`model/`), RTL of every unit
  at full size, unit testbenches, and the self-checking top-level testbench
  with twelve runs.
- Constraints for `func` and `shift` at both levels, synthesis, floorplan,
  scan (32 chains), clock trees, routing, GDS and hand-off views of both
  levels, and the whole sign-off run of each level.
- CI (`make ci`): lock, design, bench, mutants and coverage at both levels,
  the flow through placement, equivalence, early sign-off, floorplan checks
  and unit tests (green on clean checkouts at 88e50b9 in 27 minutes and at
  66affa9 in 18 minutes).

Open (each with its reason in `signoff/pending` or below):

- The project's own reports that fail, listed in `signoff/pending`.
- The total of placed cells is 27% over the planned 115,000. The top's own
  logic is about twice its estimate (runs/first_synthesis.rst), and its layout
  added about 2,700 hold buffers and a 700-buffer scan-enable tree.
- The top's worst setup slack is exactly zero and its hold slack 2.2 ps, so
  the margin between the flow's extraction and the sign-off's is nil.
- Items of the plan found inconsistent are listed in `doc/plan.rst`.

## How to run

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. `make signoff` rebuilds every level from a clean checkout to GDS, runs
the sign-off command on each level and then the project's own reports, the
scan shift simulation and the four-state simulation (`make -k signoff
SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`).

Other targets: `make synth-lane synth-top`, `make backend-lane backend-top`,
`make bench` (all testbench runs in Verilator), `make test-model`,
`make reports`.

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
| `flow/` | constraints and layout scripts |
| `scripts/` | layout checks and the project's own reports |
| `tools/` | tool-specific make includes and scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending items, design descriptions |
| `doc/` | specification, plan, interface, integration notes, review, verification, reports |
| `runs/` | run table, run records, recorded sign-off figures and report excerpts |
