Tobol-RDOQ integration notes
============================

Tobol-RDOQ (``tobol_rdoq``) is a hard macro for one encode pipe. It takes
coefficients from the forward transform on a 256-bit stream at its north
edge, returns levels to the entropy coder on a 256-bit stream at its south
edge, and passes the 257-bit reconstructed-pixel bus from north to south.
Four ``rdoq_engine`` partitions sit around a spine of eight SRAM banks, and
an SoC with two encode pipes places two of these macros.

Both levels are signed off. The engine of run clk-11 reads SIGNOFF PASS in
its whole sign-off (29 checks) and in its release run (30 checks), and the
top of run clk-15, built on that engine's views, reads SIGNOFF PASS in its
whole sign-off (30 checks). On the same build the flat clock
targets are met (542.7 ps of insertion delay at SS, 94.0 ps of skew at SS
and 92.5 ps at FF, taps within 4.3 ps) and the hand-off reports show every
path between the partitions and the spine closing in hold at SS and FF in
both modes. Release 1.0 (run release-2) was built before the engine's
clock tree options were on; its figures stand in ``runs/release.rst``.

The figures in these notes come from the current RTL and flow, in runs
clk-11 (engine) and clk-15 (top), unless a figure names an older run. The
views and reports committed under ``handoff/`` come from those runs. Run clk-15's sign-off
reads 275.7 mW for the macro at TT on the workload, each engine at the
43.29 mW of run clk-11, and the engine's static drop 0.34% on VDD and 0.30%
on VSS, all estimates.

Outline and pins
----------------

The outline is 475.2 x 356.4 um (169,361 um2), with the core 1.08 um inside
each edge. Signals route on M2 to M7 and the supplies on M8 and M9. The
abstract (``tobol_rdoq.lef``) blocks M1 to M9 from x = 1.08 um to
474.12 um over the full height, so nothing of yours can route over the macro.
The supply pins are the M9 straps of each rail (see Power).

Every signal pin is on the north or south edge. Coordinates below are the
left edges of the pin shapes, from the macro's origin, as placed in run
clk-15 (the committed abstract ``tobol_rdoq.lef``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - x (um)
   * - north
     - ``apb_*``, ``pclk``, ``presetn``, ``rst_n``
     - M5
     - 189.072 to 204.432
   * - north
     - ``coef_*``
     - M5
     - 205.824 to 269.184
   * - north
     - ``scan_en``, ``scan_in[18:0]``, ``test_mode``
     - M5
     - 270.384 to 274.224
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

The ``coef_*`` group holds ``coef_slots_free`` and ``coef_queue_free``
(32 pins) with the stream's own ports. The floorplan stage places every
``coef_*`` port in one M5 group in name order centred on the spine, and it
places the APB, reset and scan groups from the ends of that group, so a
change to the ``coef_*`` ports moves its neighbours as well.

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
     - 78,801 register and memory clock pins (run clk-15)
     - one H-tree tap per engine, and the top's own tree
   * - ``pclk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 207 (run clk-15)
     - the APB registers and their synchronizers

``clk`` enters on M7 at the spine's north end and reaches a tap at each
engine's clock pin through a scripted H-tree (see *Tobol-RDOQ specification
and plan*, Clock tree). The figures below are the arrivals after the ``clk``
port with extracted parasitics and the 5% derates of the functional mode,
midway between early and late (``taps_ss.rpt``, ``taps_ff.rpt``, run
clk-15):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
   * - Engine taps
     - 163.7 to 168.0 ps
     - 114.7 to 118.2 ps
     - within 15 ps at SS
   * - Engine sinks after the tap
     - 285.1 to 374.8 ps
     - 184.7 to 250.1 ps
     -
   * - ``clk`` insertion delay
     - 542.7 ps
     - 368.3 ps
     - at most 595 ps
   * - ``clk`` skew
     - 94.0 ps
     - 92.5 ps
     - at most 100 ps
   * - ``pclk`` sinks
     - 95.4 to 98.9 ps
     - 57.1 to 60.9 ps
     -

Every target is met. The earliest ``clk`` sink at SS is an engine's level
store SRAM, clocked ahead of its registers by design (448.8 ps); at FF it
is a bank (275.8 ps). The latest at both corners is a context register of
an engine (542.7 ps at SS). ``make check-clocks`` on the sign-off
parasitics of run clk-15 reads the same figures.

The port budgets below count from the clock arrival at one register of the
macro, the one nearest the mean arrival of its clock (``-reference_pin`` in
the hand-off SDC). The top's registers see ``clk`` 524.0 to 560.5 ps after
the port at SS (run clk-15, ``clock_tree.rpt`` of its clock tree stage,
estimated wires, which read the taps about 30 ps later than extraction). Balance your clock so that the registers that face the
macro's ports arrive with them, or add the offset to your own budgets. Note
that the clock tree arcs of the macro's Liberty views (146.2 to 165.3 ps at
SS, run clk-15) do not give the macro's insertion delay, because
``write_timing_model`` mixes the engines' clock pins with the top's registers
there. Take the insertion delay from the tap report.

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
     - Every ``clk`` register resets except the pass-through stages, and
       ``coef_ready`` and ``level_valid`` are low. Every TU, level and
       context state in the core is lost, and a TU in progress on the
       coefficient stream ends. The APB registers keep their values and APB
       transfers complete.
     - The core requests the whole configuration and holds ``coef_ready`` low
       until it has it. The status counters restart at 0, and
       ``coef_slots_free`` and ``coef_queue_free`` read 64 and 1 for every
       engine. The first beat that the macro takes is the first beat of a TU.
   * - ``presetn``
     - The APB registers return to their reset values, and ``apb_prdata``
       and ``apb_pready`` are 0. Core traffic continues with the
       configuration that the core holds.
     - The core receives the default configuration, and each engine
       switches it in at its next CTU start.

The ``pclk`` edges at which STATUS and ``apb_pready`` change in each reset,
and when the counters' snapshot is current again, are given in *Tobol-RDOQ
interface*, Resets and APB registers.

A core reset alone ends the TU in progress, and no beat carries its CG index,
so your source must restart too. Drop ``coef_valid`` when you assert
``rst_n``, even if a beat is waiting, and from then on offer nothing but the
first beat of a TU of a picture's first row (``coef_first_row`` = 1). This is
the one case in which valid may fall before the transfer. A beat held valid
across the reset would be taken as the first beat of a new TU, and every TU
after it would be framed wrongly. The engines have no context states after
the reset, which is why the picture restarts.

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
   * - ``coef_*`` in, ``coef_ready``, ``coef_slots_free``,
       ``coef_queue_free`` out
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
and need nothing from you. Every stream port and sideband output meets a
register at the port. The top's own sign-off (run clk-15-signoff-top)
meets hold at every endpoint at FF (+13.1 ps at worst), and the flat
reports of run clk-15 meet hold at every endpoint inside the top at SS and
FF; the worst at SS is +19.9 ps at the input skid
(``u_write_path.u_input_skid``). The minimum of 0 on ``coef_*`` is
therefore met.

Coefficient stream
------------------

A beat is taken when ``coef_valid`` and ``coef_ready`` are high at a rising
edge of ``clk``. Once you raise ``coef_valid``, keep it and every field of
the beat stable until the transfer, except across a core reset (see Resets).
``coef_ready`` comes from a register. The fields and their coding are in
*Tobol-RDOQ interface*, Ports of the top.

.. CG order follows the interface document

A TU with N CGs (N = 1, 4, 16 or 64) is sent as N consecutive beats in
reverse CG scan order, k = N-1 down to 0, with its side signals constant over
the TU. This is the order in which the engine reads the CGs. The macro keeps
no CG index and takes the j-th beat of a TU as CG N-1-j. It counts the beats,
so the stream has no first or last flag. Beats of different TUs never
interleave.

``coef_ctu_end`` marks the last TU of a CTU, and ``coef_row_end`` the last TU
of a CTU row, with ``coef_ctu_end`` set as well. ``coef_first_row`` and
``coef_last_row`` are set on every TU of the first and the last CTU row of a
picture. ``coef_slice_qp`` and ``coef_init_type`` (0 to 2) are used when a
first row starts, to initialize the engine's contexts.

A CTU without TUs is sent as one empty-CTU beat (``coef_empty`` = 1) with
``coef_ctu_end`` = 1. Its row, row flags, ``coef_slice_qp`` and
``coef_init_type`` must be valid, and its data and TU fields are ignored. It
takes a TU queue entry but no ring slot, and it is passed on to the level
stream.

Engine space
~~~~~~~~~~~~

Each engine has a ring of 64 CG slots and a TU queue of 64 entries. The macro
shows the room left in each on a sideband:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``coef_slots_free``
     - out
     - 28
     - free slots of engine e's ring at [7e+6:7e], 0 to 64
   * - ``coef_queue_free``
     - out
     - 4
     - bit e is 1 while engine e's TU queue has a free entry

Both come from registers in the write path that count at the port, and both
are timed as ``coef_ready`` (see Port budgets). A beat transferred at an edge
is already counted in the values that follow that edge, and a TU takes its
queue entry at its first beat. A slot or entry that an engine frees is added
back at the edge that samples the engine's pulse, so every value you see is a
lower bound of the room left for your next beat.

The sideband only advises. ``coef_ready`` remains the flow control, and a
beat sent without room waits, which also holds the beats for every other
engine.

Source order
~~~~~~~~~~~~

Rows are sent interleaved by work. The rules that your source must keep,
and what happens when it breaks them, are given in *Tobol-RDOQ interface*,
Source order.

The bench's ``workload`` run follows these rules and sustains 13.62
coefficients a cycle against the 13 required, with ``coef_ready`` low in 0 of
its 19,208 cycles with four rows open (``make bench``, recorded in
*tobol_rdoq: sustained rate of the workload*). The figure is from the RTL and
assumes 64x64 CTUs in 4:2:0. Smaller CTUs bring the CTU-end update and the
row handoff round more often, and the rate falls.

Level stream
------------

A beat leaves when ``level_valid`` and ``level_ready`` are high at a rising
edge of ``clk``, and ``level_valid`` comes from a register. You can hold
``level_ready`` low for any time without losing a beat.

Each engine sends its TUs in the order in which it received them, and the
beats of the four engines are interleaved. ``level_row`` names the engine. A
TU with ``level_cbf`` = 1 is sent as one beat per CG from ``level_last_cg``
down to 0. A TU with ``level_cbf`` = 0 is one beat of zero levels with
``level_cg`` = 0. Levels past ``level_last_pos`` in CG ``level_last_cg``
are 0. The TU header fields are repeated on every beat, ``level_first`` and
``level_last`` mark the TU's first and last beats, and ``level_ctu_end`` and
``level_row_end`` come on the last beat of a TU that arrived with
``coef_ctu_end`` or ``coef_row_end``. An empty-CTU beat leaves as one beat
with ``level_empty``, ``level_first``, ``level_last`` and ``level_ctu_end``
set, ``level_row_end`` as it was sent, and zero data and TU fields. Keep one
substream per CTU row and follow engine e through rows e, e+4 and so on by
the row-end flags.

Pass-through bus
----------------

``recon_out`` is ``recon_in`` two ``clk`` cycles later. The first register
stage is placed in rows at the spine's north end, close to ``recon_in``, and
the second at its south end, close to ``recon_out``. The 257 wires between
them run mostly on M7. The global route of run top-16 gave their guides
77,730 um on M7, 14,723 um on M5 and 3,312 um on M6, and 1,449 to 1,605 um
on each of M1 to M4 (``route.log``). The routed wires were not measured.
Neither stage has a reset, so the bus carries whatever it holds during reset
as well.

Registers
---------

The APB slave has seven 32-bit registers at byte addresses 0x00 to 0x18,
with no wait state. Their map, the error response and the configuration
handshake are given in *Tobol-RDOQ interface*, APB registers.

Power
-----

The macro is fed at flip-chip bumps on its M9 straps. M8 and M9 carry supply
only, as a mesh with a 1.8 um strap of each rail every 7.2 um on both layers,
and every crossing of M8 and M9 has a via. The bumps are 16 um pads on a
25 um grid of sites centred on the die, in columns 12.5 um either side of the
spine's centre line. Over the partitions and channels every other row of
sites is used, which gives each rail a bump every 50 um with the rails in
alternate columns. Over the spine every site has a bump and the rails
alternate along each column as well, so both rails have a bump within
12.5 um of each bank column. Each pad is moved to the point midway between
two M9 straps of its net and feeds both of them at five points along the pad.

.. list-table::
   :header-rows: 1

   * - Bumps
     - Per rail
   * - Over the partitions and channels
     - 49
   * - Over the spine
     - 26
   * - Total
     - 75
   * - Feed points
     - 750

``make tobol_rdoq-bumps`` writes the feed points from the top's power grid
into ``[power]`` of ``signoff/tobol_rdoq.toml``, where you can read each
pad's place.

Power and current come from the sign-off power check of run
clk-15-signoff-top at TT (0.7 V) on the workload, which takes each engine at
its own figure from run clk-11. They rest on the fakeram models' powers, so
they are estimates. The check adds 5 mW to the 5 mW of each bank's Liberty
view, so every bank counts at 10 mW, twice the figure that the
specification assumes.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current per rail
   * - Engine, each of 4
     - 43.3 mW
     - 62 mA
   * - Bank, each of 8
     - 10.0 mW
     - 14.3 mA
   * - Top's own cells
     - 22.5 mW
     - 32 mA
   * - Macro
     - 275.7 mW
     - 394 mA

The spine (the banks and the top's own cells) draws about 146 mA per rail,
about 5.6 mA for each of its 26 bumps.

Static IR drop is held to 3% per rail, 0.5% in an engine and 2.5% at the top,
because the drops of the two levels add. The table gives the worst drop of
each rail from the sign-off ``ir`` check, static, with the bumps' feed
points as the only sources. Every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Rail
     - Engine (run clk-11)
     - Top, with the engines' currents (run clk-15)
     - Sum
   * - VDD
     - 0.34%
     - 1.58% (11.0 mV)
     - 1.92%
   * - VSS
     - 0.30%
     - 1.57% (11.0 mV)
     - 1.87%

The top's worst nodes are at the supply pins of ``u_engine1``, near
(88.4, 90.0) um; the drop map by layer and its record are in
*tobol_rdoq: static IR drop, grid and bumps re-planned*. Current density is
not judged, because ASAP7 states no current limits.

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
     - 4,555 in 4e to 4e+2 and 4,556 in 4e+3 (run clk-15)
   * - 16 and 17, top
     - ``clk``
     - 2,948 and 2,949 (run clk-15)
   * - 18, top
     - ``pclk``
     - 202 (run clk-15)

To shift, set ``scan_en`` = 1 and ``test_mode`` = 1 and run both clocks at
100 MHz. ``test_mode`` bypasses the reset synchronizers, so you control each
domain's reset from its pin, and both resets must be held released while
shifting. Hold ``scan_en`` and ``test_mode`` at 0 in functional mode. A scan
flop (``SDFHx*``) has only an inverting output, so the shifted bit inverts
at every flop and a chain of odd length inverts from ``scan_in`` to
``scan_out``. The build writes the order of each chain to
``build/rdoq_engine/scan/chains.txt`` and
``build/tobol_rdoq/scan/chains.txt``, whose last column is 1 at a flop that
holds the complement of the bit shifted in. The length and end-to-end
inversion of every chain are listed in
``build/tobol_rdoq/scan/chain_list.txt``. In run clk-15 chain 17 and chains
4e to 4e+2 invert, and chains 4e+3, 16 and 18 do not.

Views
-----

``make handoff`` builds every view from the levels' final databases into
``build/handoff/``. ``make handoff-commit`` copies the LEF, Liberty and SDC
views and the reports into ``handoff/``, and sign-off compares them with the
built ones.

A level's final database is the output of its timing ECO stage
(``make rdoq_engine-eco``, ``make tobol_rdoq-eco``), and its GDS, its views
and sign-off all read it. Each stage repairs the routed database on its
extracted parasitics and routes the patch in a session of its own. The
engine's stage extracts its patched database again and keeps the patch only
when setup and hold are no worse than on the routed database, which
otherwise stands in its place. A patch route that stays stuck also leaves
the routed database standing. The engine's chain
goes on with closing rounds on the extraction (``make
rdoq_engine-eco-final``): threshold swaps on the paths under the setup
margin, which move no wire, the repair of what is left, clock pins
regrouped onto the nearest leaf of their gated clock, and hold with a 6 ps
margin, then swaps and slew buffering on what the rounds leave. It ends in
a touch-up stage (``make rdoq_engine-eco-touch``) that upsizes cells, adds
hold buffers only where hold falls under its margin, and keeps the patch's
nets to straight guides; the engine's final database is its result,
``eco_touch/6_final.odb``. The committed views and
reports are those of the last signed-off pair, the engine of run clk-11
and the top of run clk-15 (the top's ``final/6_1_names.odb``, its ECO
result with unique names), both of the RTL before commit 78e5254.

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
     - ``rd_*``, ``slot_written``, ``slot_free``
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

The engine's Liberty views carry no slew limit on its pins. The top's SDCs
therefore set 320 ps, the kit's limit on its cells' inputs, on every pin of
the design, the engines' inputs among them, so that the top's repair and
sign-off hold each engine input to it; before that limit, scan and
configuration wires across the die reached 986.5 ps at an engine input
(run clk-12). A design that places the engine elsewhere must hold its
inputs to the same limit.

The budgets come from the top's floorplan. Every engine port faces the spine
across the 10 um channel, and the spine registers that meet the data ports
sit in the strip along the engine's edge. Outside the engine a data path is
therefore one spine register (about 50 ps from clock to output at SS), at
most 20 um of wire behind a ``BUFx2`` (about 40 ps), the spine register's
setup, and the offset between the top's clock and the engine's mean register
arrival. The H-tree pads the top's tree until the top's registers meet the
engines' mean: when the budgets were set, the clock tree stage of run
top-16 put the top's registers at 665.7 ps on average and the engines' at
about 657.0 ps at SS, 9 ps apart (estimated wires). The data ports get
300 ps outside (27% of the period), which leaves 776 ps inside after the 35 ps
setup uncertainty. Configuration, status, reset and test ports cross the
spine from its north end, so they get half the period (555 ps). In shift
every port gets half of the 10 ns period, as at the top. A minimum of 0
means that the engine closes hold on its own ports, with the spine register
clocked at the engine's mean arrival.

The flat design confirms each budget where the slack across the engine's
boundary is positive at SS and FF. The table gives the worst slack over the
four engines in the functional mode, from ``hold_ss_func.rpt`` and
``hold_ff_func.rpt`` (run clk-15, the committed reports):

.. list-table::
   :header-rows: 1

   * - Interface
     - Into the engine, hold SS / FF
     - Into the engine, setup SS / FF
     - Out of the engine, hold SS / FF
     - Out of the engine, setup SS / FF
   * - Read ports
     - +158.9 / +53.4
     - +22.5 / +491.9
     - +66.8 / +48.7
     - +394.7 / +674.7
   * - Descriptors and credits
     - +209.2 / +65.3
     - +195.4 / +606.5
     - +122.3 / +81.1
     - +406.4 / +683.3
   * - Level ports
     - +205.2 / +62.8
     - +36.0 / +481.4
     - +63.6 / +49.0
     - +348.8 / +599.3
   * - Context handoff
     - +132.4 / +35.6
     - +202.2 / +566.6
     - +56.3 / +42.3
     - +43.4 / +420.3
   * - Configuration and status
     - +174.6 / +48.7
     - +290.3 / +643.9
     - +152.9 / +96.5
     - +419.6 / +666.6
   * - Scan chains
     - +128.6 / +49.1
     - not timed
     - +208.0 / +112.2
     - +85.7 / +251.9

All slacks are in ps. Every boundary closes at both corners, so every budget
is confirmed, except the setup of the scan inputs, which this mode does not
time (see below). The least hold margin is +35.6 ps (the context import of
``u_engine1`` at FF, from the second stage of a handoff link), which
confirms the minimum budgets of 0. The worst setup into an engine is
+22.5 ps at SS, on the path from the second stage of the core reset
synchronizer (``u_core_reset_sync``) through the spine's logic to the read
port of ``u_engine1``; the released reset also gives the worst setup into
the descriptor and level ports at SS. The worst setup out of an engine is
+43.4 ps at SS, from the engine's own reset register (``u_engine3/rst``) into
a handoff link's second stage.

These paths close because the top flow repairs every path into an engine
with 65 ps of setup uncertainty at the engines' clock pins instead of the
clock's 35 ps. The engine's Liberty views fold its own clock tree into each
input's setup arc but carry no OCV of that tree, because
``write_timing_model`` ignores ``set_timing_derate``. Flat timing derates the
tree, so a path into an engine reads worse there than in the top's own
timing. The extra 30 ps is about 5% of the engine's tree at SS. The sign-off
modes and the hand-off SDC keep 35 ps.

The func SDC cuts setup from the scan data ports (``scan_in[17:0]``) and
keeps their hold. Scan data is captured only while ``scan_en`` is 1, which
this mode holds at 0, but the kit's scan flops check setup at SI without a
condition. The path from those ports to an engine's first scan flop is
therefore timed for setup in the shift mode alone.

In the shift mode (``hold_ss_shift.rpt``, ``hold_ff_shift.rpt``, run
clk-15) hold is met at every boundary at both corners, with +43.8 ps as
the least margin (``scan_in[12]`` into the first scan flop of
``u_engine3`` at FF), and setup leaves at least 3.8 ns of the 10 ns period
(+3,796.1 ps at SS, from ``rst_n`` into the read port of ``u_engine1``).
The report found no timed path from the engines' ``scan_out`` to the top's
``scan_out`` pins in this mode, so those wires are not confirmed here; the
scan shift simulation (``make check-scan-shift``) shifts through them.

Hold inside each level is reported in the same files. The table gives the
worst slack of each level in ps (run clk-15):

.. list-table::
   :header-rows: 1

   * - Level
     - func, SS / FF
     - shift, SS / FF
   * - ``rdoq_engine``, each of 4
     - +25.7 / +4.6
     - +33.5 / +10.8
   * - ``tobol_rdoq``
     - +19.9 / +13.1
     - +22.1 / +13.1

Every level meets hold at both corners in both modes. The engine's worst at
FF in func is a scan input in a lane's loop register
(``g_lane[0].u_lane.u_loop.state[24]``), +4.6 ps, the same worst slack
as the engine's own sign-off at FF (run clk-11), whose closing ECO round
repairs hold to a 6 ps margin. The top's worst at FF is a scan input of the read crossbar
(``u_read_crossbar.response_data[429]``), +13.1 ps, the figure of the
top's own sign-off (run clk-15-signoff-top); at SS it is the input skid of
the write path (``u_write_path.u_input_skid``), +19.9 ps.
