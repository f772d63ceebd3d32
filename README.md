# Tobol-RDOQ

Tobol-RDOQ is the rate-distortion-optimized quantization array of one encode
pipe of an 8K HEVC encoder. Coefficients arrive on a 256-bit stream, wait in
eight SRAM banks in a central spine, and are quantized by four engine
partitions, one CTU row each, that choose every level and the last position of
each transform unit. The levels leave on a second 256-bit stream to the
entropy coder. The block is built in ASAP7 for 900 MHz at SS (0.63 V, 100 C)
with OpenROAD-flow-scripts for synthesis and the project's own OpenROAD stages
after it.

![Routed top level: the four engines as hardened blocks, the spine's banks and the M7 pass-through wires](runs/tobol_rdoq_route.png)

**Sign-off state.** The layout signed off at both levels is of the RTL
before commit 78e5254: the engine of run clk-11 and the top of run clk-15,
each SIGNOFF PASS in `signoff run` and in `signoff run --release` (runs
clk-11-release-engine and release-3). `handoff/` holds that pair's views
and reports, and the rows of the table below that name runs clk-11 and
clk-15 are its figures.

The current RTL is that of commit 78e5254 (section *RTL freeze*). No layout
of it is signed off:

- **Engine.** `make rdoq_engine-eco-touch` builds it through the closing
  and touch-up stages to +0.8 ps setup at SS, +5.8 ps hold at FF and no
  slew miss (run release-8). `signoff run` on that database, with its
  views in `handoff/` at the time, passed every check but `ir`: 0.551% VDD drop (3.86 mV) against the partition's 0.5%,
  the row that `signoff/pending` holds. The drop gathers where a row ends
  at an SRAM's halo and its rails are fed by the straps on one side only,
  under clock cells, which switch every cycle: the worst were two clock
  buffers of one gated clock of lane 0 on a shared VDD rail, 3.1 um beyond
  the row's first strap. The supply drop stage (`make rdoq_engine-eco-ir`,
  `flow/rdoq_engine/eco_ir.sh`) moves every clock cell that stands more
  than 1.35 um beyond its row's outermost strap pair to free sites within
  that reach of the strap, routes the patch and extracts it. It is outside
  the build's chain, and the engine's GDS, views and sign-off read the
  touch-up result: its trial on the routed engine of run release-9 moved 93
  clock cells, and the patch route gave the moved cells' clock nets long
  detours (31.6 fF on one net of four loads), so that hold read -85.3 ps at
  FF (+1.4 ps before) and setup -53.2 ps at SS (-53.0 ps before) in
  sign-off's functional mode (`runs/release.rst`). The `ir` miss is not
  mended.
- **Top.** Not built on an engine of this RTL that passes sign-off. The top
  of run release-8, built on the release-8 engine above, passed sign-off's
  `slack` and `electrical` checks run alone and nothing more.

`runs/release.rst` records each run of this RTL. On the way, runs clk-12 to
clk-14 found two classes that no check had seen: the engine's timing views
carry no slew limit, so 56 engine inputs reached up to 986.5 ps at SS
unrepaired (the top's SDCs now limit every pin to 320 ps), and the route
stage's SPEF had lost part of the bank clocks' wires, which hid a hold miss
at a bank input from the ECO (the tree stage now gives its buffers unique
names). `runs/closure.rst` gives each class of miss with its cause and fix.
**Release 1.0** (commit 5f1163b, run release-2) was built before the clock
tree options were on; its clock targets and flat setup at SS were open, as
its section below says.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 13 coefficients a cycle | 13.62 (13.55 with one engine on 4x4 TUs) | bench `workload` and `mixed_rows`, commit 32d8fa9 |
| Bench runs against the reference model | all pass | 16 of 16 tests in 12 runs | `make bench`, commit 32d8fa9 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | sign-off `mutants`, commit 32d8fa9 |
| Coverage of lines and branches | 90% each | 99.7% and 98.8% | sign-off `coverage`, commit 32d8fa9 |
| Engine size | at most 115,500 cells (1.5 times the planned 77,000) | 89,471 cells at synthesis, 83,544 placed and routed, buffers and ties aside (pass) | sign-off `size`, run clk-11 |
| Top's own size | at most 37,500 cells (1.5 times the planned 25,000) | 24,891 cells at synthesis (pass) | sign-off `size`, run clk-15 |
| Start utilization of a partition | 54% | 58.9%, above the planned 54% because the outline is locked | `make check-floorplan`, run clk-11 |
| Routed worst setup slack at SS, engine | 0 | +12.2 ps (pass) | sign-off `slack`, run clk-11 |
| Routed worst hold slack at FF, engine | 0 | +4.6 ps (pass) | sign-off `slack`, run clk-11 |
| Routed worst setup slack, top | 0 | +2.4 ps at SS (pass) | sign-off `slack`, run clk-15 |
| Routed worst hold slack, top | 0 | +13.1 ps at FF (pass; estimate where a bank's timing counts) | sign-off `slack`, run clk-15 |
| Flat setup and hold across both levels | closed | func at SS: setup +12.2 ps, hold +19.9 ps; func at FF: +190.7 / +4.6 ps; shift at SS: hold +22.1 ps; shift at FF: hold +10.8 ps; every hold path between the partitions and the spine closes | `make check-flat-timing`, run clk-15 |
| Clock-pin slew at TT | at most 60 ps | engine 47.9 ps; top 21.7 ps | sign-off `clocks`, runs clk-11 and clk-15 |
| Channels between partitions | at most 12 um | 10 um | `make check-top-floorplan` |
| Tap arrivals at SS | within 15 ps | 4.3 ps | `make check-clocks`, run clk-15 |
| Insertion delay | at most 595 ps | 542.7 ps at SS (pass; 715.5 ps in release 1.0) | `make check-clocks`, run clk-15 |
| Clock skew | at most 100 ps | 94.0 ps at SS, 92.5 ps at FF (pass; 164.1 and 135.5 ps in release 1.0) | `make check-clocks`, run clk-15 |
| Hold buffers | under 10% of cell area | 2.48% engine, 4.57% top | `make check-hold-buffers`, run clk-15 |
| SLVT cells | at most 35% | 15.7% engine, 18.6% top | `make check-slvt`, run clk-15 |
| No unknown control output after reset | none | none (464 samples) | `make check-four-state`, commit fc96f33 |
| Scan shift through every chain | all 19 chains | all 19 pass, and the engine's 4 | `make check-scan-shift`, run clk-15 |
| Detailed routing | no marker | 0 engine, 0 top | sign-off `routing`, runs clk-11 and clk-15 |
| Static IR drop | 3% per rail: 0.5% partition, 2.5% top | engine 0.34% VDD, 0.30% VSS against its 0.5%; top 1.58% VDD, 1.57% VSS with the engines' currents (estimates) | sign-off `ir`, runs clk-11 and clk-15 |
| DRC and LVS | clean | pass at both levels | sign-off `drc`, `lvs`, runs clk-11 and clk-15 |

Figures that rest on the fakeram models, which have an abstract layout and a
typical timing view only, are estimates: every bank, cost-store and
level-store path, the SRAM powers and the IR drop. Rows that name run
clk-11 come from the engine of that run: its stages from an empty folder at
commit 9de6846 and its closing ECO round at commit 94ce460
(`runs/rdoq_engine_eco.rst`, `runs/rdoq_engine_clock_tree.rst`). Rows that
name run clk-15 come from the top built on that engine's views: the flow of
commit 9db9f67 from synthesis to the tree (run clk-13), and of commit
c1fe00b from the tree stage on (route, ECO, names, GDS; its only change
after commit bb8c401 is a comment of the ECO script), with the hand-off
views and reports of commit 4b4d992, built from both (`runs/tobol_rdoq_signoff.rst`,
section *Runs clk-12 to clk-14*, and its sequel). Rows that name run
release-2 come from the release build of release 1.0. `runs/` holds the
record of each run, `runs/release.rst` the release builds and the runs of
the current RTL, and `runs/signoff.csv` the recorded sign-off figures, whose
engine rows hold run release-8's figures.

## Release 1.0

Release 1.0 is commit 5f1163b. It was built in a fresh clone with an empty
`build/` (run release-2, `runs/release.rst`), on 8 threads:
`make rdoq_engine-gds rdoq_engine-views` and then `make signoff`
(the engine 2 hours 49 minutes, the top 58 minutes, the hand-off views 36
minutes), `make handoff`, and `signoff run --release` on
`signoff/rdoq_engine.toml` and `signoff/tobol_rdoq.toml`: about 5 hours 25
minutes from the empty folder to the last verdict, with the engine's
sign-off beside the top's build.

| Run | Verdict |
|---|---|
| `signoff run` on the engine, in `make signoff` | SIGNOFF PASS, 29 checks |
| `make handoff` | every view and report built; the committed views pass `rebuilt` |
| `signoff run --release` on the engine | SIGNOFF PASS, 29 checks |
| `signoff run --release` on the top | SIGNOFF PASS, 30 checks (+7.2 ps setup at SS, +4.7 ps hold at FF, 259.06 mW, estimates where the SRAMs count) |
| `signoff run` on the top, in `make signoff` | killed for lack of memory beside the `--release` run and a trial run; no verdict of its own |
| the project's checks, in `make signoff` (scan shift through all 19 top chains and the engine's 4 among them) | all pass but flat setup in `func` at SS (-39.0 ps) and the clock targets (insertion 715.5 ps, skew 164.1 ps at SS and 135.5 ps at FF) |

It holds the RTL, the constraints, the flow that builds both levels to GDS,
the hand-off views and reports under `handoff/` (built again by `make
handoff`: GDS, flat netlist, LEF, Liberty at SS, TT and FF, SPEF, and SDC in
`func` and `shift`), and `doc/integration.rst`. Open in `signoff/pending`:
`clock_insertion` and `clock_skew`. Open besides, as a listed miss: flat
setup in `func` at SS, -39.0 ps from the top's core reset synchronizer into
`u_engine1/u_fetch.latched_luma[4]`, whose top register is clocked 108.6 ps
after the engine's; runs engine-24 and top-18 closed the same check at
+1.8 ps. The `record` check passes at both levels: the release build's
main sign-off figures lie within 2% of `runs/signoff.csv`. `lock` reads N/A
in the clone, which lies outside the project's folder; `signoff lock`
passes in the checkout.

## Since release 1.0

No release after 1.0 is named. The signed-off pair of runs clk-11 and
clk-15 is of the RTL before commit 78e5254, and the build from an empty
folder at commit 75715db (run release-4) did not repeat those databases:
from equal inputs its placement and tree stages turned three cells
otherwise, the router then routed a different engine, and its sign-off
failed (`runs/release.rst`).

## Open

- **No layout of the current RTL is signed off** (section *Sign-off
  state*). The engine's setup margin of 0.8 ps at SS after the touch-up
  stage is thin, and its patch routes stall in one crowded spot of the
  ctx_cost inputs (98 to 110, 8 to 25 um), where they take retries and
  fresh sessions (`runs/release.rst`, runs release-6 to release-8).
- The engine's first ECO round (`flow/rdoq_engine/eco.tcl`,
  `ENGINE_FIRST_ECO=1`) is outside the default build since commit f2c300b
  and last ran at commit b837e8b; it chooses between the routed and the
  patched database by the flow's constraints, not by sign-off's modes
  (`runs/closure.rst`).
- Four of the 30 mutants of sign-off's `mutants` run at commit 32d8fa9
  survive, and 4 of the 20 in control. Two of them are equivalent by
  reading: the k = 4 copy of one lane's remainder length feeds candidate B
  only while greater2 is open, when the Rice parameter is always 0, and
  `present` is a thermometer code, so `present[3]` already makes
  `present_b` true. The prover did not settle either in its time, and
  neither is proven. Mutants of the context import's ready, the round
  robin's fairness, two APB handshake terms, the TU queue's `full` flag and
  the sequencer's `!busy` survive with no test that catches them.
- The testbench's sideband check relies on the two-entry input skid of the
  plan, and covers only cycles in which a source ignores the sideband.
  With one-CG TUs the ring fills no later than the queue, so no test at the
  ports shows `coef_queue_free` against a TU's first beat that waits for a
  queue entry; `queue_overrun` uses empty CTUs for that reason.
- Current density is not judged: ASAP7 states no current limit.
- No timed path reaches the top's `scan_out` pins from the engines'
  `scan_out` in the shift mode, so those wires are confirmed only by the
  scan shift simulation (`doc/integration.rst`, Partition budgets).

## RTL freeze

The RTL was frozen at commit 2939e75. It has since changed for the missed
sustained rate (design review row 18), for the review of that change (rows
19 to 23) and for a failing run (`ring_full`, the sideband's count below
zero), each with its reason in the commit, and at commit 78e5254 for the
remainder length, which now follows H.265, and for the queue credit count
at the port, which wrapped below zero. The current RTL is that of commit
78e5254.

## Tools

The project needs these installed tools: the sign-off command `signoff`,
OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`) with the ASAP7
platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 and Tcl (`tclsh`). Only `signoff` decides sign-off; only SIGNOFF
PASS is signed off.

## Test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff` on the top's lock, design, bench, mutants and coverage, the engine's
flow through placement, `signoff run --early` on both levels, and the
floorplan and scan check of the placed engine, which must also fail on a copy
with a turned SRAM, `make check-eco-verdict`: the ECO rounds' verdict,
the patch route's marker count and the slew and touch-up patches'
choosers on inputs of known outcome (`tests/cases/eco_verdict`), unreadable ones among them,
which must fail, `make check-model` (the reference model's self-test) and
`make check-rice-bits` (the lane's remainder length unit against the
binarization of H.265, for every remainder and Rice parameter, which must
also fail on a unit with an EGk suffix).

The testbench, its options, the ring and reset tests and the lost-cycle
accounting (`make lost-cycles`) are described in `doc/verification.rst`.

## Build

| Target | What it builds |
|---|---|
| `make bench` | the twelve bench runs through `signoff` |
| `make lost-cycles` | the workload with the lost-cycle probes bound, outside `signoff` |
| `make rdoq_engine-place` | engine synthesis, floorplan, scan flops, power grid, placement |
| `make tobol_rdoq-place` | engine views, top synthesis, floorplan, scan flops, power grid, placement |
| `make rdoq_engine-gds rdoq_engine-views` | engine scan chains, clock tree, routing, extraction, GDS, and its LEF and Liberty views, one session a corner |
| `make tobol_rdoq-gds` | top scan chains, H-tree and register trees, routing, unique names, GDS |
| `make rdoq_engine-eco`, `make tobol_rdoq-eco` | the timing ECO stages on the routed databases; the engine's stage copies the routed database to `eco/` for its closing stage, and runs its first repair round, kept only where it improves on the routed database, with `ENGINE_FIRST_ECO=1` (as up to commit b837e8b); the top's stage runs up to three rounds, each patch routed until the router reports no marker and extracted, a further round while the extraction reads setup or hold under 3 ps or a slew or capacitance miss (`flow/tobol_rdoq/eco.sh`); the top's GDS, views and sign-off read its result |
| `make rdoq_engine-eco-final` | the engine's closing stage (`flow/rdoq_engine/eco_final.sh`): `ENGINE_ECO_ROUNDS` repair rounds (2 by default; buffers by place on the nets that the extraction reads over their slew limit, slew repair, larger drivers and buffers by place on what is left, threshold swaps, repair of the rest, clock pins regrouped onto their gated clock's nearest leaf, hold), each routed until the router reports no marker (markers left after a pass are routed again in a fresh session of 64 iterations), extracted, and kept only where it improves on the database it started from; then, while the extraction reads a miss, threshold swaps that move no wire, buffering of the nets still over their slew limit with a patch route, and swaps again |
| `make rdoq_engine-eco-touch` | the engine's touch-up stage (`flow/rdoq_engine/eco_touch.sh`): while the closing stage's extraction reads a miss, up to `ENGINE_TOUCH_ROUNDS` rounds (2 by default) that upsize the drivers of the nets over their slew limit and the cells of the paths under a 20 ps setup margin (hold buffers only where hold falls under 6 ps), route the patch in a fresh session, extract it, and keep it only where it is better by one figure and worse by none (`flow/scripts/eco_touch_choose.sh`); the engine's GDS, views and sign-off read its result |
| `make rdoq_engine-eco-ir` | the engine's supply drop stage (`flow/rdoq_engine/eco_ir.sh`): every clock cell (each cell that drives a clock net) whose centre stands more than 1.35 um beyond its row's outermost strap pair, where a row ends at an SRAM's halo and its rails are fed from one side, moves to the free site nearest that strap within six rows, its centre no more than 1.35 um beyond the strap (`flow/scripts/rail_ends.tcl`); the patch is routed in a fresh session and extracted, and the touch-up rounds run on it while its extraction reads setup or hold under zero or a slew miss; outside the build's chain (nothing reads its result), since its trial re-routed the moved clock nets with long detours |
| `make tobol_rdoq-gds-merge` | the top's GDS stage alone on its routed database, to merge a new engine GDS after an engine ECO that leaves the engine's abstract unchanged; it stops if the abstract changed |
| `make tobol_rdoq-bumps` | the bump feed points of `signoff/tobol_rdoq.toml`, from the top's power grid |
| `make tobol_rdoq-ir-map` | `runs/tobol_rdoq_ir.png`, the drop by layer, from the power report of the top's sign-off run in `build/signoff/tobol_rdoq` (`TOP_SIGNOFF_OUT` names another) |
| `make handoff` | the hand-off views of both levels (GDS, flat and level netlists, LEF, Liberty at SS, TT and FF, SPEF, SDC) and the flat tap and hold reports at SS and FF, in `build/handoff/`, from the final databases |
| `make handoff-commit` | `make handoff`, then copies the LEF, Liberty and SDC views and the reports into `handoff/`, which sign-off compares with the built ones |
| `make signoff` | every level to GDS, the hand-off views, `signoff run` on each (the engine's beside the top's build), and the project's own checks (`make check-floorplan check-all`, four at a time, after the top's sign-off, whose netlists and parasitics they read), each verdict printed; the logs of the engine's run are in `build/signoff-logs` |
| `make tables` | `rtl/pkg/rdoq_tables_pkg.sv`, generated by `tools/gen_tables.py` |
| `make designs` | `designs/*.json`, generated by `tools/gen_designs.py` |

Each flow stage writes a database under `build/` and runs again only when the
content of its inputs changes. `build/` is never committed.

The engine's clock tree stage takes two options, on by default since run
clk-10: `ENGINE_GATE_REACH_UM` (40 um) copies each clock gate whose loads
spread wider than that reach, one copy for each group of loads within it,
and `ENGINE_TREE_TRIM_PS` (405 ps) takes buffers out of the tree builder's
delay chains whose registers arrive later than that, at SS. Given empty on
make's command line (`ENGINE_GATE_REACH_UM= ENGINE_TREE_TRIM_PS=`), each is
off, as in the build of release 1.0. With both on, the engine's tree
extracted at 388.0 ps mean and 107.4 ps spread at SS before any ECO round,
against 524.8 and 160.3 without (run clk-7,
`runs/rdoq_engine_clock_tree.rst`).

## Documents

- `doc/plan.rst`: the specification and plan, with the bit-exact quantization
  rules, rates, sizes, floorplan, clocking and power.
- `doc/interface.rst`: ports, registers, stream rules and resets.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the testbench, its tests and options, and the
  lost-cycle accounting.
- `doc/integration.rst`: what an SoC integrator needs: pins, clocks,
  resets, port and partition budgets, stream rules, power, test and views.
- `runs/`: the runs table (`runs/runs.csv`) and a record of each run that
  decided something.
