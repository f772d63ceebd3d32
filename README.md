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

### Testbench options

The testbench `tobol_rdoq_tb` takes these plusargs. Sign-off runs each test
of `designs/tobol_rdoq.json` with its default options.

| Plusarg | Default | Effect |
|---|---|---|
| `+test=NAME` or `+test=A,B` | `workload` | the test, or tests run one after another in one simulation, as listed in `designs/tobol_rdoq.json` |
| `+seed=N` | from the test's name | seed of the stimulus and of the idle noise |
| `+cg_order=scan` or `reverse` | `reverse` | order in which the source sends a TU's CGs: k = 0 up to N-1, or N-1 down to 0 |
| `+apb_trace` | off | print every APB cycle |
| `+input_trace` | off | print every TU as its last beat is taken |
| `+lost_cycles` | off | account the engines' lost cycles (needs the probes, see below) |

The source sends a TU's CGs from k = N-1 down to 0 (the interface's rule), so
every run fails with `+cg_order=scan`.

Sign-off takes at most twelve runs, so the short traffic tests share runs as
chains. Each test in a chain keeps the seed of its own name, and the core is
idle between tests. The ring and reset tests are these:

| Test | What it checks |
|---|---|
| `ring_full` | With `level_ready` low, a 4x4 TU and then 32x32 luma and 16x16 chroma TUs are sent to engine 0 on `coef_ready` alone, until the stream has waited 256 cycles on an engine 0 beat while engine 0 has a free queue entry. At least 64 CGs must have been taken for engine 0, `coef_slots_free[6:0]` must read 0, and no CG may be taken in the next 600 cycles. After `level_ready` rises, `coef_ready` must rise within 400 cycles. The source then waits for room again, and once its TU in progress is in, `coef_slots_free[6:0]` must read 1 to 64 within 400 cycles. Every level is checked, and ring 0 wraps at least twice. |
| `reset_mid_tu` | A read of LAMBDA_SCALE_LUMA started as `presetn` is released must return 0x100 without `apb_pslverr` after two wait states, because `apb_pready` stays 0 for two `pclk` edges and rises at the third. `rst_n` is then asserted alone after beat 10 of a 32x32 TU for engine 2, and the source drops `coef_valid` with it. No beat may be taken in reset, and the sideband must read 64 slots and a free queue entry for every engine. After the release the source restarts at the first row of a picture with a 32x32 TU, the first beat taken must be that TU's, and every level after the restart must match the model. |
| `mixed_rows` | Rows on engine 0 carry only 4x4 TUs and the other rows 32x32 luma with 16x16 chroma TUs. The levels must match, and `FIGURE mixed_coefs_per_cycle` is printed over the cycles with four rows open. |

The interface lets a source ignore the sideband, because the sideband only
advises and a beat sent without room waits on `coef_ready`. `ring_full` uses
this for engine 0, since a source that waits for room never makes
`coef_ready` fall. The bench sees only ports, so the run cannot count the slots
that engine 0 has read. Engine 0 takes 199 CGs before the stream stops, and the
run checks only that at least 64 were taken and that the sideband shows no
room. The run found that the two beats waiting in the write path's input
skid took the sideband's 7-bit count below zero (126 on the full ring); the
count is now kept in 8 bits and shown as 0 until it is positive again, and
`ring_full` passes.
In the sign-off bench the longest runs, `workload` and `mixed_rows`, simulate
for 5.5 s each, and the bench check takes 78 s with three threads.

### Lost cycles

You can see where the workload loses its rate with

    make lost-cycles

which builds the testbench with Verilator, adds `tb/rdoq_probes.sv` and runs
`+test=workload +lost_cycles`. The probes are bound into `rdoq_sequencer`
and `rdoq_write_path`, and every RTL name that they read is in the two bind
statements at the end of that file. They are kept out of the sign-off bench,
because sign-off fails a bench that binds into the design or refers inside
`dut`. A netlist or a flattened design has no instance of either module, so
the probes could not be bound there anyway.

The accounting covers the cycles in which four rows are open, the window of
`FIGURE coefs_per_cycle`. An engine's capacity is 4 lanes in every cycle, and
a lane is busy in each of the 16 cycles in which it issues a coefficient of a
CG. Every other lane-cycle is lost, and is given the first of these causes that
holds. A lane whose issue stage is empty is judged on the cycle before, in
which it could have taken a CG.

| Cause | The lane, or the engine in the cycle before |
|---|---|
| `result_wait` | the lane holds a CG, or is next in turn, but its last result has not been taken by the result writer |
| `ctu_end` | the sequencer drains the lanes, updates the contexts or waits for the export, or takes an empty-CTU beat |
| `row_start` | the sequencer initializes or loads the contexts, or waits for the import |
| `decision_full` | the TU header queue to the decision is full |
| `level_port` | a store is full and the engine's level port is held by `lvl_ready` |
| `cost_store_full` | the cost store has no free entry |
| `level_store_full` | the level store has no room for the CG |
| `lane_turn` | a CG waits for another lane, whose turn it is |
| `bank_conflict` | no CG is ready and a read request of the engine waits for its bank |
| `fetch` | no CG is ready, and a complete TU is in the queue or being fetched |
| `tu_unwritten` | no complete TU, and the engine's next TU is partly written or its descriptor is on the way |
| `input_held` | no TU for the engine, and `coef_ready` is low because of another engine |
| `input` | no TU for the engine from the source |

The run fails unless busy and lost lane-cycles add up to the capacity of each
engine, and every cycle with `coef_ready` low is charged to a full ring or a
full TU queue of one engine. It also prints the use of each engine's level
store port, in accesses a cycle, as a mean and as the peak over 256-cycle
blocks.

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
- `doc/integration.rst`: what an SoC integrator needs: pins, clocks,
  resets, port and partition budgets, stream rules, power, test and views.
- `runs/`: the runs table (`runs/runs.csv`) and a record of each run that
  decided something.
