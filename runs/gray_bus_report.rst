===============================
Gray buses flat on the top-11f
===============================

Each lane's elastic buffer sends its write pointer from ``rx_clk`` into
``core_clk`` and its read pointer back, Gray-coded and 4 bits wide at an
``EB_DEPTH`` of 8, through two-stage synchronizers. With four lane instances
the top holds eight such buses. The Statement of Work (section Targets) and
the Wexford-MTE specification (section Elastic buffer) hold every bus to
1.0 ns of bit-to-bit spread and 6.0 ns of delay at both corners.

``make gray-report`` now reads the top flat, as ``make flat-timing`` does: the
top's netlist written from its database, each lane instance linked to the
lane's netlist, the top's extracted SPEF, and the lane's SPEF read at each
instance. It reads the top's functional constraints with each lane copy's
crossing bounds and propagated clocks, one corner a session. For every bit,
the delay runs from the clock pin of the pointer register to the late data
arrival at the first synchronizer stage. The spread is the difference between
the bits' late arrivals, each taken against its own first stage's clock. The
lane's two buses alone are still measured by ``make gray-report-lane``.

The report finds the pointer registers (``g_write_sync[i].u_sync.d`` and
``g_read_sync[i].u_sync.d`` after synthesis) and the first stages
(``sync_stage1``) separately and fails in any of these cases:

- a bus of a lane instance is missing,
- a pointer bit has no first stage (unread),
- a first stage has no constrained path (unconstrained),
- a first stage is launched from any register other than its own pointer bit,
- a bus is over either limit.

Run
===

The run read the top-11f database ``build/wexford_mte/final.odb`` (written
2026-12-25 22:05) and the lane database ``build/mte_lane/eco.odb``, the
``TOP_SIGNED`` and ``LANE_SIGNED`` databases of the back end, on commit
3018443 with the script changes that this record comes with. Both were
extracted again with the platform's OpenRCX rules (capacitance scaled by 1.12
at the slow corner and 0.88 at the fast corner). The report's folder is
``build/own_timing/gray/wexford_mte_final``.

.. code-block:: text

   FIGURE gray_u_lane0/u_elastic_buffer.write_gray_slow: spread 0.115 ns, delay 0.476 ns (spread at the pins 0.115 ns)
   FIGURE gray_u_lane0/u_elastic_buffer.read_gray_slow: spread 0.076 ns, delay 0.457 ns (spread at the pins 0.076 ns)
   gray_bus_report: 8 buses measured against 1.0 ns of spread and 6.0 ns of delay
   gray_bus_report slow: PASS
   gray_bus_report fast: PASS

.. list-table::
   :header-rows: 1

   * - Bus
     - Spread, slow (ns)
     - Spread, fast (ns)
     - Delay, slow (ns)
     - Delay, fast (ns)
   * - ``u_lane0/u_elastic_buffer.write_gray``
     - 0.115
     - 0.051
     - 0.476
     - 0.201
   * - ``u_lane0/u_elastic_buffer.read_gray``
     - 0.076
     - 0.033
     - 0.457
     - 0.192
   * - ``u_lane1/u_elastic_buffer.write_gray``
     - 0.115
     - 0.051
     - 0.476
     - 0.201
   * - ``u_lane1/u_elastic_buffer.read_gray``
     - 0.076
     - 0.033
     - 0.457
     - 0.192
   * - ``u_lane2/u_elastic_buffer.write_gray``
     - 0.115
     - 0.051
     - 0.476
     - 0.201
   * - ``u_lane2/u_elastic_buffer.read_gray``
     - 0.076
     - 0.033
     - 0.457
     - 0.192
   * - ``u_lane3/u_elastic_buffer.write_gray``
     - 0.115
     - 0.051
     - 0.476
     - 0.201
   * - ``u_lane3/u_elastic_buffer.read_gray``
     - 0.076
     - 0.033
     - 0.457
     - 0.192
   * - Limit
     - 1.0
     - 1.0
     - 6.0
     - 6.0

Every bus meets both limits with wide margin. The flat figures equal those of
the lane alone on the same lane database (0.115 and 0.076 ns of spread,
0.476 and 0.457 ns of delay at the slow corner), because each bus lies wholly
inside the lane, whose wires are the same in all four copies. Only the clock
arrivals differ between the instances. At the slow corner the read pointers
launch at 5.013 to 5.061 ns on ``core_clk``, and the write pointers launch at
1.889 to 1.905 ns on each ``rx_clk``. The first stages of a bus share their
clock to within 1 ps, so the spread against each first stage's clock and the
spread at the pins agree.

Fault cases
===========

``make own-timing-faults`` runs the report on faulty copies of the lane alone,
and ``make own-timing-faults-flat`` on the same faults in all four lanes of the
flat top. The renamed cases rename a synchronizer in the lane's netlist and
in both SPEF files, so their parasitics still match. The false path comes
from ``tests/cases/gray_false_path.sdc``, read after the mode's constraints.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Lane alone, slow corner
     - Flat top, slow corner
   * - One bus net removed from the SPEF
     - ``1 loaded drivers have no parasitics``
     - not run for this report
   * - One first stage removed from the netlist
     - ``parasitics ... 34 warnings``
     - not run for this report
   * - First stage of write bit 2 renamed
     - ``u_elastic_buffer.write_gray bit 2 is unread``
     - ``u_lane0/u_elastic_buffer.write_gray bit 2 is unread``
   * - Read-pointer synchronizer renamed
     - ``u_elastic_buffer.read_gray is missing``
     - ``u_lane3/u_elastic_buffer.read_gray is missing``
   * - False path to the first stage of read bit 1
     - ``u_elastic_buffer.read_gray bit 1 is unconstrained``
     - ``u_lane2/u_elastic_buffer.read_gray bit 1 is unconstrained``
   * - Clock leaf of write bit 0 derated by 20
     - ``u_elastic_buffer.write_gray spreads 2.086 ns at slow, limit 1.0``
     - ``u_lane1/u_elastic_buffer.write_gray spreads 2.086 ns at slow, limit 1.0``

Every case was caught. On the flat top only the Gray-bus cases were run
(``make own-timing-faults-flat OWN_FLAT_FAULTS='$(OWN_FLAT_GRAY_FAULTS)'``).
The two reading faults are left to the list's flat-timing cases, since every
script reads the design through the same step.

Open points
===========

- The top's SPEF stops at the lane pins, so the four copies are timed with the
  same lane wires. Coupling from top-level routes over a lane is not seen.
- Only the functional mode is read. In scan shift every clock is
  ``test_clk`` and the pointers do not cross.
- The lane database's date changed at 00:18 while the run was being set up,
  with its size unchanged. The lane was extracted again, and its netlist and
  SPEF came out the same size as the extraction of 22:27.
- The top was measured before its ECO. The report must be run again when the
  signed top changes from ``final`` to ``eco``.
