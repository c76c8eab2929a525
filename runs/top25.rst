==================================================
top-25: the hold-off floor and the always-on branch
==================================================

top-25 is the top built with ``make top-eco`` on 8 threads on lane-10 from the
RTL of 884a0e8, in which the hold-off after a core reset has the repeat
window's floor of 12 units and a flag kept beside the hold-off count replaces
its 26-bit zero test, with the clock stage and ECO of d9c50ae and the ECO of
078dc7b. The outline, floorplan and grid are those of top-24.

.. image:: top25_routed.png

A first build of the floored RTL without the zero flag was stopped after its
clock stage. Its tree left the clock gate of
``u_ahb_regs.core_snapshot_session`` 0.61 ns short of setup (-1.03 ns after
global routing's repair), on a path from ``u_session.holdoff_count[1]``
through the decrement's ripple borrow, which synthesis had shared with the
zero test, and ``session_advance`` into the gate's enable. With the flag the
repeat test reads one register.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Figures
   * - Synthesis and placement
     - 53,022 cells; 55,595 cells and 9,617 flops at placement, setup
       -0.089 ns
   * - Clock tree
     - setup -0.430 ns slow, hold +0.049 ns fast; ``core_clk`` registers
       3.44 to 4.73 ns on estimated wires (top-24: 3.42 to 5.29 ns). The
       always-on branch needed no delay cell: its port registers stood
       0.006 ns after the mean of every ``core_clk`` register, and the
       ``hclk`` tree took five rounds of delay cells.
   * - Global routing
     - overflow 0 on every layer; setup -0.097 ns
   * - Detailed routing
     - 12 violations after ten passes, all shorts to ``VDD``, 10 of them on
       one bank write-data net
   * - First ECO (d9c50ae)
     - always-on port registers 0.192 ns after the mean (no cell taken out);
       95 endpoints of the AXI4-Stream and ``tx_ready`` inputs delayed by
       159 cells; 89 cells gathered into the channel above the sequence
       table; setup +0.120 ns slow; 24 router violations left, all on that
       net: ``place34656``, a placement buffer below the table between a
       buffer east of it and the bank's ``A_DIN[14]`` buffer in the channel,
       drew it round the table's west end
   * - Second ECO (078dc7b), from the same routed database
     - 108 cells gathered, ``place34656`` among them; no router violation;
       setup +0.119 ns slow, hold +0.001 ns fast; 65,659 cells (65,202
       in the routed database before it), 3,073 of them antenna diodes

Flat timing and the clock report on the first ECO's database
=============================================================

``make flat-timing clock-report`` on the first ECO's database passed flat
timing in both modes at both corners (func setup +0.065 ns slow, hold
+0.015 ns fast; shift setup +0.343 ns, hold +0.015 ns fast; loss loop 7.801 to
8.225 ns of 8.51 ns). ``core_clk`` skew was 0.972 ns and insertion 4.519 ns,
against 1.452 ns and 5.008 ns on top-24, with each lane at 0.516 ns.

Sign-off and own checks
=======================

``signoff run signoff/wexford_mte.toml -j 8 --record`` on the second ECO's
database: ``SIGNOFF OPEN``, 27 checks passed (routing, DRC in 5,086 s, LVS,
slack in both modes, clocks, crossings, electrical, IR, power 163.1 mW);
open on mutants (25 of 30), gatesim (``header_errors`` from seed 3, a false
miss of the locked bench) and the die-area goal.

.. list-table:: Own checks on the second ECO's database
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make flat-timing``
     - passed: func setup +0.066 ns slow, hold +0.001 ns fast; shift setup
       +0.344 ns, hold +0.001 ns (top-24: shift hold -0.064 ns)
   * - ``make clock-report``
     - failed: ``core_clk`` skew 0.973 ns (top-24: 1.452 ns), insertion
       4.520 ns, earliest ``u_egress.queue_data[103]``, latest
       ``u_loss_detect.pick_position[22]``; each lane 0.516 ns; ``test_clk``
       2.602 ns, ``hclk`` 0.215 ns
   * - ``make gray-report``
     - passed: spread 0.149 ns, delay 0.481 ns at the slow corner
   * - ``make serdes-timing``, ``make tm2-spacing``, ``make reset-sim``
     - passed
   * - ``make utilization``
     - failed, the top at 40.9% at the start
   * - ``make scan-sim``
     - passed: 20 chains, the longest 3,123 registers, none failed
   * - ``make idle-power``
     - passed: 5.7% at the slow corner (6.717 mW idle over 117.707 mW of
       workload), 5.6% typical (8.319 mW over 148.301 mW)

Sign-off again with the new benches
===================================

After the estimate and hazard benches joined sign-off's extra benches,
``signoff run signoff/wexford_mte.toml -j 8 --record`` ran again on the same
database at 5dc6c0a:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 2167 s
   PASS  mutants      2 of 2 items passed, 2982 s
   OPEN  gatesim      22 of 24 items passed (header_errors from seed 3, synth and final)
   PASS  lvs          12 of 12 items passed, 1567 s
   PASS  drc          3 of 3 items passed, 4374 s
   OPEN  goals        die_area_um2: 9.3473e+06 (at most 8.33e+06)
   SIGNOFF OPEN wexford_mte (not signed off): 28 passed; open: gatesim, goals

A first attempt of this run, with ``make check`` on eleven threads beside it,
failed ``rtl`` on 881 registers after 48 minutes of reading, with 75 RTL
registers unmatched. It was stopped; ``signoff run --only rtl`` alone passed
in 84 s on the same files, and so did the repeat above.

Function checks with the per-link top bench
===========================================

The locked top bench now keeps the highest ``cum_ack`` sent on each link and
compares each header with its own link's, since each lane takes its header
at its own edge and frames of different links reach the fibers in no common
order. The bench before it compared D across links in fiber order and failed
``header_errors`` from ``+verilator+seed+3`` on the RTL and on both netlists
(a frame on link 1 with D 00b8 left 1 ns after one on link 3 with D 00b9).

With it, at 91506b1:

- ``signoff run signoff/wexford_mte.toml --only design,bench,coverage,mutants
  -j 6`` passed: bench 21 of 21 runs, lines 99.7% and branches 99.4%,
  mutants 27 of 30 and 18 of 20 in control logic (survivors 10, 14, 23, 94
  and 102, as before; the locked bench alone 76.7% and 90.0%), 1,866 s.
- The lane and the top were rebuilt from an empty build folder (``make
  top-eco`` and the lane's signed views, 4 threads for the lane and 8 for the
  top). The lane's whole sign-off run on it gave ``SIGNOFF PASS`` with
  lane-10's recorded figures. The top's ECO report repeated top-25's: setup
  +0.119 ns slow, hold +0.001 ns fast, 108 cells moved into the channel, 95
  endpoints delayed by 159 cells, cell area 1,263,361 um2 (the recorded
  figure).
- ``signoff run signoff/wexford_mte.toml --only gatesim -j 12`` on that
  rebuild: all 24 items pass (the twelve bench runs on the synthesized and
  on the final netlist, each from three random starts and from all ones),
  542 s. A first run, with the pending row for ``header_errors`` still
  listed, failed only on that row, under which nothing failed; the row is
  removed.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 542 s

The whole sign-off run was not repeated. Of its other checks only power reads
the bench, through its workload and idle windows, and these are unchanged
(282,455 to 487,402 ns and 139,183 to 189,583 ns in the bench check above).
