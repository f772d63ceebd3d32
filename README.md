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

The design is **not signed off**. Both levels are routed to 0 markers and
streamed to GDS, and each has a whole `signoff run` on record: the engine
reads SIGNOFF OPEN (run engine-14; open on slack, clocks, electrical and
size), and the top SIGNOFF FAIL (run top-13) on `levels` alone, which read
the engine's earlier FAIL verdict, and open on slack, electrical, IR drop,
size and the throughput goal. DRC and LVS pass
at both levels. The table gives each target of the block specification
against what has been measured, and the run that measured it. Open items
stand in `signoff/pending` with their figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 13 coefficients a cycle | 13.62 | bench `workload` (`make bench`) |
| Bench runs against the reference model | all pass | 12 of 12 | `make bench` |
| Throughput with one engine on 4x4 TUs beside three on 32x32 TUs | not a target | to be measured | bench `mixed_rows` (`make bench`) |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 (engine-12); 86.7%, 80.0% in control (top-13) | sign-off `mutants` |
| Coverage of lines and branches | 90% each | 99.7% and 98.5% | sign-off `coverage`, run engine-12 |
| Engine size | 77,000 cells planned, at most 115,500 | 76,739 logic cells (pass) | sign-off `size` on the synthesized netlist at 2939e75 |
| Top's own size | 25,000 cells planned, at most 37,500 | 24,427 cells (pass) | sign-off `size` on the synthesized netlist at 2939e75 |
| Routed worst setup slack at SS, engine | 0 | -62.7 ps (SRAM write data) | sign-off `slack`, run engine-12 |
| Routed worst hold slack, engine | 0 | -10.7 ps at FF | sign-off `slack`, run engine-12 |
| Routed worst setup slack, top | 0 | +2.3 ps | sign-off `slack`, run top-13 |
| Routed worst hold slack, top | 0 | -12.1 ps at FF (coefficient inputs) | sign-off `slack`, run top-13 |
| Flat setup and hold across both levels | closed | hold between partitions and the spine met in both modes at SS and FF (worst +6.2 ps); whole design -104.7 ps setup and -19.9 ps hold at SS | `make check-flat-timing` on the recorded runs' netlists and SPEF |
| Clock-pin slew at TT | at most 60 ps | engine 210 ps (114 pins over); top 41.7 ps | sign-off `clocks`, runs engine-12, top-13 |
| Start utilization of a partition | 54% | 54.2% | `make check-floorplan` |
| Channels between partitions | at most 12 um | 10 um | `make check-top-floorplan` |
| Tap arrivals at SS | within 15 ps | 2.5 ps | `make check-clocks`, routed |
| Insertion delay | at most 595 ps | 684.2 ps at SS (476.0 ps at FF) | `make check-clocks`, routed |
| Clock skew | at most 100 ps | 144.8 ps at SS, 141.8 ps at FF | `make check-clocks`, routed |
| Hold buffers | under 10% of cell area | 3.54% engine, 3.30% top, routed | `make check-hold-buffers` |
| SLVT cells | at most 35% | 15.7% engine, 12.5% top, routed | `make check-slvt` |
| No unknown control output after reset | none | none | `make check-four-state` |
| Scan shift through every chain | all 19 chains | all 19 pass on the routed layout netlists | `make check-scan-shift` |
| Detailed routing | no marker | 0 engine (run engine-9), 0 top (run top-11) | `runs/runs.csv` |
| Static IR drop | 0.5% partition, 2.5% top | 0.30% engine; 6.5% top with the recorded grid, 1.31% with the re-planned M8, M9 and bumps (estimates) | sign-off `ir`, runs engine-12, top-13, ir-5 |
| DRC and LVS | clean | pass at both levels | sign-off `drc`, `lvs`, runs engine-12, top-13 |

Figures that rest on the fakeram models, which have an abstract layout and a
typical timing view only, are estimates: every bank, cost-store and
level-store path, the SRAM powers and the IR drop.

The top of run top-11 was built on views of the engine of run engine-9. The
engine's timing ECO (run engine-11) was discarded, so the GDS, the views and
sign-off of both levels read the routed databases. `runs/` holds the record
of each run, with the tool's lines; `runs/signoff.csv` holds the recorded
sign-off figures.

## RTL freeze

The RTL is frozen at commit 2939e75 ("Reset the engine's level port skid
from the registered reset"). A later change to `rtl/` or `macros/` needs a
reason from a report, a review or a failing test, named in its commit.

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
| `make rdoq_engine-eco`, `make tobol_rdoq-eco` | the timing ECO stages on the routed databases, whose output the GDS, views and sign-off read |
| `make tobol_rdoq-bumps` | the bump feed points of `signoff/tobol_rdoq.toml`, from the top's power grid |
| `make tobol_rdoq-ir-map` | `runs/tobol_rdoq_ir.png`, the drop by layer, after a sign-off run of the top |
| `make handoff` | the hand-off views of both levels (GDS, flat and level netlists, LEF, Liberty at SS, TT and FF, SPEF, SDC) and the flat tap and hold reports at SS and FF, in `build/handoff/`, from the final databases |
| `make handoff-commit` | `make handoff`, then copies the LEF, Liberty and SDC views and the reports into `handoff/`, which sign-off compares with the built ones |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's own checks (`make check-floorplan check-all`), each verdict printed |
| `make tables` | `rtl/pkg/rdoq_tables_pkg.sv`, generated by `tools/gen_tables.py` |
| `make designs` | `designs/*.json`, generated by `tools/gen_designs.py` |

Each flow stage writes a database under `build/` and runs again only when the
content of its inputs changes. `build/` is never committed.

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
