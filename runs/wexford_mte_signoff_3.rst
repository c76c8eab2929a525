=============================================
The top's third whole sign-off run (top-16)
=============================================

``make top-signoff SIGNOFF_RECORD=--record`` (signoff 1.6d, 8 threads) on the
routed top of top-16 (``build/wexford_mte/final.odb`` and ``final.gds``,
commit 007ba8e, with lane-8's GDS and signed timing views). top-16 is top-15's
floorplan and netlist with the flow's wire estimates fitted to sign-off's
extraction, a hold margin of 0.08 ns, antenna repair at global routing, and
ten passes of detailed routing that left 287 violations. There is no repair
after detailed routing, because the top's ECO on top-16 rerouted its changed
nets with long detours (``top_backend.rst``).

.. code-block:: text

   SIGNOFF FAIL wexford_mte (not signed off): 13 passed; failed: gatesim, equiv, rtl, structure, crossings,
   macros, power, ir, parasitics, clocks; open: routing, antenna, drc, lvs, slack, electrical, goals;
   not applicable: frozen, rebuilt, faults, record

Passed: lock, design, size, placement, grid, bench (21 of 21), corners,
constrained, exceptions, sdc, coverage (lines 99.4%, branches 99.0%), mutants
and levels. The run took 60 minutes, 3,562 s of it in drc.

The checks that failed on top-15 because its clock stage had named nets like
cells now read the layout and pass: structure, equiv, crossings, rtl,
gatesim (twelve runs from four seeds each, on the synthesized top and on
the layout's netlist, the resets run included), power, ir (0.10% worst drop), parasitics
and macros. They fail here only because ``signoff/pending`` still listed
them, and those rows are removed. Mutants pass with 27 of 30 and 19 of 20
(the tests added for mutants 20 and 94, ``mutant_tests.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-15
     - top-16
   * - Setup, func, slow
     - -2.071 ns, 919 endpoints
     - -0.865 ns, 92 endpoints
   * - Recovery, func, slow
     - -0.182 ns
     - -0.062 ns
   * - Hold, func, slow / fast
     - -0.252 / -0.171 ns
     - -0.054 / -0.162 ns
   * - Hold, shift, slow / fast
     - -0.277 / -0.299 ns
     - -0.292 / -0.268 ns
   * - Output hold, shift, slow
     - -0.157 ns
     - -0.610 ns
   * - Slew / capacitance pins over, slow
     - 42 / 81
     - 21 / 21
   * - Router violations after ten passes
     - 106
     - 287
   * - Shorts (routing) / LVS shorts
     - 17 / 12
     - 47 / 27
   * - Antenna nets over 200
     - 126
     - 554
   * - DRC markers
     - 19 (M2.b)
     - 73 (M2.b 67, M3.b 3, M2.a 2, M4.b 1)
   * - Checks that could not read the layout
     - 8
     - none

Setup
=====

The worst path runs from ``peer_session[4]`` through the session logic into
the enable of a clock gate (``_84322_/GATE``), as in top-15. Read on the same database
with the same constraints, the flow's SPEF gives -0.233 ns and sign-off's
-0.865 ns. Every net of the path carries 12% more capacitance in
sign-off's slow SPEF (``peer_session[4]``'s output 140 fF against 155 fF),
because sign-off extracts once and writes the slow corner's SPEF with a
capacitance unit of 1.12 pF and the fast corner's with 0.88 pF, while the
flow's extraction is nominal. The flow's estimates, fitted to the slow SPEF
(``top_backend.rst``), took the slow figures at the fast corner too, where
hold then read better than it is (+0.001 ns at global routing, -0.162 ns at
sign-off). ``flow/wexford_mte/set_rc.tcl`` now scales the estimates by corner
as sign-off scales its SPEF; no top has been built with it yet, and the
flow's own extraction still needs the same scaling.

Flat, ``make flat-timing`` reads the same setup miss and the loss loop at
8.742 to 9.105 ns against 8.51 ns (top-11f: 8.97 to 10.49 ns).

Hold, shift and output hold
===========================

Functional hold misses on reorder bank 0's write data into its SRAM
(``u_reorder.g_bank[0].u_bank.wdata[7]`` to ``A_DIN[7]``, 41 endpoints at
fast). In shift mode the bus inputs (``haddr``, ``htrans``, ``hwdata``) miss
hold into the bus registers by up to 0.292 ns, because shift mode counts
every input from ``test_clk``'s mean register arrival, earlier than
``hclk``'s. ``scan_out[8]`` misses output hold by 0.610 ns at slow from a
lane's receive chain. The ECO was to repair the bus inputs with their shift
timing; it is not used.

Routing, LVS and antennas
=========================

All 287 router violations, 47 routing shorts and 27 LVS shorts lie in one
band at y 1.55 to 1.60 mm, x 1.47 to 2.64 mm, the densest rows of the loss
and acknowledgement logic. The antenna count rose from 126 to 554 because
global routing lost its routes after its antenna repair (``EST-0005``), and
the stage routed the whole top again, so the repair no longer matched the
routes that detailed routing followed.

Clocks and electrical
=====================

The clocks check fails on one ``core_clk`` port register,
``u_clock_control.ingress_seen``, 0.715 ns from the mean of the port
registers at slow, against 0.5 ns. The slew misses are the diodes at the ends
of long lane-output nets (worst 5.656 ns) and the unbuffered ``test_mode``
input into both clock muxes. ``test_clk`` still has no port buffer.

What was not run
================

The top's own checks were run on the same database: ``make utilization``
(40.8% at the start, fails against 52%), ``tm2-spacing`` (passes),
``clock-report`` (``core_clk`` skew 1.820 ns and insertion 5.877 ns, fails),
``flat-timing`` (fails, as above), ``gray-report`` (passes, 0.141 ns spread,
0.479 ns delay at slow), ``idle-power`` (6.2% slow, 6.1% typical, passes),
``serdes-timing`` (passes), ``scan-sim`` (20 chains, passes) and
``reset-sim`` (passes). No hand-off views were made from top-16.
