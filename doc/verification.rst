Tobol-RDOQ verification
=======================

The self-checking testbench ``tobol_rdoq_tb`` drives the top through its
ports and checks every level beat against the bit-exact reference model
(``model/rdoq_model_pkg.sv``). Sign-off runs each test of
``designs/tobol_rdoq.json`` on the RTL and on the netlists, and judges
mutants and coverage from the same runs.

Testbench options
-----------------

The testbench takes these plusargs. Sign-off runs each test with its
default options.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Effect
   * - ``+test=NAME`` or ``+test=A,B``
     - ``workload``
     - the test, or tests run one after another in one simulation, as listed in ``designs/tobol_rdoq.json``
   * - ``+seed=N``
     - from the test's name
     - seed of the stimulus and of the idle noise
   * - ``+cg_order=scan`` or ``reverse``
     - ``reverse``
     - order in which the source sends a TU's CGs: k = 0 up to N-1, or N-1 down to 0
   * - ``+apb_trace``
     - off
     - print every APB cycle
   * - ``+input_trace``
     - off
     - print every TU as its last beat is taken
   * - ``+lost_cycles``
     - off
     - account the engines' lost cycles (needs the probes, see below)

The source sends a TU's CGs from k = N-1 down to 0 (the interface's rule), so
every run fails with ``+cg_order=scan``.

Sign-off takes at most twelve runs, so the short traffic tests share runs as
chains. Each test in a chain keeps the seed of its own name, and the core is
idle between tests. The ring and reset tests are these:

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``ring_full``
     - With ``level_ready`` low, a 4x4 TU and then 32x32 luma and 16x16 chroma TUs are sent to engine 0 on ``coef_ready`` alone, until the stream has waited 256 cycles on an engine 0 beat while engine 0 has a free queue entry. At least 64 CGs must have been taken for engine 0, ``coef_slots_free[6:0]`` must read 0, and no CG may be taken in the next 600 cycles. After ``level_ready`` rises, ``coef_ready`` must rise within 400 cycles. The source then waits for room again, and once its TU in progress is in, ``coef_slots_free[6:0]`` must read 1 to 64 within 400 cycles. Every level is checked, and ring 0 wraps at least twice.
   * - ``reset_mid_tu``
     - A read of LAMBDA_SCALE_LUMA started as ``presetn`` is released must return 0x100 without ``apb_pslverr`` after two wait states, because ``apb_pready`` stays 0 for two ``pclk`` edges and rises at the third. ``rst_n`` is then asserted alone after beat 10 of a 32x32 TU for engine 2, and the source drops ``coef_valid`` with it. No beat may be taken in reset, and the sideband must read 64 slots and a free queue entry for every engine. After the release the source restarts at the first row of a picture with a 32x32 TU, the first beat taken must be that TU's, and every level after the restart must match the model.
   * - ``mixed_rows``
     - Rows on engine 0 carry only 4x4 TUs and the other rows 32x32 luma with 16x16 chroma TUs. The levels must match, and ``FIGURE mixed_coefs_per_cycle`` is printed over the cycles with four rows open.

The interface lets a source ignore the sideband, because the sideband only
advises and a beat sent without room waits on ``coef_ready``. ``ring_full`` uses
this for engine 0, since a source that waits for room never makes
``coef_ready`` fall. The bench sees only ports, so the run cannot count the slots
that engine 0 has read. Engine 0 takes 199 CGs before the stream stops, and the
run checks only that at least 64 were taken and that the sideband shows no
room. The run found that the two beats waiting in the write path's input
skid took the sideband's 7-bit count below zero (126 on the full ring); the
count is now kept in 8 bits and shown as 0 until it is positive again, and
``ring_full`` passes.
In the sign-off bench the longest runs, ``workload`` and ``mixed_rows``, simulate
for 5.5 s each, and the bench check takes 78 s with three threads.

Lost cycles
-----------

You can see where the workload loses its rate with

.. code-block:: sh

   make lost-cycles

which builds the testbench with Verilator, adds ``tb/rdoq_probes.sv`` and runs
``+test=workload +lost_cycles``. The probes are bound into ``rdoq_sequencer``
and ``rdoq_write_path``, and every RTL name that they read is in the two bind
statements at the end of that file. They are kept out of the sign-off bench,
because sign-off fails a bench that binds into the design or refers inside
``dut``. A netlist or a flattened design has no instance of either module, so
the probes could not be bound there anyway.

The accounting covers the cycles in which four rows are open, the window of
``FIGURE coefs_per_cycle``. An engine's capacity is 4 lanes in every cycle, and
a lane is busy in each of the 16 cycles in which it issues a coefficient of a
CG. Every other lane-cycle is lost, and is given the first of these causes that
holds. A lane whose issue stage is empty is judged on the cycle before, in
which it could have taken a CG.

.. list-table::
   :header-rows: 1

   * - Cause
     - The lane, or the engine in the cycle before
   * - ``result_wait``
     - the lane holds a CG, or is next in turn, but its last result has not been taken by the result writer
   * - ``ctu_end``
     - the sequencer drains the lanes, updates the contexts or waits for the export, or takes an empty-CTU beat
   * - ``row_start``
     - the sequencer initializes or loads the contexts, or waits for the import
   * - ``decision_full``
     - the TU header queue to the decision is full
   * - ``level_port``
     - a store is full and the engine's level port is held by ``lvl_ready``
   * - ``cost_store_full``
     - the cost store has no free entry
   * - ``level_store_full``
     - the level store has no room for the CG
   * - ``lane_turn``
     - a CG waits for another lane, whose turn it is
   * - ``bank_conflict``
     - no CG is ready and a read request of the engine waits for its bank
   * - ``fetch``
     - no CG is ready, and a complete TU is in the queue or being fetched
   * - ``tu_unwritten``
     - no complete TU, and the engine's next TU is partly written or its descriptor is on the way
   * - ``input_held``
     - no TU for the engine, and ``coef_ready`` is low because of another engine
   * - ``input``
     - no TU for the engine from the source

The run fails unless busy and lost lane-cycles add up to the capacity of each
engine, and every cycle with ``coef_ready`` low is charged to a full ring or a
full TU queue of one engine. It also prints the use of each engine's level
store port, in accesses a cycle, as a mean and as the peak over 256-cycle
blocks.
