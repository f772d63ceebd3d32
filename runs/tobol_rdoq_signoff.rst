tobol_rdoq: first sign-off runs
===============================

Run top-12 is the first ``signoff run`` of the routed top (run top-11, read
through ``final/6_1_names.odb``), with the engines as hardened blocks: their
LEF and timing views from the routed engine of run engine-9, and its GDS.
The run was stopped after 47 minutes while DRC was still running, once the
crossing entries were written; every other check had finished. Run top-13
repeats it whole with ``--record``. You can repeat it with::

   signoff run signoff/tobol_rdoq.toml -j 6 --record --out build/signoff/tobol_rdoq

Run top-12
----------

.. code-block:: text

   signoff 1.6d: tobol_rdoq (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 30 s
           fail cells: 24427 cells (at most 21000), buffers and ties aside; 28000 planned [open: ...]
   PASS  structure    7 of 7 items passed, 37 s
   PASS  design       14 of 14 items passed, 46 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 73 s
   PASS  rtl          6 of 6 items passed, 96 s
   FAIL  crossings    1 of 2 items passed, 206 s
           fail unlisted/func: 154 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb_reset_sync.second_stage (pclk), ...
   PASS  bench        16 of 16 items passed, 247 s
   PASS  placement    4 of 4 items passed, 248 s
   PASS  coverage     3 of 3 items passed, 311 s
   PASS  gatesim      24 of 24 items passed, 371 s
   PASS  mutants      2 of 2 items passed, 1061 s
   PASS  grid         7 of 7 items passed, 1367 s
   PASS  parasitics   3 of 3 items passed, 1403 s
   FAIL  electrical   7 of 13 items passed, 1440 s
           fail slew/func/SS: 49 pins over; worst _25074_/A 0.4064 ns (at most 0.32), _26316_/A 0.3802 ns (at most 0.32)
           fail slew/func/TT: 27 pins over; worst _41474_/A2 0.3474 ns (at most 0.32), ...
           fail slew/func/FF: 67 pins over; worst _41474_/A2 0.3729 ns (at most 0.32), ...
           (the same three lines in shift)
   FAIL  slack        36 of 42 items passed, 1460 s
           fail hold/func/SS: -0.005925 ns (at least 0), coef_data[178] to u_write_path.u_input_skid.spare_data[178]$_DFFE_PP_/D; 12 of 13909 endpoints miss, by 0.02568 ns in all
           fail hold/func/TT: -0.007147 ns (at least 0), coef_data[53] to u_write_path.u_input_skid.spare_data[53]$_DFFE_PP_/D; 19 of 13909 endpoints miss, by 0.0424 ns in all
           fail hold/func/FF: -0.012051 ns (at least 0), coef_data[53] to u_write_path.u_input_skid.spare_data[53]$_DFFE_PP_/D; 39 of 13909 endpoints miss, by 0.1543 ns in all
           (the same three lines in shift)
   PASS  corners      11 of 11 items passed, 1462 s
   PASS  lvs          7 of 7 items passed, 1898 s
   PASS  constrained  19 of 19 items passed, 1971 s
   PASS  clocks       16 of 16 items passed, 1971 s
   PASS  exceptions   3 of 3 items passed, 1971 s
   PASS  sdc          23 of 23 items passed, 1972 s
   PASS  power        4 of 4 items passed, 2220 s
   PASS  macros       11 of 11 items passed, 2248 s
   FAIL  ir           0 of 2 items passed, 2673 s
           fail drop/VSS: 5.9089 % (at most 2.5), 41.4 mV at gen_bank[1].u_bank.u_macro (227.524, 195.984)
           fail drop/VDD: 6.4247 % (at most 2.5), 45 mV at gen_bank[6].u_bank.u_macro (247.676, 160.368)
   PASS  routing      5 of 5 items passed, 2844 s
   (stopped here; drc had not ended)

Setup passes at every corner in both modes. Paths and powers that touch the
banks and the engines' SRAMs are estimates, since the fakeram views are
typical only, and so are the IR drop figures.

What failed
-----------

crossings
   No crossing was listed. The two handshakes between pclk and clk, the two
   reset synchronizers and the engines' constant word-index bits are now
   listed with their schemes; a crossings-only run passed 8 of 8.

slack
   Hold at the coefficient input ports into the write path's input skid,
   by 6 to 12 ps. The route stage repaired hold on global-route estimates
   (+19.2 ps at SS, -4.3 ps at FF after repair), and the routed wires took
   the rest. The top's ECO stage is scripted but has not run.

electrical
   Slew over the library's 320 ps on 27 to 67 pins. No design repair has
   run on the routed top's parasitics.

ir
   6.4% static drop on VDD and 5.9% on VSS against 2.5%, at banks in the
   middle of the spine. The bumps over the bank columns do not hold the
   drop there; the spine's straps and bumps need another plan.

Each miss stands in ``signoff/pending`` with its figure.

Run top-13
----------

The same database, with the crossings listed and the misses of run top-12
in ``signoff/pending``, whole and with ``--record`` (78 minutes on 6 jobs,
72 of them in DRC):

.. code-block:: text

   OPEN  size         1 of 2 items passed
   PASS  structure, design, equiv, rtl, bench, coverage, crossings, placement,
         gatesim, grid, mutants, lvs, macros, parasitics, corners, power,
         clocks, constrained, exceptions, sdc, routing
   OPEN  electrical   7 of 13 items passed, 1506 s
           fail slew/func/SS: 49 pins over; worst _25074_/A 0.4064 ns (at most 0.32), ... [open: ...]
   OPEN  slack        36 of 42 items passed, 1507 s
           fail hold/func/FF: -0.012051 ns (at least 0), coef_data[53] to u_write_path.u_input_skid.spare_data[53]$_DFFE_PP_/D; 39 of 13909 endpoints miss, by 0.1543 ns in all [open: ...]
   OPEN  ir           0 of 2 items passed, 2390 s
           fail drop/VSS: 5.9367 % (at most 2.5), 41.6 mV at gen_bank[1].u_bank.u_macro (227.524, 195.984) [open: ...]
           fail drop/VDD: 6.4934 % (at most 2.5), 45.5 mV at gen_bank[6].u_bank.u_macro (247.676, 160.368) [open: ...]
   PASS  drc          3 of 3 items passed, 4315 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rdoq_engine: build/signoff/rdoq_engine/report.json says FAIL
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_coefs_per_cycle: 11.02 (at least 13) [open: ...]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=1.6936e+05 core_area_um2=1.6757e+05 cell_area_um2=4799.3 wire_length_um=5.9523e+05
            power_mw=244.25 period_ns=1.111 setup_slack_ns=0.002299 hold_slack_ns=-0.012051 ...
   SIGNOFF FAIL tobol_rdoq (not signed off): 23 passed; failed: levels; open: size, ir, slack, electrical, goals

The worst setup slack over every corner and mode is +2.3 ps. The top's own
clock tree passes the sign-off clock checks: 41.7 ps of clock-pin slew at
TT, 65.6 ps of skew and 623 ps of mean latency at SS over the top's
registers. Mutants 86.7% (80.0% in control), lines 99.7%, branches 98.8%.

``levels`` fails because the engine's report, from run engine-12, says
FAIL: that run came before its misses were listed in ``signoff/pending``.
The misses are the same; only the engine's verdict line changes.

After run engine-14 the engine's report reads SIGNOFF OPEN. A run of the
top's ``levels`` check alone (``--only levels``, its own ``--out``) then
read::

   OPEN  levels       0 of 1 items passed, 20 s
           fail rdoq_engine: build/signoff/rdoq_engine/report.json says OPEN [open: listed at the block's level]

So the top's FAIL of run top-13 comes from the engine's verdict line alone;
a whole run of the top has not been repeated since.

Run top-17: whole sign-off on the top of run top-16
----------------------------------------------------

``signoff run signoff/tobol_rdoq.toml -j 8 --record`` on the top of run
top-16 (ECO result with unique names) and the engine of run engine-19, with
the hand-off views of run handoff-2 committed. It took 6,986 s beside the
project's own checks and, for part of it, the engine's closing ECO round,
an accidental engine sign-off and the start of a release build, so its
times are long. It reads SIGNOFF FAIL::

   PASS  lock, rebuilt (12 of 12), size, structure, design, equiv, rtl,
         bench (16 of 16), placement, coverage, gatesim, mutants,
         crossings (8 of 8), lvs, power, parasitics, slack (42 of 42),
         corners, constrained, clocks (16 of 16), exceptions, sdc, grid,
         ir, macros, routing, drc, goals (2 of 2)
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst _40957_/Y 0.3271 ns (at most 0.32)
           fail slew/shift/SS: the same pin
   FAIL  levels       0 of 1 items passed
           fail rdoq_engine: no run of its own has judged this GDS
   SIGNOFF FAIL tobol_rdoq (not signed off): 28 passed; failed: electrical, levels

Worst setup slack is +28.3 ps at SS and worst hold slack +3.3 ps at FF
(func; the hold path ends at a bank's read address, so it is an estimate).
Size passes at 24,891 cells at synthesis, and ``goals`` passes with the
workload's 13.62 coefficients a cycle. Every item of ``clocks`` passes at
the top.

``levels`` failed, and ``power`` and ``ir`` ran without the engines, for one
cause outside the design: while this run was in its first hour, a dry run of
``make signoff`` (``make -n``) executed the target's recipe line, since it
calls ``$(MAKE)``, and started an engine sign-off into
``build/signoff/rdoq_engine``. That emptied the folder of run engine-21
before it was stopped. The top's ``power`` then took no figure for the four
engines (102.7 mW, of which 80.0 mW are the eight banks), and ``ir`` fed
the grid with that current alone (1.04% on VDD, 1.46% on VSS), so neither
figure holds for the macro. Both figures are in ``runs/signoff.csv`` as
this run recorded them. The engine's sign-off was run again (run engine-22)
to restore its report.

The slew miss is a real one. ``_40957_`` is an ``INVx2_ASAP7_75t_R`` that
drives ``u_engine3/rd_rsp_data[127]`` 32 um away. The route stage's
extraction read the same 327.1 ps, and the ECO's ``repair_design`` found 4
slew violations and left this driver pin alone, with or without a 10%
slew margin (trial sessions on the routed database). The ECO stage now
upsizes every driver whose own output still misses the limit after
``repair_design`` to the next size of its kind; in a trial session
``INVx3_ASAP7_75t_R`` cleared it.

Run top-19: whole sign-off on the top of run top-18
----------------------------------------------------

``signoff run signoff/tobol_rdoq.toml -j 8 --record`` on the top of run
top-18 (the ECO with the slow-driver step), with the views of run handoff-3
committed and the engine's report of run engine-22 in place. The checks
that had ended when this section was written::

   PASS  lock, rebuilt, size, structure, design, equiv, rtl, bench,
         coverage, gatesim, grid, placement, crossings, mutants, lvs,
         macros, parasitics, corners
   PASS  power        4 of 4 items passed
           note: each rdoq_engine counts with the 39.06 mW of its own run
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks (16 of 16), constrained, exceptions, sdc, routing, drc,
         goals (2 of 2)
   OPEN  levels       rdoq_engine's own report says OPEN
   SIGNOFF OPEN tobol_rdoq (not signed off): 29 passed; open: levels

Electrical now passes: the one slew miss of run top-17 is gone with the
upsized driver. Slack is as in run top-17 (+28.3 ps setup at SS, +3.3 ps
hold at FF, the hold path at a bank's read address, an estimate). With the
engines' power counted, static IR drop is 1.42% on VDD and 1.46% on VSS,
within the top's 2.5% (estimates), so the macro reads at most 1.88% with the
engine's own 0.42%.

The top's only open item is ``levels``, which carries the engine's OPEN of
run engine-22, so the top reads PASS once the engine does. The macro's power
is 258.97 mW at TT on the workload (estimate), recorded in
``runs/signoff.csv``.

Run top-20: SIGNOFF PASS on the signed-off engine
-------------------------------------------------

``signoff run signoff/tobol_rdoq.toml -j 8 --record --out
build/signoff/tobol_rdoq_top20`` on the top of run top-18, its GDS merged
again with the engine of run engine-24 (``make tobol_rdoq-gds-merge``), the
engine's views of run engine-24 (``build/rdoq_engine/views``) and the
hand-off views of run handoff-4 committed. The folder of its own kept the
parasitics of run top-19, which the project's checks were reading at the
time, in place. It took about 2 hours 1 minute (DRC the longest, 6,717 s),
beside the project's checks and a release build's engine route, and reads
**SIGNOFF PASS**: 30 checks pass, and frozen, antenna, faults and record do
not apply. Its figures are on record in ``runs/signoff.csv``::

   PASS  lock, rebuilt, size, structure, equiv, design, rtl, bench,
         coverage, gatesim, grid, mutants, placement, macros, parasitics,
         electrical, slack, corners, crossings, lvs, exceptions, clocks,
         constrained, sdc, power, ir, routing, drc, levels, goals
   SIGNOFF PASS tobol_rdoq: 30 passed

``levels`` now passes on the engine's own SIGNOFF PASS (run engine-25).
Slack is as in run top-19: +28.3 ps setup at SS (``level_ready`` into the
level merge's output skid) and +3.3 ps hold at FF (a bank's read address,
an estimate); the engines' views moved by under 0.32 ps. Electrical's worst
slew is 317.5 ps at SS against 320 ps, clock pins at most 19.1 ps at TT.
Static IR drop is 1.42% on VDD and 1.46% on VSS at the top (estimates),
within its 2.5%, and 1.84% and 1.75% for the macro with the engine's own
0.42% and 0.29%. The macro's power at TT on the workload is 259.0 mW, with
each engine at 39.07 mW (estimates). The throughput goal reads 13.62
coefficients a cycle and the die 169,362 um2.

Runs clk-12 to clk-14: the top on the engine of run clk-11
-----------------------------------------------------------

The engine of run clk-11 signs off (``runs/rdoq_engine_signoff.rst``), and
``signoff run signoff/rdoq_engine.toml --release -j 4`` on it reads
**SIGNOFF PASS** with 30 checks (frozen, antenna, levels and faults do not
apply; run clk-11-release-engine, on this machine, beside run clk-12). The
top of run clk-11 had been placed and routed on the engine's views from
before the closing round's slew repair. Three builds of the top on the
repaired views followed, each from the stage that its change reached.

Run clk-12 (commit cc1f48d, top from its views stage, 8 threads). The ECO
now repairs slew with an 8% margin and upsizes the driver of any load pin
over the limit, the cause of run clk-11's one slew miss (its violator list
names loads, and the step skipped them). The route stage extracted
-132.1 ps of setup at SS on paths from the top's ``scan_in`` ports into the
engines' ``scan_in`` pins, which the flow's constraints time at the
functional clock. Their wires crossed the die unbuffered: 979 ps of slew at
``u_engine1/scan_in[1]``, after 340 um of wire behind one input buffer. A
session on the routed database with a 320 ps limit on the whole design
found 56 engine input pins over it at SS, up to 986.5 ps (scan, lambda,
QP and read-response wires). Neither the flow's repair nor sign-off's
``electrical`` saw them, since the engine's Liberty views carry no slew
limit of their own, and the engine's port budgets assume a ``BUFx2``
driver. The run was stopped after its ECO.

Run clk-13 (commit 9db9f67, top from synthesis). The three top SDCs set
``set_max_transition 320`` on the design, the kit's own limit on its
cells' inputs, so that each stage repairs the engines' inputs and sign-off
checks them. Synthesis, floorplan and grid repeated their results. The
tree stage read -8.9 ps setup at SS after repair (-28.9 ps in run clk-12),
and the route stage extracted -0.6 ps setup at SS and +0.2 ps hold at FF;
the ECO reached +5.3 ps and +8.0 ps on estimates for the patch, which
routed clean at its first attempt. Whole sign-off, ``-j 6 --record``,
beside the project's checks (about 67 minutes)::

   PASS  lock, rebuilt, size, structure, design, equiv, rtl, bench,
         placement, crossings, coverage, gatesim, grid, lvs, power,
         parasitics, corners, macros, mutants, clocks, constrained,
         exceptions, sdc, ir, routing, drc, levels, goals
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row tobol_rdoq:electrical: remove the row
   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.001826 ns (at least 0), u_bank_arbiter.bank_read_address[29]$_DFF_P_/QN to gen_bank[4].u_bank.u_macro/raddr_in[1]; 1 of 13953 endpoints miss, by 0.001826 ns in all
           fail hold/shift/FF: -0.001826 ns (at least 0), u_bank_arbiter.bank_read_address[29]$_DFF_P_/QN to gen_bank[4].u_bank.u_macro/raddr_in[1]; 1 of 13953 endpoints miss, by 0.001826 ns in all
   SIGNOFF FAIL tobol_rdoq (not signed off): 28 passed; failed: slack, electrical

Every pin now meets 320 ps at every corner (worst 290.1 ps at SS, on a
cell of the top's own logic), so the pending row went. Setup is +7.1 ps at
SS (``level_ready`` into the level merge's output skid). The hold miss is a
bank's read address, an estimate since the bank has a typical view only;
its cause was found in run clk-14. IR drop at the top is 1.58% on VDD and 1.57% on VSS with the
engines' currents (estimates), clock pins at most 21.7 ps at TT, and the
macro's power 275.6 mW at TT on the workload (estimate, each engine at the
43.29 mW of its own run). The project's checks on its parasitics: flat
func at SS +12.2 ps setup and +9.6 ps hold, at FF hold -1.8 ps on the same
bank pin (FAIL in func and shift at FF); clock targets 542.7 ps insertion,
94.0 ps skew at SS and 92.5 ps at FF, taps within 4.3 ps; hold buffers
2.48% and 3.59%; scan shift through all 19 of the top's chains and the
engine's four: PASS. Its figures were written to ``runs/signoff.csv`` and
replaced by run clk-14's.

Run clk-14 (commit a48ddd6, the ECO again on run clk-13's routed top, with
the route stage's 15 ps hold margin in place of 8 ps). The ECO inserted 624
hold buffers and its patch of 3,932 nets routed clean at the first attempt,
but the hand-off reports still read -1.6 ps of hold at FF at the same bank
pin, with no hold buffer on its path. Two sessions on the ECO's database
with sign-off's SPEF, one with both corners loaded and one with FF alone,
read the same -1.6 ps, in the func and in the flow SDC alike; a session on
the route stage's database and SPEF, as the ECO reads them, read +17.9 ps
for the same path. The launch register is clocked 10.7 ps later in
sign-off's extraction and the bank's read clock 31.6 ps later: the bank
clock's root net reads 4.8 fF in the route stage's SPEF and 25.3 fF in
sign-off's. ``insert_buffer`` gives a buffer and its net the same name, and
the SPEF reader took the net's nodes, such as ``bank_clock_root11792:158``,
for pins of the buffer and dropped them (STA-1652, which the route and ECO
logs print for the H-tree and bank clock nets). The tree stage now renames
each such buffer with the suffix ``_inst`` before it writes its database,
as the names stage does before sign-off (commit bb8c401). The run's
sign-off was not started.

Run clk-15 (commit c1fe00b, whose only change after commit bb8c401 is a
comment of the ECO script; the top from its tree stage, 8 threads). The
tree stage renamed 29 buffers and repeated run clk-13's figures (-8.9 ps
setup at SS after repair). The route stage's log no longer prints STA-1652,
and its extraction now reads the bank inputs' hold as sign-off does:
-1.7 ps setup at SS and -4.6 ps hold at FF. The ECO inserted 699 hold
buffers to an estimated +10.0 ps setup at SS and +15.0 ps hold at FF, and
its patch of 4,206 nets routed to 0 violations at the first attempt. The
hand-off reports of this build (commit 4b4d992) read +4.6 ps of hold at FF
in func (inside the engine, as in the engine's own run) and +19.9 ps at
SS, with every path between the partitions and the spine closing.

``signoff run signoff/tobol_rdoq.toml -j 8 --record`` on it, with the
engine's report of run clk-11 in place and the project's checks beside it
(about 66 minutes)::

   PASS  lock, rebuilt, size, structure, equiv, design, rtl, crossings,
         bench, coverage, gatesim, mutants, grid, parasitics, electrical,
         slack, corners, placement, power, lvs, constrained, clocks,
         exceptions, sdc, macros, ir, routing, drc, levels, goals
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tobol_rdoq: 30 passed; not applicable: frozen, antenna, faults, record

Slack: +2.4 ps setup at SS and +13.1 ps hold at FF (a scan path inside the read crossbar, ``response_data[420]`` into the scan input of ``response_data[429]``).
Electrical: every pin within 320 ps at every corner, the engines' inputs
among them (worst 290.1 ps at SS, on a cell of the top's own logic). Clock pins at most 21.7 ps at TT.
Static IR drop at the top 1.58% on VDD and 1.57% on VSS with the
engines' currents, and the macro's power 275.7 mW at TT on the workload
(estimates). Its figures are on record in ``runs/signoff.csv``.

The project's checks on the parasitics of a ``--only parasitics`` run of
the same build all pass: flat timing in func at SS +12.2 ps setup and
+19.9 ps hold, at FF +190.7 ps and +4.6 ps; in shift hold +22.1 ps at SS
and +10.8 ps at FF; insertion 542.7 ps and skew 94.0 ps at SS, 92.5 ps at
FF, taps within 4.3 ps; hold buffers 2.48% (engine) and 4.57% (top) of cell
area; SLVT 15.7% and 18.6% of cells; floorplans; four-state simulation;
scan shift through the engine's four chains and all 19 of the top's. Each
check failed first on its broken input, as it must.

``signoff run --release`` on this top was not run: it cannot write the
record in the same run, and the session's time went to the record run.
