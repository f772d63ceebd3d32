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
