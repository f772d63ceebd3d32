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

Both levels are **signed off**. The engine's whole `signoff run` on its
closing ECO round (run engine-24), recorded as run engine-25, reads SIGNOFF
PASS with 29 checks passed (+1.8 ps setup at SS, +6.5 ps hold at FF, clock
pins at most 53.2 ps at TT). The top's whole `signoff run` on that engine,
recorded as run top-20, reads SIGNOFF PASS with 30 checks passed, levels
among them (+28.3 ps setup at SS, +3.3 ps hold at FF). The project's own
checks pass on those databases, flat timing in both modes at SS and FF
among them, except the clock tree's insertion delay (710.9 ps at SS
against 595) and skew (163.1 ps at SS against 100), which stay open after
three attempts; a fourth, so far on the engine's tree alone (run clk-7),
extracts that tree 143 ps earlier with a third less spread. Release 1.0 has not been made: its build from an empty
folder takes longer than one working session (see below). Open items stand
in `signoff/pending` with their figures, and `runs/closure.rst` gives each
class of miss with its cause and fix.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 13 coefficients a cycle | 13.62 (13.55 with one engine on 4x4 TUs) | bench `workload` and `mixed_rows`, current RTL |
| Bench runs against the reference model | all pass | 12 of 12 | `make bench`, current RTL |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | sign-off `mutants`, current RTL |
| Coverage of lines and branches | 90% each | 99.7% and 98.8% | sign-off `coverage`, current RTL |
| Engine size | at most 115,500 cells (1.5 times the planned 77,000) | 89,471 cells at synthesis, 83,544 placed and routed, buffers and ties aside (pass) | sign-off `size`, run engine-25 |
| Top's own size | at most 37,500 cells (1.5 times the planned 25,000) | 24,891 cells at synthesis (pass) | sign-off `size`, run top-20 |
| Start utilization of a partition | 54% | 58.9%, above the planned 54% because the outline is locked | `make check-floorplan` on the floorplan of run engine-19 |
| Routed worst setup slack at SS, engine | 0 | +1.8 ps (pass) | sign-off `slack`, run engine-25 |
| Routed worst hold slack at FF, engine | 0 | +6.5 ps (pass) | sign-off `slack`, run engine-25 |
| Routed worst setup slack, top | 0 | +28.3 ps at SS | sign-off `slack`, run top-20 |
| Routed worst hold slack, top | 0 | +3.3 ps at FF (bank read address, estimate) | sign-off `slack`, run top-20 |
| Flat setup and hold across both levels | closed | the whole flat design closes in func and shift at SS and FF: worst setup +1.8 ps at SS (the engine's lane path), worst hold +3.3 ps at FF (a bank's read address, estimate); every path between the partitions and the spine closes | `make check-flat-timing` on runs engine-24 and top-18 (parasitics of sign-off runs engine-25 and top-19); flat reports, run handoff-4 |
| Clock-pin slew at TT | at most 60 ps | engine 53.2 ps, 0 of 18,221 pins over; top 19.1 ps | sign-off `clocks`, runs engine-25 and top-20 |
| Channels between partitions | at most 12 um | 10 um | `make check-top-floorplan` |
| Tap arrivals at SS | within 15 ps | 2.0 ps | tap report, run handoff-4 |
| Insertion delay | at most 595 ps | 710.9 ps at SS (open); a fourth attempt, not yet through the whole flow, extracts the engine tree 143 ps earlier at its latest register (about 569 ps counted from the top) | tap report, run handoff-4; `make check-clocks`; engine tree, run clk-7 |
| Clock skew | at most 100 ps | 163.1 ps at SS, 134.3 ps at FF (open); the fourth attempt extracts the engine's spread at 107.4 ps at SS | tap report, run handoff-4; `make check-clocks`; engine tree, run clk-7 |
| Hold buffers | under 10% of cell area | 3.20% engine, 4.39% top | `make check-hold-buffers`, runs engine-24 and top-18 |
| SLVT cells | at most 35% | 14.9% engine, 19.0% top | `make check-slvt`, runs engine-24 and top-18 |
| No unknown control output after reset | none | none (464 samples) | `make check-four-state`, current RTL (check run of runs engine-24 and top-18) |
| Scan shift through every chain | all 19 chains | all 19 pass, and the engine's 4 | `make check-scan-shift`, runs engine-24 and top-18 |
| Detailed routing | no marker | 0 engine, 0 top | sign-off `routing`, runs engine-25 and top-20 |
| Static IR drop | 3% per rail: 0.5% partition, 2.5% top | engine 0.42% VDD, 0.29% VSS against its 0.5%; top 1.42% VDD, 1.46% VSS; 1.84% and 1.75% in all (estimates) | sign-off `ir`, runs engine-25 and top-20 |
| DRC and LVS | clean | pass at both levels | sign-off `drc`, `lvs`, runs engine-25 and top-20 |

Figures that rest on the fakeram models, which have an abstract layout and a
typical timing view only, are estimates: every bank, cost-store and
level-store path, the SRAM powers and the IR drop. The figures of this
table come from the engine built at commit cd407e0 (run engine-19, RTL of
b02cdf8) with its closing ECO round at commit 937ec3e (run engine-24), and
the top built at commit c60a062 (run top-16, the same flow) with its ECO
again at commit 5b9740d (run top-18), its GDS merged with that engine; the
sign-off runs engine-25 and top-20, the hand-off build (run handoff-4) and
the project's checks on runs engine-24 and top-18 ran on the flow and
views of commit 937ec3e;
rows that name an older run keep its figure. `runs/` holds
the record of each run and `runs/signoff.csv` the recorded sign-off figures.

## Release 1.0

Release 1.0 has not been made. It is built from a fresh clone with an empty
`build/`: `make signoff` (both levels to GDS, the hand-off views, `signoff
run` on each level and the project's checks), then `make handoff`, then
`signoff run --release` on `signoff/rdoq_engine.toml` and
`signoff/tobol_rdoq.toml`. From the stage times of runs engine-19, engine-24,
top-16, top-18 and the sign-off runs engine-25 and top-19 on this machine,
that takes about 6 hours for the engine to its closing ECO round (2.5 hours
of routing and 2.7 hours of first ECO round among them), 6 hours for the top
from synthesis, 0.4 hours for the hand-off views, 0.8 hours for the
engine's sign-off, 2 hours for the top's and about an hour for the
project's checks: about 16 hours, more than one working session. A clone
made at commit 2385524 with an empty `build/` ran the engine's stages
through clock tree synthesis; its route stage was stopped twice to free
memory, and `make signoff` at commit 3ab7619 (the engine's stage inputs
unchanged since 2385524) then ran its route and extraction: 0 violations,
and a SPEF identical byte for byte to that of run engine-19, so the flow
repeats exactly at its pinned thread count. It was stopped in the engine's
first ECO stage before the session's end, so no release verdict exists yet.
`--release` will fail while any row of `signoff/pending` stays open.

## RTL freeze

The RTL was frozen at commit 2939e75. It has since changed for the missed
sustained rate (design review row 18), for the review of that change (rows
19 to 23) and for a failing run (`ring_full`, the sideband's count below
zero), each with its reason in the commit. The current RTL is that of commit
b02cdf8.

## Tools

The project needs these installed tools: the sign-off command `signoff`,
OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`) with the ASAP7
platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3. Only `signoff` decides sign-off; only SIGNOFF
PASS is signed off.

## Test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff` on the top's lock, design, bench, mutants and coverage, the engine's
flow through placement, `signoff run --early` on both levels, and the
floorplan and scan check of the placed engine, which must also fail on a copy
with a turned SRAM.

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
| `make rdoq_engine-eco`, `make tobol_rdoq-eco` | the timing ECO stages on the routed databases; the top's GDS, views and sign-off read its result, and the engine's closing round reads the engine's; the engine's patch is kept only where it improves on the routed database |
| `make rdoq_engine-eco-final` | the closing engine ECO round on the first round's extraction (threshold swaps, repair of the rest, clock pins regrouped onto their gated clock's nearest leaf, hold), kept only where it improves on it; the engine's GDS, views and sign-off read its result |
| `make tobol_rdoq-gds-merge` | the top's GDS stage alone on its routed database, to merge a new engine GDS after an engine ECO that leaves the engine's abstract unchanged; it stops if the abstract changed |
| `make tobol_rdoq-bumps` | the bump feed points of `signoff/tobol_rdoq.toml`, from the top's power grid |
| `make tobol_rdoq-ir-map` | `runs/tobol_rdoq_ir.png`, the drop by layer, after a sign-off run of the top |
| `make handoff` | the hand-off views of both levels (GDS, flat and level netlists, LEF, Liberty at SS, TT and FF, SPEF, SDC) and the flat tap and hold reports at SS and FF, in `build/handoff/`, from the final databases |
| `make handoff-commit` | `make handoff`, then copies the LEF, Liberty and SDC views and the reports into `handoff/`, which sign-off compares with the built ones |
| `make signoff` | every level to GDS, the hand-off views, `signoff run` on each (the engine's beside the top's build), and the project's own checks (`make check-floorplan check-all`, four at a time, after the top's sign-off, whose netlists and parasitics they read), each verdict printed; the logs of the engine's run are in `build/signoff-logs` |
| `make tables` | `rtl/pkg/rdoq_tables_pkg.sv`, generated by `tools/gen_tables.py` |
| `make designs` | `designs/*.json`, generated by `tools/gen_designs.py` |

Each flow stage writes a database under `build/` and runs again only when the
content of its inputs changes. `build/` is never committed.

The engine's clock tree stage takes two options, off by default and off in
the signed-off build: `ENGINE_GATE_REACH_UM` copies each clock gate whose
loads spread wider than that reach, one copy for each group of loads within
it, and `ENGINE_TREE_TRIM_PS` takes buffers out of the tree builder's delay
chains whose registers arrive later than that, at SS. With
`make rdoq_engine-gds ENGINE_GATE_REACH_UM=40 ENGINE_TREE_TRIM_PS=405` the
engine's tree extracted at 388.0 ps mean and 107.4 ps spread at SS before any
ECO round, against 524.8 and 160.3 without (run clk-7,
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
