Tobol-RDOQ design review
========================

The plan was reviewed before design work against the block specification.
Rows 1 to 11 are the findings of that review, rows 12 to 16 the cases of a
second review of the plan, rows 17 and 18 cases found in the implementation,
and rows 19 to 23 the serious cases of a review of the plan and the interface
after the rings were streamed in read order. Each row gives a case that fails on the plan as it stood and
the fix that followed, or why there is none yet. Tests are the runs of the
testbench ``tobol_rdoq_tb``, checked against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - One 64x64 CTU of one row (384 CGs) fills its engine's 64-slot ring
       after 64 beats. The single ``coef_ready`` then stops the whole stream
       while that engine drains a quarter CG a cycle, and the array falls to
       about 4.7 coefficients a cycle.
     - serious
     - The source interleaves rows, so no row runs ahead by more than 64 CGs.
       The rule is in the interface and the integration notes.
     - workload, order_break
   * - 2
     - Engine 3 exports row 3's states after its second CTU while engine 0 is
       still far from the end of row 0. With one state copy and no ready the
       export is lost or overwrites live states, and on the first row after
       reset engine 0 waits forever.
     - serious
     - Import buffer per engine, loaded at row start, and ``ctx_in`` with valid
       and ready. A first row starts from the initial states, and a last-row
       export is dropped. CTU-end and row-end flags on the input.
     - handoff
   * - 3
     - Levels above 126 at low QP fill a per-lane escape queue. The lane stalls
       mid-TU, its cost word never arrives, the decision never runs and nothing
       drains the queue. Skipping CGs past the last position also breaks the
       queue order.
     - serious
     - Escape queue removed. Each CG is stored short (8-bit codes) or long
       (16-bit levels), fixed before the loop from its largest rounded level
       and flagged in its cost word. A fully long 32x32 TU fills the store and
       the lanes wait.
     - long_levels
   * - 4
     - A TU whose levels all become zero gives no beat, so the coder loses TU
       alignment. Beats carry no header, CG index or row boundary, and
       ``level_row`` cannot tell row 0 from row 4.
     - serious
     - The decision includes cbf 0, and a zero TU is one beat. The first beat
       carries the header, every beat its CG index, and CTU-end and row-end
       beats are flagged.
     - zero_tus
   * - 5
     - Lambda changes every few CGs because chroma differs from luma and QP
       changes per CU. Rescaling a 128-entry cost table at each change stalls
       the lanes far below 13 a cycle, and a workload with lambda changing per
       CTU would not show it.
     - serious
     - Costs are compared as D/lambda + R, with one multiply per candidate
       ahead of the loop and an unscaled bin-cost table. The workload has a
       lambda per component and a QP per CU.
     - workload
   * - 6
     - A lambda scale written over APB is never used under constant QP, and
       the lanes of one TU can pick it up at different times.
     - serious
     - A write completes at once, and an engine latches the scales as it
       starts a CTU. The interface states which CTU a write first affects.
     - apb_scale
   * - 7
     - A core reset alone loses the core's configuration for good, a second
       APB write during it hangs ``apb_pready``, ``coef_ready`` accepts a beat
       at the edge where reset takes effect, and registers behind a closed
       clock gate miss the synchronous reset.
     - serious
     - The core requests the configuration after its reset and holds
       ``coef_ready`` low until it has it. Ready and valid are forced low by
       the synchronized reset. Clock gates are open during reset.
     - core_reset, apb_reset, four-state simulation after reset
   * - 8
     - A ``coef_ready`` decided in the same cycle from the ``coef_*`` inputs
       leaves 1.111 - 0.5 - 0.5 - 0.035 = 0.076 ns for the whole path.
     - serious
     - Two-entry skid buffers on both streams, so ready and valid come from
       registers.
     - placed timing of the port paths at SS, backpressure
   * - 9
     - The sizing rule can pick 3 lanes, which peak at 12 coefficients a cycle.
       Precomputing whole costs for all 80 values of the loop state needs about
       2,560 flops per lane and pushes 4 lanes far past 24,000 cells.
     - serious
     - ``LANES`` from 4 to 6, nearest 24,000 cells, with the planned size
       corrected if 4 exceeds it. The lane precomputes terms and adds them in
       the loop, and tables are shared per engine.
     - first synthesis cell count, with the loop's depth at SS
   * - 10
     - The banks alone put 40 mW on about 2,250 um2. A mesh fed at one point
       per bump, with bumps 50 um apart, drops about 2.7% at 1.6 W/mm2, over
       the top's former 2.0% share.
     - serious
     - Bumps entered as sources spread across their pads, a bump row over the
       bank columns and dense M5 to M7 straps there. The budget is split as
       0.5% in a partition and 2.5% at the top.
     - ir check at both levels
   * - 11
     - Each bank has about 80 switching inputs with 50 ps of hold. About five
       hold buffers per input take 13% of the top's cell area, over the 10%
       target.
     - serious
     - Banks clocked ahead of the registers that drive them, counted in the
       skew target.
     - hold-buffer area script and flat hold at FF
   * - 12
     - A CTU coded entirely as skip has no TU to carry its end flag. Engine 0
       then exports after CTU 2 instead of CTU 1, engine 1 waits for the
       export while its ring fills with row 1, and the rest of row 0 is stuck
       behind it. A skipped last CTU loses the row end as well.
     - serious
     - Every CTU has at least one beat. A CTU without TUs is sent as an
       empty-CTU beat that carries the row and flags, takes no slot and is
       passed on to the level stream.
     - empty_ctu
   * - 13
     - With 34 rows a picture ends on engine 1, whose last-row export goes to
       engine 2. Engine 2 keeps it and loads it for row 2 of the next picture,
       and the error moves on from row to row. The levels stay legal, and
       pictures whose row count is a multiple of 4 do not show it.
     - serious
     - ``coef_last_row`` flags the last row of a picture, and the sending
       engine drops that row's export.
     - handoff
   * - 14
     - Interleaving TU by TU cannot sustain the rate when sizes differ. With
       32x32 TUs in row 0 and 8x8 TUs in rows 1 to 3, a round carries 76 CGs,
       engine 0 needs 256 cycles for its TU, its ring fills and the other
       engines idle, which gives 1,216 / 256 = 4.75 coefficients a cycle.
     - serious
     - Rows are interleaved by work. The next TU comes from the eligible row
       that has been sent the fewest CGs, which keeps the rows within 64 CGs of
       each other.
     - workload, sizes
   * - 15
     - The context update at the end of a CTU is not defined. Replaying every
       coded bin after the CTU would add 1,536 cycles and halve the rate, and
       any approximation in the RTL would differ from the model.
     - serious
     - A bit-exact update from per-lane counters of the bins of the chosen
       levels, one stated function of the old state and the counts. It takes
       76 cycles a CTU, within the CTU's spare cycles at the sustained rate.
     - workload, with every run compared with the model
   * - 16
     - The engines receive neither the slice QP nor the slice type. With a
       slice QP of 32 and a first CU at QP 24, an engine initializes its
       contexts at 24, and the wrong costs pass through the handoff to later
       rows while the output still decodes.
     - serious
     - ``coef_slice_qp`` and ``coef_init_type`` on the side signals, used
       when a first row starts.
     - slice_qp
   * - 17
     - A row of a single CTU (a picture one CTU wide) never reaches the end of
       its second CTU, so the engine never exports, and the next row's engine
       waits for its import forever.
     - serious
     - The engine also exports after the update that ends a row of one CTU,
       never for a last row. The model and the interface state it.
     - handoff (a picture of six one-CTU rows)
   * - 18
     - A 32x32 TU fills its engine's 64-slot ring. Its first CG to be read is
       the last one written, so the next TU of that engine cannot be written
       until the whole TU has been fetched, the engine idles meanwhile, and
       the single input stream stalls behind the full ring. The workload
       sustains 11.02 coefficients a cycle against 13.
     - serious
     - The source sends each TU's CGs in read order, every beat takes the
       next slot of its engine's ring, and fetch reads each CG once it is
       written, so a 32x32 TU streams through the ring (11.33). The write path
       shows each engine's free slots and queue space on a sideband, and the
       source starts a TU only when its engine can take all of it, so the
       stream no longer waits behind one engine. The TU queue has 64 entries,
       the header FIFO 64, and the level store frees each word as it is read.
       The workload, now with a mixed-row picture, sustains 13.62.
     - workload
   * - 19
     - One row of 4x4 TUs on engine 0 beside rows of 32x32 TUs on engines 1
       to 3. A 64-beat TU for a full ring holds the stream about 256 cycles,
       while engine 0 holds only 16 queued one-CG TUs (64 cycles of work) and
       idles. The array falls to about 12.4 coefficients a cycle.
     - serious
     - The TU queue has 64 entries, one per ring slot, and ``tu_credit``
       pulses in the cycle after fetch takes a descriptor. The source starts a
       TU only when its engine has room for all of it, shown on
       ``coef_slots_free`` and ``coef_queue_free``, so a TU never holds the
       stream. The workload has a picture of this row mix.
     - workload, mixed_rows, ring_full
   * - 20
     - Row r+4 becomes eligible while row r is still being sent, so its TUs
       reach engine e with the wrong contexts and its levels go into the wrong
       substream. The fewest-CGs rule is undefined for a row that joins late
       and can give it every beat for hundreds of cycles.
     - serious
     - Row r+1 (r+1 >= 4) also waits until the last beat of row r-3 has been
       sent. Work is counted in CGs from the picture's start, a new row joins
       at the least work of the active rows, an empty-CTU beat counts as one
       CG, and ties go to the lowest row.
     - workload, handoff, mixed_rows
   * - 21
     - ``rst_n`` alone in the middle of a TU, with the source holding the next
       beat valid. After the release the block takes that beat as the first
       of a new TU, the engine waits for an import that never comes, and later
       beats are filed under the wrong TU.
     - serious
     - A core reset ends the TU in progress. The source must drop
       ``coef_valid`` at the reset and offer only the first beat of a TU of a
       picture's first row from then on. The block has no first-beat flag, and
       its beat counters restart with the reset.
     - core_reset, reset_mid_tu
   * - 22
     - The documents fix only the CTU size and the source order, so the same
       rules give anywhere from 12.4 to 15.1 coefficients a cycle, and the 13
       cannot be tested.
     - serious
     - The plan defines the workload run under Rates: two pictures with their
       TU size mix, coded shares, long and empty CGs, ``level_ready`` pattern
       and seed, one of them with a 4x4 row beside 32x32 rows.
     - workload
   * - 23
     - The depth of the FIFO that carries TU headers from dispatch to the
       decision is not stated, and dispatch stalls only on the two stores, so
       128 one-CG TUs in the level store could overflow a shallower FIFO.
     - serious
     - The header FIFO has 64 entries, and dispatch also stalls while it is
       full. It was 16 deep, which cost 1.17 coefficients a cycle in the
       workload.
     - workload, sizes
