tobol_rdoq: first routing attempts of the top
=============================================

Runs top-9 and top-10 sent the top to routing with the engines read through
views of the placed engine (see *tobol_rdoq: H-tree, register trees and bank
offset*); neither finished. Run top-11 rebuilt the top from synthesis on the
views of the routed engine (run engine-9) and routed it to 0 markers. You can
repeat the runs with::

   make tobol_rdoq-route

The reports are in ``build/tobol_rdoq/reports/pnr/``.

Scan chains
-----------

The top's own flops form three chains, ordered in 4.32 um bands from the
north edge (scan inputs) to the south edge (scan outputs). The clk flops are
split at the median x into a west and an east chain. The chain order and the
inversion at each flop (``SDFHx*`` has QN only) are in
``build/tobol_rdoq/scan/chains.txt``, and one line a chain, the engine chains
included, in ``build/tobol_rdoq/scan/chain_list.txt``.

=======  ========  =======  ===================
Chain    Clock     Flops    scan_out inverted
=======  ========  =======  ===================
16       ``clk``   2,938    no
17       ``clk``   2,939    yes
18       ``pclk``  202      no
=======  ========  =======  ===================

Routing
-------

Signal nets route on M2 to M7. The global router has no layer range for
single nets, so the 257 pass-through wires (1,285 nets with the buffers that
repair put on them) are marked as clock nets while routing, which gives them
the clock range M6 to M7. Their guides came out as 73.7 mm on M7 and 3.5 mm
on M6, with the rest in the via stacks at their pins.

The first detailed route kept a double-width, double-spacing rule on the
H-tree. After three optimization iterations 54 markers were left, 51 of them
Rect Only on the H-tree's M6 and M7 wires, and the fourth and fifth iterations
cleared none::

   [INFO DRT-0199]   Number of violations = 54.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.

That run was stopped. The H-tree now routes with the default rule, and the
detailed route is bounded at 10 iterations.

The second run had no overflow on the global route and met hold after the
repair there, but the kernel stopped it in the third optimization iteration
of the detailed route, with 614 markers left, because the engine's routing
ran on the same machine at the same time::

   Out of memory: Killed process 29171 (openroad.bin) total-vm:29355164kB, anon-rss:28234344kB

The top's detailed route peaks at about 32 GB, so it must not share the
machine's 47 GB with another routing run.

=========================================  ===============  ===============
Figure                                     First run        Second run
=========================================  ===============  ===============
H-tree rule                                2x width, space  default
Global route overflow                      0                0
WNS at SS on the global route (ps)         -29.6            -53.8
WNS at SS after repair (ps)                -3.1             -8.2
Worst hold after repair, SS / FF (ps)      +1.3 / +7.1      +7.9 / +6.7
Markers after optimization iteration 2     760              614
Markers at the end                         54 (stopped)     614 (killed)
=========================================  ===============  ===============

Run top-11
----------

The engine's views were written from the routed engine of run engine-9, one
session a corner, from an SDC without a driving cell, and copied into the
top's build when the run started. The top was then synthesized, placed,
stitched, clocked and routed again on them.

The clock tree stage gave these estimates at SS (``build/tobol_rdoq/logs/pnr/cts.log``)::

   htree: final: SS taps 193.1 to 194.8 ps (spread 1.6 ps), engine registers about 635.1 ps
   htree: final: SS top registers 625.3 to 667.8 ps, mean 639.3 ps, spread 42.4 ps, over 5881 registers
   htree: final: SS banks 567.3 to 583.0 ps, 63.9 ps ahead of the top's mean on average
   htree: 2157 hold buffers, 157.2 um2 of 4794.2 um2 cell area (3.3%)

The global route had no overflow (9.1% of the resources on M2 to M7 used).
Before detailed routing, the repair at global route added 2 hold buffers, and
10 register clock pins whose estimated slew at SS was over 45 ps got a
buffer of their own. The detailed route took 14 minutes on 8 threads and
peaked at 15.3 GB::

   [INFO DRT-0199]   Number of violations = 11330.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 1305.
   [INFO DRT-0199]   Number of violations = 645.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

1,489,193 fillers of all three flavors were placed. On the route stage's own
extraction:

=====================  =========  =========
Worst slack (ps)       SS         FF
=====================  =========  =========
Setup, global route    -96.1      +103.9
Hold, global route     +19.2      -4.3
Setup, extracted       +9.6       +191.8
Hold, extracted        -3.2       -11.8
=====================  =========  =========

The layout netlist then could not be read: ``insert_buffer`` had given the
bank clock buffers the same names as their nets (``bank_clock_011701``).
A names stage (``flow/tobol_rdoq/names.tcl``) renames the 34 buffers and
writes ``final/6_1_names.odb``, which sign-off reads; the GDS, streamed from
the routed DEF, does not change with names.

.. image:: tobol_rdoq_route.png

Not checked here
----------------

* The sign-off run of this database is recorded in
  ``runs/tobol_rdoq_signoff.rst``.
* The pass-through guides were read, not the routed wires.
