# Rishiri-DPD

Rishiri-DPD is a four-lane digital predistortion engine in ASAP7 at
1.10592 GHz. Each lane predistorts one antenna chain's transmit samples with a
pruned memory polynomial at one complex sample per clk_lane cycle, and a shared
observation path captures one lane's power-amplifier output at a time, fits new
coefficients by indirect learning and loads them at a frame strobe. Four
hardened `dpd_lane` partitions sit in the `dpd_top` level with the learning
path, an AHB-Lite slave and ten 256x64 SRAMs.

![Top-level floorplan: four lanes on the west, capture SRAM pairs, Gram and history SRAMs, keep-out at the south-east corner](doc/images/dpd_top_floorplan.png)

**The design is not signed off.** It is at the trial netlist: full RTL, the
testbench, constraints, and the flow through placement of both levels. The
back end (clock trees, routing, GDS) and the whole sign-off run are the next
work.

## Targets and measured results

Each figure names the run and commit that produced it (records in `runs/`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput per lane | 1.10592 GS/s | 1.1059 (bench_tx_gsps) | top bench `+test=workload`, sign-off bench check at f915002 |
| Latency, port to port | 16 clk_lane cycles | 16 | same run |
| Latency spread over lanes | 0 | 0 | same run |
| Placed cells, total | about 115,000 | 138,648 (4 x 22,060 + 50,408) | trial placement, 1e9258a |
| Lane setup at placement, SS | met | +32.0 ps (clk_lane) | trial placement, 1e9258a |
| Top setup at placement, SS | met | +90.4 ps (clk_div2) | trial placement, 1e9258a |
| Utilization at start | 58% lane, 52% top | 60.0%, 57.3% placed | trial placement, 1e9258a |
| SLVT share | at most 32% | lane 24.0%, top 4.2% placed | trial placement, 1e9258a |
| Setup, hold with parasitics, SS and FF | met | not run yet | |
| Skew per domain | 100 ps | not run yet (no clock tree) | |
| Insertion delay | 595 / 714 ps | not run yet | |
| Crossing spread | 50 ps | not run yet | |
| Static IR drop per rail | 3% (top 2%, lane 1%) | not run yet | |
| DRC, LVS | clean | not run yet | |

## What is closed and what is open

Closed:

- Specification (`doc/specification.rst`, `doc/interface.rst`), plan
  (`doc/plan.rst`), integration notes and the design review table
  (`doc/design_review.rst`).
- Bit-exact reference model with its self-test (`model/`), RTL of every unit
  at full size, unit testbenches, and the self-checking top-level testbench
  with twelve runs.
- Constraints for `func` and `shift` at both levels, synthesis of both levels,
  equivalence of the lane's synthesized and placed netlists with its RTL,
  floorplan and placement of both levels, and early sign-off of both levels.

Open (with the reason where one is known):

- The back end of both levels: scan stitching, clock trees, routing, GDS and
  the whole sign-off run in both modes.
- The project's own reports (flat timing, crossing spread, skew, insertion
  delay, SLVT share, utilization, IR-drop sum), the scan shift simulation and
  the four-state simulation.
- Mutants and coverage in CI.
- The top's own logic is about twice its planned size (runs/first_synthesis.rst).
- Items of the plan found inconsistent are listed in `doc/plan.rst`.

## How to run

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off command's `lock`, `design` and `bench` checks at
both levels, the flow through placement of `dpd_lane` (and of the top), the
floorplan checks, equivalence of the placed lane with its RTL, the early
sign-off of both levels, and the unit tests of `mk/*.mk`.

Other targets: `make synth-lane synth-top`, `make place-lane place-top`,
`make bench` (all testbench runs in Verilator), `make test-model`.

## Required tools

- `signoff`, the installed sign-off command, is the project's sign-off; only
  its verdict SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools, with
  their versions and the steps each runs, are listed in `tools/README.rst`.
- OpenROAD, Verilator, KLayout and Python 3 with NumPy, as installed with the
  ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macro and the few kit cells instantiated in RTL |
| `tb/` | self-checking top-level testbench |
| `tests/` | unit testbenches, test cases (`tests/cases/`) |
| `model/` | bit-exact reference model and its tests |
| `flow/` | constraints and layout scripts |
| `tools/` | tool-specific make include and scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions |
| `doc/` | specification, plan, interface, integration notes, review |
| `runs/` | run table and records |
