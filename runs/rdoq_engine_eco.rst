rdoq_engine: first timing ECO attempts
======================================

Run engine-11 tried the timing ECO stage (``make rdoq_engine-eco``,
``flow/rdoq_engine/eco.tcl``) on the routed engine of run engine-9, with the
routed SPEF. It did not give a usable database, so the GDS, the views and
sign-off still read the routed database of run engine-9. The stage's output
(``build/rdoq_engine/eco``) is not read by any other stage.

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

Next
----

The patch route has to run in a session of its own, from a database written
after legalization, or the repair has to move into the route stage, where
the whole engine is routed from the repaired placement with wider margins.
Until then the engine's setup, hold, clock-slew and data-slew misses of run
engine-10 stand.
