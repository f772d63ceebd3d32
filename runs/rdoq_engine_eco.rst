rdoq_engine: timing ECO attempts
================================

Run engine-11 tried the timing ECO stage (``make rdoq_engine-eco``,
``flow/rdoq_engine/eco.tcl``) on the routed engine of run engine-9, with the
routed SPEF. It did not give a usable database, so the GDS, the views and
sign-off of runs engine-12 and engine-14 read the routed database of run
engine-9.

Repair
------

The repair on routed parasitics went as planned in each attempt:

==========================================  =================================
Step                                        Result
==========================================  =================================
Slow register clock pins (over 60 ps, SS)   34 nets, 38 buffers added
Design repair                               26 slew violations, 22 buffers
Setup repair                                111 endpoints; 94 resized, 3 cloned
Hold repair                                 1,129 endpoints, 483 hold buffers
Worst setup at SS after repair              -17.6 ps (from -62.7)
Worst hold at FF after repair               +8.0 ps (from -12.1)
==========================================  =================================

These figures are timed on the routed wires of untouched nets and estimates
for the rest.

Patch route
-----------

The first attempt dropped the wires of the 1,167 nets whose pins changed
and stopped in the second optimization iteration of the patch route::

   [INFO DRT-0199]   Number of violations = 754.
   [ERROR DRT-1231] Pin u_cg_buffer.g_entry\[3\].g_word\[3\].group_data\[55\]$_DFF_P_/SI does not have access point

The second attempt also dropped the wires of the 6,613 nets of the cells
beside the 606 new and resized cells, and stopped in the same iteration on
two other scan pins::

   [ERROR DRT-1231] Pin g_lane\[1\].u_lane.term_greater2_a_n\[9\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_ctx_unit.g_context\[50\].context_state_n\[4\]$_DFF_P_/SE does not have access point

Its fallback then dropped all 83,979 signal wires and routed again in the
same session. That route stalled at 2,813 violations (shorts on M2 to M4)
from the tenth to the 64th iteration, and the extracted timing was -255.9 ps
setup at SS and -31.2 ps hold at FF. The database was discarded.

Patch route in a session of its own (run engine-15)
--------------------------------------------------

The stage was split in two: ``flow/rdoq_engine/eco.tcl`` repairs, legalizes
with the unchanged cells locked, drops the changed nets' wires and writes
``eco/6_1_repair.odb``, and ``flow/scripts/eco_route.sh`` routes the patch
in a fresh openroad session (``flow/scripts/eco_route.tcl``). The trial ran
on the same routed engine of run engine-9 with 6 threads, outside the build
folder. The repair gave the figures of run engine-11 again. The fresh
session's pin access found every pin reachable (``#stdCellPinNoAp = 0``),
but the route stopped in its second iteration on the same two scan pins as
the second attempt of run engine-11, so the router's own session was not the
cause::

   [ERROR DRT-1231] Pin g_lane\[1\].u_lane.term_greater2_a_n\[9\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_ctx_unit.g_context\[50\].context_state_n\[4\]$_DFF_P_/SE does not have access point

The route script now reads such pins from its log, and
``flow/scripts/eco_unblock.tcl`` drops the wires of every net on their cells
and on the cells beside them (2 cells, 52 nets here) before the next
attempt. The second attempt routed the 7,909 open nets to 0 violations in
ten iterations and 32 minutes, at 14.8 GB::

   [INFO DRT-0199]   Number of violations = 28163.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 3529.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 2409.      (iteration 2)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 9)

Why those two pins lose their access is not known. Neither cell was
changed or moved by the repair.

Next
----

The route stage now repairs with wider margins (20% slew and capacitance,
10 ps setup, 15 ps hold) and buffers slow clock pins, so that the ECO has
less to change, and the ECO stage with its retries is part of the chain: the
GDS, the views and sign-off read ``eco/``.
