Tobol-RDOQ: closure by class
============================

This record lists each class of miss of the first full pass (runs engine-14
and top-13), its cause, the fix that now stands in the scripts or the RTL,
and the run that measured the result. Runs engine-16 (the engine on the
current RTL, through its ECO and sign-off) and top-14 (a trial build of the
top on the placed engine's views, to try the new grid, tree offsets and ECO
in the flow) are described here; the top has not been rebuilt on the routed
engine of run engine-16, so none of its figures below are sign-off figures.

Throughput
----------

The workload sustained 11.02 coefficients a cycle. The lost-cycle accounting
(``make lost-cycles``, record *tobol_rdoq: lost cycles of the workload*)
charged 1.92 coefficients a cycle to starved engines, 96% of the stream's
stalls to full rings. Streaming each TU through its ring in read order gave
11.33; per-engine space on a sideband (``coef_slots_free``,
``coef_queue_free``), a 64-entry TU queue and header FIFO, no level-store
words for zero CGs and words freed as they are read gave 13.62, with
``coef_ready`` low in 0 of 19,208 window cycles (record *tobol_rdoq:
sustained rate of the workload*). The review of the change (rows 19 to 23 of the
design review) added the row, reset and sideband rules and the runs
``ring_full``, ``reset_mid_tu`` and ``mixed_rows`` (13.55). ``ring_full``
then found the sideband reading 126 on a full ring, fixed in the write path.

Clock trees
-----------

Insertion delay and skew stay open after three attempts (record
*rdoq_engine: clock tree rebuilt against the budget*): the stock builder
(engine-7), gates at their sinks with derived clusters and early SRAM
branches (clk-2: spread 149 to 96 ps at SS), and the same on the larger
netlist of the sideband change (engine-16: mean 540 ps, spread 143 ps at SS
over 18,221 registers, up to 20 buffer levels). The builder balances each
small gated leaf against the free clock with chains of delay buffers. The
top's H-tree matches its own registers and banks to that latency (taps 1.5
ps apart, banks 67 ps ahead, run top-14), so the flat insertion stays near
730 ps against 595.

Engine timing and electrical
----------------------------

ENGINE_TIMING

Top timing and electrical
-------------------------

The route stage now repairs slew with a 20% margin and hold with 15 ps, and
the ECO repairs on the extracted wires. In run top-14 the ECO's incremental
global route first stopped on congestion (GRT-0116), since a fresh session
has no global route of the whole design; it now finishes with congestion
left to the patch route. TOP_TRIAL

Flat timing
-----------

The -104.7 ps setup in func was the path from the top's ``scan_in`` ports to
an engine's first scan flop. Case analysis does reach every scan flop's SE
pin (sim value 0), but the kit's scan flops check SI setup without a
condition. The func SDC now cuts setup from the scan data ports with hold
kept, and the flat timing script fails unless SE is held at 0 on every scan
flop; a copy of the SDC without the case fails it. The hand-off reports
(run handoff-1) found further setup misses at SS into the engines' read
ports (-24.7 to -45.8 ps) and one level port (-19.4 ps) from the core reset
synchronizer, whose cause is not yet found; they stand in the open items.

Static IR drop
--------------

The M8 and M9 mesh was 7% of each layer per rail and the banks met it at
one or two straps. Straps of 1.8 um on a 7.2 um pitch and a pad at every
bump site over the spine gave 1.31% on both rails in run ir-5 (estimate),
on the routed top of run top-13 with only its grid rebuilt (record
*tobol_rdoq: static IR drop, grid and bumps re-planned*). TOP_IR

ECO stage
---------

The ECO's patch route stopped at pins without access (DRT-1231) in the same
session and in a fresh one. Dropping the wires around the named pins and
routing again in a new session routed the patch clean (run engine-15), but
that patch of 7,909 nets extracted 180 ps worse in setup, so the stage now
discards a patch that leaves setup or hold worse than the routed database
(record *rdoq_engine: timing ECO attempts*).
