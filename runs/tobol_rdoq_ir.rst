tobol_rdoq: static IR drop, grid and bumps re-planned
=====================================================

Run top-13 read a static drop of 6.5% on VDD and 5.9% on VSS against the
top's 2.5%, worst at the banks in the middle of the spine. Runs ir-1 to ir-5
read the drop map by layer, re-plan the M8 and M9 mesh and the bumps, and read
the drop of the new plan without routing the top again. Every figure rests on
the fakeram powers and is an estimate.

.. figure:: tobol_rdoq_ir.png

   Drop by layer on the routed top of run clk-15, built on the new grid and
   bumps, from analyze_power_grid (``make tobol_rdoq-ir-map``). The section
   *Run clk-15: the top rebuilt on the new grid* gives the sign-off figures.

The map of the new grid on run top-13's routed top (run ir-5's database) is
``tobol_rdoq_ir_plan.png``.

The same map of the old grid (run ir-1's database) is
``tobol_rdoq_ir_old.png``, at five times the scale.

Runs
----

The sign-off ``ir`` check ran through a scratch copy of
``signoff/tobol_rdoq.toml`` whose ``[files]`` and ``[power]`` named each run's
database and feed points, as ``signoff run ... --only power,ir -j 3``. Runs ir-2
and ir-3 used analyze_power_grid with the same feed points, the instance
powers of run top-13's sign-off power report, each engine at 35.86 mW and each bank at
its Liberty power plus 5 mW, to read the map only. The pictures come from
``flow/tobol_rdoq/ir_map.tcl`` and ``tools/ir_map.py`` on the databases and
power reports of runs ir-1 and ir-5. The script reads the check's own figures
there: 6.49% and 5.94% on the old grid, 1.31% on VDD on the new one.

=====  ==================  ========================================  ======  ==================  ==================
Run    Tool                Database                                  Plan    VDD                 VSS
=====  ==================  ========================================  ======  ==================  ==================
ir-1   sign-off ``ir``     routed top of run top-13                  old     6.49% (45.5 mV)     5.94% (41.6 mV)
ir-2   analyze_power_grid  placed top                                old     6.40% (44.8 mV)     5.85% (40.9 mV)
ir-3   analyze_power_grid  placed top, grid rebuilt                  new     1.31% (9.15 mV)     1.30% (9.11 mV)
ir-4   sign-off ``ir``     placed top, grid rebuilt                  new     error               error
ir-5   sign-off ``ir``     routed top of run top-13, grid rebuilt    new     1.31% (9.15 mV)     1.31% (9.20 mV)
=====  ==================  ========================================  ======  ==================  ==================

Run ir-1 repeats run top-13's figures exactly::

   FAIL  ir           0 of 2 items passed, 1118 s
           fail drop/VSS: 5.9367 % (at most 2.5), 41.6 mV at gen_bank[1].u_bank.u_macro (227.524, 195.984)
           fail drop/VDD: 6.4934 % (at most 2.5), 45.5 mV at gen_bank[6].u_bank.u_macro (247.676, 160.368)

The check needs a routed database, because the power check under it extracts
the routed wires. Run ir-4 stopped with::

   ERROR power        0 of 1 items passed, 125 s
           error run: extraction found no routed net; see .../ir-4/parasitics/SS.log

The new plan changes only M8, M9 and the V7 and V8 vias, and the top's
signals route on M2 to M7. Run ir-5 therefore stripped the supply wires of the
routed top, built them again with the new ``pdn.tcl`` and read the drop with
the sign-off check. M1 to M7 came out with the same supply shapes as before,
shape for shape by count, and the signal wires were not touched::

   PASS  power        4 of 4 items passed, 282 s
   PASS  ir           2 of 2 items passed, 1087 s
           pass drop/VSS: 1.3139 % (at most 2.5), 9.2 mV at route_clock_buffer_2 (234.036, 175.5)
           pass drop/VDD: 1.307 % (at most 2.5), 9.15 mV at u_engine1 (88.62, 90.024)
   figures: power_mw=244.33

Cause
-----

The worst drop on each layer of VDD, at the east bank column and at the
partitions' pins, shows where the drop was taken:

=====  ========================  ========================  ========================  ========================
Layer  Banks, old (ir-2)         Banks, new (ir-3)         Partitions, old (ir-2)    Partitions, new (ir-3)
=====  ========================  ========================  ========================  ========================
M9     38.5 mV                   2.9 mV                    9.0 mV                    2.1 mV
M8     39.8 mV                   3.2 mV                    9.9 mV                    2.4 mV
M7     44.7 mV                   3.6 mV                    10.8 mV                   3.6 mV
M6     44.7 mV                   3.7 mV                    14.7 mV                   8.6 mV
M5     44.7 mV                   4.1 mV                    15.3 mV                   9.2 mV
M4     44.8 mV                   4.5 mV                    -                         -
=====  ========================  ========================  ========================  ========================

Almost all of the banks' drop was in the M8 and M9 mesh. Each rail had a
1.6 um strap every 21.6 um on both layers, 5.4 ohm a square, and the bumps
over the spine stood one rail to a bank column, so the VDD current of the
east column (57 mA) and the VSS current of the west column crossed 20 um of
that mesh from the nearest bump. The via stack from M8 down to the banks' M4
bars took 5 mV, because only one or two M8 straps of each rail crossed a bank.
The partitions' pins read 15.3 mV (2.2%), which alone was over the plan's
2%. The engines add little to the drop at the banks. With the old grid built
again on the placed top, the worst VDD drop read 45.0 mV (6.43%), and 44.5 mV
with the engines' power taken out (both in run ir-2).

Fix
---

M8 and M9 now carry a 1.8 um strap of each rail every 7.2 um, a quarter of
each layer per rail and 1.6 ohm a square. Every crossing of M8 and M9 has a
via, and so does every crossing of M8 with the core's and the banks' M7. Four
or five M8 straps of each rail cross each bank. Over the spine every site of
the 25 um bump grid now has a pad, with the rails alternating along each
column, so both rails have bumps within 12.5 um of each bank column. Each pad
feeds the two straps of its net under it.

======================================  ======  ======
Per rail                                Before  After
======================================  ======  ======
Bumps                                   63      75
Bumps over the spine                    14      26
Feed points                             315     750
M8 and M9 strap width (um)              1.6     1.8
M8 and M9 pitch of a pair (um)          21.6    7.2
======================================  ======  ======

The grid's share of each layer in the spine (181.5 to 293.7 um, both rails,
from the placed database) did not change below M8, so the signal layers lost
no room:

=====  ======  =====
Layer  Before  After
=====  ======  =====
M2     6.0%    6.0%
M5     5.2%    5.2%
M6     6.2%    6.2%
M7     7.3%    7.3%
M8     15.3%   49.5%
M9     14.2%   49.5%
=====  ======  =====

M3 and M4 hold only via landings (0.2% and 0%).

The drop is now largest at the partitions' pins, and most of it (about
5 mV) lies along the partitions' M6 straps between the core's M7 straps,
21.6 um apart. On VSS the spine's centre reads as much (9.2 mV at
``route_clock_buffer_2``), where the H-tree's large buffers draw through the
M1 and M2 rails, about 6 mV below the M5 straps over them. If more margin is needed, M7 straps in the partition grid
between them are the next step, at the cost of M7 tracks over the
partitions. The partition's own
drop of 0.30% (run engine-12) is unchanged, since its grid was not touched,
and the two levels together read 1.6% against 3%.

Not checked
-----------

- The top has not been placed, clocked and routed again on the new grid.
  Placement sees the same blockages (M1 to M7 are unchanged), but the
  recorded databases still hold the old grid, and ``signoff/pending`` keeps
  the miss of run top-13 until the top is rebuilt. The feed points in
  ``signoff/tobol_rdoq.toml`` now lie on the new straps, so the top must be
  built again from its pdn stage before its next sign-off run.
- No DRC, routing or grid check ran on the new M8 and M9, and no GDS was
  streamed. The straps keep the technology LEF's 2.0 um maximum width and
  1.0 um wide-metal spacing. The old straps' 0.4 um gap was below that
  spacing although run top-13's DRC passed.
- Current density is not judged.
- Each bank counts at 10 mW (5.0 mW of Liberty and 5.0 mW of
  ``power.macro_mw``), twice the specification's figure.

You can draw the map again after a sign-off run with
``make tobol_rdoq-ir-map``.

Run clk-15: the top rebuilt on the new grid
-------------------------------------------

The top of run clk-15 was placed, clocked and routed on the grid and bumps
of this plan, with the engine of run clk-11 in its four places. Its whole
sign-off (run clk-15-signoff-top) and its release run (run release-3) pass
``grid``, ``routing``, ``drc`` and ``ir``, so the items under *Not checked*
above that concern placement, routing, DRC and the grid check no longer
stand; current density is still not judged, because ASAP7 states no
current limit. The sign-off ``ir`` check, static, with the 750 feed points
of the 75 bumps of each rail as its only sources and each engine at the
43.29 mW of run clk-11:

====  ===============  ==========  ==================================
Rail  Worst drop       Limit       Where
====  ===============  ==========  ==================================
VDD   1.58% (11.0 mV)  2.5%        ``u_engine1`` at (88.6, 90.0) um
VSS   1.57% (11.0 mV)  2.5%        ``u_engine1`` at (88.4, 90.0) um
====  ===============  ==========  ==================================

The worst nodes of both rails lie at the supply pins of ``u_engine1``.

With the engine's own 0.34% on VDD and 0.30% on VSS (run clk-11), the two
levels read 1.92% and 1.87% against 3%. The map above came from
``make tobol_rdoq-ir-map`` on the database of run clk-15 and the power
report of run clk-15-signoff-top (275.68 mW on the instances, as that
check reads). Its worst node of each layer, in mV:

=====  ====  ====  ====  ====  ====  ====
Rail   M9    M8    M7    M6    M5    M1
=====  ====  ====  ====  ====  ====  ====
VDD    3.4   3.8   5.1   10.3  11.0  7.0
VSS    3.8   3.9   5.2   10.0  11.0  10.2
=====  ====  ====  ====  ====  ====  ====

Its M5 worst equals the sign-off figure. As in run ir-5, most of the drop
lies below M7: along the partitions' M5 and M6 straps, which carry the
engines' current to their supply pins between the top's M7 straps, and in
the spine's M1 rails under the H-tree's buffers on VSS. The drop on M8 and
M9 stays under 4 mV. Every figure rests on the fakeram powers and is an
estimate.
