Release 1.0 build from an empty folder (run release-1)
======================================================

A clone of the repository with an empty ``build/`` ran ``make signoff`` on
this machine, 8 threads as the Makefile pins them, beside other runs of up
to 6 threads (the clock tree trials of ``runs/rdoq_engine_clock_tree.rst``).
Times are UTC on 2026-12-22, from the stage stamps of the build.

Commit 41e906d
--------------

=======================  ===============  ==========================================
Stage                    Done at          Result
=======================  ===============  ==========================================
engine synthesis         14:30 (4 min)    89,471 cells, as in run engine-25
engine floorplan to      14:41 (11 min)
placement and chains
engine clock tree        about 15:25      as in run engine-16
engine route             16:41 (56 min)   0 violations; the first start was stopped
                                          by mistake after about 20 minutes and the
                                          stage ran again from its start at 15:45
engine extraction        16:43            -69.6 ps setup at SS, -13.5 ps hold at FF,
                                          as in run engine-19
engine first ECO round   17:39 (56 min)   patch routed at the fourth attempt;
                                          -44.3 ps and -11.7 ps, as in run engine-19
engine closing round     17:55 (16 min)   +1.8 ps setup at SS, +6.4 ps hold at FF,
                                          as in run engine-24
engine GDS and views     17:58
top views to placement   18:05 (7 min)
top H-tree and trees     18:10 (5 min)
top route                stopped          GRT-0228 (horizontal edge usage 65535) at
                                          the incremental global route after the
                                          repair
=======================  ===============  ==========================================

Every engine stage repeated the records of runs engine-19 and engine-24 to
the tenth of a picosecond, so the engine that sign-off passed in run
engine-25 is what the committed flow builds. The top had never been built
on that engine: run top-18 was built on the engine of the first ECO round,
and only its GDS was merged again with the closing round's engine (run
handoff-4). On the new views the top's route stage stopped in the
incremental global route. The stage now routes globally in whole after its
repair, as the engine's route stage already did (commit f29bf23).

Commit f29bf23
--------------

The clone was brought to commit f29bf23 and ``make signoff`` ran again in
the same folder at 18:21. The engine's clock tree stage ran again, since its
script had changed (two options, off by default, commit aef7b84): it wrote a
database identical byte for byte to the one before, so every later engine
stage kept its result. The top's stages up to its trees kept theirs.

=======================  ===============  ==========================================
Stage                    Done at          Result
=======================  ===============  ==========================================
engine clock tree again  about 18:31      identical database
top route                18:57 (26 min)   global route after repair -123.4 ps setup
                                          at SS; 0 violations; extracted -109.1 ps
                                          setup at SS and -3.3 ps hold at FF
=======================  ===============  ==========================================

The three failing setup endpoints of the extracted top are the scan inputs
``scan_in[7]``, ``[5]`` and ``[4]`` into ``u_engine1`` (-109.1, -19.2 and
-14.4 ps), which the flow's constraints time at the functional clock and
which sign-off's ``func`` mode holds by case analysis; among the worst ten
endpoints of each path group in the stage's report no other path misses
setup at SS.

Run release-2: the build again, on a new machine
================================================

The machine of run release-1 was shut down during the top's ECO stage and
its folders were lost. A new clone at commit 6474655 (the flow of commit
f29bf23) with an empty ``build/`` ran the engine's stages,
``make rdoq_engine-gds rdoq_engine-views``, on 8 threads from 19:31 UTC on
2026-12-22, and ``make signoff`` followed at 22:20 in the same folder, after
the clone had been brought to commit f812d14, whose changes are the order of
``make signoff``'s runs (the engine's sign-off beside the top's build, the
project's checks beside the top's sign-off) and no input of any stage. Beside
it ran a clock tree trial of 6 threads (run clk-9) and, for 22 minutes, a CI
run of 8 threads. Times are the stage stamps of the build.

=======================  ===============  ==========================================
Stage                    Done at          Result
=======================  ===============  ==========================================
engine synthesis         19:34 (3 min)    89,471 cells
engine floorplan to      19:45 (11 min)
placement and chains
engine clock tree        19:55 (10 min)
engine route             20:57 (62 min)   0 violations
engine extraction        20:58            -69.6 ps setup at SS, -13.5 ps hold at FF,
                                          as in run engine-19
engine first ECO round   21:58 (60 min)   patch routed at the fourth attempt;
                                          -44.3 ps and -11.7 ps, as in run engine-19
engine closing round     22:17 (19 min)   +1.8 ps setup at SS, +6.4 ps hold at FF,
                                          as in run engine-24
engine GDS and views     22:20            the engine's LEF, Liberty and SDC views
                                          equal the committed ones byte for byte
top views to placement   22:30 (10 min)
top H-tree and trees     22:35 (5 min)
top route                23:04 (29 min)   global route after repair -123.4 ps setup
                                          at SS; 0 violations; extracted -107.8 ps
                                          setup at SS, -3.2 ps hold at FF
top ECO                  23:17 (13 min)   after repair -100.2 ps setup at SS,
                                          +8.1 ps hold at FF (estimates before the
                                          patch route)
top names and GDS        23:18
=======================  ===============  ==========================================

The engine's build from an empty folder took 2 hours 49 minutes and the
top's 58 minutes.

Verdicts
--------

The engine's hand-off views from this build equal the committed ones byte
for byte. The top's differ from those committed before (run handoff-4, a
top built on the engine of the first ECO round), so when ``make signoff``
had built them, and before the top's sign-off started, they were committed
as built (commit 5f1163b) and the clone brought to that commit; no stage
input changed. ``signoff/tobol_rdoq.toml``'s ``rebuilt`` then passes 12 of
12 items. The clone lies outside the project's folder, so ``lock`` reads
N/A in its runs (no locked copy to compare); ``signoff lock`` passes in the
project's checkout.

=====================================================  =======  ==========================================
Run                                                    Ended    Verdict
=====================================================  =======  ==========================================
``make signoff``: ``signoff run`` on the engine        22:56    **SIGNOFF PASS**, 29 checks; +1.8 ps setup
(6 jobs, beside the top's build)                                at SS, +6.5 ps hold at FF, 39.07 mW;
                                                                figures as in run engine-25
``make handoff``                                       00:00    every view and report built; each report
                                                                script fails on its broken input
``signoff run --release`` on ``rdoq_engine.toml``      23:48    **SIGNOFF PASS**, 29 checks
(4 jobs, during the top's build, before
``make handoff``)
``signoff run --release`` on ``tobol_rdoq.toml``       00:55    **SIGNOFF PASS**, 30 checks, levels among
(8 jobs, 55 minutes)                                            them; +7.2 ps setup at SS, +4.7 ps hold
                                                                at FF, 259.06 mW (estimates where the
                                                                SRAMs count)
``make signoff``: ``signoff run`` on the top           00:24    killed by the kernel for lack of memory
                                                                (see below); no verdict
``make signoff``: the project's checks                 see      below
=====================================================  =======  ==========================================

``make signoff``'s own run on the top was killed 24 minutes in: beside it
ran the ``--release`` run on the same top, the project's checks four at a
time, and the flat timing of run clk-9, which together took the machine's
47 GB. The ``--release`` run checks everything that the plain run checks,
on the same files, and passed. ``make signoff`` as committed runs one top
sign-off beside the checks, which this machine holds.

The project's checks, run by ``make signoff`` beside the top's sign-off on
the netlist and parasitics of a ``--only parasitics`` run (12 minutes):

=====================  ==============================================  =========
Check                  Result                                          Verdict
=====================  ==============================================  =========
Engine floorplan       start utilization 58.9%, every item passes      PASS
Top floorplan          8 banks in 2 columns, channels 2.2 to 10.0 um   PASS
SLVT share             engine 14.9%, top 19.2% of cells                PASS
Hold buffers           engine 3.20%, top 4.23% of cell area            PASS
Four-state reset       no unknown control output                       PASS
Flat timing, func SS   setup -39.0 ps (TNS -1,367.1 ps), hold +10.3    FAIL
Flat timing, func FF   setup +155.3 ps, hold +4.7 ps                   PASS
Flat timing, shift     setup +878.0 / +998.3 ps, hold +10.8 / +4.7     PASS
Clock targets, SS      taps 3.0 ps, insertion 715.5 ps, skew 164.1 ps  FAIL
Clock targets, FF      insertion 486.6 ps, skew 135.5 ps               FAIL
Scan shift             the engine's 4 chains and all 19 of the top's   PASS
=====================  ==============================================  =========

Each check's broken input failed first, as it must. The flat setup miss is
new in this build. Its worst path starts at the top's core reset
synchronizer (``u_core_reset_sync.second_stage``, clocked 685.4 ps after the
clock port at SS) and ends at ``u_engine1/u_fetch.latched_luma[4]`` through
the engine's reset input and the fetch unit's synchronous reset logic; the
capturing register is clocked at 576.8 ps. The top's sign-off, which times
the engine by its Liberty view, passes the same path; flat timing sees the
108.6 ps between the late top register and an early engine register, which
is the clock skew that stays open. Runs engine-24 and top-18 closed it
(+1.8 ps flat), with a top placed and routed on the engine of the first ECO
round. It is listed as a miss and has not been fixed.

The scan shift check passed the engine's four chains and all 19 of the
top's (its flat simulation ended at 01:05, 41 minutes after it started).
``make signoff`` then ended with "some verdicts failed": the killed top
run, flat setup in func at SS and the clock targets. The plain sign-off run
on the top, started again at 00:56 after the release run had ended, had not
ended when this record was written.

Run release-3: ``--release`` on the top of run clk-15
=====================================================

``signoff run signoff/tobol_rdoq.toml --release -j 6 --out
build/signoff/tobol_rdoq_release`` ran on 2026-12-23 from 18:48 to 20:07
UTC (79 minutes, beside the engine stages of run release-4 on 8 threads),
in the project's checkout at commit 75715db, on the build of run clk-15
(the top's stages from synthesis to the tree at commit 9db9f67 and from
the tree on at commit c1fe00b, every later commit changing no stage input)
and on the engine of run clk-11, whose own ``--release`` run passed in run
clk-11-release-engine.

Verdict: **SIGNOFF PASS**, 31 checks passed, with ``frozen``, ``antenna``
and ``faults`` not applicable (the configuration freezes nothing, the kit
has no antenna rules, no fault is listed). ``lock`` passed 2 of 2 items,
``rebuilt`` 12 of 12 (the committed hand-off views equal the built ones),
``levels`` 1 of 1 and ``record`` 18 of 18 (every main figure within the
bounds of ``runs/signoff.csv``). Its figures equal those of run
clk-15-signoff-top: setup +2.4 ps at SS
(``setup_slack_ns=0.002389``), hold +13.1 ps at FF
(``hold_slack_ns=0.01314``), 275.68 mW (an estimate, since the SRAMs'
power is what their views state), cell area 4701.1 um2, 542,630 um of
wire, 29,154 timed endpoints, 19 exceptions. The longest check was
``drc`` (4,721 s from the run's start).

Run release-4: a build from an empty folder at commit 75715db
=============================================================

A clone of the repository at commit 75715db, with ``build/`` linked to an
empty folder, ran ``make signoff`` from 18:49 UTC on 2026-12-23, on 8
threads as the Makefile pins them, beside run release-3 (6 jobs, until
20:07), a CI run (8 threads, under ``nice``, 29 minutes) and the drop map of
run clk-15. Times are the stage stamps of the build.

=======================  ===============  ==========================================
Stage                    Done at          Result
=======================  ===============  ==========================================
engine synthesis         18:54 (5 min)    the netlist of run clk-11 but for the
                                          checkout's path in its ``src`` attributes
engine floorplan, scan   18:56
flops, power grid
engine placement         19:04 (8 min)    one cell turned: ``_100794_`` (AOI21x1)
                                          MY here, R0 in run clk-11, from the same
                                          inputs
engine chains            19:05            database equal byte for byte to run
                                          clk-11's
engine clock tree        19:15 (10 min)   its 40 report lines equal run clk-11's
                                          to the tenth of a ps; two BUFx12 tree
                                          buffers
                                          in the rows at y = 50.49 and 51.03 um
                                          swapped MX and R180 against run clk-11
engine route             20:30 (75 min)   0 violations
engine extraction        20:32            -80.2 ps setup at SS, -9.9 ps hold at FF
                                          (run clk-11: -68.5 and -2.9 ps)
engine first ECO round   21:23 (51 min)   the patch was worse (-271.0 ps at SS),
                                          so the routed database stands, as in
                                          run clk-11
engine closing round     21:53 (30 min)   -15.6 ps setup at SS, +4.2 ps hold at
                                          FF; 27 pins over 320 ps in the
                                          extraction's slew report (run clk-11:
                                          +12.2 ps, +5.7 ps, none)
engine GDS and views     21:56            the LEF equals the committed one; the
                                          Liberty views and SDCs do not
top views to placement   22:11 (15 min)   24,891 own cells, as in run clk-13
top chains and trees     22:16 (5 min)
=======================  ===============  ==========================================

The build from an empty folder does not repeat the recorded engine. Every
database up to placement equals run clk-11's but for one cell's
orientation, which comes right after ``optimize_mirroring`` in
``flow/scripts/place.tcl``; the chain stage's detailed placement gives it
back, and its database equals run clk-11's byte for byte. The clock tree
stage then turned two buffers differently, again right after its
``optimize_mirroring``, from identical inputs. Its figures stay equal, but
the router, given one cell pair in another orientation, routes a different
design: the routed engine reads 11.7 ps worse setup and 7.0 ps worse hold
than run clk-11's, and the closing ECO round, whose repair is sized on the
first round's extraction, ends 27.8 ps short of run clk-11 at SS. Both
mirroring steps read like the cause, since each changed cell sits where
that command alone flips cells, but that is not proved: three sessions that
ran ``optimize_mirroring`` alone on the chain stage's database, 8 threads
each as the flow, wrote equal orientations for every cell (28,975 mirrored
in each). No run of the stages without the command was made. OpenROAD's later change "dpl: make optimize_mirroring
deterministic" concerns that command; whether the installed build (26Q2)
holds it was not checked.

``make signoff``'s ``signoff run`` on this engine (6 jobs, beside the top's
build, 21:56 to 22:51) reads **SIGNOFF FAIL**: 26 checks pass, and
``slack``, ``electrical``, ``rebuilt`` and ``record`` fail (hold +3.2 ps at
FF, 43.31 mW, 15,873 um2 of cells):

- ``rebuilt``: the committed Liberty views and SDCs, which are those of run
  clk-11, differ from the ones built here (759 to 823 entries of each
  Liberty view; the SDCs name another reference register).
- ``electrical``: 50 pins over 320 ps at SS, the worst the D pins of
  ``u_ctx_unit.g_context[*].context_state_n[2]`` at 413.5 ps. The closing
  round found 29 slew misses on its estimates and resized 7 cells, and the
  extraction of its patch still reads the misses.
- ``slack``: setup -15.6 ps at SS, 2 of 37,589 endpoints
  (``g_lane[2].u_lane.fetch_sig_select[22]`` to
  ``g_lane[2].u_lane.product_sig_margin_n[11]``).
- ``record``: that setup slack lies outside the recorded +12.2 ps's band
  of 22.2 ps.

The top's route stage on this engine's views extracted -21.4 ps setup at
SS and -3.6 ps hold at FF (run clk-15: -1.7 and -4.6 ps). The signed-off engine and
top remain those of runs clk-11 and clk-15, whose databases were built by
the same committed stages from their inputs, and whose views are the
committed ones. A flow that repeats its own result, and a closing round
with margin for the router's variation, are open.

``make signoff`` ended at 00:33 UTC on 2026-12-24 (5 hours 44 minutes from
the empty folder) with "some verdicts failed". The top built on this
engine reads **SIGNOFF FAIL** in its ``signoff run``: 27 checks pass, and
``slack`` (setup -22.0 ps at SS, ``level_ready`` into
``u_level_merge.u_output_skid``, 24 of 13,937 endpoints), ``rebuilt``,
``levels`` (the engine failed) and ``record`` fail. Among the project's
checks, flat timing in ``func`` at SS fails and the other flat modes and
corners pass, and the scan shift, floorplan, hold buffer and SLVT checks
pass on the built design after each failed on its broken input. The log
was read only for these verdict lines; the figures of each check were not
recorded. ``signoff run --release`` was not run on this build.

Run release-5: two builds from empty folders, without ``optimize_mirroring``
============================================================================

Two clones of the repository at commit 93f53fb (the flow without
``optimize_mirroring`` and with the closing ECO rounds of
``flow/rdoq_engine/eco_final.sh``), each with ``build/`` linked to an empty
folder of its own, built the engine side by side on this machine from 02:57
UTC on 2026-12-24, on 8 threads each as the Makefile pins them: build A
with the engine's stages up to its views and GDS and then the top, build B
(under ``nice``) up to the first ECO round and then the closing rounds.
Times are build A's stage stamps.

=======================  ===============  ==========================================
Stage                    Done at          Result
=======================  ===============  ==========================================
engine synthesis         03:00 (4 min)    89,473 cells
engine floorplan, scan   03:02
flops, power grid
engine placement         03:09 (7 min)    -7.3 ps setup at SS on estimates
engine chains            03:10
engine clock tree        03:19 (9 min)    insertion 400.9 ps at SS (371.1 to
                                          425.9 ps), 242.6 ps at FF; 2,758 hold
                                          buffers; +4.8 ps setup at SS and
                                          +9.9 ps hold at FF on estimates
engine route             04:42 (83 min)   0 markers; -13.3 ps setup at SS and
                                          -8.2 ps hold at FF at global route
engine extraction        04:44            -69.4 ps setup at SS, -5.7 ps hold at
                                          FF (run clk-11: -68.5 and -2.9 ps);
                                          90 pins over 320 ps at SS, all on one
                                          net (``net13663``, a BUFx5 with 98
                                          loads)
engine first ECO round   05:50 (66 min)   patch routed at the third attempt and
                                          extracted at -174.4 ps setup at SS and
                                          -15.8 ps hold at FF, so the routed
                                          database stands, as in run clk-11
=======================  ===============  ==========================================

Every database that both builds wrote up to here is equal byte for byte:
the floorplan, scan and grid databases, placement (``3_place.odb``), the
chains (``3_1_stitch.odb`` and ``chains.txt``), the clock tree
(``4_cts.odb``), the routed database (``final/6_final.odb``), its SPEF and
the first ECO round's result; the synthesized netlists differ only in the
checkout's path in their ``src`` attributes. The route logs of both builds
list the same marker count at every iteration. Run release-4, whose flow
still ran ``optimize_mirroring`` after each legalization, had differed
from run clk-11 from the placement stage on, from inputs equal to its own.
Two builds are one pair: they show that this flow repeated itself here,
not that every stage is free of run-to-run variation.

The closing rounds
------------------

Round 1 of ``flow/rdoq_engine/eco_final.sh`` (started 05:50), on the first
round's result: slew repair changed 37 nets and 14 cells and left 6 pins
over the limit, for which the slow-driver repair upsized no cell and said
nothing; 318 threshold swaps took setup at SS from -69.4 to +11.0 ps on the
routed parasitics; 2 clock pins were regrouped; hold repair took hold at
FF from -5.7 to +6.0 ps. Its patch routed at the third attempt (DRT-1231 at
the scan enable of ``u_cg_buffer.g_entry[2].item_data[8]``, then at two
more pins), but its 20 iterations ended at 159 markers, and that version
of ``eco_route.tcl`` wrote the database all the same. The patch extracted
at -8.4 ps setup at SS and +5.1 ps hold at FF with 5 pins over the slew
limit (up to 17.6 ps over), so it stood against the database it started
from (-69.4 and -5.7 ps), and the verdict called for a second round. Both
builds wrote the same repair database, patch and SPEF, byte for byte.

Before round 2 began, commit 5649923 changed three of the scripts that
each round reads afresh, and both clones were brought to it: the patch
route now routes again while the router's last report lists markers and
fails the round if any remain, and the slow-driver repair finds pins by the
timer's name, takes the ``f`` sizes of a buffer into account and says why it
leaves a pin. The loop itself (``eco_final.sh``) ran as started. Round 2,
on round 1's extraction, upsized one driver (``place12258``, BUFx6f to
BUFx8), swapped 32 cells to SLVT (setup at SS +10.6 ps on the routed
parasitics) and repaired hold to +6.2 ps at FF. Its patch of 133 nets,
with round 1's 159 markers still in the database, routed to no marker in
its first 17 iterations, and extracted at -44.4 ps setup at SS (+6.2 ps
hold at FF): the worst path, ``g_lane[3].u_lane.fetch_sig_select[25]`` to
``product_sig_margin_n[11]``, spends 210.6 ps from a BUFx3
(``load_slew20979``, 10 loads, 39.9 fF) through the wire to
``_083524_`` (AO221x1), a net that the patch route had routed again while
it cleared the markers. The chooser found the patch worse than round 1
(-8.4 ps), so round 1's result stood, with its 159 markers, -8.4 ps setup
at SS and 5 slew misses; a third round would have started from the same
database and repeated round 2, so the loop stopped, as written. Both
builds ended the stage at 07:52 (B) and 07:58 (A) with equal databases.
This engine cannot pass sign-off (markers, setup, slew). Build A went on
to its views, GDS and the top's build on them, which serves only to run
the top's new ECO rounds (``flow/tobol_rdoq/eco.sh``) for the first time.

Each routed patch extracted worse than its repair estimated: round 1 by
19.4 ps at SS (+11.0 estimated, -8.4 extracted), round 2 by 55.0 ps. A
patch routes again the nets beside each changed cell as well, whose new
wires the repair cannot foresee. Threshold swaps move no wire, and swaps
alone had taken round 1 from -56.4 to +11.0 ps on routed parasitics.
Commit 7b02893 therefore ends the closing stage with threshold swaps on
the extracted result that stands while it still reads a miss
(``flow/rdoq_engine/eco_swap.tcl``: the combinational cells of each path
under 8 ps at SS, and the drivers of pins over the slew limit, to SLVT;
no rerouting; the result extracted and kept unless worse).

A build of the committed files from an empty folder runs the closing
rounds with the scripts of commit 7b02893, so its closing stage is not
this run's.

Trial: the closing stage of commit 7b02893 on the same first-round result
--------------------------------------------------------------------------

Build B's clone, brought to commit 7b02893, ran the closing stage's command
by hand from 08:00 to 08:55 on the first ECO round's result of run
release-5 (that round's patch route had ended at no marker, so the later
version's further route passes would not have run in it), with
``ECO_ROUNDS=1`` in place of the committed 3, so that the threshold swaps
were reached within the session. It is a trial, not a build of the
committed stage.

- Round 1: slew repair changed 39 nets and 15 cells and upsized one driver;
  318 threshold swaps took setup at SS to +11.0 ps on the routed
  parasitics; hold repair to +6.0 ps at FF. The patch (1,404 nets) routed
  at the third attempt, its route ended with no marker, and it extracted at
  -4.8 ps setup at SS and +5.6 ps hold at FF, with 7 pins over the slew
  limit (up to 67.2 ps over).
- Threshold swaps (``eco_swap.tcl``): 27 combinational cells on the 5
  endpoints under 8 ps went to SLVT and one slow driver too; the result,
  extracted again, reads +10.6 ps setup at SS and +5.6 ps hold at FF, as
  the swap session had estimated on the routed parasitics to the tenth of a
  ps. 7 pins stay over the slew limit: the B2 inputs of ``_083178_``,
  ``_088115_``, ``_083165_`` (up to 381.0 ps against 320), ``_083137_``,
  ``_099175_``, ``_083407_`` and ``_082685_``.

So swaps that move no wire close setup on extracted parasitics, and the
patch route now ends clean; slew on these 7 pins stays open. Upsizing their
driver made them worse (17.6 ps over in build A's round 1, 67.2 ps here),
which points at wire-dominated slew that needs a buffer along the wire, not
a larger driver; that was not tried. No sign-off run was made on this
trial's engine.

The top's ECO rounds, first run
-------------------------------

Build A's top, built on build A's engine (round 1 of the first closing
run, with its markers), ran ``flow/tobol_rdoq/eco.sh`` for the first time
from 08:45: round 1 repaired from +1.7 ps setup at SS and -1.5 ps hold at
FF, its patch was routed and extracted in a session of its own at +5.4 ps
setup at SS and +12.7 ps hold at FF with no slew or capacitance miss, the
verdict read clean, and the loop stopped after one round. That top rests on
an engine that cannot pass sign-off, and was not signed off.

Run release-6: the engine of commit 78e5254's RTL, from an empty folder
=======================================================================

The machine had been replaced, so ``build/`` started empty. The engine's
stages from synthesis to extraction ran from 18:30 UTC on 2026-12-24 in the
main checkout, on 8 threads, with the RTL of commit 78e5254 (the remainder
length of H.265 and the port's 8-bit credit count) and the flow of commit
b837e8b, which commits f2c300b to 0c775e5 leave unchanged up to the
extraction. The testbench, the mutant runs and a CI run shared the machine
during the route. Times are the stage stamps.

=======================  ===============  ==========================================
Stage                    Done at          Result
=======================  ===============  ==========================================
engine synthesis         18:33 (3 min)    89,525 cells, 14,780 um2
engine floorplan, scan   18:35
flops, power grid
engine placement         18:40 (5 min)
engine chains            18:41
engine clock tree        18:50 (9 min)    insertion 399.7 ps at SS (354.5 to
                                          421.9 ps), 242.7 ps at FF; 2,481 hold
                                          buffers; -30.9 ps setup at SS and
                                          +9.9 ps hold at FF on estimates
engine route             20:54 (124 min)  0 markers after 43 iterations;
                                          -38.9 ps setup at SS and +2.9 ps hold
                                          at FF at global route after repair
engine extraction        20:56            -95.2 ps setup at SS, +1.4 ps hold at
                                          FF in the flow's constraints; -53.0
                                          and +1.4 ps in sign-off's functional
                                          mode; 104 violator lines, most of
                                          them slew on the scan enable nets of
                                          the copied clock gates
=======================  ===============  ==========================================

The changed RTL left the stages' figures close to run release-5 (89,473
cells, 400.9 ps of insertion at SS, 2,758 hold buffers), but the routed
engine starts 25.8 ps further from setup at SS (-95.2 against -69.4 ps).

The closing stage, first try
----------------------------

The first ECO round is off since commit f2c300b, so the closing stage
started from the routed database at 20:57. Round 1 of
``flow/rdoq_engine/eco_final.sh``: slew repair changed 45 nets and 17 cells
and left 22 pins over the limit, for which no larger driver was found; 266
threshold swaps left setup at SS at -31.3 ps, since the 11 endpoints under
the margin had no cell left to swap; the setup repair took it to +10.4 ps
and hold repair took hold at FF to +6.1 ps, on the routed parasitics. Its
patch route stopped at DRT-1231 in the first attempt (the D pin of
``g_lane[3].u_lane.decide_context_n[4]``); the second attempt's first pass
(20 iterations, 40 minutes) ended with 25 markers, all in one spot of 12 by
5 um at (98 to 110, 11 to 16) um, shorts and spacing on M2 and M3, some of
them against the power grid, and a repeat pass left all 25. The version of
``eco_route.sh`` then in use would have ended the round there and thrown
away the routed patch, so the stage was stopped at 22:40 during its second
repeat pass. Commit 0c775e5 keeps the wires of a patch route that leaves
markers, drops the nets named at each marker and those of the cells within
1 um of it (748 nets around 684 cells on this report), and routes again
from there.

Trials of the slew stage on the routed database, by hand with
``SLEW_WIRE_SCALE`` at 2, 3 and 4: repair_design left 21 pins over the
limit each time, among them 17 scan enable pins of copied clock gates on
one net (a BUFx24 to 46 loads over 50 um, up to 426.6 ps at SS against 320)
and the output of ``_146445_`` (439.2 ps). The stage now splits such nets
(commit e742f45): in the trial, three nets got a buffer, one of them taking
17 of the 46 scan enable loads. No patch of those trials was routed.

The closing stage was started again at 22:40 at commit 0c775e5 (commit
fc96f33 took the repeat passes from two to one before its patch route
reached them). Round 1 repaired as before, to the same figures; its patch
route stopped at DRT-1231 on the same pin in the first attempt, the second
attempt's first pass again ended at 25 markers in the same spot. Its
repeat pass read 26 markers at its ninth iteration, at 00:15, when this
record was written; the stage was still running then, and its result is
not recorded here.

Slew trial, routed: the slew stage's patch of the routed database
-----------------------------------------------------------------

The trial database of the slew stage at commit e742f45 (repair_design with
the wire figure scaled by 3, and three nets split) was routed and extracted
by hand beside the closing stage, on 6 threads: 778 nets routed to no
marker in the first attempt, in 45 minutes, with the patch route of commit
0c775e5. In sign-off's functional mode it extracted at -103.6 ps setup at
SS (-53.0 before) and +1.3 ps hold at FF, with 24 pins still over the slew
limit. The split did not help: the 17 scan enable loads moved onto the new
BUFx12f (``eco_slew_net_018679``) read up to 473.1 ps at SS, more than the
426.6 ps they had read on the BUFx24. That net spans 47 um between loads
at (83, 19) and (130, 23) um, and its extracted wire is 50.4 fF, about
three times what a Steiner tree over those loads would hold, so the delay
is in a long, detoured wire that one buffer in its middle cannot shorten.
These scan enable nets need a buffer at each cluster of loads, built before
the route, which the flow does not do yet. The slew stage therefore cannot
be counted on, and its chooser would have discarded this patch (setup 50.6
ps worse, against the 15 ps allowed).

Run release-7: the closing stage again on run release-6's routed engine
=======================================================================

The machine kept ``build/`` from run release-6, so the engine's stages up
to extraction stood (commit 78e5254's RTL, -53.0 ps setup at SS in
sign-off's functional mode, 22 pins over the slew limit after repair). The
closing stage ran again from 01:53 UTC on 2026-12-25, with the flow of
commit 9569070: the nets still over the slew limit after the repair get
buffers by place (``buffer_spread_loads``), and nets whose cells changed
only their threshold flavour keep their wires. Trials of the patch route
ran beside it on 6 threads.

Repair
------

=====================================  =====================  =====================
Figure                                 Run release-6          This run
=====================================  =====================  =====================
Slew repair                            45 nets, 17 cells      74 nets, 44 cells
Buffers by place                       none                   27 on 3 nets
Setup at SS, routed parasitics         +10.4 ps               +10.4 ps
Hold at FF, routed parasitics          +6.1 ps                +6.1 ps
Nets to route again                    not recorded           123, and 634 beside
                                                              62 changed cells
=====================================  =====================  =====================

The two scan enable nets of the copied clock gates (46 and 49 loads over
75 and 83 um) were split into 16 and 17 groups within 15 um, with three
buffers above each. No net differed from the record only by flavour, so
that change had no effect here.

Patch route
-----------

The stage's patch route did not finish. Its attempts, each a fresh
session of 8 threads:

=======  ==========================================================
Attempt  Result
=======  ==========================================================
1        DRT-1231 at ``g_lane[3].u_lane.decide_context_n[4]``, D
2        DRT-1231 at ``u_ctx_unit.g_context[5].context_cost_n[1]``, SE
3        1,481 nets; 11 markers after 20 iterations, 11 after the
         repeat pass, in one spot of the ctx_cost inputs (98 to 110,
         12 to 24 um), much of it M3 spacing to the grid's via stacks
4        DRT-1231 at ``u_ctx_unit.g_context[22].context_cost_n[0]``, D
5        DRT-1231 at the SE pin of attempt 2 again
6        30 markers after 20 iterations, 33 after the repeat pass, in
         the same spot
7        70 markers in its first pass when the stage was stopped at
         05:49
=======  ==========================================================

The cells that DRT-1231 named have the same neighbours, in the same places,
in the repaired database as in the routed one; only two neighbours changed
flavour. The pin of attempt 2 lost its access again after attempt 3's first
pass had routed its neighbours' nets anew, since each unblock dropped the
wires around the last attempt's pin only.

Two trials beside it, by hand on copies of attempt 3's first pass:

- The nets at the markers and the cells within 3 um of each (519 cells,
  1,316 nets) were dropped and routed again with ``eco_route.sh``: DRT-1231
  at the two context registers in turn, then 15 markers after 20
  iterations and 15 after the repeat pass.
- That first pass (15 markers) was routed again by ``detailed_route`` in a
  fresh session with 64 iterations and nothing dropped: no marker from the
  tenth iteration on, 25 minutes on 6 threads.

The patch of the second trial was filled, extracted and judged by hand with
the steps of ``eco_final.sh`` (``extract.tcl``, ``eco_choose.sh``,
``eco_verdict.sh``, then ``eco_swap.tcl``), all in sign-off's functional
mode:

=======================  ==================  ==================  ==================
Figure                   Routed (release-6)  Patch               After swaps
=======================  ==================  ==================  ==================
Setup at SS              -53.0 ps            -20.0 ps            -20.0 ps
Hold at FF               +1.4 ps             +6.4 ps             +6.4 ps
Violator lines (slew     104                 54                  53
and capacitance)
Scan enable pins among   14                  0                   0
them
=======================  ==================  ==================  ==================

The buffers by place cured the scan enable nets. The worst setup path
runs from ``u_cg_buffer.head_pointer[1]`` to the enable of
``g_lane[0].u_lane.u_clock_gate.u_icg_clone_2``. Of the 53 slew misses, 48
are the D pins of ``context_cost_n[8]`` in 48 contexts, on one net of 49
loads: ``repair_design`` had put a BUFx16f (``wire18607``) in front of
them, which its estimate passed, and the routed net reads up to 668.4 ps at
SS (471 ps before the round, behind a BUFx5). ``place9858/A`` reads
545.9 ps, and four pins lie within 11 ps of the limit.

Commit 222dc84 takes both lessons into the flow: ``eco_route.sh`` routes a
first pass that left markers again in a fresh session of 64 iterations
before it drops anything, and keeps every pin that DRT-1231 named over the
attempts, and the closing round buffers by place the nets that the
extraction reads over the limit before ``repair_design``. Neither change
had run in the stage when this record was written. A second round of the
committed closing stage on the patch above was started by hand at 05:48
(``eco_final.sh`` with one round, its input the swapped patch).

No layout of this run was signed off, no views were written from it, and
the top was not built. Not run: the engine's GDS, views and sign-off, the
top's build and sign-off, and the project's layout checks.

Second round, committed flow, by hand
-------------------------------------

The round of commit 222dc84 on that patch buffered by place the two nets
that the extraction read over the limit (the 49 ``context_cost_n[8]``
loads in 6 groups, and 20 loads of ``net10299`` in 4), after which the
repair's estimate read no pin over the limit. Setup repair estimated
+10.7 ps at SS. The patch (152 nets, 17 of them changed and 135 beside 10
changed cells) routed to no marker in its first attempt of 20 iterations,
in about 20 minutes, the markers of its early iterations lying in the same
spot as before.

======================  ==================  ==================
Figure                  Patch of round 1    Patch of round 2
======================  ==================  ==================
Setup at SS             -20.0 ps            -10.4 ps
Hold at FF              +6.4 ps             +6.4 ps
Pins over the slew      53                  7
limit
======================  ==================  ==================

The worst setup path is still the one into the clock gate enable of lane
0. The repair's estimate missed the extraction by 21.1 ps. Of the 7 slew
misses, 5 are the inputs of the new buffers on the ``context_cost_n[8]``
net, up to 425.1 ps at SS: the trunk from ``wire18607`` to the six group
buffers stays long. The others are
``u_ctx_unit.g_context[18].u_gate.u_icg/ENA`` (506.9 ps) and one
``context_cost_n[8]`` D pin (424.9 ps). The threshold swaps found no cell
left to swap.

The stage went on to its slew step (``eco_slew.tcl``): repair_design and
one split of the ``context_cost_n[8]`` net, 33 cells new or resized, 316
nets routed to no marker in the first attempt, then threshold swaps:

======================  ==================  ==================
Figure                  Before the step     After step and swaps
======================  ==================  ==================
Setup at SS             -10.4 ps            -10.2 ps
Hold at FF              +6.4 ps             +6.3 ps
Pins over the slew      7                   4
limit
======================  ==================  ==================

Of the 4, ``u_output.tag1[27]`` D reads 660.1 ps at SS and was not over
the limit before the step, so the step's repair made a new miss; the
others are ``wire18695/A`` (379.1 ps), the clock gate enable of context 18
(355.4 ps) and ``wire18692/A`` (334.5 ps). The stage ended at 06:50 with
that result standing. It is not signed off.

Touch-up trial on the second round's result
-------------------------------------------

``eco_touch.tcl`` (commit b021132) was tried by hand on the result above,
on 6 threads, with the stage's patch route and extraction:

- Its first form upsized the 4 slow nets' BUFx2 drivers to BUFx6f and 14
  cells of the setup paths (estimate +8.6 ps at SS). The patch (180 nets)
  routed to no marker in one attempt and extracted -6.4 ps at SS, and
  ``u_output.tag1[27]`` D still read 570 ps: the net's new wire again held
  46 fF for 28 um between its pins. Its guides, from the incremental
  global route of the repair session, spanned 87 to 162 um in x and 2 to
  76 um in y; the net before it ran down to the engine's bottom edge and
  back. The global route reads the crowded ctx_cost inputs as full.
- With the patch nets of up to four pins whose guides left their pins'
  box (widened by 2 um) kept to that box (``straighten_guides``, 9 nets),
  the same moves routed to no marker in one attempt of 20 iterations
  (93 markers at the fifth, 0 at the end) and extracted +18.9 ps setup at
  SS, +6.2 ps hold at FF and no pin over a slew or capacitance limit.

Run release-8: both levels of the current RTL
==============================================

The machine kept ``build/`` from run release-7, so the engine's stages up
to extraction stood (run release-6's routed engine). On 2026-12-25, on 8
threads, ``make rdoq_engine-eco-touch`` ran the closing stage of commit
b021132 (two rounds by default) and the new touch-up stage.

Closing stage
-------------

From 07:31 to 09:46 UTC.

=====================  ===================  ===================
Figure                 Round 1              Round 2
=====================  ===================  ===================
Buffers by place and   96 nets, 69 cells    6 nets, 3 cells
slew repair
Threshold swaps        257 cells            none left
Setup at SS, estimate  +10.4 ps             +11.2 ps
Patch route            DRT-1231 twice at    50 nets, no marker
                       ``decide_context_n   in the first attempt
                       [4]`` D, then the
                       fresh session of 64
                       iterations: no
                       marker
Setup at SS            -20.0 ps             -7.0 ps
Hold at FF             +6.4 ps              +6.4 ps
Pins over the slew     2                    2
limit
=====================  ===================  ===================

The two slow pins are the inputs of two buffers by place, fed by a third
(``eco_spread_extracted_buffer_5318656``, BUFx5) over a net of five pins
within 14 um that held 47.3 fF of wire (585.8 ps at SS). The swaps after
the rounds swapped 8 cells and left -7.0 ps. The slew step's patch (226
nets, routed clean) extracted -153.9 ps at SS with 20 pins over the limit
and was discarded, so the swapped second round stands.

Touch-up stage
--------------

The stage's first round (commit b021132 with nets of up to six pins kept
to straight guides) upsized the slow net's driver to a BUFx6f and 11 cells
of the setup paths (estimate +9.3 ps at SS), and kept a four-pin net over
52 um (``net13052``) and two others to their boxes. Its patch stood at 61
markers in the ctx_cost inputs after five iterations, half of them on
``net13052``, and was stopped after 80 minutes. With straight guides only
for nets within 40 um (commit 2b74783), one net (``net14662``) was kept to
its box, and the round's 147 nets routed to no marker in one attempt of 20
iterations (21 markers at the fifth) in about 20 minutes:

======================  ==================  ==================
Figure                  Closing stage       Touch-up round 1
======================  ==================  ==================
Setup at SS             -7.0 ps             -5.2 ps
Hold at FF              +6.4 ps             +6.4 ps
Pins over the slew      2                   0
limit
======================  ==================  ==================

The worst setup path is still the one into the enable of
``g_lane[0].u_lane.u_clock_gate.u_icg_clone_2``, and the estimate missed
the extraction by 14.5 ps.

The second round swapped the inputs of one cell on that path (estimate
+9.8 ps at SS) and upsized nothing. Its patch stopped once at DRT-1231
(``u_ctx_unit.g_context[22].context_cost_n[0]`` D); with the 41 nets
around that pin dropped, the 47 nets routed to no marker in the second
attempt. The stage ended at 12:24, about an hour after its start:

======================  ==================  ==================
Figure                  Touch-up round 1    Touch-up round 2
======================  ==================  ==================
Setup at SS             -5.2 ps             +0.8 ps
Hold at FF              +6.4 ps             +5.8 ps
Pins over the slew      0                   0
limit
======================  ==================  ==================

Its result stands as the engine's final database
(``eco_touch/6_final.odb``), at 0.8 ps of setup, under the stage's own
3 ps margin but not under zero.

Engine sign-off
---------------

``make rdoq_engine-gds rdoq_engine-views`` and ``make
handoff-engine-files`` took the touch-up result to its GDS and views, which
were committed to ``handoff/`` (commit of the hand-off views of run
release-8). ``signoff run signoff/rdoq_engine.toml -j 8 --record`` then ran
from 12:34 to 13:09 UTC:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 0.55114 % (at most 0.5), 3.86 mV at
           clkbuf_1_1__f_g_lane[0].u_lane.g_level[0].u_level_gate.clk_clone_5 (47.088, 73.71)
   figures: ... synth_cells=89523 cell_area_um2=15789 wire_length_um=6.6284e+05
            power_mw=42.981 setup_slack_ns=0.000811 hold_slack_ns=0.006779 ...
   SIGNOFF FAIL rdoq_engine (not signed off): 28 passed; failed: ir

Every other check passed (28 in all, ``levels``, ``frozen``, ``faults``,
``record`` and ``antenna`` not applicable). Sign-off read +0.8 ps setup
and +6.8 ps hold, against +0.8 and +5.8 in the stage's extraction.

The worst drop on VDD is at two clock buffers of one gated clock of lane
0 (``clkbuf_1_0__f`` and ``clkbuf_1_1__f`` of ``clk_clone_5``, about
10 uW each in sign-off's power list), placed at the same x in two rows,
at the left end of those rows, 2.6 um right of the level store's SRAM
(which ends at x = 44.5 um). The grid's M5 straps stand 5.4 um apart,
here at 44.7 and 50.1 um; the average drop is 0.13 mV. Why the drop
gathers there (the rails' feed beside the SRAM, or the two buffers' sum)
was not analysed further. Not tried: moving or spreading them by ECO, or
keeping the tree's buffers off the rows' ends beside the SRAMs.

``runs/signoff.csv`` holds this run's engine figures (written by
``--record``, of a run that failed ``ir``). The top was built from these
views beside the sign-off (``make tobol_rdoq-gds``, from 12:29); neither
its layout nor its sign-off is part of this record.
