Tobol-RDOQ: closure by class
============================

This record lists each class of miss of the first full pass (runs engine-14
and top-13), its cause, the fix that now stands in the scripts or the RTL,
and the run that measured the result. Runs engine-16 (the engine on the
current RTL, through its ECO and sign-off) and top-14 (a trial build of the
top on the placed engine's views, to try the new grid, tree offsets and ECO
in the flow) are described here; the top has not been rebuilt on the routed
engine of run engine-16, so none of its figures below are sign-off figures.

Throughput
----------

The workload sustained 11.02 coefficients a cycle. The lost-cycle accounting
(``make lost-cycles``, record *tobol_rdoq: lost cycles of the workload*)
charged 1.92 coefficients a cycle to starved engines, 96% of the stream's
stalls to full rings. Streaming each TU through its ring in read order gave
11.33; per-engine space on a sideband (``coef_slots_free``,
``coef_queue_free``), a 64-entry TU queue and header FIFO, no level-store
words for zero CGs and words freed as they are read gave 13.62, with
``coef_ready`` low in 0 of 19,208 window cycles (record *tobol_rdoq:
sustained rate of the workload*). The review of the change (rows 19 to 23 of the
design review) added the row, reset and sideband rules and the runs
``ring_full``, ``reset_mid_tu`` and ``mixed_rows`` (13.55). ``ring_full``
then found the sideband reading 126 on a full ring, fixed in the write path.

Clock trees
-----------

Insertion delay and skew stay open after three attempts (record
*rdoq_engine: clock tree rebuilt against the budget*): the stock builder
(engine-7), gates at their sinks with derived clusters and early SRAM
branches (clk-2: spread 149 to 96 ps at SS), and the same on the larger
netlist of the sideband change (engine-16: mean 540 ps, spread 143 ps at SS
over 18,221 registers, up to 20 buffer levels). The builder balances each
small gated leaf against the free clock with chains of delay buffers. The
top's H-tree matches its own registers and banks to that latency (taps 1.5
ps apart, banks 67 ps ahead, run top-14), so the flat insertion stays near
730 ps against 595.

A fourth attempt (runs clk-3 to clk-7, same record) read the cause in the
tree itself: half of the 540 ps is the builder delaying every branch to one
clock gate whose registers lie over 100 um apart. The clock tree stage now
copies such gates within a 40 um reach and trims the builder's delay chains,
both as options that the signed-off build leaves off. On the engine alone,
routed and extracted before any ECO round, the tree came out at 388.0 ps mean
and 462.0 ps latest at SS with a 107.4 ps spread, against 524.8, 604.7 and
160.3 ps without them. It has not been taken through the ECO rounds, the top
or sign-off, so the two rows stay open.

Run clk-9 took both options through the whole flow to GDS (551.4 ps of
insertion and 104.6 ps of skew at SS): six of its ten latest sinks sat below
buffers that the route stage's clock-pin step put a stage below their leaf.
That step now feeds the buffer beside its leaf's buffer, and the engine
SRAM offset is 35 ps (run clk-10, record *rdoq_engine: clock tree rebuilt
against the budget*), and both options are on by default. Run clk-11 built
both levels from an empty folder on that flow. ``make check-clocks`` on its
sign-off parasitics passes: 540.8 ps of insertion delay at SS, 94.0 ps of
skew at SS and 93.2 ps at FF, taps within 4.3 ps; the engine's own sinks
span 89.6 ps from its level store SRAM to its latest register at SS. Both
rows left ``signoff/pending``.

Engine timing and electrical
----------------------------

The route stage now repairs with margins (20% slew and capacitance, 10 ps
setup, 15 ps hold), buffers clock pins over 45 ps at SS and makes its global
route again in whole after repair, since the incremental mode stopped on an
overflowed edge count (GRT-0228). The cost store's clock branch removed the
chain of hold buffers on its write data (record *rdoq_engine: clock tree
rebuilt against the budget*). Run engine-16, the engine on the current RTL:

========================================  ===================  ==============
Step (run engine-16)                      SS                   FF
========================================  ===================  ==============
Global route before repair, setup / hold  -76.9 / +13.2        +133.9 / -11.2
Global route after repair, setup / hold   -39.2 / +11.9        +149.8 / -13.9
Detailed route                            0 violations
Extracted, setup / hold                   -69.6 / +10.3        +163.9 / -13.5
Extracted, pins over 320 ps               33 (worst 390.6 ps)
ECO extracted, setup / hold               -43.2 / +13.8        +174.4 / -10.6
ECO extracted, pins over 320 ps           0
========================================  ===================  ==============

The worst setup path runs inside a lane from ``fetch_sig_select`` to
``product_sig_margin_n``, and its launch clock arrives 66 ps after its
capture clock: the tree's spread, not the logic, sets it. The repair's hold
estimate on new nets reads about 19 ps better at FF than their extraction,
as in run engine-9, so the ECO's +8.0 ps became -10.6 ps on scan paths in
the context unit. The ECO changed 408 cells (325 hold buffers, 10 slew
buffers, 82 resized, 1 clock buffer) and rerouted 3,880 nets; its patch
route met a pin without access (DRT-1231) on an unchanged flop in each of
its first two attempts, and the third routed clean. A second ECO round on
the patched database, and a hold margin taken from this gap, are the next
steps.

That reading of the worst setup path was wrong: after reconvergence its
launch and capture clocks differ by under 10 ps, and the miss is the path's
own delay, about 1.0 ns of logic with half its cells at the regular
threshold. The closing ECO round (run engine-24, record *rdoq_engine:
timing ECO attempts*) swaps the cells of every path under a 10 ps setup
margin to the super-low threshold flavour of the same cell, which keeps
every wire, takes the one endpoint left with a pin swap and a buffer, moves
four registers of one context's gated clock from a leaf buffer 41 to 47 um
away to the nearest leaf of the same gated clock (the cause of both the
77.3 ps clock pins and the -10.4 ps hold), and repairs hold at a 6 ps
margin. Extracted: +1.8 ps setup at SS and +6.4 ps hold at FF, and the
engine's sign-off reads SIGNOFF PASS (run engine-25). The thin setup margin
is a lane path whose capture clock runs 85 ps ahead of its launch across
two gated branches, so the tree's spread limits that one.

Top timing and electrical
-------------------------

The route stage now repairs slew with a 20% margin and hold with 15 ps, and
the ECO repairs on the extracted wires. In run top-14 the ECO's incremental
global route first stopped on congestion (GRT-0116), since a fresh session
has no global route of the whole design; the ECO now makes a whole global
route before the incremental one. The trial's own figures, on the placed
engine's views, were these:

===================================  ============  =========
Step (run top-14)                    SS            FF
===================================  ============  =========
Global route after repair, setup     -15.3 ps      +231.3 ps
Global route after repair, hold      +6.5 ps       +8.6 ps
Detailed route                       0 violations
Extracted in the route stage, setup  +23.8 ps      +243.8 ps
Extracted in the route stage, hold   -8.0 ps       -4.0 ps
===================================  ============  =========

Hold at FF improved from -12.1 ps (run top-13, 5 ps margin) to -4.0 ps with
the 15 ps margin. The trial's ECO read its SDC before its extracted
parasitics and so timed the ports from the wrong mean arrival (hold -39.2 ps
at SS, against the route stage's -8.0 ps); the script now reads the SPEF
first, as the route stage does. Its patch route of 3,531 nets reached 0
violations, and the router then stopped in its final connectivity check on
the port net ``level_data[32]`` with a segmentation fault.

The cause was found on the trial's databases. The ECO extracted the routed
top in its own session, and extraction changes the database's wires (the
route stage writes its database before it extracts for that reason); the
repair database written after it carried those wires. Its patch route read
4,044 nets whose guides missed a pin and met 1,222,484 markers in its first
pass, while the same router on the routed database alone read none. A whole
global route ahead of the incremental one did not change that. The ECO now
reads the route stage's SPEF instead of extracting; on the same trial
databases its repair changed 83 cells (79 hold buffers), and its patch of
463 nets routed to 0 violations in four passes (the retry of run top-14,
build ``top_rehearsal``).

Run top-15 rebuilt the top with the committed flow on the views of run
engine-16 and the new grid. Its route stage read -94.7 ps of setup at SS on
the path from the ``scan_in`` port into ``u_engine1/scan_in``, with the 556
ps input delay of the flow SDC, which leaves the test ports free so that
shift paths get hold repair; the func SDC cuts that path and shift has 10 ns.
Hold after the route stage was -3.5 ps at SS and -8.6 ps at FF. The ECO
changed 94 cells (92 hold buffers, 1 slew buffer) to an estimated +19.5 ps
at SS and +8.1 ps at FF, and its patch of 502 nets routed to 0 violations.
Its sign-off was stopped part-way by a machine restart and is not on record;
of the checks that had ended, slack, electrical and IR passed every item
(their pending rows are gone), and crossings failed on the top's
``scan_in`` ports, which the func SDC cuts and sign-off therefore took as
asynchronous: they now stand as a static crossing in func.

Run top-16 rebuilt the top on the views of run engine-19, with the flow
SDC's 65 ps setup uncertainty at the engines' clock pins, from the clock
tree database on (every earlier stage's inputs were unchanged). Global
route read -110.4 ps of setup at SS before repair; setup repair reached
-10.1 ps on its one remaining endpoint, the flow-only path into
``u_engine1/scan_in[2]``, and 571 hold buffers followed. After the clock-pin
buffers, legalization and the incremental global route, the stage read
-123.6 ps at SS; that figure was not traced to its path in this run.
Detailed routing ended at 0 violations, and extraction read +3.8 ps setup
and +2.4 ps hold at SS, -5.2 ps hold at FF (worst on the coefficient inputs into the input skid,
``coef_data[223]``). The ECO found 88 endpoints under its hold margin and
inserted 81
hold buffers and 3 slew buffers (84 changed cells) to an estimate of +3.8 ps
setup and +21.3 ps hold at SS and +8.0 ps hold at FF. Its patch route met
DRT-1231 on an unchanged flop's SE pin
(``u_level_merge.gen_engine[0].u_assembly.u_quarter_skid.spare_data[72]``)
in its first attempt; the stage dropped that cell's 24 nets as well and
routed its 476 nets to 0 violations in the second.

Run top-18 repeated the ECO stage of run top-16 on the same routed
database with the step that upsizes slow drivers (see run top-17 in
*tobol_rdoq: first sign-off runs*). The repair was the same, 81 hold buffers and 3 slew
buffers, and ``_40957_`` became ``INVx3_ASAP7_75t_R`` (85 changed cells).
The patch route met the same DRT-1231 in its first attempt and routed its
480 nets to 0 violations in the second.

Run clk-11's top missed the slew limit on one load pin (329.8 ps at SS):
the ECO's upsizing step read the violator list, which names load pins,
and skipped every pin that was not a driver's output. It now upsizes the
net's driver of such a pin, and ``repair_design`` takes an 8% slew margin
(run clk-12). Rebuilt on the repaired engine's views, the top then showed
a class that no check had seen: 56 engine input pins over 320 ps at SS, up
to 986.5 ps on a scan wire of 340 um, since the engine's Liberty views carry
no slew limit and neither the flow nor sign-off limits a pin without one.
The top's three SDCs now set 320 ps on the whole design (run clk-13), and
every pin met it at every corner (worst 290.1 ps). That build missed hold
by 1.8 ps at FF at a bank's read address. The ECO's hold margin went from 8
to the route stage's 15 ps (run clk-14), and the pin still missed by 1.6 ps,
with no hold buffer on its path: the ECO had read 17.9 ps of slack there.
The cause was in the SPEF that the route stage writes and the ECO reads.
``insert_buffer`` gives a buffer and its net the same name, so the SPEF
reader took nodes of the H-tree's and bank clocks' nets for buffer pins and
dropped them (STA-1652): the bank clock's root net read 4.8 fF against
25.3 fF in sign-off's extraction, and bank 4's read clock arrived 31.6 ps
early at FF. The tree stage now renames those buffers, as the names stage
already did before sign-off (run clk-15, record *tobol_rdoq: first sign-off
runs*).

Flat timing
-----------

The -104.7 ps setup in func was the path from the top's ``scan_in`` ports to
an engine's first scan flop. Case analysis does reach every scan flop's SE
pin (sim value 0), but the kit's scan flops check SI setup without a
condition. The func SDC now cuts setup from the scan data ports with hold
kept, and the flat timing script fails unless SE is held at 0 on every scan
flop; a copy of the SDC without the case fails it. The hand-off reports
(run handoff-1) found further setup misses at SS into the engines' read
ports (-24.7 to -45.8 ps) and one level port (-19.4 ps) from the core reset
synchronizer; they stand in the open items.

The cause of those setup misses is in the engine's timing views. Each
input's setup arc folds in the engine's own clock tree, and
``write_timing_model`` ignores ``set_timing_derate``: a two-flop test block
behind four clock buffers gave the same setup and hold arcs with and without
the 5% derates, while its own path slack moved by 11 ps. Flat timing derates
the engine's tree, whose registers sit 402 ps (mean) to 457 ps below its
clock pin at SS and 259 to 295 ps at FF (the clock-tree database of this
build, placement estimates), so a path into an engine reads about 5% of that
tree worse there than in the top's own timing. The worst of them is a
direct path: ``u_core_reset_sync`` through the read crossbar's reset gating
and five gates to ``u_engine1/rd_rsp_valid[0]``, which the engine registers
at once. The top's flow SDC now repairs paths into the engines with 65 ps of
setup uncertainty at their clock pins instead of the clock's 35 ps; sign-off's
modes keep 35 ps. Hold needs no such margin here, since the route stage
already repairs hold with 15 ps and flat hold across the boundaries passes.

The release build (run release-2, ``runs/release.rst``) missed flat setup in
func at SS again, by 39.0 ps (TNS -1,367.1 ps), in the same class: from
``u_core_reset_sync.second_stage`` (clocked at 685.4 ps) through the top's
reset gating and the engine's reset input into the fetch unit's synchronous
reset logic, ending at ``u_engine1/u_fetch.latched_luma[4]`` (clocked at
576.8 ps). That top was placed and routed for the first time on the engine
of the closing ECO round, and its own sign-off passes the path (+7.2 ps worst
setup at SS). The 108.6 ps between the two clock arrivals is the clock skew
that stays open; the 65 ps margin at the engines' clock pins does not cover
it for a path that also crosses about 600 ps of the engine's logic. Not
fixed: the fixes at its cause are the skew (run clk-9 halves the engine's
part of it), or a reset that reaches the engines from a register placed and
clocked for them. Neither has run.

Static IR drop
--------------

The M8 and M9 mesh was 7% of each layer per rail and the banks met it at
one or two straps. Straps of 1.8 um on a 7.2 um pitch and a pad at every
bump site over the spine gave 1.31% on both rails in run ir-5 (estimate),
on the routed top of run top-13 with only its grid rebuilt (record
*tobol_rdoq: static IR drop, grid and bumps re-planned*).

ECO stage
---------

The ECO's patch route stopped at pins without access (DRT-1231) in the same
session and in a fresh one. Dropping the wires around the named pins and
routing again in a new session routed the patch clean (run engine-15), but
that patch of 7,909 nets extracted 180 ps worse in setup, so the stage now
discards a patch that leaves setup or hold worse than the routed database
(record *rdoq_engine: timing ECO attempts*).

In run clk-11 the first round's patch extracted 205.8 ps worse in the
flow's constraints, on a scan enable path that the flow times at the
functional clock and sign-off's shift mode at 10 ns, and was discarded; its
slew repair went with it, and the routed database's 60 slew misses reached
the closing round, which did not repair slew, and failed sign-off's
``electrical``. The closing round now repairs slew first, with an 8% margin,
and judges its patch against its own starting figures; the engine then
passed sign-off (record *rdoq_engine: timing ECO attempts*, run clk-11).
The first round's chooser still reads the flow's constraints: a weakness
that stays listed there.
