tobol_rdoq: sustained rate of the workload
==========================================

The workload now sustains 13.62 coefficients a cycle against 13. Four
changes took it there, each chosen from the lost-cycle accounting of
``make lost-cycles``.

Engine space on a sideband. The write path counts each engine's free ring
slots and TU queue entries at the input port and drives them on
``coef_slots_free`` and ``coef_queue_free``. The source starts a TU only
when its engine can take all of it, from the eligible row with the least
work, so ``coef_ready`` no longer drops in the workload (4,473 stalls
before). The TU queue has 64 entries, one per ring slot, so an engine fed
one-CG TUs buffers as much work as one fed 32x32 TUs.

Header FIFO. With the stream free, dispatch waited for the 16-entry FIFO of
TU headers to the decision (``decision_full``, 1.17 coefficients a cycle). It
now has 64 entries.

Level store. The full level store then took over (``level_store_full``,
0.90). The output released a TU's words only after its last beat, so a 32x32
TU held 128 words through the 256 cycles of its output while the next TU
filled the rest. The output now frees the words of CGs past the last position
when it starts a TU and every other word as its read is granted. A CG whose
levels are all 0 is neither written nor read, which takes the store port from
about 0.72 to 0.58 accesses a cycle.

Empty CTUs. The CTU-end update of an empty CTU is skipped unless the row
exports after it, because it changes no state. The workload has no empty
CTU, so this does not show in its figure.

The workload itself changed with the first step. It keeps the random
picture of 8 rows of 8 CTUs and adds a fully coded picture of 4 rows of 8
CTUs with 4x4 TUs on engine 0 and 32x32 TUs on engines 1 to 3, as the plan
defines under Rates.

==========================================  ==========  ==========
Workload run, four rows open                Before      After
==========================================  ==========  ==========
``FIGURE coefs_per_cycle``                  11.33       13.62
Window cycles                               15,309      19,208
Cycles with ``coef_ready`` low              4,473       0
Whole run (``FIGURE cycles``)               32,447      45,741
==========================================  ==========  ==========

Before is main with the random picture alone, after is this change with both
pictures. Every bench run passes against the model::

   PASS  bench        16 of 16 items passed, 57 s
   figures: bench_coefs_per_cycle=13.62 bench_cycles=45741

Lost lane-cycles
----------------

From ``make lost-cycles`` with the default seed, before on main and after on
this change, in coefficients a cycle of the array. Causes that cost less than
0.05 in both runs are left out.

================  ======  ======
Cause             Before  After
================  ======  ======
busy              11.26   13.52
result_wait       0.17    0.10
ctu_end           1.06    1.14
row_start         0.15    0.42
decision_full     0.84    0.24
level_store_full  0.47    0.00
lane_turn         0.09    0.08
fetch             0.47    0.31
tu_unwritten      0.04    0.01
input_held        0.81    0.00
input             0.61    0.15
================  ======  ======

The steps in between, each a full lost-cycle run of the workload:

============================================  ========  ==============  ================
Step                                          Figure    decision_full   level_store_full
============================================  ========  ==============  ================
Sideband and 64-entry TU queue (1)            12.21     1.17            0.00
Header FIFO of 64 (1)                         12.61     0.02            0.93
Same, mixed picture as 4 rows of 8 CTUs       12.52     0.18            0.90
Zero CGs skip the level store                 12.85     0.15            0.96
Level store freed as it is read               13.62     0.24            0.00
============================================  ========  ==============  ================

(1) with the mixed picture drawn as 8 rows of 4 CTUs, which starts twice as
many rows and costs more in ``row_start``.

The largest loss is now the CTU end (1.14), the drain and the 76-cycle update
in which no lane works, then the row start (0.42), which the mixed picture's
short rows raise. Engine 0's 4x4 row still fills the header FIFO (4,582
lane-cycles), because the output takes a little over four cycles for each
one-CG TU.

Cells
-----

The RTL was synthesized with the generic mapping of Yosys (``read_slang``,
``synth -flatten``, ``stat``), before on main and after on this change, once
each. The top was read with the engine as a black box. The counts include the
SRAMs and clock gates, and are not the ORFS mapping of the plan's Cells at
synthesis, so only the difference carries over:

================  ========  ========  ==========
Level             Before    After     Difference
================  ========  ========  ==========
``rdoq_engine``   94,010    101,878   +7,868
``tobol_rdoq``    15,343    15,794    +451
================  ========  ========  ==========

Most of the engine's increase is the TU queue, 48 more entries of 39 bits,
and the header FIFO, 48 more entries of 7 bits. Added to the last ORFS
synthesis (92,997 and 26,803 cells), the two levels stay under the
configurations' 115,500 and 37,500, but the flow's synthesis was not rerun.

Checks and what was not run
---------------------------

The top's mutants and coverage stay above their bars, and the engine's bench
passes, from these runs::

   signoff run signoff/tobol_rdoq.toml --only lock,design,bench,mutants,coverage
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  mutants      2 of 2 items passed, 1223 s
   signoff run signoff/rdoq_engine.toml --only lock,design,bench
   PASS  bench        15 of 15 items passed, 138 s

27 of 30 mutants are caught (28 before) and 16 of 20 in control, with lines
at 99.7% and branches at 98.8%. One new survivor holds the TU queue's full
flag at 0. The write path never sends a descriptor without a credit, so no
run fills the queue past its 64 entries, and the flag cannot be seen from the
ports.

The probes on main left 159 of the 4,473 input stalls without a cause,
because they charged a full queue at a TU's last beat, where the write path
waits for it at the first. The probe now uses the first beat, and main passes
the accounting with it. Only the default seed was run, and the figures rest
on the RTL, not on a netlist.

The four-state test now also checks the two sideband outputs and passes
(``tests/four_state/run.sh``, 464 samples, none unknown). Gate-level
simulation and the layout of both levels were not rerun, so the routed
databases and the recorded sign-off runs predate the new ports.

Earlier change: TUs streamed through the rings
----------------------------------------------


The workload run sustained 11.02 coefficients a cycle against 13. A 32x32 TU
filled its engine's 64-slot ring with its first CG to be read written last, so
the next TU of that engine could not be written until the whole TU had been
fetched, and the single input stream stalled behind that ring.

The source now sends each TU's CGs from k = N-1 down to 0. Every beat takes
the next slot of its engine's ring, the descriptor goes with the TU's first
beat, and fetch reads each CG once ``slot_written`` has reported it. Slots are
freed one at a time in ring order for every TU size. You can repeat the
figures with ``make bench`` (the ``workload`` run).

==========================================  ==========  ==========
Workload run, four rows open                Before      After
==========================================  ==========  ==========
``FIGURE coefs_per_cycle``                  11.02       11.33
Window cycles                               15,738      15,309
Cycles with ``coef_ready`` low              4,902       4,473
Whole run (``FIGURE cycles``)               33,149      32,447
==========================================  ==========  ==========

Both figures come from the bench's ``workload`` run, before on the RTL and
bench of main, after on this change with the source's CG order set to the
interface's rule. The workload itself is unchanged. Every one of the twelve
runs passes against the model::

   PASS  bench        16 of 16 items passed, 77 s
   figures: bench_coefs_per_cycle=11.33 bench_cycles=32447

Where the stream still waited
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The remaining loss was traced with a monitor bound into the write path and the
engines for one simulation of the workload run. It is not part of the
testbench and was not committed. Over the 15,309 window cycles the skid never
ran empty, and each stall was charged to the engine of the waiting beat:

======  ==================  ==================  =====================
Engine  Stalls, full ring   Stalls, full queue  Mean ring occupancy
======  ==================  ==================  =====================
0       661                 126                 25.9
1       1,185               168                 30.7
2       468                 102                 26.2
3       1,412               352                 32.1
======  ==================  ==================  =====================

The engines meanwhile had a free lane and nothing to dispatch in these
cycles:

======  ======  ==========  =============  ===========  ==============
Engine  No TU   Sequencer   Store full     Info full    Bank reads
======  ======  ==========  =============  ===========  ==============
0       1,814   1,036       451            853          658
1       1,243   1,138       684            1,229        530
2       2,115   1,137       212            463          621
3       1,100   1,325       622            1,243        435
======  ======  ==========  =============  ===========  ==============

No engine waited for a CG to be written. The largest loss is head-of-line
blocking on the single stream: while one engine's ring or queue is full, the
other engines empty their queues and stand idle for 1,100 to 2,100 cycles each.
The TU queue also limits before the ring on small TUs, because 16 descriptors
of 4x4 TUs cover only 16 of the 64 slots. The CTU-end update and drain
(sequencer), the level store and the TU headers waiting for the decision and
output (store full, info full) take most of the rest.

Closing the gap needs per-engine ring and queue space on a sideband of the
input interface, so that the source can send another row's TU while one
engine is full. A two-port or banked level store would recover the store-full
cycles. Neither was tried, and the figure stays an open item.

The top's mutants and coverage stay above their bars on this change (28 of 30
mutants caught, 16 of 20 in control, lines 99.7% and branches 98.7%), and the
engine's bench passes, from these runs::

   signoff run signoff/tobol_rdoq.toml --only lock,design,bench,mutants,coverage
   signoff run signoff/rdoq_engine.toml --only lock,design,bench

Gate-level simulation, synthesis and the layout of both levels were not rerun
on the new ports, so the routed databases and the recorded sign-off runs
predate this change.
