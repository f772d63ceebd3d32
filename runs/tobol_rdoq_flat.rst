tobol_rdoq: flat timing and clock targets on the routed levels
==============================================================

The project's own scripts read both levels flat in ``sta``: the top's layout
netlist and SPEF from the sign-off run of the routed top (run top-13) and the
engine's from the recorded run of the routed engine (run engine-12), the
engine's SPEF read under each of the four instances with ``read_spef
-path``. Each mode and corner is a session of its own, with the 5% derates
of the mode's SDC and propagated clocks. You can repeat them with::

   make check-flat-timing
   make check-clocks

Both checks first ran on a copy whose ``u_engine1`` is clocked 300 ps late
through added buffers, and failed on it as they must.

Flat timing
-----------

A first pass read the SDC before the clocks were propagated, so its port
budgets counted from 0 and every port path missed by the insertion delay
(-604 ps setup, -586 ps hold at SS). ``scripts/flat_timing.tcl`` now sets
``::clock_tree_built`` before the SDC, as sign-off does. The figures below
are from that corrected script.

======  ======  ============  ===========  ============================
Mode    Corner  Setup WNS     Hold WNS     Worst hold across partitions
======  ======  ============  ===========  ============================
func    SS      -104.7 ps     -19.9 ps     +23.7 ps (u_engine0 to spine)
shift   SS      +893.1 ps     -14.1 ps     +50.9 ps (u_engine1 to spine)
func    FF      +83.6 ps      -10.7 ps     +6.2 ps (spine to u_engine1)
shift   FF      +1003.1 ps    +0.3 ps      +44.2 ps (spine to u_engine1)
======  ======  ============  ===========  ============================

Hold closes on every path between the engines and the spine, in both modes
at both corners. What fails lies inside one level:

* setup at SS in func, -104.7 ps at ``u_engine1/u_fetch.latched_luma[14]``
  ``/SI``: the path from the top's scan input into the first scan flop of an
  engine chain, a test-mode path that the func SDC times with half the
  period, and the engine's own -62.7 ps at its cost store's write data;
* hold at SS, -19.9 ps, at the write path's input skid from the
  coefficient inputs, as in the top's sign-off run (-5.9 ps there, with the
  top alone);
* hold at FF, -10.7 ps, the engine's own scan paths in the context unit.

Clock targets
-------------

.. code-block:: text

   clock: u_engine0 tap 168.1 ps (2 cells on the port net)
   clock: u_engine3 tap 170.6 ps (2 cells on the port net)
   pass tap arrivals within 2.5 ps at SS, at most 15
   clock: clk u_engine0 sinks 371.3 to 513.6 ps after the tap
   clock: clk 69129 sinks, earliest 539.4 ps at u_engine0/g_lane[3].u_lane.buffer_level[112]$_DFF_P_/CLK, latest 684.2 ps at u_engine3/u_ctx_unit.g_context[72].context_cost_n[4]$_DFF_P_/CLK
   FAIL clk insertion delay 684.2 ps at SS, at most 595
   FAIL clk skew 144.8 ps at SS, at most 100
   pass pclk insertion delay 98.5 ps at SS, at most 595
   pass pclk skew 3.8 ps at SS, at most 100
   CLOCK TARGETS FAIL (SS, 2)
   clock: tap arrivals within 2.0 ps at FF, judged at SS only
   pass clk insertion delay 476.0 ps at FF, at most 595
   FAIL clk skew 141.8 ps at FF, at most 100
   CLOCK TARGETS FAIL (FF, 1)

The taps meet their target. Insertion delay and skew miss, and both come from
the engine's tree, which adds 371 to 514 ps after the taps through its clock
gates; sign-off reads the engine's own skew as 142 ps (run engine-12). These
stand in ``signoff/pending``.

Runs engine-19 and top-16
-------------------------

``make -k check-floorplan check-all`` on the engine of run engine-19 and the
top of run top-16 (before the top's ECO of run top-18), beside the top's
sign-off run top-17. Every check's broken copy failed first, as it must.

=====================  ==============================================  =========
Check                  Figure                                          Verdict
=====================  ==============================================  =========
Engine floorplan       start utilization 58.9%, every item passes      PASS
Top floorplan          8 banks in two columns, 1,252 ports on edges    PASS
SLVT share             engine 14.8%, top 19.0% of cells                PASS
Hold buffers           engine 3.20%, top 4.39% of cell area            PASS
Four-state reset       stopped at compile, see below                   FAIL
Flat timing, func SS   setup -48.1 ps, hold +12.4 ps                   FAIL
Flat timing, func FF   setup +196.1 ps, hold -10.4 ps                  FAIL
Flat timing, shift     setup +857.8 / +990.1 ps, hold +22.5 / +4.1 ps  PASS
Clock targets, SS      taps 2.0 ps, insertion 710.9 ps, skew 163.2 ps  FAIL
Clock targets, FF      insertion 482.2 ps, skew 134.3 ps               FAIL
Scan shift             all 19 chains, 202 to 4,556 flops               PASS
=====================  ==============================================  =========

Flat timing now closes every path between the engines and the spine in
func at both corners (worst hold across a boundary +23.3 ps at SS, from
``u_engine0``'s context export, and +25.7 ps at FF), and its func misses
are the engine's own: the lane paths of its sign-off slack, read 3.8 ps
worse under flat OCV (-48.1 against -44.3 ps), and the scan path into
``g_context[75].context_cost_n[15]`` at FF (-10.4 ps), four copies each.
The clock targets miss for the cause given in ``signoff/pending``.

The four-state check stopped at compile: Icarus rejects the size casts of
variable bit selects that the write path has had since commit b02cdf8
(``7'(port_credit_taken[e])``), so the check had not run since that commit,
and its broken copy "failed" for the same reason. The check now elaborates
the whole top with Yosys's slang front end, as it already did the engine,
and a step that stops is reported as no verdict. At commit 11607a4 it
passes (464 samples, 0 with an unknown control output), and the broken copy
fails on an unknown ``coef_ready``, as it must.

Runs engine-24 and top-18
-------------------------

``make -k check-floorplan check-all`` on the engine's closing ECO round
(run engine-24) and the top of run top-18, with the netlists and extracted
parasitics of sign-off runs engine-25 (engine) and top-19 (top, the same
database), took 2 hours 22 minutes beside the engine's sign-off and the
top's. Each check's broken input failed first, as it must.

=====================  ==============================================  =========
Check                  Result                                          Verdict
=====================  ==============================================  =========
Engine floorplan       start utilization 58.9%, every item passes      PASS
Top floorplan          8 banks in 2 columns, channels 2.2 to 10.0 um   PASS
SLVT share             engine 14.9%, top 19.0% of cells                PASS
Hold buffers           engine 3.20%, top 4.39% of cell area            PASS
Four-state reset       464 samples, 0 with an unknown control output   PASS
Flat timing, func SS   setup +1.8 ps, hold +14.6 ps                    PASS
Flat timing, func FF   setup +209.6 ps, hold +3.3 ps                   PASS
Flat timing, shift     setup +896.7 / +1,005.9 ps, hold +14.3 / +3.3   PASS
Clock targets, SS      taps 2.0 ps, insertion 710.9 ps, skew 163.1 ps  FAIL
Clock targets, FF      insertion 482.2 ps, skew 134.3 ps               FAIL
Scan shift             4 engine chains and all 19 top chains           PASS
=====================  ==============================================  =========

Flat timing now closes the whole flat design in both modes at both corners:
the engine's own misses of the earlier runs are gone with its closing ECO
round. The worst setup is the engine's lane path of its sign-off (+1.8 ps at
SS, no worse under flat OCV), and the worst hold at FF (+3.3 ps) is the top's
bank read address, which rests on the fakeram model (an estimate). The clock
targets miss for the cause given in ``signoff/pending``; they are the only
own checks that fail.
