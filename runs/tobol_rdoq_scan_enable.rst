tobol_rdoq: scan enable in the top's placement
==============================================

The top has about 6,080 flops of its own, and scan replacement connects the
SE pin of each, and until the chains are stitched its SI pin too, to
``scan_en``. Two runs went wrong on that net before placement settled.

Unbuffered enable in the functional constraints
------------------------------------------------

The first placement (with a stand-in engine view of the planned 92 um size)
used the functional SDC, in which ``scan_en`` is held at 0 by case analysis.
``repair_design`` leaves a constant net alone, so the enable stayed one net of
about 12,000 pins::

   u_apb_regs.ctu_count[29]$_SDFFE_PN0P_/SE  320.00 90695.74 -90375.74 (VIOLATED)

Placement now reads ``flow/constraints/tobol_rdoq_flow.sdc``, which is the
functional SDC with ``scan_en`` and ``test_mode`` free. ``scan_en`` gets the
whole core cycle there, because it switches only between shift and capture.

Placer stopped on the enable
----------------------------

With the enable free, timing-driven global placement stopped in its own
repair call::

   place: holding net1106 with 12151 pins
   [CRITICAL RSZ-2008] buffering pin input1107/Y: wire step options empty

Holding the net constant during global placement and building its tree with
``repair_design`` afterwards served (154 buffers on 2 nets). Once the scan
stage began to drive each group of 32 scan flops from a buffer of its own,
the floorplan stage took over ``remove_buffers`` ahead of scan replacement, so
that those buffers stay. The port net now has 194 loads and the workaround is
gone.

===========================  ====================  ======================
Figure                       Before                After
===========================  ====================  ======================
Pins on the largest net      12,163 (``scan_en``)  194 (``scan_en``)
Global placement             RSZ-2008, stopped     done, about 6 min
Worst SE slew at placement   90.7 ns               under 320 ps
===========================  ====================  ======================

Not checked
-----------

The enable tree is timed only in the flow SDC at the core period. It has not
been timed in the shift mode, and the chains are not stitched yet.
