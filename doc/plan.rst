Tobol-RDOQ specification and plan
=================================

Tobol-RDOQ quantizes the transform units (TUs) of one HEVC encode pipe with
rate-distortion optimization. The forward transform sends coefficients on a
256-bit stream. They wait in eight banks in the spine and are read by four
engines, each of which works one CTU row of the wavefront. An engine chooses
the level of every coefficient and the last position of each TU, and the spine
merges the levels of the four engines into one 256-bit stream to the entropy
coder. The SoC has two encode pipes with one array each. The block is built in
ASAP7 for 900 MHz at the SS corner (0.63 V, 100 C).

The ports, registers, stream rules and resets are specified in
*Tobol-RDOQ interface*. The rules in the sections on quantization, contexts and
CTU sequence below are bit-exact. The reference model (``rdoq_model_pkg``)
implements them, and the testbench compares every level beat with it.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Memories
   * - top
     - ``tobol_rdoq``
     - 1
     - 25,000 of its own (26,803 at synthesis)
     - 8 banks, ``fakeregfile_128x64`` (1R1W)
   * - partition
     - ``rdoq_engine``
     - 4 (``u_engine0`` to ``u_engine3``)
     - 77,000 each at ``LANES`` = 4 (92,997 at synthesis)
     - level store ``fakeram_256x64``, cost store ``fakeram_256x128`` (1RW)

The engine parameter ``LANES`` sets the size of the array. The block
specification accepts 3 to 6 lanes, but 3 lanes peak at 12 coefficients a
cycle, below the sustained target, so only 4 to 6 are used. Every SRAM, clock
gate and synchronizer sits behind a wrapper (``rdoq_bank``,
``rdoq_cost_store``, ``rdoq_level_store``, ``rdoq_clock_gate``,
``rdoq_sync2``, ``rdoq_reset_sync``).

The core clock ``clk`` runs at 900 MHz (1.111 ns). The APB clock ``pclk`` runs
at 100 MHz, asynchronous to ``clk``. The modes are ``func`` and ``shift``. In
``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.
Setup uncertainty is 35 ps and hold uncertainty 8 ps.

Data flow and pipeline
----------------------

Each input beat carries one 4x4 coefficient group (CG). It passes a two-entry
skid buffer, so ``coef_ready`` comes from a register. The source sends the CGs
of a TU in the order in which the engine reads them, from k = N-1 down to 0.
The write path places each beat in the next slot of the ring that belongs to
the TU's engine and writes the CG's four 64-bit words into four banks in one
cycle. Every TU, whatever its size, therefore lies in its ring in read order.
With the first beat of a TU, or with an empty-CTU beat, the write path sends
one descriptor to the engine's TU queue (64 entries), against a credit count
that the engine returns with ``tu_credit``. After each CG it pulses
``slot_written`` to the engine, which reads no slot that has not been reported
written. An engine starts on a TU while the TU's later CGs are still arriving,
and a 32x32 TU streams through the ring instead of filling it. The stream waits
when the engine's ring is full, and at a TU's first beat when its queue is full.

The write path also counts, per engine, the free slots and free queue entries
as seen at the input port, and shows them to the source on a sideband
(``coef_slots_free``, ``coef_queue_free``). The source starts a TU only when
its engine can take the whole TU, so with a conforming source the stream never
waits behind one engine while the others run dry.

The sizes follow from the rates. The stream carries one CG a cycle and an
engine consumes one CG every 4 cycles, so a full ring of 64 CGs is 256 cycles
of one engine's work. A 32x32 TU holds the stream for 64 cycles, in which each
other engine consumes 16 CGs. The TU queue has one entry per ring slot, so an
engine can buffer 256 cycles of work whatever its TU sizes are. With a 16-entry
queue an engine fed 4x4 TUs would hold only 64 cycles of work beside engines
fed 32x32 TUs. A 32x32 TU can only start on an empty ring. Its engine then
still holds up to 8 CGs (32 cycles) in the CG buffer and the lanes, and the
TU's first CG reaches a lane about 8 cycles after its beat, so the engine idles
only when the stream is held by another engine's long TU at that moment.

An engine works in these steps:

* Fetch reads a TU's CGs from k = N-1 down to 0, four words each, over both
  read ports, each CG as soon as it has been reported written. Its prequantizer computes the rounded level, error and sign of
  8 coefficients a cycle, keeps bitmaps of the rounded levels of the current
  TU, forms the flags of each CG and hands complete CGs to dispatch.
* Dispatch sends CGs to the lanes in strict round robin and allocates a
  cost-store entry and 2 or 4 level-store words for each. With the first CG
  of each TU, and with an empty-CTU beat, it pushes the TU's header into a
  64-entry FIFO to the decision unit. It stalls while either store or the
  header FIFO is full, so the FIFO can be shallower than the 128 one-CG TUs
  that the level store can hold.
* A lane (``rdoq_lane``) takes one CG at a time, 16 cycles a CG. Its pipeline
  selects the coefficient and its contexts, forms the squares and their
  products with the reciprocal lambda, looks up costs and bit terms, and adds
  partial sums ahead of a one-cycle loop. The loop carries only ``g1ctx``,
  ``c1n``, ``g2done`` and the Rice parameter, adds the precomputed terms,
  chooses the level and updates that state. Each lane has its own clock gate,
  enabled while it is busy or in reset.
* Each lane writes one cost word per CG into the cost store and the CG's
  chosen levels into the level store. A CG whose largest rounded level is at
  most 126 is stored short, as 8-bit codes in two words. Any other CG is stored
  long, as 16-bit levels in four words. A chosen level never exceeds its
  rounded level, so the format is known before the loop. A CG whose chosen
  levels are all 0 (has_nz = 0) keeps its words but is not written.
* The decision unit reads a finished TU's cost words for k = 0 to N-1, one a
  cycle, and fixes ``cbf`` and the last position. The output unit then reads
  the level words from the last CG down to CG 0 and sends each CG as four
  64-bit quarters on the level port. A CG with has_nz = 0 is sent as zeros
  without a read. The output releases the words of CGs that are not sent when
  it starts a TU, and every other word as its read is granted. The words lie
  in read order, and a released word cannot be written again before its CG
  has been dispatched and passed a lane.
* The context unit (``rdoq_ctx_unit``) holds the 76 context states and a cost
  cache of both bin values for each, which is recomputed whenever a state is
  written. It runs the initialization, the CTU-end update and the load from the
  import buffer (76 cycles each, one context a cycle), and the export.

The spine merge keeps a quarter FIFO per engine, assembles four quarters into a
beat and sends complete beats in round robin over the engines through a
two-entry output skid, so ``level_valid`` does not depend on ``level_ready`` in
the same cycle.

Lambda scales, enables and status counters sit in APB registers in the ``pclk``
domain. The core takes the configuration through a four-phase handshake, and
status snapshots return the same way. The reconstructed-pixel bus passes
through two register stages without reset, the first at the spine's north end
and the second at its south end.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Contents
   * - coefficient banks
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - 256 CG slots, 64 per engine as a ring
   * - cost store
     - ``fakeram_256x128``
     - 1 per engine
     - 16.72 x 84.0
     - 256 cost words as a ring, one per CG
   * - level store
     - ``fakeram_256x64``
     - 1 per engine
     - 16.72 x 42.0
     - 256 level words as a ring, 2 per short CG and 4 per long CG

Global slot s of engine e is 64e plus its ring index. Word w of a slot holds
coefficients 4w to 4w+3, with coefficient 4w+j at bits [16j+15:16j], and lives
in bank 4(s & 1) + w at address s >> 1. Every ring is striped over all eight
banks, so reads of different engines meet in banks. Reads and writes use
separate bank ports. A slot is freed once all four words of its CG have been
read. Because every TU is read in ring order, slots are freed one at a time in
ring order for every TU size, and a slot can be written again while later CGs
of the same TU are still being read.

In the level store, a short CG keeps positions 0 to 7 in word 0 and 8 to 15 in
word 1, position i at bits [8i+7:8i] of its word as an 8-bit two's complement
code. A long CG keeps positions 4w to 4w+3 in word w as 16-bit levels. The
store holds two 32x32 TUs of short codes, or one of long codes. Because the
output frees words as it reads them, a TU streams through the store, and the
lanes wait only while the store is full of words that the output has not
reached.

Quantization and cost
---------------------

The constants are the tables of ``rdoq_tables_pkg``, generated by
``tools/gen_tables.py``:

* ``QUANT_SCALE`` = {26214, 23302, 20560, 18396, 16384, 14564}, indexed by
  qp % 6.
* ``BIN_COST_MPS`` and ``BIN_COST_LPS`` hold 11-bit costs in 1/256 bit for
  the 64 CABAC states. With pLPS(s) = 0.5 (0.01875 / 0.5)^(s/63), the MPS cost
  is round(-log2(1 - pLPS(s)) 256) and the LPS cost round(-log2(pLPS(s)) 256),
  rounding halves up.
* ``INIT_VALUE`` holds the 8-bit initValue for each init type (0 to 2) and
  context, typed in from the initialization tables of ITU-T H.265, 9.3.2.2
  for coded_sub_block_flag, sig_coeff_flag, coeff_abs_level_greater1_flag and
  coeff_abs_level_greater2_flag.
* ``SCAN_X`` and ``SCAN_Y`` give the up-right diagonal scan of ITU-T H.265,
  6.5.3, for the positions n of a CG. The same scan over W x W CGs
  (W = 1, 2, 4, 8) orders the CGs of a TU (``CG_SCAN_X8``, ``CG_SCAN_Y8`` and
  the ``_4`` and ``_2`` tables).
* ``CTX_IDX_MAP`` = {0, 1, 4, 5, 2, 3, 4, 5, 6, 6, 8, 8, 7, 7, 8, 8},
  indexed by 4y + x.
* ``GROUP_IDX`` = {0, 1, 2, 3, 4, 4, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7, 8 (8
  times), 9 (8 times)}.

Every coefficient c (signed 16 bits) of a TU with QP qp and log2 size L2 (2 to
5) is quantized in integers as follows. ``scale`` is the lambda scale that the
engine latched for the TU's component (luma for Y, chroma for Cb and Cr), and
``lambda_inv`` the TU's ``coef_lambda_inv``.

.. code-block:: text

   rl = min(65535, (lambda_inv * scale) >> 8)
   a  = |c|                          16 bits unsigned, |-32768| = 32768
   p  = a * QUANT_SCALE[qp % 6]      31 bits
   q4 = p >> (17 + qp / 6 - L2)      level with 4 fraction bits
   L0 = (q4 + 8) >> 4                rounded level, at most 13107
   ea = q4 - 16 * L0                 -8 to 7
   eb = ea + 16
   ez = min(q4, 63)
   da = min(1048575, (ea * ea * rl) >> 8)
   db = min(1048575, (eb * eb * rl) >> 8)
   dz = min(1048575, (ez * ez * rl) >> 8)

The candidates are A = L0 (valid when L0 >= 1), B = L0 - 1 (valid when
L0 >= 2) and Z = 0. Costs are unsigned, in 1/256 bit. The cost of a bin on
context ctx is ``BIN_COST_MPS[pState]`` when the bin equals the context's
valMps and ``BIN_COST_LPS[pState]`` otherwise, with the context states held
fixed for the whole CTU.

Contexts
--------

Each engine keeps 76 contexts. A state is {valMps, pState}, 7 bits.

.. list-table::
   :header-rows: 1

   * - Index
     - Syntax element
   * - 0 to 26
     - sig_coeff_flag luma, sigCtx 0 to 26
   * - 27 to 41
     - sig_coeff_flag chroma, 27 + sigCtx (0 to 14)
   * - 42 to 57
     - greater1 luma, 42 + 4 ctxSet + g1ctx (ctxSet 0 to 3)
   * - 58 to 65
     - greater1 chroma, 58 + 4 ctxSet + g1ctx (ctxSet 0 to 1)
   * - 66 to 69
     - greater2 luma, 66 + ctxSet
   * - 70 to 71
     - greater2 chroma, 70 + ctxSet
   * - 72 to 73
     - coded_sub_block_flag luma, 72 + csbfCtx
   * - 74 to 75
     - coded_sub_block_flag chroma, 74 + csbfCtx

At the start of the first row of a picture, every context c is initialized
from the slice QP q and the init type t (``>>`` is arithmetic):

.. code-block:: text

   v      = INIT_VALUE[t][c]
   slope  = (v >> 4) * 5 - 45
   offset = ((v & 15) << 3) - 16
   pre    = clip3(1, 126, ((slope * clip3(0, 51, q)) >> 4) + offset)
   valMps = pre <= 63 ? 0 : 1
   pState = valMps ? pre - 64 : 63 - pre

Flags of a CG
~~~~~~~~~~~~~

CG k of a TU with N = W x W CGs sits at (cx, cy), the diagonal scan of k.
Fetch computes the rounded levels of every CG as its words arrive, and it
fetches k = N-1 first, so the following flags are known before a lane starts
CG k. nzR(j) means that CG j has a rounded level L0 >= 1, and gtR(j) that it
has one L0 >= 2.

.. code-block:: text

   csbf_right = CG (cx+1, cy) exists and nzR
   csbf_below = CG (cx, cy+1) exists and nzR
   prevCsbf   = csbf_right + 2 * csbf_below
   csbfCtx    = min(csbf_right + csbf_below, 1)
   prev_gt1   = k + 1 < N and gtR(k+1)
   ctxSet     = (k == 0 or chroma ? 0 : 2) + prev_gt1
   long       = max L0 in the CG > 126

For position (x, y) of the CG, at (xC, yC) = (4cx + x, 4cy + y) in the TU:

* When L2 = 2, sigCtx = ``CTX_IDX_MAP[4 yC + xC]``.
* Otherwise, when xC + yC = 0, sigCtx = 0.
* Otherwise sigCtx starts from prevCsbf. For prevCsbf 0 it is 2 when x+y = 0,
  1 when x+y < 3, else 0. For prevCsbf 1 it is 2 when y = 0, 1 when y = 1,
  else 0. For prevCsbf 2 it is 2 when x = 0, 1 when x = 1, else 0. For
  prevCsbf 3 it is 2. Luma then adds 3 when (cx, cy) is not (0, 0), and adds 9
  when L2 = 3, else 21. Chroma adds 9 when L2 = 3, else 12.

The last position is costed at one bit per bin. With TU size S = 4 << (L2-2),
``bins(v) = g + (g < gmax ? 1 : 0) + (g > 3 ? (g >> 1) - 1 : 0)`` for
g = ``GROUP_IDX[v]`` and gmax = ``GROUP_IDX[S-1]``, and
lastbits = 256 (bins(xC) + bins(yC)).

Coefficient loop
~~~~~~~~~~~~~~~~

A lane takes one coefficient a cycle, scan positions n = 15 down to 0. At each
CG start it resets g1ctx = 1, c1n = 0, g2done = 0 and the Rice parameter
k = 0. For a candidate level V >= 1:

.. code-block:: text

   gt1p   = c1n < 8
   gt2p   = gt1p and V > 1 and not g2done
   base   = 1 + gt1p + gt2p
   rem    = V - base, present when V >= base
   R(V)   = (gt1p ? cost(gt1ctx, V > 1) : 0)
          + (gt2p ? cost(gt2ctx, V > 2) : 0)
          + (rem present ? 256 * bits(rem, k) : 0)
   gt1ctx = greater1 base + 4 ctxSet + g1ctx
   gt2ctx = greater2 base + ctxSet
   bits(r, k) = r < (4 << k) ? (r >> k) + 1 + k
                             : 4 + 2m - k,  m = floor(log2(r - (2 << k)))

   cA = da + cost(sig, 1) + 256 + R(L0)
   cB = db + cost(sig, 1) + 256 + R(L0 - 1)
   cZ = dz + cost(sig, 0)

bits(r, k) is the length of coeff_abs_level_remaining in H.265 (9.3.3.11),
a truncated Rice prefix with cMax = 4 << k and, when the prefix reaches
cMax, an EG(k + 1) suffix of r - (4 << k).

The lane chooses the valid candidate of least cost, and a tie goes to A, then
B, then Z. This gives the chosen level Lc and its cost cc. When Lc >= 1 the
state is updated:

* If gt1p, c1n increases by 1. g1ctx becomes 0 when Lc > 1, else
  min(g1ctx + 1, 3) when g1ctx > 0, else stays 0. If Lc > 1, g2done becomes 1.
* If rem was present for Lc and Lc > (3 << k), k becomes min(k + 1, 4).

While the loop runs, Su and Sc are the sums of dz and of cc over the positions
processed before n. When Lc(n) >= 1, delta(n) = Su - Sc - cost(sig(n), 1) +
lastbits(n). The CG's best position is the one with the least delta, and a tie
keeps the one found first (higher n). At the end of the CG, C is the sum of cc,
U the sum of dz, has_nz tells whether any Lc >= 1, and csbf_cost is the cost of
has_nz on the CG's coded_sub_block_flag context. The output level is -Lc for a
negative coefficient, else Lc.

Each lane also counts bins for the CTU-end update. For every coefficient's
chosen level, the sig bin (Lc >= 1) goes to its sig context. When Lc >= 1 and
gt1p, the greater1 bin (Lc > 1) goes to gt1ctx, and when gt2p holds for Lc, the
greater2 bin (Lc > 2) goes to gt2ctx. A bin of 1 adds 1 and a bin of 0 adds -1
to a 4-bit signed counter for each context and lane, which saturates at -8
and +7. The coded_sub_block_flag contexts are not counted, so they keep their
initial or imported states. Note that the counts come from the lanes' choices, ahead of the
last-position decision, so bins of levels that the decision later zeroes are
counted as well.

Cost word and decision
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Cost word (128 bits, one per CG)
   :header-rows: 1

   * - Bits
     - Field
   * - [25:0]
     - C
   * - [51:26]
     - U
   * - [78:52]
     - delta, 27-bit two's complement, 0 when has_nz = 0
   * - [82:79]
     - best position n
   * - [83]
     - has_nz
   * - [94:84]
     - csbf_cost
   * - [95]
     - long
   * - [101:96]
     - CG index k
   * - [127:102]
     - 0

The decision reads the cost words k = 0 to N-1 in signed 34-bit arithmetic:

.. code-block:: text

   A = 0, B = 0, best = 0, found = 0, last_cg = 0, last_pos = 0
   for k = 0 to N-1:
       if has_nz:
           V = A + C + delta - B - U
           if V < best: best = V, found = 1, last_cg = k, last_pos = position
       A += C + (k > 0 ? csbf_cost : 0)
       B += U
   cbf = found

When cbf = 1 the TU is sent as one beat per CG from k = last_cg down to 0, and
positions past last_pos in CG last_cg are sent as 0. When cbf = 0 the TU is
one beat of zero levels with CG index 0. An empty-CTU beat has no decision and
is passed on as one beat. The beat fields are given in *Tobol-RDOQ interface*.

CTU and row sequence
--------------------

Each engine applies these rules to its own rows.

* Lanes. The i-th CG that the engine dispatches in a CTU (i from 0, in TU
  order and within a TU from CG N-1 down) goes to lane i % ``LANES``.
* Lambda scales. Fetch latches both scales when it takes the first
  descriptor of a CTU from the TU queue, and applies the TU's scale to its
  ``coef_lambda_inv`` at once. The product rl travels with every CG of the
  TU, so a CTU uses one scale pair even while the lanes are still working on
  the previous CTU.
* CTU-end update. After the last CG of a CTU has left every lane, and also for
  an empty CTU, the context unit takes s, the signed sum of the lane counters
  of each context, and sets sm = s when valMps = 1 and sm = -s otherwise. When
  sm >= 0, pState becomes min(62, pState + (sm >> 2)). Otherwise
  t = pState - ((-sm) >> 2). When t >= 0, pState becomes t, else pState
  becomes 0 and valMps flips. The counters clear when the update ends. The
  update takes 76 cycles, one context a cycle, and no CG of the next CTU starts
  before it ends. An empty CTU leaves every counter at 0, and every pState is
  at most 62 (initialization gives at most 62, and the update at most 62), so
  its update would change nothing. The engine skips it, unless the CTU is
  the one after which the row exports.
* Row start. The first TU or empty beat after reset or after a row end starts
  a row. On a first row the engine initializes its contexts and discards any
  state held in its import buffer. On any other row it waits until the import
  buffer holds a state, loads it and frees the buffer.
* Export. After the update that ends the second CTU of a row (CTU index 1,
  counting from 0, empty CTUs included), engine e exports its states to engine
  (e + 1) % 4. A row with only one CTU exports after the update that ends it.
  A last row of a picture never exports. No CG of the next CTU starts before
  the export has been accepted.

Rates
-----

.. list-table::
   :header-rows: 1

   * - Rate
     - Figure
     - Derivation
   * - Peak
     - 16 coefficients a cycle
     - 4 engines x 4 lanes, equal to one input beat a cycle
   * - Sustained target
     - 13 coefficients a cycle
     - measured by the workload run (``FIGURE coefs_per_cycle``)
   * - Bank reads at peak
     - 4 words a cycle of 8 ports
     - each engine needs 1 word a cycle of its 2 ports
   * - Bank writes
     - 4 words a cycle
     - one input beat
   * - Level store at peak
     - 1.0 access a cycle
     - 0.5 write and 0.5 read, short codes, less the CGs of zero levels
   * - Cost store at peak
     - 0.5 access a cycle
     - one word written and read per CG, 16 cycles a CG per lane
   * - Level output
     - 1 beat a cycle
     - 4 level-port quarters per beat, 4 engines

The sustained figure is measured by the ``workload`` run of the testbench,
whose source follows the source order and the engine space of *Tobol-RDOQ
interface*. The figure counts the coefficients taken in the cycles in which
four rows are open. A row is open from the cycle in which it becomes eligible
until the source starts its last TU. The run sends two pictures with slice QP
30 and init type 1, from the seed 2523073144 that the testbench derives from
the run's name:

* A random picture of 8 rows of 8 CTUs. Each CTU has four 32x32 CUs with a QP
  drawn from 22 to 37. The luma quadtree starts at 32x32 and each chroma
  component's at 16x16, and each node splits with 45% down to 4x4. A luma
  TU is coded with 70% and a chroma TU with 50%. ``coef_lambda_inv`` is 900
  for luma and 1150 for chroma, plus 12 per QP step above 22 and 0 to 31 at
  random. 5% of the TUs quantize to zero, 20% of the CGs other than CG 0 are
  zero, and 2% of the CGs carry long levels. No CTU is empty.
* A mixed picture of 4 rows of 8 CTUs, every CTU fully coded, with the TU
  contents drawn as above. The row on engine 0 carries only 4x4 TUs (384
  one-CG TUs a CTU), and the rows on engines 1 to 3 carry 32x32 luma and
  16x16 chroma TUs (12 TUs a CTU).

``level_ready`` stays high, and the source drops ``coef_valid`` only while no
row can be sent.

Note that short codes at peak use the single level-store port fully. A long CG
needs twice the traffic, so an engine working long CGs is held to half its
peak by the store, and 5 or 6 lanes cannot raise an engine's peak above the
store's port or the 4 levels a cycle of its level port. The sustained target
needs 3.25 coefficients a cycle per engine, which is 0.81 level-store access a
cycle with short codes.

A 64x64 CTU in 4:2:0 has 6,144 coefficients. An engine at peak takes 1,536
cycles for it, and at the sustained target it may take 1,890. The 354 cycles
between them must cover the CTU-end update (76 cycles) and the lane drain
before it, which leaves 278 cycles for the drain and for bank conflicts. The
budget has no term for input stalls, because a source that follows the engine
space never stalls the stream. The
row start (76 cycles) and the export come once per row of 120 CTUs at 8K, so
they are left out of this budget.

Timing budgets
--------------

The port budgets at the top leave the following internal time at SS, after the
external delay and the setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay (ns)
     - Internal time (ns)
   * - Coefficient stream, in and ``coef_ready`` out
     - 0.5
     - 1.111 - 0.5 - 0.035 = 0.576
   * - Level stream, out and ``level_ready`` in
     - 0.45
     - 1.111 - 0.45 - 0.035 = 0.626
   * - Pass-through, each end
     - 0.39
     - 1.111 - 0.39 - 0.035 = 0.686
   * - APB
     - 5
     - 10 - 5 - 0.035 = 4.965
   * - Every port in ``shift``
     - 5
     - 4.965

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load 4 fF. Every stream
port meets a register at the port, because ready is registered on both
streams. The engine's budgets are the project's own, derived from flat timing,
and every engine output comes from a register.

The read path takes 5 cycles from request to data when the bank is free:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Placed in
   * - 0
     - engine request register (``rd_req_*``) launches
     - engine
   * - 1
     - spine request skid, 2 entries per port
     - spine strip at the engine
   * - 2
     - arbitration winner into the bank address register
     - bank column
   * - 3
     - macro clocks the address in and reads
     - bank
   * - 4
     - crossbar register
     - spine strip at the engine
   * - 5
     - engine return register
     - engine

The bank's access time is 218 ps and its setup and hold 50 ps (estimates).
Because the bank clock runs early (see Clock tree), the path from the bank to
the crossbar register gains the offset and the address path loses it.

The context handoff leaves the export register at edge 0, passes two spine
register stages at edges 1 and 2 and is captured by the importer at edge 3.
That is 3 cycles against the 4 allowed.

Floorplan
---------

The outline is 4:3, wider than tall. The spine runs north to south in the
middle. Engines 0 and 1 stack on the west (R0), engines 3 and 2 on the east,
and the east pair is the same hardened block placed mirrored (MY), so every
engine's pins face the spine. Engine 0 is north-west, 1 south-west, 2
south-east and 3 north-east, so the handoffs from 1 to 2 and from 3 to 0 cross
the spine. Channels between partitions, and between partitions and the spine,
are 10 um against the 12 um allowed.

A partition's core area is its cell area plus its SRAM area (1,404 + 702 =
2,107 um2), over 54% utilization. The plan's 24,000 cells at about 0.1 um2
gave (2,400 + 2,107) / 0.54 = 8,346 um2, near 92 x 92 um. The synthesized
engine is larger (see Cells at synthesis). Placement run engine-5 sized the
partition from its netlist, with flops counted at the area of their scan
twins, to 165.456 x 166.320 um (27,519 um2) at 54% utilization at the start.
That outline is now fixed, and the floorplan stages of both levels take it
from here; ``make check-floorplan`` reports the start utilization that a new
netlist gives and fails it at the placement density (0.60). The netlist with
the 64-entry TU queue and header FIFO (run engine-16, 81,204 cells before
them and 89,473 after) starts at 58.6%, 4.6 points above the 54% that
the specification asks for. The outline is locked, so the partition starts
fuller than planned. With partition height
Ph = 166.32 um, a 10 um channel and a 6 um edge margin, the die is
2 Ph + 10 + 12 = 354.6 um, rounded up to 356.4 um on the 2.16 um row pitch,
and 4/3 of that, 475.2 um, wide: 169,361 um2. The spine gets
475.2 - 2 x 165.456 - 2 x 10 - 2 x 6 = 112.3 um. It holds the banks
(8 x 281 = 2,247 um2) and about 4,450 um2 of cells, 9% of its rows (run
top-7), so the engines, not the spine, set the die.

In a partition both SRAMs stand at the outer edge with their pins facing the
spine, the cost store flush with the edge and the level store beside it with a
routing channel. The lanes sit between the SRAMs and the ports. Partitions
route on M2 to M5, with signal pins on M4 and supply pins on M5.

In the spine the banks form two columns of four in the middle, pins facing a
central channel that holds the bank address registers, the arbiter and the
crossbar. The crossbar's registers and the request skids sit in a strip along
each engine's edge. The write path and the APB registers sit at the north end
and the merge at the south end. The two pass-through stages are placed in rows
at the two ends. The 257 wires between them run on M7, where they take about
16.5 um of the spine's width at the 64 nm pitch, and leave M2 to M5 to the bank
read path. The spine is where congestion is expected, and the first placement
is judged on it. The top routes to M7, and M8 and M9 carry power.

Clock tree
----------

The core clock enters at the spine's north end. A scripted H-tree runs a trunk
on M7 down the spine's centre to the die centre, then an H on M6 and M7 to four
taps, one at each partition's clock pin, placed at the middle of its
spine-facing edge. The tree's buffers are identical cells at mirrored places. A
fifth branch from the centre feeds the top's own tree, whose insertion delay is
set to match the partitions' tap-to-register latency. Partitions build their
own trees below their taps.

Every SRAM is clocked ahead of the registers that drive it, so that most of
its 50 ps hold (estimate) is met without hold buffers on its inputs, and
hold repair buffers the rest. The offsets count in the skew target.

Clock budget
~~~~~~~~~~~~

The budget below shares the insertion and skew targets between the H-tree,
the engines' own trees, the top's register tree and the SRAM offsets. Times
are at SS unless FF is named, and count from the core clock port of the top.

.. list-table::
   :header-rows: 1

   * - Part
     - SS
     - FF
   * - H-tree to a tap (routed, run top-11)
     - 171 ps
     - 121 ps
   * - Engine tree, tap to the mean register arrival
     - at most 365 ps
     - at most 240 ps
   * - Engine register spread about that mean
     - +/- 25 ps
     - +/- 17 ps
   * - Top's register tree, matched to the engines' mean
     - +/- 25 ps
     - +/- 17 ps
   * - Bank offset ahead of the mean
     - 50 ps
     - 35 ps
   * - Engine SRAM offset ahead of the mean
     - 35 ps
     - 24 ps
   * - Margin for routing, insertion
     - 30 ps
     - 20 ps
   * - Margin for routing, skew
     - 15 ps
     - 10 ps

The latest register then arrives at 171 + 365 + 25 + 30 = 591 ps, within the
595 ps insertion target. The earliest sink is a bank, so the skew is
25 + 50 + 15 = 90 ps at SS and 17 + 35 + 10 = 62 ps at FF, within 100 ps.
The margins cover the difference between the estimated and the routed tree,
which came out tens of ps slower after routing. Offsets built from buffer
delays shrink with them at FF, to about 0.7 of their SS value.

The bank offset is 50 ps, not the 60 ps of the first top tree (run top-11),
because 60 ps would leave 15 ps of skew for the engines' spread. An engine
SRAM needs less than a bank, because its write data come from registers a few
cells away.

The engine's clock tree stage counts from the engine's ``clk`` port with the
constraints' ``BUFx2`` driving cell, which adds about 60 ps to every arrival
against the flat figures from the tap (run engine-9: earliest register
429.0 ps at the stage, 371.3 ps after the tap). The stage therefore aims at a
mean register arrival of at most 425 ps at SS, a spread of at most 50 ps, and
SRAM clocks 35 ps ahead of the mean.

Clock-pin slew is at most 60 ps at TT. Leaf nets, which drive registers, are
left by the global router on the signal layers, and two thirds of their length
went to M2 and M3 in run engine-9, where they extracted at 51.9 ohm/um and
0.182 fF/um against the 19.3 ohm/um of M5. A leaf may add 40 ps of slew to the
20 ps of its buffer, which keeps a sink near 45 ps before routing. With the
Elmore delay of a wire of length D that carries n register clock pins of
0.67 fF at its end, t = r D (c D / 2 + 0.67 n), and a slew of 2.2 t, a leaf
of 16 sinks may span 26 um. These are the tree builder's cluster size and
diameter.

The tree builder delays every branch to its deepest one. In the signed-off
engine that branch is a clock gate whose registers lie in two groups over
100 um apart, and half of the registers' 540 ps at SS is balancing (run
clk-3). The clock tree stage can therefore copy a gate whose loads spread
wider than a reach (``ENGINE_GATE_REACH_UM``), one copy for each group of at
least four loads within it, so that the tree carries the clock to each copy;
and it can take the last buffers out of the builder's delay chains whose
registers arrive over a target (``ENGINE_TREE_TRIM_PS``). With 40 um and
405 ps the stage gives a mean of 401 ps and a spread of 55 ps at SS (run
clk-7), within the 425 ps aim and 5 ps over the 50 ps one; routed and
extracted, before any ECO round, 388 ps and 107 ps (160 ps without the
options). Both options are on in the flow since run clk-10.

The route stage gives a register clock pin whose slew on the global route
is over 45 ps at SS a BUFx4f of its own. Below its leaf buffer that buffer
made its registers about 35 ps later than the rest of the leaf, and they
were the latest sinks of run clk-9. The buffer is now fed from the input
net of the leaf's buffer and placed at the slow group, so that the group
arrives with its leaf; a group on a net that also drives tree cells keeps
its buffer below, since that net's input can lie levels higher. The engine
SRAM offset is 35 ps, because the routed level store SRAM of run clk-9
came 48 ps ahead of the register mean against its designed 40 ps.

Routed and extracted in run clk-15 (the engine of run clk-11, a build from
an empty folder on this flow, and the top built on its views), the budget
holds: taps at 163.7 to 168.0 ps at SS, the
engines' sinks 285.1 to 374.8 ps after their taps, the latest register at
542.7 ps (within 595 ps), and 94.0 ps of skew at SS and 92.5 ps at FF from
the earliest sink, an engine's level store SRAM at SS and a bank at FF
(``make check-clocks`` on the sign-off parasitics; estimates where an SRAM
counts). Inside the engine the level store SRAM came 38.8 ps ahead of the
register mean at SS against its designed 35 ps, and the register spread was
83.3 ps at SS against the 50 ps aim: the tree builder's leaves, not the
offsets, hold the remaining margin.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Tap arrivals at SS
     - within 15 ps of each other
   * - Insertion delay
     - at most 595 ps
   * - Skew over every register of the flat design, bank offset included
     - at most 100 ps
   * - Hold-buffer area
     - under 10% of cell area
   * - SLVT cells
     - at most 35%

Hold is closed at SS and FF with 5% OCV on every path between partitions and
to the spine.

H-tree script
~~~~~~~~~~~~~

The tree is built by ``flow/tobol_rdoq/htree.tcl`` on the placed and stitched
top (``make tobol_rdoq-cts``). The script finds everything by query. It takes
the die centre and the row grid from the block and the ``clk`` port from its
pin. It then takes every sink off the port's net and sorts it by master: the
``rdoq_engine`` instances go to the taps, other block masters (the banks) wait
for their own branch, and every other clock pin goes to the top's register
tree. The run stops unless it finds 4 engines and 8 banks.

Every H-tree buffer is a ``BUFx16f_ASAP7_75t_SL`` placed FIRM, snapped to the
site grid and turned to its row's orientation, so that mirrored places give
mirrored loads and drives:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Place
     - Reason
   * - ``htree_root``
     - under the ``clk`` port, six rows below the core's north edge
     - starts the M7 trunk down the spine's centre line
   * - ``htree_centre``
     - on the centre line, 1.62 um north of the die centre
     - just north of the core reset fence, equally far from all four taps
   * - ``htree_arm_west``, ``htree_arm_east``
     - level with the centre, 5 um from the engines' ``clk`` pins
     - in the channels between the engines and the spine, so the H stays
       out of the engines
   * - ``htree_tap_u_engine0`` to ``3``
     - 2.5 um from each engine's ``clk`` pin, found from the pin
     - outside the engine's halo, with a short equal wire to every tap
   * - ``htree_own``
     - on the centre line, just south of the centre buffer
     - the fifth branch, which feeds the top's own tree

The top's registers and ``pclk`` are then clustered by
``clock_tree_synthesis`` on ``htree_own`` and ``pclk`` alone, so the H-tree
above them is kept. ``BUFx2_ASAP7_75t_L`` stages go in at the root of the
top's tree until the top's registers meet the engines' mean arrival at SS (the
tap plus the engine's own latency from its timing view). The banks hang from
one ``BUFx12f`` root with a ``BUFx4`` leaf beside each bank. That root moves
along the pad chain, and ``BUFx2`` stages go ahead of it, until the banks'
mean is about 60 ps ahead of the registers. Setup and hold are repaired last,
with 10 ps of margin at SS and FF.

The last run is run top-11 (*tobol_rdoq: first routing attempts of the top*,
in ``runs/``). Its figures at SS on estimated wires, after repair, were:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-11
   * - Tap arrivals
     - 193.1 to 194.8 ps (spread 1.6 ps)
   * - Engine registers, tap plus the engine's latency
     - about 635.1 ps
   * - Top registers
     - 625.3 to 667.8 ps, mean 639.3 ps
   * - Banks
     - 567.3 to 583.0 ps, 63.9 ps ahead of the top's mean
   * - Hold buffers
     - 2,157, 157.2 um2 of 4,794.2 um2 of cell area (3.3%)

On the routed levels the taps arrive at 168.1 to 170.6 ps at SS, within
2.5 ps of each other (run handoff-1). The insertion delay (684.2 ps) and the
skew (144.8 ps) miss their targets because of the engine's own gated tree,
which adds 371 to 514 ps after the tap.

Power grid
----------

The top has M1 and M2 rails in the spine, M5 straps over the spine rows, dense
M5 to M7 straps over the bank columns, M6 and M7 straps at a coarse pitch
elsewhere, and a mesh on M8 and M9, which carry supply only. Partitions have
M1 and M2 rails and M5 straps, which are their supply pins. The top reaches
them with M6 straps at 5.4 um over each partition, which land on the core's
M7. The top is fed at flip-chip bumps on its M9 straps. The grid is built by
``flow/tobol_rdoq/pdn.tcl``, and ``make tobol_rdoq-bumps`` writes the bumps
into the top's sign-off configuration as feed points on M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Share of the layer per rail
   * - M1, M2
     - spine rows
     - 0.018
     - 0.54
     - rails
   * - M5
     - spine
     - 0.12
     - 5.4
     - 2.2%
   * - M6
     - core
     - 0.288
     - 10.8
     - 2.7%
   * - M7
     - core
     - 0.544
     - 21.6
     - 2.5%
   * - M5, M6, M7
     - bank columns
     - 0.12, 0.288, 0.544
     - 1.2, 2.16, 2.4
     - 10%, 13%, 23%
   * - M6
     - partitions
     - 0.288
     - 5.4
     - 5.3%
   * - M8, M9
     - core
     - 1.8
     - 7.2
     - 25%

Static IR drop is held to 3% per rail, shared as 0.5% in a partition and 2.5%
at the top, because the drops of the two levels add. At the top that is
17.5 mV of the 0.7 V typical supply at which the drop is checked, and the
grid is planned for 2% (14 mV). The specification assumes 5 mW per bank,
4 mW per level store and 7 mW per cost store (estimates). The sign-off check
adds the limits' 5 mW per bank to the bank's own Liberty figure, which is also
5 mW, so every bank counts at 10 mW. The grid is sized for the currents that
the check applies:

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current per rail
     - Area
   * - Partition, each of 4 (its own run's power)
     - 35.9 mW
     - 51 mA
     - 165 x 166 um
   * - Bank, each of 8
     - 10.0 mW
     - 14.3 mA
     - 8.4 x 33.6 um
   * - Top's own cells
     - 20.6 mW
     - 29 mA
     - spine
   * - Total
     - 244 mW
     - 349 mA
     -

The banks put 115 mA on two columns of 8.4 x 142 um, 27 times the
current density of a partition, so the spine sets the mesh and the bumps. A
bank's current reaches its M4 bars through the bank's own M5 to M7 straps,
which take it from every M8 strap that crosses the column. The drop in that
via stack is small (about 1 mV), and nearly all of the drop is spread in the
mesh between a bump and the bank. The mesh's sheet resistance per rail
follows from M8 and M9 at 0.4 ohm a square. With 1.8 um straps on a 7.2 um
pair pitch it is 0.4 x 7.2 / 1.8 = 1.6 ohm a square on each layer. The
straps are 1.8 um wide because M8 allows at most 2.0 um and a wire of
1.805 um or more needs two cuts. The 1.8 um gap between the rails keeps the
1.0 um spacing of wide metal on M8 and M9.

The bumps are 16 um pads on a 25 um grid of sites centred on the die, with
columns 12.5 um either side of its centre line. Over the partitions every
other row is used, which gives each rail a bump every 50 um with the rails in
alternate columns. Over the spine every site has a bump and the rails
alternate along each column as well, so a bump of each rail stands over or
beside each bank column every 50 um along it. Each pad is placed
midway between two straps of its net and feeds both of them at five points
along the pad.

.. list-table::
   :header-rows: 1

   * - Bumps
     - Per rail
   * - Over the partitions and channels
     - 49
   * - Over the spine
     - 26
   * - Feed points
     - 750

The spine's 144 mA per rail is shared by 26 bumps, about 5.5 mA each.

With this grid the sign-off check reads 1.31% on both rails at the top (run
ir-5 in *tobol_rdoq: static IR drop, grid and bumps re-planned*, an
estimate). The worst nodes are a partition's pins and the spine's centre, and
the banks read at most 0.7%. The partition adds its own 0.30% (run
engine-12). The signal layers keep their room, since the grid below M8 is
the same as before.

Test
----

Every flop is a scan flop except the first stages of the synchronizers and the
reset synchronizers. Chains do not mix clocks, and each partition has its own
chains, with ports in its RTL:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
   * - each engine
     - 4
     - ``clk``
   * - top
     - 2
     - ``clk``
   * - top
     - 1
     - ``pclk``
   * - total
     - 19
     -

Clock gates are ASAP7 ``ICGx*`` cells behind ``rdoq_clock_gate``, with ``SE``
driven by ``scan_en``, and they are held open while reset is asserted. In
``test_mode`` each reset synchronizer is bypassed, so the tester controls each
domain's reset directly from its pin. Shift runs at 100 MHz.

Cells at synthesis
------------------

The engine was synthesized with every module kept, in the ORFS mapping that the
flow uses (``make rdoq_engine-units``). The first column is the first complete
RTL, the second the RTL after the area reductions of the lane, the prequantizer
and the context unit. Cells exclude the two SRAMs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - First synthesis
     - Current RTL
   * - Lane (``rdoq_lane``)
     - 4 per engine
     - 22,100 each
     - 12,500 each
   * - Fetch with two prequantizers
     - 1 per engine
     - 17,391
     - 15,132
   * - Context unit (``rdoq_ctx_unit``)
     - 1 per engine
     - 13,963
     - 7,927
   * - CG buffer and dispatch
     - 1 per engine
     - 5,577
     - 5,563
   * - Result writer, decision and output
     - 1 per engine
     - 9,257
     - 11,261
   * - TU queue, descriptor FIFO, sequencer
     - 1 per engine
     - 2,675
     - 2,711
   * - Cost and level store wrappers
     - 2 per engine
     - 438
     - 440
   * - Engine (``rdoq_engine``)
     - 4
     - 137,695
     - 92,997
   * - Top, own cells (``tobol_rdoq``)
     - 1
     - 23,810
     - 26,803

The top's spine units at the first synthesis were the level merge (9,622
cells), the four handoff links (4,176), the read crossbar (3,312), the write
path (2,920), the bank arbiter (1,636), the APB registers (847), the status
counters (826), the two pass-through stages (514) and the configuration
handshake (145).

``LANES`` is 4. Four lanes already exceed the first estimate of 24,000 cells
per engine, so the plan's rule keeps 4, and the planned sizes are corrected
from this synthesis: about 77,000 cells per engine and about 25,000 for the
top's own logic. The sign-off limits allow twice each figure, and the
configurations hold each netlist to 1.5 times it (115,500 and 37,500 cells).
The lane alone is about half the planned engine: its pipeline
holds the per-coefficient terms of three candidates, and the per-lane bin
counters take 288 flops. The larger engine sets a die of 475.2 x 356.4 um in
place of the planned 275 x 206 um (run top-7 in ``runs/runs.csv``).

The SRAMs are fakeram models with abstract views and one typical timing corner
(0.7 V, 25 C). Every figure above that is marked as an estimate rests on them,
and so do the bank paths in every timing report at SS and FF.
