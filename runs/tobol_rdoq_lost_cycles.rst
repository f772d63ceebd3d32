tobol_rdoq: lost cycles of the workload
=======================================

The workload sustains 11.02 coefficients a cycle against 13. To choose a fix
from figures, the testbench now charges every lane-cycle that an engine does
not use to one cause, with the probes of ``tb/rdoq_probes.sv`` bound into the
RTL. The causes, their precedence and the capacity are defined in the README
under Lost cycles. The figures below come from one run of the RTL on this
branch, with the default seed and the present CG order::

   make lost-cycles NUM_CORES=3

The run measures the same 15,738 cycles with four rows open as
``FIGURE coefs_per_cycle``, which still reads 11.02, and the whole run still
takes 33,149 cycles. The busy lanes give 10.96 coefficients a cycle. The
difference is the work in flight at the ends of the window.

Lost lane-cycles
----------------

The last column divides the lane-cycles by the 15,738 cycles, which gives the
coefficients a cycle that each cause costs the array.

================  ========  ========  ========  ========  =======  =====
Cause             Engine 0  Engine 1  Engine 2  Engine 3  Total    Coefs
================  ========  ========  ========  ========  =======  =====
capacity          62,952    62,952    62,952    62,952    251,808  16.00
busy              42,853    42,927    43,624    43,044    172,448  10.96
result_wait       708       831       695       877       3,111    0.20
ctu_end           3,848     4,222     3,984     3,853     15,907   1.01
row_start         332       332       332       1,092     2,088    0.13
decision_full     1,490     2,170     1,296     2,628     7,584    0.48
level_port        4         7         0         8         19       0.00
cost_store_full   0         0         0         0         0        0.00
level_store_full  212       337       5         518       1,072    0.07
lane_turn         551       626       437       560       2,174    0.14
bank_conflict     107       161       119       104       491      0.03
fetch             4,252     4,493     3,877     4,061     16,683   1.06
tu_unwritten      1,918     1,565     2,257     2,135     7,875    0.50
input_held        4,207     3,331     3,178     1,792     12,508   0.79
input             2,470     1,950     3,148     2,280     9,848    0.63
================  ========  ========  ========  ========  =======  =====

The input stream is stalled (``coef_valid`` high, ``coef_ready`` low) in
4,902 of the cycles. Every one of them is charged to one engine::

   lost cycles: coef_ready low in 4902 cycles: 0 before configuration, ring full 1160 1497 528 1522, TU queue full 38 46 0 111

Level store port
----------------

=======  ==========  =====  ======  ==================  ======================
Engine   Accesses    Reads  Writes  Peak over 256       Both sides waiting
         a cycle                    cycles              (cycles)
=======  ==========  =====  ======  ==================  ======================
0        0.646       0.301  0.345   0.949               30.6%
1        0.645       0.300  0.345   0.906               30.6%
2        0.642       0.291  0.351   0.918               30.1%
3        0.636       0.288  0.348   0.926               29.2%
=======  ==========  =====  ======  ==================  ======================

Reading the figures
-------------------

Starved lanes cost the most. The input causes (``tu_unwritten``,
``input_held`` and ``input``) together take 1.92 coefficients a cycle, and 96%
of the input stalls are a full ring, which is the case of the design review's
row 18. The CTU end (1.01) and the fetch of a complete TU (1.06) are each as
large as any single input cause. The fetch figure counts the cycles in which a
complete TU waits in the queue, or its next CG is still on the way from the
banks through the prequantizer. The level
store port is used at 0.64 accesses a cycle on average, but some 256-cycle
blocks reach 0.95, and both sides want the port in about 30% of cycles. The
stores' full states and the level port themselves cost little (0.07 and 0.00).

Checks
------

The run fails unless busy and lost lane-cycles fill each engine's capacity
and every input stall has a cause. A copy of the probes with the dispatcher's
lane pointer tied to 0 failed as it must::

   BENCH FAIL workload: lost cycles do not add up: engine 0: 42853 busy and 20003 lost lane-cycles against a capacity of 62952; ...

The workload with ``+cg_order=reverse`` fails on the present RTL at its first
16x16 TU (cycle 375, ``level_cg`` 15 where 12 is expected), because the write
path takes CG k from the k-th beat.

Only the default seed was run. The probes are not part of the sign-off bench,
so neither sign-off nor the netlist simulations read these figures.
