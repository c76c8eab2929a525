===========================================
top-22: the port-fault mends on lane-10
===========================================

top-22 is the top built with ``make top-eco`` on 8 threads from the RTL and
flow of dcc3efe: the mends of the reorder flush, the SACK growth, reserved end
codes, restart frames and acknowledgements that meet a sampled header, the
repeat window's floor of 12 units, the receive-reset wake, ``IRQ_STATUS`` and
the kept session after ``hresetn`` alone, on lane-10 and with Metal4 and
Metal5 obstructed over the sequence table above its pin row. Lane-10 was
built again from the same commit and its sign-off run gave ``SIGNOFF PASS``
with the figures of runs/signoff.csv unchanged.

.. image:: top22_routed.png

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Figures
   * - Synthesis and outline
     - 53,125 cells, 9,612 flops at placement; die 3,917.12 x 2,386.28 um
       as top-20
   * - Placement
     - setup -3.637 ns, all of it the ``hresetn`` synchronizer below
   * - Clock tree
     - ``core_clk`` registers 3.68 to 4.91 ns at the slow corner
   * - Global routing
     - overflow 0 on every layer
   * - Detailed routing
     - 64 violations after ten passes (39 shorts, 25 spacing)
   * - ECO
     - 17 violations left, all at x 556 to 575 um over the sequence table;
       setup -7.933 ns (the synchronizer), hold +0.026 ns fast

Sign-off and own checks
=======================

``signoff run signoff/wexford_mte.toml -j 8`` on the ECO database, with the
crossing constraints of ea2175f, whose ``hresetn`` exception matched no pin
(so its timing is that of the flow's own constraints, and its sdc and
exceptions failures come from that pattern alone):

.. code-block:: text

   SIGNOFF FAIL wexford_mte (not signed off): 20 passed; failed: gatesim, routing, lvs, slack, sdc,
   exceptions, record; open: bench, coverage, mutants, goals
   fail setup/func/slow_1p08V_125C: -8.0061 ns, hresetn to u_ahb_regs.u_hreset_sync.sync_stage1$_DFF_P_/D
   fail output_setup/func/slow_1p08V_125C: -0.79549 ns, hresetn to hreadyout
   fail shorts: clknet_4_5__leaf__42576_ to clknet_4_7__leaf__42585_ on TopMetal1 at 566.900 2059.890 um
   fail pending/*/test=loss_resend: nothing fails under the pending row ... remove the row
   PASS  drc          3 of 3 items passed, 3654 s

drc, ir, power, crossings, electrical, clocks and the other checks passed.
Two runs of the timing checks alone tried the ``hresetn`` bound: a false path
failed ``constrained`` (no bound on an hclk to ``core_clk`` crossing), and a
bound of 15.0 ns failed the sdc limit of 6 ns on ``set_max_delay``. The flow
keeps its constraints as they built top-22.

.. list-table:: Own checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make flat-timing``
     - failed: setup -0.795 ns (``hreadyout``), hold -0.034 ns in shift at
       the fast corner on one endpoint; loss loop 8.076 to 8.161 ns of 8.51
   * - ``make clock-report``
     - failed: ``core_clk`` skew 1.019 ns, insertion 4.837 ns (top
       registers 0.823 ns, each lane 0.516 ns)
   * - ``make gray-report``, ``make tm2-spacing``, ``make reset-sim``, ``make scan-sim``
     - passed
   * - ``make idle-power``
     - passed, 6.0% slow and 5.9% typical
   * - ``make utilization``
     - failed, the top at 40.9% at the start
   * - ``make serdes-timing``
     - passed in both modes at both corners

``make bench-faults`` (nine runs, one per fault at the ports) failed every
run on 29193ba and passes every run on the RTL of top-22.

Cause and next step
===================

The obstruction took away top-20's Metal4 shorts to the table's supply pins.
What is left is the router crossing the table on TopMetal1 with two clock
leaves of the segmenter, whose registers lie on both sides of the table's
east half. Closing TopMetal1 over the table as well, or placing the
segmenter off the table's south side, is the next attempt. The ``hresetn``
synchronizer needs its level from an hclk register cleared by the
synchronized reset, which sign-off does not time through the clear arc, and
the delay cell on ``hresetn`` needs the ECO to take it out where sign-off's
hold does not need it.
