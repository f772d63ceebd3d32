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

The engine is **signed off** on the current flow; the top misses one
slew limit. Run clk-11 built both levels from an empty folder
(the flow of commit 9de6846, whose engine clock tree options are on by
default, with the engine's closing ECO round of commit 94ce460): `signoff
run` reads SIGNOFF PASS on the engine (29 checks: +12.2 ps setup at SS,
+4.6 ps hold at FF) and SIGNOFF FAIL on the top (29 checks pass, +26.7 ps
setup at SS, +7.4 ps hold at FF; `electrical` fails on one pin,
`place10203/A` at 329.8 ps of slew at SS against 320, a net of the top's own
logic driven by an INVx2; a top ECO with a slew margin on extracted
parasitics, as the engine's closing round now has, is the fix and has not
run). The project's own checks on that build pass, the clock targets among
them: 540.8 ps of insertion delay
at SS against 595, 94.0 ps of skew at SS and 93.2 ps at FF against 100, and
flat setup and hold in `func` and `shift` at SS and FF (+5.5 ps of setup at
SS in `func`); the top's scan shift simulation had not ended when this was
written, and the engine's four chains pass. `signoff/pending` holds the
top's slew miss; the two clock rows are gone. The top of run clk-11
was placed and routed on the engine's views from before the closing
round's slew repair, which left the engine's abstract unchanged, and the
repaired engine's GDS was merged into it (`make tobol_rdoq-gds-merge`); a
build from an empty folder builds the top again on the repaired views, and
has not been run. **Release 1.0** (commit 5f1163b, run release-2) was built
before the options were on; its clock targets and flat setup at SS were
open, as its section below says. `runs/closure.rst` gives each class of
miss with its cause and fix.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 13 coefficients a cycle | 13.62 (13.55 with one engine on 4x4 TUs) | bench `workload` and `mixed_rows`, current RTL |
| Bench runs against the reference model | all pass | 12 of 12 | `make bench`, current RTL |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | sign-off `mutants`, current RTL |
| Coverage of lines and branches | 90% each | 99.7% and 98.8% | sign-off `coverage`, current RTL |
| Engine size | at most 115,500 cells (1.5 times the planned 77,000) | 89,471 cells at synthesis, 83,544 placed and routed, buffers and ties aside (pass) | sign-off `size`, run clk-11 |
| Top's own size | at most 37,500 cells (1.5 times the planned 25,000) | 24,891 cells at synthesis (pass) | sign-off `size`, run top-20 |
| Start utilization of a partition | 54% | 58.9%, above the planned 54% because the outline is locked | `make check-floorplan`, run clk-11 |
| Routed worst setup slack at SS, engine | 0 | +12.2 ps (pass) | sign-off `slack`, run clk-11 |
| Routed worst hold slack at FF, engine | 0 | +4.6 ps (pass) | sign-off `slack`, run clk-11 |
| Routed worst setup slack, top | 0 | +26.7 ps at SS | sign-off `slack`, run clk-11 |
| Routed worst hold slack, top | 0 | +7.4 ps at FF (estimate where a bank's timing counts) | sign-off `slack`, run clk-11 |
| Flat setup and hold across both levels | closed | func at SS: setup +5.5 ps (`u_engine2/u_fetch.written_count[6]`), hold +5.9 ps; func at FF: +209.8 / +4.6 ps; shift at SS: hold +10.2 ps; shift at FF: hold +10.2 ps; every hold path between the partitions and the spine closes | `make check-flat-timing`, run clk-11 |
| Clock-pin slew at TT | at most 60 ps | engine 53.2 ps, 0 of 18,221 pins over; top 19.1 ps | sign-off `clocks`, runs engine-25 and top-20 |
| Channels between partitions | at most 12 um | 10 um | `make check-top-floorplan` |
| Tap arrivals at SS | within 15 ps | 4.3 ps | `make check-clocks`, run clk-11 |
| Insertion delay | at most 595 ps | 540.8 ps at SS (pass; 715.5 ps in release 1.0) | `make check-clocks`, run clk-11 |
| Clock skew | at most 100 ps | 94.0 ps at SS, 93.2 ps at FF (pass; 164.1 and 135.5 ps in release 1.0) | `make check-clocks`, run clk-11 |
| Hold buffers | under 10% of cell area | 2.48% engine, 3.80% top | `make check-hold-buffers`, run clk-11 |
| SLVT cells | at most 35% | 15.7% engine, 19.3% top | `make check-slvt`, run clk-11 |
| No unknown control output after reset | none | none (464 samples) | `make check-four-state`, current RTL (check run of run clk-11) |
| Scan shift through every chain | all 19 chains | all 19 pass, and the engine's 4 | `make check-scan-shift`, run release-2 |
| Detailed routing | no marker | 0 engine, 0 top | sign-off `routing`, runs engine-25 and top-20 |
| Static IR drop | 3% per rail: 0.5% partition, 2.5% top | engine 0.42% VDD, 0.29% VSS against its 0.5%; top 1.42% VDD, 1.46% VSS; 1.84% and 1.75% in all (estimates) | sign-off `ir`, runs engine-25 and top-20 |
| DRC and LVS | clean | pass at both levels | sign-off `drc`, `lvs`, runs engine-25 and top-20 |

Figures that rest on the fakeram models, which have an abstract layout and a
typical timing view only, are estimates: every bank, cost-store and
level-store path, the SRAM powers and the IR drop. Rows that name run
clk-11 come from the build described above: the engine from the flow of
commit 94ce460 (`runs/rdoq_engine_eco.rst`, `runs/rdoq_engine_clock_tree.rst`),
the top from that of commit 9de6846 with the engine's GDS merged again, and
the hand-off views and reports committed with them. Rows that name run release-2 come
from the release build: the flow of commit f29bf23, with `make signoff`'s
order of commit f812d14 and the hand-off views of commit 5f1163b, neither of
which changes a stage's input. The engine's figures in that build repeat
runs engine-19, engine-24 and engine-25 to the tenth of a picosecond. Rows
that name older runs keep their figures: the engine built at commit cd407e0
(run engine-19, RTL of b02cdf8) with its closing ECO round at commit 937ec3e
(run engine-24), and the top built at commit c60a062 (run top-16) with its
ECO again at commit 5b9740d (run top-18), signed off as runs engine-25 and
top-20. `runs/` holds the record of each run, `runs/release.rst` the
release build, and `runs/signoff.csv` the recorded sign-off figures.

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
| `make rdoq_engine-eco-final` | the closing engine ECO round on the first round's extraction (slew repair, threshold swaps, repair of the rest, clock pins regrouped onto their gated clock's nearest leaf, hold), kept only where it improves on the database it started from; the engine's GDS, views and sign-off read its result |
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
