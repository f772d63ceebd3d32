tobol_rdoq: sustained rate with TUs streamed through the rings
===============================================================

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

Where the stream still waits
----------------------------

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
