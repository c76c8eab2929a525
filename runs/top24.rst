=====================================================================
top-23 and top-24: the hresetn register, the sequence table closed
=====================================================================

Both are tops built with ``make top-eco`` on 8 threads on lane-10, from the
RTL in which the core samples ``hresetn`` from an ``hclk`` register that
``hresetn`` clears and the first ``hclk`` edge after its release sets
(473c9ce), with the flow's constraints no longer taking ``hresetn`` early for
hold and with cells that are not the reorder's kept out of the channel between
the sequence table and the reorder bank above it (df137b1).

- top-23 (df137b1) kept TopMetal1 open over the table. Global routing had no
  overflow, but detailed routing left 369 violations after ten passes, 364 of
  them over the table or within 85 um below it, most on the bank's nets. Its
  ECO stood at 509 violations after its first passes and was stopped.
- top-24 closes TopMetal1 over the table too (87229d5) and starts from
  top-23's clock stage, whose inputs are unchanged. Its ECO (feda9a4) moves
  into the channel the hold chains that the repair had put below the table
  between two of the channel's cells, and buffers the always-on balance nets
  whose loads are spread over 100 um.

.. image:: top24_routed.png

Stages of top-24
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Figures
   * - Synthesis and outline
     - 52,975 cells; 55,676 cells and 9,616 flops at placement; die
       3,917.12 x 2,386.28 um as top-22
   * - Placement
     - setup -0.001 ns (top-22: -3.637 ns, all of it the ``hresetn``
       synchronizer); 43 cells moved out of the channel above the table
   * - Clock tree
     - setup -0.391 ns slow, hold +0.064 ns fast
   * - Global routing
     - overflow 0 on every layer; TopMetal1 0.40% used (top-23: 0.98%)
   * - Detailed routing
     - 13 violations after ten passes, all on one bank write-data net drawn
       across the table by two hold cells below it
   * - First ECO (87229d5)
     - 18 violations on the same net; setup +0.106 ns, hold +0.041 ns fast.
       A sign-off run without drc then failed routing and LVS on that net
       and clocks on the always-on branch (585 ps of clock slew at the
       typical corner on 29 pins, and a port register 0.748 ns after the
       mean)
   * - Second ECO (feda9a4), from the same routed database
     - 80 hold cells and diodes moved into the channel, six balance nets
       buffered; no violation after routing and antenna repair; setup
       +0.105 ns slow, hold +0.041 ns fast; 66,300 cells (2,826 in the
       clock tree, 3,151 antenna diodes)

Sign-off and own checks
=======================

``signoff run signoff/wexford_mte.toml -j 8 --record`` on the second ECO's
database, at feda9a4 with the pending list of that commit:

.. code-block:: text

   PASS  routing, lvs and slack but for the pending rows that nothing fails under any more
         (wexford_mte:routing:*, wexford_mte:lvs:shorts, wexford_mte:slack:setup/func/*,
         wexford_mte:slack:output_setup/func/slow_1p08V_125C), removed since
   FAIL  clocks  port_skew/func/slow_1p08V_125C/core_clk: 0.74855 ns (at most 0.5),
         u_clock_control.repeat_count[29]$_DFF_PN0_/CLK at 4.534, mean 3.786; 1 of 392 port registers over
   OPEN  bench, coverage, mutants, gatesim: the listed false miss of run test=link_down
   PASS  lock, design, size, antenna, structure, placement, equiv, grid, crossings, parasitics,
         electrical, corners, power, macros, constrained, exceptions, sdc, rtl, ir
   PASS  drc          3 of 3 items passed, 3705 s
   OPEN  goals        die_area_um2: 9.3473e+06 (at most 8.33e+06)
   SIGNOFF FAIL wexford_mte (not signed off): 21 passed; failed: routing, lvs, slack, clocks;
   open: bench, coverage, mutants, gatesim, goals

Setup is +0.106 ns and hold +0.041 ns in sign-off's figures. The run wrote its
24 figures to runs/signoff.csv (``--record``).

.. list-table:: Own checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make flat-timing``
     - failed: hold -0.064 ns in shift at the fast corner on five port paths
       (``scan_in[18]`` into the reorder, ``tx_ready0`` to ``tx_ready2`` into
       the lanes); func setup +0.079 ns slow, hold +0.026 ns fast; shift
       setup +0.789 ns
   * - ``make clock-report``
     - failed: ``core_clk`` skew 1.452 ns, insertion 5.008 ns, all of the
       skew among the top's registers; each lane 0.516 ns
   * - ``make gray-report``
     - passed: spread 0.149 ns, delay 0.481 ns at the slow corner
   * - ``make serdes-timing``
     - passed in both modes at both corners
   * - ``make tm2-spacing``, ``make reset-sim``
     - passed (reset-sim: 7 runs)
   * - ``make utilization``
     - failed, the top at 40.9% at the start
   * - ``make scan-sim``
     - passed: 20 chains, none failed, on the routed database
   * - ``make idle-power``
     - passed: 5.8% at the slow corner (6.864 mW idle over 118.025 mW of
       workload), 5.7% typical

``make bench-faults`` passes its nine runs on this RTL, and the locked benches
give what they gave on the RTL before: the top bench 20 of 21 runs in
sign-off's bench check (the listed ``link_down``), the pair bench 2 of 3 (the
listed ``request_in_holdoff``), the review, clocking, answer and skew benches
all their runs.

Cause and next step
===================

Closing TopMetal1 over the table took every net between the channel and the
rows below it round the table's east end with no overflow. The one net left
across the table ran through hold cells that repair had placed below it; the
ECO now gathers such chains into the channel. What remains is one branch of
the always-on tree: ``u_clock_control.repeat_count[29]``, a port register,
is clocked behind a clock gate (``_85736_``) and the balance delay cell
``balance_always_on_038617`` (``sg13g2_dlygate4sd3_1``, six loads within
55 um, so not among the six nets that the ECO buffered), which
``balance.tcl`` sets at the clock stage by the gated core tree's arrival, and
arrives 0.749 ns after the port registers' mean. Taking delay out of that
branch in the ECO, where the routed arrivals are known, is the next attempt.
