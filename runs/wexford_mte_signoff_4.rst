===============================================================
The top's fourth whole sign-off run (top-18, before its ECO)
===============================================================

``make top-signoff SIGNOFF_RECORD=--record`` (signoff 1.6d, 8 threads) on the
routed top of top-18 (``build/wexford_mte/final.odb`` and ``final.gds``,
commit 9395138, with lane-8's GDS and signed timing views). top-18 is
top-17 with the band over the lanes fully blocked, slew and capacitance
repaired to 80% of their limits, ``test_mode`` and ``test_clk`` buffered at
their ports, the bus inputs and the lanes' rx_clk scan outputs repaired for
hold as shift counts them, and the always-on clock branch advanced to the
port registers' mean (``top_backend.rst``, The band's pile-up, and top-18).

.. code-block:: text

   SIGNOFF FAIL wexford_mte (not signed off): 21 passed; failed: clocks, electrical, levels;
   open: routing, antenna, drc, lvs, slack, goals; not applicable: frozen, rebuilt, faults, record

Passed: lock, design, size, structure, equiv, placement, crossings,
parasitics, corners, grid, bench (21 of 21), constrained, exceptions, sdc,
coverage, power, gatesim, macros, ir, rtl and mutants (2 of 2).

``clocks`` and ``electrical`` fail only because ``signoff/pending`` still
listed them: nothing fails under either row, and both rows are removed. The
core_clk port register ``u_clock_control.ingress_seen``, 0.715 ns from the
port registers' mean on top-16, is 0.263 ns from it at the slow corner, and no pin misses its
slew or capacitance limit (top-16: 21 and 21).

Two failures come from how this run was set up, not from the layout:

- ``levels`` failed with "no run of its own has judged this GDS", and
  ``lvs`` reported ``inside/mte_lane`` as not shown clean, because the
  lane's own sign-off run was not in this build folder when the run began.
  The lane's run (lane-8, SIGNOFF PASS) was copied in during the run; the
  next run reads it.
- ``drc`` ended with an error: the kernel's out-of-memory killer stopped one
  of its KLayout decks (``extra0``, exit -9) while a second sign-off run was
  started beside this one. The other decks passed. This run therefore gives
  no DRC verdict.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-16
     - top-18
   * - Setup, func, slow
     - -0.865 ns, 92 endpoints
     - -0.242 ns, 21 endpoints
   * - Recovery, func, slow
     - -0.062 ns
     - +0.230 ns
   * - Hold, func, slow / fast
     - -0.054 / -0.162 ns
     - passes / -0.032 ns (5 endpoints)
   * - Hold, shift, slow / fast
     - -0.292 / -0.268 ns (bus inputs)
     - -0.024 / -0.140 ns (``scan_in[19]`` only)
   * - Output hold, shift, slow
     - -0.610 ns
     - -0.507 ns (8 scan outputs)
   * - Slew / capacitance pins over, slow
     - 21 / 21
     - none
   * - Router violations
     - 287 after ten passes
     - 2 after eleven
   * - Shorts (routing) / LVS shorts
     - 47 / 27
     - 2 / 2
   * - Antenna nets over 200
     - 554
     - 153
   * - DRC markers
     - 73
     - no verdict (a deck was killed, see above)
   * - Core_clk port register from the mean, slow
     - 0.715 ns
     - 0.263 ns (``ingress_seen``)

Setup
=====

The 21 endpoints are the link status synchronizer ``u_ahb_regs.g_link_sync[2]``
into a clock gate's enable (-0.242 ns), the loss loop from lane 2 into
``u_loss_detect.outstanding`` (-0.180 ns) and the session hold-off counter from
``cfg_session`` (-0.157 ns). The flow's extraction, now read at each corner
with sign-off's capacitance unit, gave the same -0.242 ns.

Hold and shift
==============

Functional hold misses by up to 0.032 ns at the fast corner on reorder bank
2's write data into its SRAM. In shift, the bus inputs now pass; the lanes'
rx_clk scan outputs still miss output hold by up to 0.507 ns at the slow
corner (the flow's SDC took them 0.8 ns late for hold in func, where they
are timed from rx_clk and already have 2.8 ns of hold slack, so that repair
added nothing), and ``scan_in[19]`` into the hclk chain misses by 0.140 ns
at the fast corner.

Routing, LVS and antennas
=========================

The router's two violations are Metal2 shorts of two signal nets to VDD and
VSS, each between a driver and its load that abut across a row boundary at
the same x (``_52365_`` and ``_52369_``, ``_56829_`` and ``_56854_``). They are
the two LVS shorts. The band at y 1.55 to 1.60 mm, where all of top-16's
violations lay, has none. Global routing's antenna repair left no violation
and kept its routes, but the detailed routes differ from them: 153 nets
break the ratio (worst 411.5), against 554 on top-16.

What follows
============

The top's ECO (``make top-eco``) on this database repairs the shift output
hold by delay cells at the scan outputs, which a session in shift mode
measures, takes ``scan_in[19]`` early for hold, repairs setup, hold and
antennas, moves the loads of the two shorted nets, and routes the changed
nets again; the top is signed off on its result (``wexford_mte_signoff_5.rst``).
