Tobol-RDOQ integration notes
============================

Tobol-RDOQ (``tobol_rdoq``) is a hard macro for one encode pipe. It takes
coefficients from the forward transform on a 256-bit stream at its north
edge, returns levels to the entropy coder on a 256-bit stream at its south
edge, and passes the 257-bit reconstructed-pixel bus from north to south.
Four ``rdoq_engine`` partitions sit around a spine of eight SRAM banks, and
an SoC with two encode pipes places two of these macros.

The macro is not signed off. The engine reads SIGNOFF OPEN (run engine-14)
and the top SIGNOFF FAIL (run top-13), and the misses that matter to you are
given under each heading below. Every figure names the run that made it. Run
handoff-1 is the hand-off build of the current databases, recorded in
*tobol_rdoq: hand-off views and reports*.

Outline and pins
----------------

The outline is 475.2 x 356.4 um (169,361 um2), with the core 1.08 um inside
each edge. Signals route on M1 to M7 and the supplies on M8 and M9. The
abstract (``tobol_rdoq.lef``) blocks M1 to M9 from x = 1.08 um to
474.12 um over the full height, so nothing of yours can route over the macro.
The supply pins are the 22 M9 straps of each rail.

Every signal pin is on the north or south edge. Coordinates below are the
left edges of the pin shapes, from the macro's origin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - x (um)
   * - north
     - ``apb_*``, ``pclk``, ``presetn``, ``rst_n``
     - M5
     - 192.144 to 207.504
   * - north
     - ``coef_*``
     - M5
     - 208.896 to 266.112
   * - north
     - ``scan_en``, ``scan_in[18:0]``, ``test_mode``
     - M5
     - 267.312 to 271.152
   * - north
     - ``clk``
     - M7
     - 237.568
   * - north
     - ``recon_in[128:0]``, from bit 128 at the west end
     - M7
     - 205.312 to 221.696
   * - north
     - ``recon_in[256:129]``
     - M7
     - 253.440 to 269.696
   * - south
     - ``level_*``
     - M5
     - 210.144 to 264.864
   * - south
     - ``scan_out[18:0]``
     - M5
     - 266.064 to 269.520
   * - south
     - ``recon_out[128:0]``, ``recon_out[256:129]``
     - M7
     - as ``recon_in``

M5 pins are 0.024 um wide on a 0.192 um step and M7 pins 0.032 um wide on a
0.128 um step. The ``recon`` pins sit on M7 above the ``coef`` and ``level``
pins, and the clock pin sits between the two ``recon`` groups on the
spine's centre line (237.6 um).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
     - Note
   * - ``clk``
     - 1.111 ns (900 MHz), 10 ns in shift
     - 69,129 register and memory clock pins
     - one H-tree tap per engine, and the top's own tree
   * - ``pclk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 207
     - the APB registers and their synchronizers

``clk`` enters on M7 at the spine's north end and reaches a tap at each
engine's clock pin through a scripted H-tree (see *Tobol-RDOQ specification
and plan*, Clock tree). The figures below are the arrivals after the ``clk``
port with extracted parasitics and the 5% derates of the functional mode,
midway between early and late (``taps_ss.rpt``, ``taps_ff.rpt``, run
handoff-1):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
   * - Engine taps
     - 168.1 to 170.6 ps
     - 119.0 to 121.0 ps
     - within 15 ps at SS
   * - ``clk`` insertion delay
     - 684.2 ps
     - 476.0 ps
     - at most 595 ps
   * - ``clk`` skew
     - 144.8 ps
     - 141.8 ps
     - at most 100 ps
   * - ``pclk`` sinks
     - 94.8 to 98.5 ps
     - 56.4 to 60.2 ps
     -

The taps meet their target. Insertion delay at SS and skew at both corners
miss, because each engine's own gated tree adds 371 to 514 ps after its tap.
These misses stand in ``signoff/pending``.

The port budgets below count from the clock arrival at one register of the
macro, the one nearest the mean arrival of its clock (``-reference_pin`` in
the hand-off SDC). The top's registers see ``clk`` about 640 ps after the
port at SS (run top-11, estimated wires). Balance your clock so that the
registers that face the macro's ports arrive with them, or add the offset to
your own budgets. Note that the clock tree arcs of the macro's Liberty views
do not give this figure, because ``write_timing_model`` mixes the engines'
clock pins with the top's registers there (152.3 and 158.8 ps at SS). Take
it from the tap report.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. In ``test_mode`` the raw pin is used instead.
You can release the two resets in either order.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - While asserted
     - After release
   * - ``rst_n``
     - The core stops, and every TU, level and context state in it is lost.
       ``coef_ready`` and ``level_valid`` are low. The APB registers keep
       their values and APB transfers complete.
     - The core takes the whole configuration from the APB side and holds
       ``coef_ready`` low until it has it. The status counters restart at 0.
       The next TU must start the first row of a picture.
   * - ``presetn``
     - The APB registers return to their reset values, and ``apb_prdata``
       and ``apb_pready`` are 0. Core traffic continues with the
       configuration that the core holds.
     - The core receives the default configuration, and each engine takes it
       at its next CTU start.

Before the first beat, release both resets, write CTRL and the lambda scales,
and wait for ``coef_ready``, or for STATUS to read ``core_ready`` = 1 and
``cfg_pending`` = 0.

Port budgets
------------

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load 4 fF. Each
budget is the delay outside the macro, counted from the reference register
(see Clocks). The minimum is 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func, in and out
     - shift, in and out
   * - ``coef_*`` in, ``coef_ready`` out
     - ``clk``
     - 500 ps
     - 5 ns
   * - ``level_*`` out, ``level_ready`` in
     - ``clk``
     - 450 ps
     - 5 ns
   * - ``recon_in``, ``recon_out``
     - ``clk``
     - 390 ps
     - 5 ns
   * - ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - ``clk``
     - 556 ps
     - 5 ns
   * - ``apb_*``, ``scan_in[18]``, ``scan_out[18]``
     - ``pclk``
     - 5 ns
     - 5 ns
   * - ``rst_n``, ``presetn``
     - ``clk``, ``pclk``
     - 1.111 ns to the synchronizers, from the clock edge, with no hold or
       removal check
     - 5 ns

The ``clk`` to ``pclk`` crossings are bounded to 1.111 ns inside the macro
and need nothing from you. Every stream port meets a register at the port.
In the top's own sign-off run, hold misses by 6 to 12 ps from ``coef_data``
into the input skid (run top-13), so treat the minimum of 0 on ``coef_*`` as
unmet until that is repaired.

Coefficient stream
------------------

A beat is taken when ``coef_valid`` and ``coef_ready`` are high at a rising
edge of ``clk``. Once you raise ``coef_valid``, keep it and every field of
the beat stable until the transfer. ``coef_ready`` comes from a register. The
fields and their coding are in *Tobol-RDOQ interface*, Ports of the top.

.. CG order follows the interface document

A TU with N CGs (N = 1, 4, 16 or 64) is sent as N consecutive beats in CG
scan order k = 0 to N-1, with its side signals constant over the TU. The
macro counts the beats, so the stream has no first or last flag. Beats of
different TUs never interleave.

The source must keep these rules:

* TUs follow wavefront order, and each picture starts at row 0 on engine 0
  (``coef_row`` is the CTU row modulo 4).
* Rows are interleaved by work. The next TU comes from the eligible row that
  has been sent the fewest CGs.
* Row r+1 becomes eligible once the second CTU of row r has been sent.
* Every CTU has at least one beat. A CTU without TUs is sent as one empty-CTU
  beat (``coef_empty`` = 1) with ``coef_ctu_end`` = 1. Its row, row flags,
  ``coef_slice_qp`` and ``coef_init_type`` must be valid, and its data and
  TU fields are ignored.
* ``coef_ctu_end`` marks the last TU of a CTU, and ``coef_row_end`` the last
  TU of a CTU row, with ``coef_ctu_end`` set as well.
* ``coef_first_row`` and ``coef_last_row`` are set on every TU of the first
  and the last CTU row of a picture.
* ``coef_slice_qp`` and ``coef_init_type`` (0 to 2) are used when a first
  row starts, to initialize the engine's contexts.

A source that breaks the interleaving loses nothing, but the stream stalls
when one engine's ring fills and the rate drops. A source that leaves out a
CTU's beat can hang the wavefront, because the next row's engine waits for a
context handoff that is made only after a row's second CTU, or after its only
CTU.

Level stream
------------

A beat leaves when ``level_valid`` and ``level_ready`` are high at a rising
edge of ``clk``, and ``level_valid`` comes from a register. You can hold
``level_ready`` low for any time without losing a beat.

Each engine sends its TUs in the order in which it received them, and the
beats of the four engines are interleaved. ``level_row`` names the engine. A
TU with ``level_cbf`` = 1 is sent as one beat per CG from ``level_last_cg``
down to 0. A TU with ``level_cbf`` = 0 is one beat of zero levels with
``level_cg`` = 0. The TU header fields are repeated on every beat,
``level_first`` and ``level_last`` mark the TU's first and last beats, and
``level_ctu_end`` and ``level_row_end`` come on the last beat of a TU that
arrived with ``coef_ctu_end`` or ``coef_row_end``. An empty-CTU beat leaves as
one beat with ``level_empty``, ``level_first``, ``level_last`` and
``level_ctu_end`` set. Keep one substream per CTU row and follow engine e
through rows e, e+4 and so on by the row-end flags.

Pass-through bus
----------------

``recon_out`` is ``recon_in`` two ``clk`` cycles later. The first register
stage is placed in rows at the spine's north end, close to ``recon_in``, and
the second at its south end, close to ``recon_out``. The 257 wires between
them run on M7 and M6 (run top-11). Neither stage has a reset, so the bus
carries whatever it holds during reset as well.

Registers
---------

The APB slave has seven 32-bit registers at byte addresses 0x00 to 0x18,
with no wait state. Their map, the error response and the configuration
handshake are given in *Tobol-RDOQ interface*, APB registers.

Power
-----

The macro is fed at flip-chip bumps on its M9 straps. Each rail has a 16 um
pad every 50 um in both directions, 63 pads per rail in seven rows at
y = 28.2 to 328.2 um. The VDD and VSS columns alternate 25 um apart, and the
grid is centred on the spine, so that one VDD and one VSS column stand over
the two bank columns. Each pad sits on the M9 strap of its net nearest to its
place:

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad columns, x (um)
   * - VDD
     - 28.68, 71.88, 115.08, 179.88, 223.08, 266.28, 331.08, 374.28, 417.48
   * - VSS
     - 48.28, 91.48, 156.28, 199.48, 242.68, 307.48, 350.68, 393.88, 458.68

Power and drop come from the sign-off runs, with the workload's activity at
TT (0.7 V). They rest on the fakeram models' powers (5 mW a bank, 4 mW a
level store, 7 mW a cost store), so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine (run engine-12)
     - Top with four engines (run top-13)
   * - Power
     - 35.9 mW
     - 244.3 mW
   * - Current per rail
     - 51 mA
     - 349 mA, about 5.5 mA a pad
   * - Static IR drop, VDD
     - 0.30%
     - 6.49%
   * - Static IR drop, VSS
     - 0.27%
     - 5.94%

The drops of the two levels add. Summed, the worst drops are 6.79% on VDD
and 6.21% on VSS, against 3% for the macro (0.5% in an engine and 2.5% at the
top). The top misses its share at the banks in the middle of the spine, and
the spine's straps and bumps must be planned again. The miss stands in
``signoff/pending``.

Scan and test
-------------

Every flop is a scan flop except the first stages of the synchronizers and
the reset synchronizers. Clock gates are held open while ``scan_en`` is 1.
There are 19 chains:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 4e to 4e+3, in engine e (0 to 3)
     - ``clk``
     - about 3,950 each (run engine-7)
   * - 16 and 17, top
     - ``clk``
     - 2,938 and 2,939
   * - 18, top
     - ``pclk``
     - 202

To shift, set ``scan_en`` = 1 and ``test_mode`` = 1 and run both clocks at
100 MHz. ``test_mode`` bypasses the reset synchronizers, so you control each
domain's reset from its pin, and both resets must be held released while
shifting. Hold ``scan_en`` and ``test_mode`` at 0 in functional mode. A scan
flop (``SDFHx*``) has only an inverting output, so a chain can invert. The
order of each chain and the inversion at each flop are written by the build
to ``build/rdoq_engine/scan/chains.txt`` and
``build/tobol_rdoq/scan/chains.txt``, and chain 17 inverts from ``scan_in``
to ``scan_out`` (run top-11).

Views
-----

``make handoff`` builds every view from the levels' final databases into
``build/handoff/``. ``make handoff-commit`` copies the LEF, Liberty and SDC
views and the reports into ``handoff/``, and sign-off compares them with the
built ones.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made from
   * - GDS
     - ``tobol_rdoq.gds``, ``rdoq_engine.gds``
     - the top's GDS with the engine's GDS in its four places, every kit cell
       merged (``flow/handoff/merge_gds.py``)
   * - Flat netlist
     - ``tobol_rdoq_flat.v``
     - the top's and the engine's final netlists in one file, which links in
       ``sta`` with the kit's Liberty and the SRAM views alone
   * - Netlists
     - ``tobol_rdoq.v``, ``rdoq_engine.v``
     - each level's final database, fillers, decaps and taps left out
   * - Abstracts
     - ``tobol_rdoq.lef``, ``rdoq_engine.lef``
     - each level's final database
   * - Timing
     - ``tobol_rdoq_{ss,tt,ff}.lib``, ``rdoq_engine_{ss,tt,ff}.lib``
     - one session a corner, from an SDC without a driving cell
   * - Parasitics
     - ``tobol_rdoq.spef``, ``rdoq_engine.spef``
     - the flow's one extraction corner, which serves SS, TT and FF
   * - Constraints
     - ``tobol_rdoq_{func,shift}.sdc``, ``rdoq_engine_{func,shift}.sdc``
     - each mode file with its reference registers named
   * - Reports
     - ``taps_{ss,ff}.rpt``, ``hold_{ss,ff}_{func,shift}.rpt``
     - the flat design with extracted parasitics

The corners are the ASAP7 libraries' SS, TT and FF. The SRAMs
(``fakeregfile_128x64``, ``fakeram_256x64``, ``fakeram_256x128``) are fakeram
models with an abstract layout and one typical timing view, so every path
through a bank or an engine's store, the memory powers and the IR drop are
estimates at every corner. The GDS has no layout for them, and you must
replace them with the real macros before tape-out.

Partition budgets
-----------------

The engine's SDC gives each of its ports a budget outside the engine, counted
from the engine register nearest its mean clock arrival:

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - func, in and out
     - shift, in and out
   * - Read ports
     - ``rd_*``, ``slot_free``
     - 300 ps
     - 5 ns
   * - Descriptors and credits
     - ``tu_*``
     - 300 ps
     - 5 ns
   * - Level ports
     - ``lvl_*``
     - 300 ps
     - 5 ns
   * - Context handoff
     - ``ctx_*``
     - 300 ps
     - 5 ns
   * - Configuration and status
     - ``cfg_*``, ``stat_*``, ``rst_n``
     - 555 ps
     - 5 ns
   * - Scan and test
     - ``scan_*``, ``test_mode``
     - 555 ps
     - 5 ns

Every input is driven by ``BUFx2_ASAP7_75t_R``, every output loads 4 fF, and
every minimum is 0.

The budgets come from the top's floorplan. Every engine port faces the spine
across the 10 um channel, and the spine registers that meet the data ports
sit in the strip along the engine's edge. Outside the engine a data path is
therefore one spine register (about 50 ps from clock to output at SS), at
most 20 um of wire behind a ``BUFx2`` (about 40 ps), the spine register's
setup, and the offset between the top's clock and the engine's mean register
arrival. The H-tree pads the top's tree until the top's registers meet the
engines' mean: run top-11 put the top's registers at 639.3 ps and the
engines' at about 635.1 ps at SS, 4 ps apart. The data ports get 300 ps
outside (27% of the period), which leaves 776 ps inside after the 35 ps
setup uncertainty. Configuration, status, reset and test ports cross the
spine from its north end, so they get half the period (555 ps). In shift
every port gets half of the 10 ns period, as at the top. A minimum of 0
means that the engine closes hold on its own ports, with the spine register
clocked at the engine's mean arrival.

The flat design confirms each budget where the slack across the engine's
boundary is positive at SS and FF. The table gives the worst slack over the
four engines in the functional mode, from ``hold_ss_func.rpt`` and
``hold_ff_func.rpt`` (run handoff-1):

.. list-table::
   :header-rows: 1

   * - Interface
     - Into the engine, hold SS / FF
     - Into the engine, setup SS / FF
     - Out of the engine, hold SS / FF
     - Out of the engine, setup SS / FF
   * - Read ports
     - +194.9 / +47.1
     - -45.8 / +432.0
     - +59.0 / +56.3
     - +464.6 / +710.8
   * - Descriptors and credits
     - +224.2 / +61.3
     - +174.5 / +607.8
     - +144.4 / +95.2
     - +520.3 / +736.4
   * - Level ports
     - +215.3 / +49.2
     - -19.4 / +448.7
     - +50.9 / +53.4
     - +340.9 / +558.3
   * - Context handoff
     - +112.7 / +6.2
     - +40.3 / +528.3
     - +23.7 / +34.8
     - +245.9 / +559.6
   * - Configuration and status
     - +260.2 / +86.4
     - +153.3 / +551.5
     - +119.2 / +90.5
     - +465.6 / +683.3
   * - Scan chains
     - +143.7 / +55.9
     - -104.7 / +83.6
     - +214.6 / +116.6
     - +41.5 / +216.1

All slacks are in ps. Hold is met at every boundary at both corners, and the
least margin is +6.2 ps (the context import of ``u_engine1`` at FF), so the
minimum budgets of 0 are confirmed. Setup misses at SS on the read ports of
every engine (-24.7 to -45.8 ps, worst at ``u_engine1``) and on the level port
of ``u_engine3`` (-19.4 ps). The worst path of each starts at the second stage
of the core reset synchronizer (``u_core_reset_sync``) and reaches the
engine's port through the spine's logic. The 300 ps budget was derived for
one spine register and a short wire, and the released reset does not fit it.
Until the reset release is repaired or given a budget of its own, flat setup
on these two interfaces is open. The scan input of ``u_engine1`` misses by
104.7 ps at SS on the path from the top's ``scan_in`` pin to the first flop
of an engine chain, a test path that the functional mode times with half the
period.

In the shift mode (``hold_ss_shift.rpt``, ``hold_ff_shift.rpt``) hold is met
at every boundary at both corners, with +44.2 ps as the least margin (the
context import at FF), and setup leaves at least 3.8 ns of the 10 ns period.
The report found no timed path from the engines' ``scan_out`` to the top's
``scan_out`` pins in this mode, so those wires are not confirmed here.

Hold inside each level is reported in the same files. The misses there are
the levels' own and stand in ``signoff/pending``: the engine's scan paths in
its context unit (-10.7 ps at FF) and the top's coefficient inputs (-19.9 ps
at SS), both in the functional mode.
