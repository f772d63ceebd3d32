Tobol-RDOQ interface
====================

The block ``tobol_rdoq`` takes coefficients from the forward transform on one
256-bit valid/ready stream and returns levels to the entropy coder on another,
both on the core clock ``clk``. An APB slave on ``pclk`` holds the lambda
scales and the status counters. A reconstructed-pixel bus passes through the
block, and the test ports carry the scan chains. The coefficient stream, APB,
clock and resets enter at the north edge and the level stream leaves at the
south edge.

Ports of the top
----------------

.. list-table:: Clocks and resets
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, asserted low, asynchronous assertion

.. list-table:: Coefficient stream (``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``coef_valid``
     - in
     - 1
     - beat valid
   * - ``coef_ready``
     - out
     - 1
     - beat accepted when both are high at a rising edge of ``clk``
   * - ``coef_data``
     - in
     - 256
     - one 4x4 CG, signed coefficient at raster position i = 4y + x in
       bits [16i+15:16i]
   * - ``coef_size``
     - in
     - 2
     - log2(TU size) - 2, 0 for 4x4 to 3 for 32x32
   * - ``coef_comp``
     - in
     - 2
     - 0 Y, 1 Cb, 2 Cr, 3 must not be sent
   * - ``coef_qp``
     - in
     - 6
     - TU QP, 0 to 51
   * - ``coef_lambda_inv``
     - in
     - 16
     - reciprocal lambda, unsigned, in 1/256 bit per squared level step
   * - ``coef_row``
     - in
     - 2
     - CTU row modulo 4, which is the engine number
   * - ``coef_first_row``
     - in
     - 1
     - the row is the first CTU row of a picture
   * - ``coef_last_row``
     - in
     - 1
     - the row is the last CTU row of a picture
   * - ``coef_ctu_end``
     - in
     - 1
     - the TU is the last of its CTU
   * - ``coef_row_end``
     - in
     - 1
     - the TU is the last of its CTU row, and ``coef_ctu_end`` is 1 as well
   * - ``coef_slice_qp``
     - in
     - 6
     - slice QP, used when a first row starts
   * - ``coef_init_type``
     - in
     - 2
     - context initialization type 0 to 2, used when a first row starts
   * - ``coef_empty``
     - in
     - 1
     - empty-CTU beat, see below
   * - ``coef_slots_free``
     - out
     - 28
     - free slots of engine e's ring at [7e+6:7e], 0 to 64
   * - ``coef_queue_free``
     - out
     - 4
     - engine e at bit e, its TU queue has a free entry

.. list-table:: Level stream (``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``level_valid``
     - out
     - 1
     - beat valid
   * - ``level_ready``
     - in
     - 1
     - beat taken when both are high at a rising edge of ``clk``
   * - ``level_data``
     - out
     - 256
     - 16 signed 16-bit levels, raster position i in bits [16i+15:16i]
   * - ``level_row``
     - out
     - 2
     - engine number
   * - ``level_cg``
     - out
     - 6
     - CG index of the beat within its TU
   * - ``level_first``
     - out
     - 1
     - first beat of a TU
   * - ``level_last``
     - out
     - 1
     - last beat of a TU
   * - ``level_size``
     - out
     - 2
     - TU size, coded as ``coef_size``
   * - ``level_comp``
     - out
     - 2
     - component, coded as ``coef_comp``
   * - ``level_cbf``
     - out
     - 1
     - the TU has a nonzero level
   * - ``level_last_cg``
     - out
     - 6
     - CG index of the last nonzero level, 0 when ``level_cbf`` is 0
   * - ``level_last_pos``
     - out
     - 4
     - scan position (0 to 15) of the last nonzero level in that CG, 0 when
       ``level_cbf`` is 0
   * - ``level_ctu_end``
     - out
     - 1
     - last beat of a CTU
   * - ``level_row_end``
     - out
     - 1
     - last beat of a CTU row
   * - ``level_empty``
     - out
     - 1
     - the beat stands for an empty CTU

.. list-table:: APB (``pclk``), pass-through and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - AMBA 3 APB controls
   * - ``apb_paddr``
     - in
     - 8
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - 0 during ``presetn`` and at the first three ``pclk`` edges after its
       release, then 1, so every later transfer has no wait state
   * - ``apb_pslverr``
     - out
     - 1
     - error response
   * - ``recon_in``
     - in
     - 257
     - reconstructed pixels from the north
   * - ``recon_out``
     - out
     - 257
     - ``recon_in`` delayed by exactly two ``clk`` register stages, no reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode (reset synchronizers bypassed)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19
     - chain 4e + c is chain c of engine e (e and c 0 to 3), chains 16 and 17
       are the top's ``clk`` chains and chain 18 its ``pclk`` chain

Streams
-------

Both streams transfer a beat when valid and ready are high at a rising edge of
``clk``. A sender that raises valid keeps it and every field of the beat stable
until the transfer. The block's own ready and valid outputs come from
registers.

Coefficient beats
~~~~~~~~~~~~~~~~~

A TU with N CGs (N = 1, 4, 16 or 64) is sent as N consecutive beats in
reverse CG scan order, k = N-1 down to 0, with its side signals constant over
the TU. This is the order in which the engine reads the CGs, and the block
keeps no index, so the j-th beat of a TU is taken as CG N-1-j. The block counts
the beats, so it has no first or last flag. Beats of different TUs never
interleave.

An empty-CTU beat (``coef_empty`` = 1) stands for a CTU without TUs, for
example one coded entirely as skip. It must have ``coef_ctu_end`` = 1, and its
``coef_row``, row flags, ``coef_slice_qp`` and ``coef_init_type`` are valid.
``coef_data`` and the TU fields are ignored. It takes no slot, but it does take
a descriptor, and it is passed on to the level stream.

Engine space
~~~~~~~~~~~~

``coef_slots_free`` and ``coef_queue_free`` tell the source how much room
each engine has, so that it never starts a TU that would stall the shared
stream behind one engine. Both come from registers in the write path that
count at the port. A beat transferred at an edge is already counted in the
values that follow that edge, and a slot or queue entry that the engine frees
is added back at the edge that samples its ``slot_free`` or ``tu_credit``
pulse. Every value that you see is therefore a lower bound of the room left
for your next beat. A TU's descriptor is counted at its first beat. After
``rst_n`` the registers read 64 and 1.

The sideband only advises. ``coef_ready`` remains the flow control of the
stream, and a beat sent without room simply waits.

Source order
~~~~~~~~~~~~

Rows are sent interleaved by work. The work of a row is the number of CGs
that the source has sent for it, counted from the start of the picture, and
an empty-CTU beat counts as one CG. You must send TUs by these rules:

* TUs follow wavefront order within a row, and a picture starts at row 0 on
  engine 0.
* Row r+1 becomes eligible once two CTUs of row r, or the whole of a row of
  one CTU, have been sent. The rows of consecutive pictures follow each
  other, so row 0 of a picture becomes eligible as the row after the
  previous picture's last row.
* Every row also waits until the last beat of the previous row on its engine
  has been sent, whether that row belongs to the same picture or the
  previous one.
* A row that becomes eligible starts with the least work of the rows that
  are eligible and not yet finished, or with 0 when there is none.
* A TU of N CGs can be sent to engine e when ``coef_slots_free[7e+6:7e]``
  is at least N and ``coef_queue_free[e]`` is 1. An empty-CTU beat needs
  only ``coef_queue_free[e]``.
* The next TU comes from the eligible row with the least work whose next TU
  can be sent. Ties go to the lowest row. When no row can be sent, drop
  ``coef_valid`` and check again in the next cycle.
* Every CTU has at least one beat, which is an empty-CTU beat if it has no TU.

Once a TU has started, its beats must follow without a beat of another TU,
and the room for all of them is already counted. Because a 32x32 TU needs 64
free slots, it can start only when its engine has fetched every CG of its
ring. The engine then still holds up to eight CGs in fetch and the lanes.

A source that breaks the interleaving or ignores the engine space loses no
data. The stream only stalls while one engine's ring or queue is full, and the
rate drops. A row sent before it is eligible can hang the wavefront, and so
can a CTU whose beat is left out. The next row's engine waits for a context
export that is made only after a row's second CTU, or after its only CTU, and
once that engine's ring is full, ``coef_ready`` stays low with the beats that
lead to the export still behind it. A row sent to an engine before the
engine's previous row has ended mixes the contexts of the two rows, and its
levels are wrong.

Level beats
~~~~~~~~~~~

Each engine sends its TUs in the order in which it received them. A TU with
``level_cbf`` = 1 is sent as one beat per CG from ``level_last_cg`` down to 0,
and levels at scan positions past ``level_last_pos`` in CG ``level_last_cg``
are 0. A TU with ``level_cbf`` = 0 is one beat of zero levels with
``level_cg`` = 0. The header fields (``level_size``, ``level_comp``,
``level_cbf``, ``level_last_cg``, ``level_last_pos``) are repeated on every beat
of a TU. ``level_first`` marks the first beat and ``level_last`` the last.
``level_ctu_end`` and ``level_row_end`` are set on the last beat of a TU that
arrived with ``coef_ctu_end`` or ``coef_row_end``.

An empty-CTU beat leaves as one beat with ``level_empty``, ``level_first``,
``level_last`` and ``level_ctu_end`` set, ``level_row_end`` as it was sent,
zero data and all other TU fields 0.

The beats of the four engines are interleaved on the stream, and
``level_row`` tells which engine sent each beat. The entropy coder keeps one
substream per CTU row and follows engine e through rows e, e+4 and so on by the
row-end flags.

APB registers
-------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0x1
     - [0] ``count_en``, the status counters count while it is 1
   * - 0x04
     - LAMBDA_SCALE_LUMA
     - RW
     - 0x100
     - [15:0] scale of ``coef_lambda_inv`` for Y, in 1/256 units
   * - 0x08
     - LAMBDA_SCALE_CHROMA
     - RW
     - 0x100
     - [15:0] scale of ``coef_lambda_inv`` for Cb and Cr
   * - 0x0C
     - STATUS
     - RO
     - 0
     - [0] ``cfg_pending``, a configuration change not yet taken by the core.
       A read that completes at the fifth ``pclk`` edge after ``rst_n``
       falls, or later, also returns 1 until the core has taken the
       configuration again (from the sixth edge when ``rst_n`` falls less
       than one ``clk`` period before a ``pclk`` edge), except that reads
       at three consecutive edges after the release can return 0 while
       ``core_ready`` is still 0.
       [1] ``core_ready``, the core has held a configuration since its reset
   * - 0x10
     - TU_COUNT
     - RO
     - 0
     - TUs that the engines have passed to the level merge, one at each TU's
       first beat, empty beats excluded
   * - 0x14
     - ZERO_TU_COUNT
     - RO
     - 0
     - of those, TUs with ``level_cbf`` = 0
   * - 0x18
     - CTU_COUNT
     - RO
     - 0
     - CTU-end beats that the engines have passed to the level merge,
       empty-CTU beats included

Other bits read 0, and writes to them are ignored. An access to an unmapped
address, or a write to a RO register, returns ``apb_pslverr`` = 1 and
``apb_prdata`` = 0 and has no effect. A count can include TUs whose beats
still wait in the level merge, for example while ``level_ready`` is low.

A write completes at once and marks the configuration changed. The core takes
the whole configuration (CTRL and both scales) through a four-phase
request and acknowledge handshake, with the data held stable in a transfer copy
while the request is up. The counters are 32 bits wide, wrap, and live in the
``clk`` domain. A second four-phase handshake copies a snapshot of all three to
the ``pclk`` side continuously, and reads return the latest snapshot.

While ``core_ready`` reads 1, a STATUS read that completes at the 11th
``pclk`` edge after the last write completes and at the 12th after ``rst_n``
is released, or later, returns ``cfg_pending`` = 0.
Once both resets have been released for 13 ``pclk`` cycles, a read returns
counts at most 11 ``pclk`` cycles old. These bounds take ``clk`` at 900 MHz
and ``pclk`` at 100 MHz. They hold as long as four ``clk`` periods fit in one
``pclk`` period (six for the bound after ``rst_n`` is released), and they
grow beyond that ratio.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. In ``test_mode`` the raw reset pin is used
instead.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - While asserted
     - After release
   * - ``rst_n``
     - Every ``clk`` register resets, and ``coef_ready``, ``level_valid`` and
       every internal ready and valid are held low by the synchronized reset.
       TUs, levels and context states in the core are lost, and a TU in
       progress on the coefficient stream ends. A STATUS read that completes
       at the fourth ``pclk`` edge after ``rst_n`` falls, or later, returns
       ``core_ready`` = 0 (from the fifth edge when ``rst_n`` falls less than
       one ``clk`` period before a ``pclk`` edge). The APB registers keep
       their values.
     - The core requests the whole configuration and holds ``coef_ready`` low
       until it has it. The status counters restart at 0. The first beat that
       the block takes is the first beat of a TU.
   * - ``presetn``
     - The APB registers return to their reset values, and ``apb_prdata`` and
       ``apb_pready`` are 0. Core traffic continues with the configuration
       that the core holds.
     - ``apb_pready`` is 0 at the first three ``pclk`` edges after the
       release, so an access started then has wait states. The counters read
       0 until the first snapshot arrives, and that snapshot can hold counts
       taken before the reset. The APB side marks the configuration changed,
       so the core receives the default values, and each engine switches them
       in at its next CTU start.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - Bank read port
     - up to 4 engine read ports on one bank in one cycle, because port p
       reaches only banks 2p, 2p+1, 2p+4 and 2p+5
     - Round robin over the ports. Losers wait in their request skid. Each
       port's responses return in its request order. The order between ports
       is free.
   * - Bank slot
     - a write path write and an engine read
     - They never meet on one address, because a slot is written only after it
       is freed and read only after ``slot_written`` has reported it.
   * - Slot ring or descriptor queue
     - a beat for an engine whose ring or queue is full
     - ``coef_ready`` is low and the beat waits, which also holds beats for the
       other engines. The first beat of a TU waits for a free slot and a free
       queue entry, its later beats for a free slot, and an empty-CTU beat for
       a free queue entry. A source that follows the engine space never meets
       this case.
   * - Free-slot count
     - a CG taken for an engine and ``slot_free`` from it in one cycle
     - Both apply and the count is unchanged. The same holds for the
       sideband's count.
   * - Credit count
     - a descriptor sent (``tu_valid``) and ``tu_credit`` in one cycle
     - Both apply and the count is unchanged. The same holds for the
       sideband's count.
   * - Level merge
     - complete beats of several engines
     - Round robin over complete beats. The beats of one TU, and of one engine,
       stay in order.
   * - Level stream
     - ``level_ready`` low
     - The merge and then the engines' level ports wait. No beat is lost.
   * - Level store or cost store
     - a CG to dispatch while the store is full
     - Dispatch and the lanes wait until the output unit frees space. A fully
       long 32x32 TU fills the level store on its own.
   * - Level store or cost store port
     - a lane write and a read of the decision or output unit
     - Either order is correct, because an entry is read only after it is
       written and written only after it is freed.
   * - Import buffer
     - an export while the buffer holds a state
     - ``ctx_in_ready`` is low and the exporting engine waits. It starts no CG
       of its next CTU until the export is accepted.
   * - APB during core reset
     - a write or read while ``rst_n`` holds the core
     - Writes complete and are held until the core takes them after the
       reset. Reads return the registers and the last snapshot.
   * - Configuration transfer
     - an APB write while a transfer is in flight
     - The write marks the configuration changed again, so another transfer
       follows with the new values.
   * - Lambda scale
     - a write and the CTU starts of the engines
     - A CTU uses the scale pair that its engine holds when fetch takes the
       CTU's first descriptor from the TU queue. The pair is applied to each
       TU's ``coef_lambda_inv`` in fetch and travels with the TU's CGs, so the
       lanes can still work on the previous CTU with its own pair. The first
       CTU to use a new value is one whose first descriptor is taken after the
       transfer that carries it has completed, which is before ``cfg_pending``
       reads 0. A CTU whose first descriptor was taken before the write uses
       the old value.

Engine ports
------------

All engine ports are on the edge that faces the spine, and every engine output
comes from a register. Valid and ready outputs are low while the engine is in
reset.

.. list-table:: ``rdoq_engine``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - ``rst_n`` is the top's synchronized core reset, registered once more in
       the engine
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the engine's chains
   * - ``tu_valid``
     - in
     - 1
     - one TU descriptor, no ready
   * - ``tu_size``, ``tu_comp``, ``tu_qp``, ``tu_lambda_inv``
     - in
     - 2, 2, 6, 16
     - as the ``coef_*`` fields
   * - ``tu_first_row``, ``tu_last_row``, ``tu_ctu_end``, ``tu_row_end``,
       ``tu_empty``
     - in
     - 1 each
     - as the ``coef_*`` flags
   * - ``tu_slice_qp``, ``tu_init_type``
     - in
     - 6, 2
     - as the ``coef_*`` fields
   * - ``tu_credit``
     - out
     - 1
     - one-cycle pulse in the cycle after fetch takes a descriptor from the
       queue
   * - ``rd_req_valid``, ``rd_req_ready``
     - out, in
     - 2
     - read port p at bit p
   * - ``rd_req_slot``
     - out
     - 12
     - port p at [6p+5:6p], ring index 0 to 63
   * - ``rd_req_word``
     - out
     - 2
     - port p at bit p, the lower bit of the word index (port p reads words 2p
       and 2p+1)
   * - ``rd_rsp_valid``
     - in
     - 2
     - response of port p, no ready
   * - ``rd_rsp_data``
     - in
     - 128
     - port p at [64p+63:64p]
   * - ``slot_written``
     - in
     - 1
     - a CG was written into the next slot of the ring
   * - ``slot_free``
     - out
     - 1
     - frees the oldest slot of the ring
   * - ``lvl_valid``, ``lvl_ready``
     - out, in
     - 1 each
     - one quarter beat per transfer
   * - ``lvl_data``
     - out
     - 64
     - levels 4q to 4q+3 (raster), level 4q+j at [16j+15:16j]
   * - ``lvl_quarter``
     - out
     - 2
     - quarter index q
   * - ``lvl_cg``, ``lvl_first``, ``lvl_last``, ``lvl_size``, ``lvl_comp``,
       ``lvl_cbf``, ``lvl_last_cg``, ``lvl_last_pos``, ``lvl_ctu_end``,
       ``lvl_row_end``, ``lvl_empty``
     - out
     - as ``level_*``
     - constant over the four quarters of a beat
   * - ``ctx_out_valid``, ``ctx_out_ready``, ``ctx_out_data``
     - out, in, out
     - 1, 1, 64
     - context export
   * - ``ctx_in_valid``, ``ctx_in_ready``, ``ctx_in_data``
     - in, out, in
     - 1, 1, 64
     - context import
   * - ``cfg_lambda_scale_luma``, ``cfg_lambda_scale_chroma``
     - in
     - 16 each
     - from the core configuration register, stable between transfers,
       sampled at the edge at which fetch takes a CTU's first descriptor,
       which starts that descriptor's ``tu_credit`` pulse
   * - ``stat_tu``, ``stat_zero_tu``, ``stat_ctu``
     - out
     - 1 each
     - pulses for a TU header beat sent (not empty), one with cbf 0, and a
       CTU-end beat sent

The write path holds one credit for each free entry of an engine's 64-entry
TU queue, one entry for each ring slot, and sends a descriptor only against a
credit. Credits and free slots are counted from 0 to 64 in 7 bits. It raises
``tu_valid`` for one cycle after it has taken the first beat of a TU, or an
empty-CTU beat, from its skid, and gets the credit back with ``tu_credit``.
``slot_written`` reports a TU's first CG in the cycle of its ``tu_valid``,
never before, and each later CG in a later cycle.

The write path also keeps a count of the free slots of each ring, which it
decrements with each CG and increments with ``slot_free``, and takes no beat
for a full ring. A TU takes the slots that follow the previous TU of the same
engine, one per beat, so CG k lands in ring index (base + N-1-k) mod 64, where
base is the index after the previous TU's last CG. A ring can hold all 64
slots written and none read, for example a 32x32 TU that arrives during a
CTU-end update. ``slot_written`` pulses for one
cycle from a register loaded at the same edge at which the banks take the CG,
so the write is complete before the engine can see the pulse. The engine
counts the pulses and requests no slot that has not been reported.

A read request names a ring index and the lower bit of a word index. The spine
forms the word index 2p + ``rd_req_word[p]`` for port p and adds 64e to the
ring index. Responses carry no ready, so an engine requests only what it has
room for. They return in request order per port, with the latency given in
*Tobol-RDOQ specification and plan*, Timing budgets. The engine reads the slots
in ring order and pulses ``slot_free`` for each, in the same order, once all
four words of its CG have returned.

A level beat crosses the level port as four transfers, quarters 0 to 3 in
order.

A context export is 9 beats of 64 bits. The 532-bit state vector holds context
c at bits [7c+6:7c] as {valMps, pState}. It is zero-padded to 576 bits, and
beat b carries bits [64b+63:64b]. Engine e exports to engine (e + 1) % 4
through two spine register stages with valid and ready. The importer holds one
state. The export follows the update that ends the second CTU of a row, or the
update that ends a row of one CTU, and a last row never exports.

Integration notes
-----------------

Source order. The forward transform must send in the order given under
Source order, reading the engine space. The workload that measures the
sustained rate follows it.

CTU size. The throughput assumes 64x64 CTUs in 4:2:0. Smaller CTUs bring the
CTU-end update and the row handoff round more often, and the rate falls.

Reset and configuration. You can release ``presetn`` and ``rst_n`` in either
order. Write the lambda scales and CTRL after ``presetn`` is released. Once
``rst_n`` is released, wait for ``coef_ready``, or for STATUS to read
``core_ready`` = 1 and ``cfg_pending`` = 0, before the first beat. A core
reset alone ends the TU in progress, and the block takes no index with a
beat, so drop ``coef_valid`` at the reset and offer nothing but the first beat
of a TU of a picture's first row (``coef_first_row`` = 1) from then on. The
engines have no context states after the reset, which is why the picture
restarts.

Pass-through bus. ``recon_out`` is ``recon_in`` two ``clk`` cycles later. The
stages have no reset and carry whatever the bus holds, during reset as well.
