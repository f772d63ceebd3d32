rdoq_engine: placement stalled on the scan enable
=================================================

The first placement of the engine with scan flops did not finish. Scan
replacement had connected every SE pin, and for now every SI pin, to the
``scan_en`` net, which then had 33,707 pins. Timing-driven global placement
calls ``repair_design`` at its first timing iteration, and that call was still
at its first net after 30 minutes::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |    110712

A stack trace of the running process showed it in
``pdr::primDijkstra``, called from ``EstimateParasitics::updateParasitics``
inside ``RepairDesign::repairNet``. The Steiner tree of the whole net is
rebuilt after each buffer that is inserted, and its cost grows with the square
of the pin count. The next largest nets had 2,473 pins after
``remove_buffers``, so only the scan enable was affected.

Fix
---

The scan stage now drives the enable of each group of 32 scan flops, taken in
name order so that a group stays within one register, from its own
``BUFx4f_ASAP7_75t_L`` (``scan_enable_buffer_*``). The port net then has one
pin per group. Because ``remove_buffers`` would strip those buffers again, it
moved from the placement stage to the start of the floorplan stage, ahead of
scan replacement.

==============================  =======================  ===================
Figure                          Before                   After
==============================  =======================  ===================
Pins on the largest net         33,707 (``scan_en``)     2,473
Scan enable buffers             0                        491
Global placement                stopped after 30 min     about 15 min
==============================  =======================  ===================

Not checked
-----------

The grouped enable nets are repaired like any other net, but the tree that
they form has not been timed in the shift mode at the fast corner.
Stitching the chains will replace the SI connections and must keep the group
buffers.
