rdoq_engine: clock tree rebuilt against the budget
==================================================

The engine's clock tree stage (``flow/rdoq_engine/cts.tcl``) was run again on
the stitched placement of run engine-7, by hand with the stage's own command
and 4 threads::

   NUM_CORES=4 INPUT=build/rdoq_engine/pnr/3_1_stitch.odb OUTPUT=build/clk-2/4_cts.odb \
     SDC_FILE=flow/constraints/rdoq_engine_flow.sdc FLOW_HOME=/opt/orfs/flow FLOW_SCRIPTS=flow/scripts \
     MACROS="fakeram_256x64 fakeram_256x128" ROUTING_LAYERS=M2-M5 CLOCK_ROUTING_LAYERS=M4-M5 \
     openroad -no_init -no_splash -threads 4 -exit flow/rdoq_engine/cts.tcl

The tree was judged at the stage and after a global route. Detailed routing
was not run. You can report any clock tree database with
``flow/rdoq_engine/clock_report.tcl`` (``INPUT``, ``CORNER_TAGS``, and
``GLOBAL_ROUTE=1`` or ``SPEF_FILE``), and the routed clock wires by layer
with ``scripts/clock_wires.py``.

Causes
------

Run engine-7's tree crossed 3 to 19 buffer levels of about 25 ps each at SS,
most registers 14 to 18 of them, because the builder balanced every gated
branch against the free clock with 183 delay buffers. Registers sit behind
0, 1 or 2 clock gates (2,229, 9,625 and 3,956 of them). Before the tree the
gates stood where placement left them, near their enable logic::

   cts: before moving the gates: 526 gates, gate to sink centroid mean 14.1 um, median 3.8 um, largest 76.0 um, 145 over 20 um

The builder clustered the 162 gates on ``clk`` as macros, up to 4 within
168 um (CTS-0029), and chose register clusters of 10 within 50 um itself.

The builder assumed the clock RC of M5 (19.3 ohm/um). The routed engine
(run engine-9) has 50.1% of its clock wire on M2 and M3, because the global
router keeps only non-leaf clock nets on the clock layers::

   clock_wires: leaf nets 2342, extracted 51.9 ohm/um and 0.182 fF/um over 45287.4 um
   clock_wires: leaf nets 68.2% of length below M4
   clock_wires: trunk nets 1326, extracted 35.5 ohm/um and 0.172 fF/um over 19944.1 um

The pins over the slew limit sit on leaves far wider than that RC allows. On
the routed SPEF the report finds the same 114 pins as sign-off, worst
210.3 ps, and after a global route of the run engine-7 tree 132 pins, worst
240.2 ps on a leaf of 13 sinks with a 73.7 um diameter.

The SRAMs hung on the nearest leaf of the free tree, the cost store at
613.5 ps at SS, 118 ps after the register mean. Its 50 ps hold then needed up
to 7 hold buffers on each write data pin, and those buffers made the setup
path of -49.5 ps at the stage (-62.7 ps routed).

Fix
---

The stage now moves every clock gate to the centroid of its sinks, inner
gates first, and legalizes them before the tree. The register and gate
clusters are derived from the slew limit and the leaf RC (16 registers within
26 um, 4 gates within 29 um, as derived in the plan's Clock budget). The clock
RC in estimation is that of M4 and M5, where the non-leaf nets are routed.
After the tree each SRAM gets a ``BUFx8`` on the free tree net whose arrival
is nearest the register mean less 40 ps, chosen again once with the branch's
measured delay. Run clk-1 had no gate cluster limit and a 40 um reach for the
SRAM branch, so the level store landed 82 ps ahead.

Results
-------

Figures are at the stage on placement estimates, with the flow constraints,
before repair unless noted. SRAM figures rest on the fakeram models and are
estimates. Slews are at TT after a global route of the repaired database.

=========================================  ================  ================  ================
Figure                                     engine-7          clk-1             clk-2
=========================================  ================  ================  ================
SS insertion mean                          497.6             510.0             474.4
SS earliest to latest                      429.0 to 577.9    438.1 to 566.1    419.7 to 515.7
SS spread                                  148.9             128.0             96.0
FF insertion mean                          310.8             317.3             293.7
FF earliest to latest                      266.4 to 376.6    271.5 to 351.7    258.5 to 320.8
FF spread                                  110.2             80.2              62.3
Cost store clock at SS, ahead of the mean  -118 (late)       41.6              51.9
Level store clock at SS, ahead             not measured      82.2              30.1
Cost store, level store ahead at FF        not measured      28.8, 51.8        31.8, 19.3
Delay buffers from balancing               183               183               113
Worst setup after repair, SS               -49.4             -23.6             -11.2
Worst hold after repair, SS and FF         +22.7, +5.3       +14.6, +4.9       +25.9, +7.7
Hold buffers added                         6,156             3,005             2,627
Worst setup into the SRAMs, SS             -49.5             +17.9             +28.3
Worst hold into the SRAMs, FF              +11.9             +9.7              +9.9
Clock pins over 60 ps at TT (worst)        132 (240.2)       113 (120.2)       102 (126.8)
=========================================  ================  ================  ================

All times are in ps. The figures after repair of run engine-7 are those of
its log; the SRAM and slew figures of all three runs come from
``clock_report.tcl`` and a query of the written databases. The worst setup
path of clk-2 ends at a lane gate's ``SE`` pin from ``scan_en``, which the
sign-off modes hold constant. The worst functional one is -5.1 ps at
``u_fetch.latched_luma[1]``.

Open
----

The tree does not meet the budget yet. At SS the mean is 474 ps against the
stage's 425 ps and the spread 95 ps against 50 ps, which puts the flat
insertion near 171 + 513 - 60 = 624 ps and the skew over 100 ps once the
banks' 50 ps offset is added. The latest registers are behind one gate and
16 buffers, on leaves of a few context registers that the builder left up to
62 um wide, and those leaves also carry the worst slews. Placing such small
gated groups together, or a buffer per cluster below their gate, is the next
step.

Hold after repair is +7.7 ps at FF, under the 10 ps margin that flat timing
needs, and 1 functional setup path is 5.1 ps short at SS. Both need the next
run's repair. The SRAM write data carry at most 3 hold buffers on a pin
against 7 before (a count of the hold buffers within 12 cells behind each
pin), and hold into the SRAMs is +9.9 ps at FF without the long chains.

The top's tree was not rebuilt, so ``make check-clocks`` was not run on this
tree, and neither were routing, extraction or sign-off. Slews at TT rest on
the global route, and the routed leaves extracted at 51.9 ohm/um against the
20 to 46 ohm/um of the layer figures that the global-route estimate uses.

Run engine-16: the same stage on the sideband netlist
-----------------------------------------------------

The netlist with the 64-entry TU queue and header FIFO has 18,221 registers
behind 622 clock gates (15,808 and 526 before). The stage ran unchanged from
run clk-2 with 8 threads, as part of ``make rdoq_engine-gds``::

   cts: tree: SS insertion mean 540.1 ps, from 441.8 to 585.1 ps over 18221 registers, spread 143.3 ps
   cts: tree: FF insertion mean 337.1 ps, from 275.7 to 368.4 ps over 18221 registers, spread 92.7 ps
   cts: tree: registers by buffer levels, 5: 1, 7: 4, 10: 7, 11: 1427, 13: 420, ... 19: 7966, 20: 2036
   cts: tree: SS u_cost_store.u_ram clock 528.7 ps, 11.4 ps ahead of the mean
   cts: after repair: SS worst setup slack -9.5 ps, worst hold slack 21.4 ps
   cts: after repair: FF worst setup slack 175.0 ps, worst hold slack 6.7 ps

The 64 new entry gates of the two FIFOs add gated leaves of 7 to 39
registers each, and the builder balances each of them against the free
clock with chains of delay buffers, so most registers now sit 19 or 20
buffers below the pin. The cost store's branch, chosen against the register
mean, landed 11 ps ahead instead of 40 ps, because the mean moved when the
repair added its buffers. The top's H-tree in run top-14, a trial build of
the top on the placed engine's views, matched the top's own registers to
this tree at about 726 ps at SS, so the flat insertion stays near 730 ps
against 595.

Three attempts now stand on this target: the stock builder (run engine-7),
gates at their sinks with derived clusters and early SRAM branches (run
clk-2), and the same on the larger netlist (run engine-16). What limits it
is the depth the builder uses to balance many small gated leaves against the
free clock. The next attempt has to change that structure: fewer, larger
gated groups (one gate per FIFO instead of one per entry), or a tree built
level by level by script with the gates as its second level, so that every
register sits behind the same number of stages.

Runs clk-3 to clk-7: where the depth comes from, gate clones and trimmed delay chains
--------------------------------------------------------------------------------------

Run clk-3 is the committed stage, stopped after the tree, on the stitched
placement of a build from an empty folder at commit 41e906d (4 threads, by
hand with the stage's command). Its tree equals that of run engine-16 to the
tenth of a picosecond. ``flow/rdoq_engine/clock_paths.tcl`` (``INPUT`` a tree
database) reports each register's arrival by gate and buffer levels, its
arrival without the builder's delay buffers (the tree's own depth), and the
stages above the latest registers::

   clock_paths: own depth, 0.5 of the registers within 313.5 ps
   clock_paths: own depth, 0.9 of the registers within 432.0 ps
   clock_paths: own depth, 1 of the registers within 526.2 ps (g_lane\[0\].u_lane.buffer_y\[2\]$_DFF_P_/CLK)
   clock_paths: late register u_cg_buffer.g_entry\[3\].g_word\[2\].group_data\[54\]$_DFF_P_/CLK at 585.0 ps, 317.1 ps of it the tree's own depth

The latest registers are not deep: 268 ps of their 585 ps is balancing,
twelve delay buffers in a row on one half of the tree below its root
(``delaybuf_158_clk`` to ``delaybuf_169_clk``, 240 ps) and one more further
down. The builder balances every branch to its deepest one, and that branch
is the lane's CG buffer registers behind the lane gate and its buffer gate:
the buffer gate stands at the centroid of registers placed in two groups
113 um apart, and its own subtree spends 100 ps on a single wire from
(48, 109) to (111, 59) um. Half of the registers need 314 ps of tree, and
one gate's reach sets 526 ps for all of them. 126 of the 622 gates drive
loads spread wider than 40 um.

The fix is to clone such gates (``ENGINE_GATE_REACH_UM`` in the stage):
each gate's loads are halved along the longer side of their box until each
group fits the reach, no group has fewer than four loads, and each group
gets a copy of the gate with the same clock, enable and test enable, at the
group's centroid and sized by its fanout. The tree then carries the clock
to each copy, as it does to the registers. The enables that now drive several
copies are buffered by ``repair_design`` before the tree. With the deepest
branch shorter, the builder's delay chains overshoot the branches they
balance by 20 to 40 ps (registers below delay chains at 436 ps mean, against
an own depth of at most 412 ps, run clk-5), so a second option
(``ENGINE_TREE_TRIM_PS``) takes the last buffers out of each chain whose
registers' mean lies over the target, from the root down, in two passes.
The SRAM branches are chosen after the trim.

Figures at the stage, on placement estimates, before repair unless noted;
all times at SS unless FF is named, in ps, counted from the engine's clock
port with its ``BUFx2`` driving cell. SRAM figures rest on the fakeram
models and are estimates.

==================================  ============  ===========  ===========  ===========  ===========
Figure                              clk-3         clk-4        clk-5        clk-6        clk-7
==================================  ============  ===========  ===========  ===========  ===========
Gate reach, smallest group          none          40 um, 1     40 um, 4     40 um, 4     40 um, 4
Trim target                         none          none         none         405          405
Gates split, copies added           0             126, 477     126, 369     126, 369     126, 369
Delay buffers (builder; trimmed)    183           428          273          273; 40      270; 41
Own depth, all registers            526.2         411.0        412.5        not read     424.0 [1]_
SS mean                             540.1         429.6        415.9        401.0        401.1
SS earliest to latest               441.8-585.1   387.6-468.5  376.3-448.7  371.1-425.9  371.1-425.9
SS spread                           143.3         81.0         72.4         54.8         54.8
FF spread                           92.7          55.0         46.9         32.7         37.0
Buffer levels above a register      5 to 20       4 to 15      4 to 13      not read     4 to 12
Cost store, level store ahead (SS)  11, 54        41, 49       44, 41       not read     34, 43
Hold buffers added by the repair    4,031         not run      not run      not run      2,830
After repair, worst setup SS        -9.5          not run      not run      not run      -6.7
After repair, worst hold SS, FF     21.4, 6.7     not run      not run      not run      16.5, 7.5
After repair, SS mean, spread       537.5, 142.7  not run      not run      not run      399.2, 54.5
After repair, FF spread             92.2          not run      not run      not run      37.2
==================================  ============  ===========  ===========  ===========  ===========

.. [1] After the repair; the other columns' own depth is before it.

Runs clk-3 to clk-6 ran scratch copies of the stage on 4 or 3 threads and
stopped after the tree; run clk-6 trimmed with a scratch script equal to the
stage's trim. Run clk-7 is the stage as committed, with
``ENGINE_GATE_REACH_UM=40`` and ``ENGINE_TREE_TRIM_PS=405``, run by hand on
6 threads in a copy of that build folder, with its repair. The figures of run
clk-3 after repair are those of the same build's own clock tree stage, which
is the committed stage without the options. The builder's
``-delay_buffer_derate 0.85`` changed nothing (the tree of run clk-5 again,
to the tenth of a picosecond). The equivalence of the gate copies was
checked once: sign-off's ``equiv`` check alone, on the tree of run clk-4
(477 copies) against the same synthesised netlist, passed.

The latest registers of run clk-7 carry no delay buffer: 424.0 ps is the
tree's own depth to the lane's CG buffer registers, through the lane gate
and its buffer gate. The mean of 401 ps and the spread of 55 ps meet the
stage's aim of a 425 ps mean and come within 5 ps of its 50 ps spread. At
the budget's 171 ps tap and the driving cell's 60 ps, the latest register
would sit near 171 + 426 - 60 = 537 ps from the top's clock port, against
595; routing added tens of ps before.

Run clk-7 routed and extracted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run clk-7 went on through the committed route and extraction stages by hand
(6 threads): global route after repair -18.8 ps setup at SS and -1.5 ps hold
at FF, detailed routing to 0 violations in 86 minutes with the clock tree
stage before it, and extracted timing before any ECO round::

   extract: routed: SS worst setup slack -73.0 ps, worst hold slack 19.6 ps
   extract: routed: FF worst setup slack 109.3 ps, worst hold slack -2.2 ps

against -69.6 ps and -13.5 ps for the same stages without the options (run
engine-19, repeated exactly in the build of run clk-3). ``clock_report.tcl``
now also prints the insertion over the registers at each corner; on the
extracted SPEF of each:

=========================================  ====================  ==================
Figure (extracted, before any ECO round)   without (engine-19)   clk-7
=========================================  ====================  ==================
SS mean                                    524.8                 388.0
SS earliest to latest                      444.5 to 604.7        354.6 to 462.0
SS spread                                  160.3                 107.4
FF mean                                    323.5                 232.3
FF spread                                  105.0                 78.0
Cost store, level store clock at SS        529.9, 489.3          368.8, 343.7
Clock pins over 60 ps at TT (worst)        0 (56.8)              2 (90.8)
=========================================  ====================  ==================

Routing widened the spread from 55 to 107 ps, against 143 to 160 ps
without the options. The latest registers are context registers
(``u_ctx_unit.g_context[*].context_state_n``) alone or in pairs on leaves up
to 65 um wide, which the gate copies left on their gate because a group
needs four loads; those leaves also carry the two clock pins over 60 ps at
TT. Counted as in the flat figures (the engine's port driver adds about
60 ps, the tap about 167 ps at SS in run handoff-4), the latest register
would arrive near 167 + 462 - 60 = 569 ps against 595, and the skew would
stay near the engine's own spread, about 107 ps against 100. Neither figure
is measured on a flat design: the top was not rebuilt on this engine, and
no ECO round ran on it.

Run clk-9: the whole flow with both options, measured flat
-----------------------------------------------------------

A clone at commit 0741809 ran ``make rdoq_engine-gds rdoq_engine-views`` and
then ``make tobol_rdoq-gds``, each with ``ENGINE_GATE_REACH_UM=40
ENGINE_TREE_TRIM_PS=405`` and ``NUM_CORES=6`` (the stages that ORFS runs on
8 threads), beside the release build of ``runs/release.rst`` (run release-2).
Its clock tree stage repeated run clk-7 (369 gate copies). The figures below
are the stages' own lines, ``clock_report.tcl`` on the databases and their
extracted SPEF, and ``make check-clocks`` on the netlists and parasitics of a
sign-off run of the ``parasitics`` check alone at each level (``--only
parasitics``, folders of their own). No whole sign-off run was made on either
level of this build.

========================================  =====================  =====================
Figure                                    release build          clk-9
                                          (run release-2,
                                          options off)
========================================  =====================  =====================
Engine extracted, before ECO (SS setup,   -69.6, -13.5           -44.0, -1.7
FF hold, ps)
Engine first ECO round                    patch stands:          patch worse (-219.5
                                          -44.3, -11.7           setup); routed stands
Engine closing round (SS setup, FF hold)  +1.8, +6.4             +11.3, +5.7
Engine tree after closing round, SS       mean 524.9, 445.7 to   mean 386.8, 355.3 to
                                          606.8, spread 161.1    446.1, spread 90.8
Engine tree after closing round, FF       mean 330.8, spread     mean 237.3, spread
                                          108.5                  64.2
Engine clock pins over 60 ps at TT        0 (worst 53.2)         0 (worst 51.3)
Top extracted, before ECO (SS setup,      -107.8, -3.2           -64.9, -8.3
FF hold; flow constraints)
Top ECO after repair (estimates)          -100.2, +8.1           -64.9, +8.1
Flat insertion at SS (check-clocks)       715.5                  551.4 (pass)
Flat skew at SS                           164.1                  104.6 (fail)
Flat insertion and skew at FF             486.6, 135.5           374.6, 98.1 (pass)
Tap arrivals at SS                        3.0                    1.3
========================================  =====================  =====================

The top's setup figures in its own stages are the scan inputs into
``u_engine1``, which the flow's constraints time at the functional clock
(``runs/release.rst``). With both options the flat insertion delay meets its
595 ps at SS for the first time, and the skew meets its 100 ps at FF and
misses it by 4.6 ps at SS. The skew at SS runs from the engines' level store
SRAM clocks, at 446.8 ps and ahead of the registers by the designed SRAM
offset, to context registers (``u_ctx_unit.g_context[*].context_state_n``)
at 551.4 ps, which sit alone or in pairs on clock gates whose loads spread
wider than the reach and so keep their gate uncopied (groups need four
loads). Either end can close the last 4.6 ps: copies of those gates for
groups smaller than four, or an SRAM offset smaller by 5 ps, which the
engine's hold margin into the SRAM inputs must then allow. Neither has run.

Run clk-10: the late registers of run clk-9, found and fixed
-------------------------------------------------------------

The latest sinks of run clk-9 were read on its own databases with
``report_checks -format full_clock_expanded`` and with every register clock
pin's arrival at SS (the engine alone, its final SPEF, the flow's
constraints and derates; scripts by hand, not committed). The latest,
``u_ctx_unit.g_context[68].context_state_n[0]`` at 475.6 ps, has the same
tree above it as at the clock tree stage (434.9 ps there) but for one cell:
``route_clock_buffer_10``, a BUFx4f that the route stage's clock-pin step
put below its leaf buffer, 37.9 ps at SS. That step gives a register clock
pin whose slew on the global route is over 45 ps at SS a buffer of its own,
a stage below the rest of its leaf. In run clk-9 it added 19 such buffers
on 16 nets, and 6 of the 10 latest sinks sit below them; without them the
latest sink would have been 9.5 ps earlier. The slow leaves are the
builder's: two context registers 54 um apart on one leaf buffer below a
gate copy, which kept a group of fewer than eight loads whole.

Two fixes were judged on run clk-9's clock tree database, each by a global
route and every register clock pin's arrival at SS on its estimate:

=============================================  ===========================
Trial (database of run clk-9, global route)    SS sinks, earliest to latest
=============================================  ===========================
Clock tree stage as in run clk-9               377.3 to 455.1 ps (77.8 ps),
                                               registers only
Gate copies for groups of two loads or more    366.5 to 455.5 ps (89.0 ps),
(``ENGINE_GATE_MIN_GROUP=2``)                  registers only
Route stage's clock-pin buffers, a stage       389.1 to 509.6 ps (120.5 ps),
below their leaf (as in run clk-9)             SRAMs included
The same buffers fed beside their leaf's       385.0 to 492.9 ps (107.9 ps):
buffer, from its input net                     one register hung on a trunk
                                               net came early
The same, trunk nets kept a stage below        388.8 to 482.2 ps (93.4 ps),
(the committed step)                           SRAMs included
=============================================  ===========================

Smaller gate copies widened the spread, so the copies keep groups of four.
The clock-pin step now feeds each slow group's buffer from the input net of
its leaf's buffer, beside it, when that buffer drives only registers and
the group is not the whole leaf (``sharpen_clock_pins`` in
``flow/scripts/eco_nets.tcl``, at the engine's route and ECO stages); the
top's stages keep the buffer below. The level store SRAM, the earliest sink
at SS, came 48 ps ahead of the register mean in run clk-9 against its
designed 40 ps, so the SRAM offset is now 35 ps. Both options of run clk-9
are the flow's defaults.

Flat timing of run clk-9 in ``func`` at SS, ``scripts/flat_timing.tcl`` by
hand on the netlists and parasitics of its ``--only parasitics`` runs, reads
+0.9 ps of setup and +0.9 ps of hold. The worst setup path is the class of
the release build's miss: ``u_core_reset_sync.second_stage`` (clocked at
543.5 ps) through the top's reset gating into ``u_engine3``'s read port
and its fetch unit, ending at ``u_fetch.written_count[6]`` (clocked at
560.6 ps), so the shorter engine tree turned the release build's -39.0 ps
into a pass. The worst hold is the coefficient input ``coef_data[223]`` into
the input skid. The other modes and corners were not run on this build.

Run clk-10: the engine's stages with the committed fix
------------------------------------------------------

The engine's clock tree, route and extraction stages ran again on the
placed database of run clk-9 (6 threads), with the flow of commit 9c8919e:
the options on by default, the clock-pin buffers beside their leaf, and the
SRAM offset of 35 ps. Figures are from the stages' logs and from
``flow/rdoq_engine/clock_report.tcl`` on the routed database with its
extracted parasitics (every register and SRAM clock pin of the engine,
below the engine's clock port).

=================================  ======================  ======================
Figure                             Run clk-9               Run clk-10
=================================  ======================  ======================
Hold buffers at the clock tree     --                      2,758
Route stage: clock-pin buffers     19 on 16 nets, all      18 on 16 nets, 12
                                   a stage below           beside their leaf
Extracted setup at SS, before ECO  -44.0 ps                -68.5 ps
Extracted hold at FF, before ECO   -1.7 ps                 -2.9 ps
Register sinks at SS               --                      354.4 to 437.2 ps
                                                           (82.8 ps), mean 386.8
Level store SRAM clock at SS       --                      347.9 ps
Cost store SRAM clock at SS        --                      367.2 ps
Level store to latest sink at SS   103.2 ps (final)        89.3 ps
Register sinks at FF               --                      216.0 to 274.1 ps,
                                                           level store 209.3 ps
=================================  ======================  ======================

One clock pin, ``u_ctx_unit.g_context[60].context_state_n[6]``, reads 91.8
ps of slew at SS and 85.6 ps at FF (a leaf of two registers 57 um apart);
the ECO stage sharpens every clock pin over 60 ps. The worse setup before
the ECO is the ECO stage's to repair, as in run clk-9. The run stopped in
its first ECO round when the machine was shut down, so run clk-10 has no
ECO, GDS or flat figures; the whole flow ran again from an empty folder as
run clk-11.

Run clk-11: the whole flow from an empty folder
-----------------------------------------------

Run clk-11 built both levels from an empty folder at commit 9de6846 (8
threads), the flow of run clk-10, with the closing ECO round's slew repair
added (``runs/rdoq_engine_eco.rst``). Its engine stages repeated run
clk-10's figures to the tenth of a picosecond up to extraction.
``flow/rdoq_engine/clock_report.tcl`` on the final engine database with its
extracted parasitics (the engine alone, below its clock port; a session by
hand, not a stage):

=================================  ======================  ======================
Figure                             SS                      FF
=================================  ======================  ======================
Register sinks                     354.1 to 437.4 ps       210.9 to 267.0 ps
                                   (83.3 ps), mean 386.6   (56.2 ps), mean 231.3
Level store SRAM clock             347.8 ps                205.2 ps
Cost store SRAM clock              366.9 ps                216.5 ps
Level store to the latest sink     89.6 ps                 61.8 ps
Clock pins over 60 ps              2 of 18,327 (worst      --
                                   73.5 ps, a tree load
                                   cell on a 112 um leaf)
=================================  ======================  ======================

The ECO rounds moved the register sinks by under 1 ps against the routed
database of run clk-10.
