================================
First whole sign-off of the lane
================================

``make lane-signoff`` ran ``signoff run signoff/mte_lane.toml`` on the lane
routed from commit 5e8a3fb (``make lane-final``). The verdict::

  SIGNOFF FAIL mte_lane (not signed off): 23 passed; failed: equiv, rtl,
  crossings, drc, slack, electrical, record

Passed: lock, design, bench, coverage, mutants, gatesim (24 of 24), size,
structure, placement, macros, grid, routing, antenna, power (21.3 mW on the
workload), ir, lvs, corners, parasitics, clocks, sdc, constrained,
exceptions, goals (``bench_eb_latency_ns`` 33.53 against 58.55).

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Check
     - What failed
     - Cause and next step
   * - equiv, rtl
     - ``scan_out[0..3]`` and 3,771 registers' next states differ from the
       synthesized netlist
     - The scan chains are added after synthesis and the configuration did
       not say so. With an ``[[inserted]]`` entry that holds ``scan_en`` low,
       ``signoff run --only equiv,rtl`` on the same database passed both
       (6 of 6 items each).
   * - crossings
     - 1,933 crossings with no ``[[crossing]]`` entry, among them the core
       reset into ``u_rx_core_reset``, ``receive_enabled`` into the elastic
       buffer's synchronizer and the receive reset
     - The configuration listed no crossing. With entries for the Gray
       pointers (synchronizer), the receive and core resets into rx_clk
       (reset), the receive state (reset) and the elastic-buffer words
       (qualified), ``signoff run --only crossings`` on the same database
       passed.
   * - drc
     - 260 markers of NW.b1 (PWell width between NWells of different nets)
       near x = 860 um, y = 392 um
     - Not diagnosed yet. The place lies at the east end of the lower SRAM's
       row, where cells abut the SRAM's halo.
   * - slack
     - hold -0.032 ns slow, -0.056 ns fast on 2 to 4 of 7,917 endpoints
       (``bank_write_data`` into the upper SRAM's ``A_DIN``); recovery
       -8.88 ns in shift from ``core_rst_n`` to ``u_rx_core_reset``
     - The hold misses want an ECO round. The recovery path in shift is the
       core reset into the rx_clk domain's reset synchronizer, which the
       crossing exceptions bound in func but not with the test clock.
   * - electrical
     - slew up to 1.20 ns (limit 0.60) at the lower SRAM's ``A_DIN``,
       capacitance up to 382 fF (limit 300) on ``u_tx_queue.write_seq[12]``
     - Long wires to the SRAM pins; repair after routing is needed.
   * - record
     - ``runs/signoff.csv`` has no row
     - Written with ``--record`` once the lane passes.
