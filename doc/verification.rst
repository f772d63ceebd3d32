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
idle between tests. The directed tests are these:

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``ring_full``
     - With ``level_ready`` low, a 4x4 TU and then 32x32 luma and 16x16 chroma TUs are sent to engine 0 on ``coef_ready`` alone, until the stream has waited 256 cycles on an engine 0 beat while engine 0 has a free queue entry. At least 64 CGs must have been taken for engine 0, ``coef_slots_free[6:0]`` must read 0, and no CG may be taken in the next 600 cycles. After ``level_ready`` rises, ``coef_ready`` must rise within 400 cycles. The source then waits for room again, and once its TU in progress is in, ``coef_slots_free[6:0]`` must read 1 to 64 within 400 cycles. Every level is checked, and ring 0 wraps at least twice.
   * - ``reset_mid_tu``
     - A read of LAMBDA_SCALE_LUMA started as ``presetn`` is released must return 0x100 without ``apb_pslverr`` after two wait states, because ``apb_pready`` is 0 at the first three ``pclk`` edges after the release. ``rst_n`` is then asserted alone after beat 10 of a 32x32 TU for engine 2, and the source drops ``coef_valid`` with it. No beat may be taken in reset, and the sideband must read 64 slots and a free queue entry for every engine. After the release the source restarts at the first row of a picture with a 32x32 TU, the first beat taken must be that TU's, and every level after the restart must match the model.
   * - ``mixed_rows``
     - Rows on engine 0 carry only 4x4 TUs and the other rows 32x32 luma with 16x16 chroma TUs. The levels must match, and ``FIGURE mixed_coefs_per_cycle`` is printed over the cycles with four rows open.
   * - ``rice_suffix``
     - The model's remainder length ``rice_bits(r, k)`` must equal the length of the binarization of ``coeff_abs_level_remaining`` (ITU-T H.265, 9.3.3.11), which the test builds bin by bin, for k = 0 to 4 and r = 0 to 16383. With CTRL and the scales at their reset values, one 4x4 luma TU (``coef_qp`` 14, ``coef_lambda_inv`` 1052, slice QP 30, init type 0, a picture of one CTU) with the coefficients ``0 0 0 0 0 2842 0 -1799 -619 0 -983 0 -4016 -3037 0 0`` in raster order must give one beat with cbf 1, last_cg 0, last_pos 12 and the levels ``0 0 0 0 0 28 0 -18 -6 0 -9 0 -39 -30 0 0``. The beat is checked against the model and against these values, so a model that shares a fault with the RTL still fails. A picture of four rows of one CTU follows, one row for each engine. Each CTU holds four copies of a one-CG TU, one for every lane, whose first level above 1 is chosen between L0 and L0 - 1 by less than one bit of the escape suffix. Their levels are checked against the model.
   * - ``queue_overrun``
     - With ``level_ready`` low, a picture of one row of 200 empty CTUs is sent to engine 0 on ``coef_ready`` alone, and a new beat is offered in each cycle in which the last one was taken. ``coef_queue_free[0]`` must read 0 in every cycle in which a beat waits. The stream must stop for 256 cycles after at least 64 beats. After ``level_ready`` rises every beat must match the model, and the sideband must then read 64 slots and a free queue entry for every engine.

The interface lets a source ignore the sideband, because the sideband only
advises and a beat sent without room waits on ``coef_ready``. ``ring_full`` uses
this for engine 0, since a source that waits for room never makes
``coef_ready`` fall. The bench sees only ports, so the run cannot count the slots
that engine 0 has read. Engine 0 takes 199 CGs before the stream stops, and the
run checks only that at least 64 were taken and that the sideband shows no
room. The two beats that wait in the write path's input skid take the
write path's slot and credit counts below zero, so both are kept in 8 bits
and read as no room until they are positive again.

Every run also checks the sideband against the beat at the head of the
input skid. When ``coef_ready`` is low after the configuration, the
two-entry skid holds the last two beats taken, and the older one has waited
since the cycle before. An empty-CTU beat waits only for a queue entry and a
later beat of a TU only for a slot. A TU's first beat waits for a queue entry
if ``coef_slots_free`` showed a free slot in the cycle before, and for a slot
if ``coef_queue_free`` showed a free entry. Because every value of the
sideband is a lower bound of the room left, the sideband must then read no
room of that kind for the beat's engine. The check comes into play only where
a source ignores the sideband (``order_break``, ``ring_full`` and
``queue_overrun``), and each run prints the number of cycles that it covered.

``queue_overrun`` sends empty CTUs, because with 4x4 TUs the ring fills no
later than the queue, and the testbench cannot then tell a first beat that
waits for a queue entry from one that waits for a slot.

The sign-off bench of commit 78e5254 with these tests took 121 s with four
threads on a loaded machine, and its runs 56 s in all.

Model self-test
---------------

You can check the reference model on its own with

.. code-block:: sh

   tests/model/run.sh

which builds ``tests/model/model_selftest.sv`` with Verilator in
``build/model/selftest`` (or in ``$WORK``) and ends with ``MODEL SELFTEST PASS``.
It compares table entries, the quantizer and rate terms and a few whole TUs
with values worked out by hand. It also compares ``rice_bits`` for k = 0 to 4
with the length of the binarization of ITU-T H.265, 9.3.3.11, for every
remainder up to 16383. The lane's remainder is 14 bits wide, and the largest
level (13107, a 32x32 TU at QP 0) fits in it. ``make check-model`` runs the
self-test in CI. Sign-off does not run it, so ``rice_suffix`` repeats the
remainder check in the testbench.

``make check-rice-bits`` (also in CI) compares the lane's unit
``rdoq_lane_rice_bits`` with the same binarization for every remainder up to
16383 and k = 0 to 4, in Icarus Verilog. It also runs the test on a copy of
the unit with an EGk suffix (``tests/cases/rice_bits``), which must fail.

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
