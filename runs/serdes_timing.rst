=====================================
SerDes timing view and port budgets
=====================================

Each lane faces one SerDes, which chip integration times from a black-box
view, the Liberty cell ``mte_serdes``. The view is given at the slow and the
fast corner (``flow/serdes/mte_serdes_slow.lib`` and ``mte_serdes_fast.lib``).
``make serdes-views`` writes both from ``flow/serdes/views.tcl``, which holds
the budgets and takes the output drive from the kit's buffer tables. ``make
serdes-timing`` shows that the view and the top's own SDC give the same slack
on every SerDes port group, in both modes and at both corners, apart from a
stated difference on the transmit outputs.

Figures of the view
===================

The budgets are the same at both corners, because the SDC is. The sources
are the Statement of Work: Wexford-MTE (the requirements) and the
Wexford-MTE architecture plan, by section. Where neither gives a figure, the
view takes the SDC's, and the table says so. Integration must keep every assumed row or agree another with the
SerDes supplier.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Value
     - Source
   * - ``rx_data``, ``rx_k`` after ``rx_clk`` at the lane pin
     - 3.2 ns, early and late
     - requirements, Interfaces; "minimum and maximum" from the architecture plan, Ports
   * - ``tx_data``, ``tx_k``, ``tx_valid`` setup before ``tx_clk``
     - 3.4 ns
     - requirements, Interfaces
   * - the same, hold after ``tx_clk``
     - 0.0 ns
     - assumed, the SDC's ``-min 0.0``
   * - ``tx_ready`` after ``tx_clk``
     - 0.0 to 3.4 ns
     - 3.4 ns from the architecture plan, Ports (the SerDes's own output budget); 0.0 ns assumed, the SDC's ``-min 0.0``
   * - ``rx_rst_n`` after ``rx_clk``
     - 0.0 ns, then asynchronous
     - assumed, the SDC's input delay of 0.0 ns; its 6.0 ns bound is the architecture plan's (Crossings)
   * - ``rx_clk`` period
     - 7.999 ns
     - requirements, Clocks (125 MHz + 100 ppm)
   * - ``tx_clk``
     - ``core_clk``, 8.51 ns
     - requirements, Clocks (from the SerDes transmit PLL)
   * - ``tx_clk`` arrival at the SerDes
     - the block's mean ``core_clk`` register arrival
     - assumed: the transmit budgets count from it (sign-off's port budgets)
   * - Output drive
     - ``sg13g2_buf_8`` (``rx_clk``), ``sg13g2_buf_2`` (data)
     - architecture plan, Ports (the block's stated drivers)
   * - Input load of ``tx_*``
     - 10 fF
     - architecture plan, Ports (the block's stated output load)
   * - Slow corner
     - 1.08 V, 125 C
     - requirements, Targets
   * - Fast corner
     - 1.32 V, -40 C
     - assumed, the kit's fast cell corner
   * - SerDes clocks in shift
     - held
     - assumed, as ``shift.sdc`` holds the functional clocks

The output arcs are the kit's buffer delay over its no-load delay plus the
budget, which is how STA counts a driving cell. So ``rx_data`` leaves 3.2 ns
plus the data driver's load delay after ``rx_clk_in``, and ``rx_clk`` leaves
after the clock driver's, exactly as the SDC's ``set_driving_cell`` has it.
OpenSTA keeps only the first of two unconditional arcs between the same pins,
so the early and late ``tx_ready`` arcs carry the complementary conditions
``!rx_clk_in`` and ``rx_clk_in``. Note that a case analysis on ``rx_clk_in``
would leave one of them.

How the run works
=================

Each mode and corner is timed in two ``sta`` sessions on the top's routed
netlist (written from ``TOP_SIGNED.odb``) with its SPEF and the lanes'
signed views:

1. The budget run reads ``flow/wexford_mte/func.sdc`` or ``shift.sdc`` as it
   is and records each port group's worst setup and hold slack. Groups are
   per lane: receive (``rx_data``, ``rx_k``), reset (``rx_rst_n``), transmit
   (``tx_data``, ``tx_k``, ``tx_valid``) and ready (``tx_ready``).
2. The view run times a harness, the block's own netlist in which the 32
   SerDes ports become nets driven or loaded by four ``mte_serdes`` cells.
   The SPEF is rewritten with each port node moved to its SerDes pin, so every
   net keeps its parasitics. ``flow/serdes/harness_func.sdc`` and
   ``harness_shift.sdc`` give the clocks at the new ports ``tx_clk`` and
   ``rx_clk_in0`` to ``rx_clk_in3``, the block's drivers, loads, case
   analysis and 5% derates, and no derate on the SerDes, whose arcs are the
   budgets themselves.

In func, ``tx_clk`` gets the early and late rising arrival of the register
that ``func.sdc`` counts the transmit budgets from. The run fails where a
group's difference strays more than 0.02 ns from the expected one, where a
group that should be timed is not, or where an input is missing.

Results
=======

``make serdes-timing`` on ``build/wexford_mte/final`` (top-11f, routed, not
signed off) with ``final.spef`` at both corners, lanes from
``build/mte_lane/signed_views``, commit abdcf30 with this change. Each row is
the worst of the four lanes, in ns.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Group
     - Setup, budget
     - Setup, view
     - Hold, budget
     - Hold, view
   * - func, slow
     - receive
     - 4.129
     - 4.137
     - 2.322
     - 2.326
   * - func, slow
     - reset
     - 5.535
     - 5.537
     - untimed
     - untimed
   * - func, slow
     - transmit
     - 3.255
     - 2.714
     - 0.476
     - -0.065
   * - func, slow
     - ready
     - 1.551
     - 1.554
     - 1.425
     - 1.424
   * - func, fast
     - receive
     - 4.444
     - 4.447
     - 2.782
     - 2.784
   * - func, fast
     - reset
     - 5.806
     - 5.807
     - untimed
     - untimed
   * - func, fast
     - transmit
     - 4.171
     - 3.932
     - 0.209
     - -0.030
   * - func, fast
     - ready
     - 3.491
     - 3.491
     - 0.539
     - 0.539
   * - shift, slow
     - receive, transmit, ready
     - 21.262, 25.772, 24.017
     - static
     - 3.896, 0.496, 1.309
     - static
   * - shift, fast
     - receive, transmit, ready
     - 24.690, 26.765, 25.918
     - static
     - 1.625, 0.160, 0.530
     - static

The run's own lines for lane 0 in func at slow:

.. code-block:: text

   serdes_timing: transmit budgets count from ack_restart_session[0]$_DFF_PN0_/CLK, core_clk 4.878 ns early, 5.419 ns late
   serdes_timing: tx_clk at ack_restart_session[0]$_DFF_PN0_/CLK, 4.878 ns early, 5.419 ns late
   group      check     budget      view  difference  expected  verdict
   receive0   setup      4.139     4.146       0.007     0.000  ok
   receive0   hold       2.322     2.326       0.004     0.000  ok
   reset0     setup      5.566     5.568       0.002     0.000  ok
   reset0     hold           -         -                        untimed in both, as constrained
   transmit0  setup      3.328     2.787      -0.541    -0.541  ok
   transmit0  hold       0.476    -0.065      -0.541    -0.541  ok
   ready0     setup      1.551     1.554       0.003     0.000  ok
   ready0     hold       1.467     1.465      -0.002     0.000  ok
   serdes_timing: PASS in func at slow (tolerance 0.02 ns)

Receive, reset and ready agree within 8 ps. The residual was not traced
further. The view's driver tables and the SDC's driving cells meet the load
differently, the tables from 1 fF and a driving cell from no load.

Transmit differs by design, by exactly the clock spread of the reference
register (0.541 ns slow, 0.239 ns fast). OpenSTA takes a ``-reference_pin``'s
late arrival for setup and its early arrival for hold, while a SerDes on a
clock with that register's spread captures on the early edge for setup and on
the late edge for hold. With the view, transmit hold at the SerDes is then
-0.065 ns at slow and -0.030 ns at fast where the budget shows +0.476 and
+0.209 ns. So the SerDes's late ``tx_clk`` arrival must lie within 0.47 ns
(slow) and 0.20 ns (fast) of the reference register's early arrival, or the
``tx_*`` outputs need that much more hold margin. The block's own sign-off
does not see this, because it times the budget.

In shift the SerDes clocks are held, so the view times none of the SerDes
ports, while ``shift.sdc`` times them against ``test_clk`` at 30% of 40 ns
(receive setup 21.48 ns, transmit hold 0.496 ns at slow). The receive resets
are held high in shift and have no hold check in func, so they are untimed
there in both runs.

A view with a late launch fails
===============================

``make serdes-timing-fault`` times func at slow with
``tests/cases/serdes_late_launch.lib``, the slow view with ``rx_data``
launched 3.5 ns after ``rx_clk``:

.. code-block:: text

   receive0   setup      4.139     3.846      -0.293     0.000  DIFFERS
   FAIL: receive0 setup: DIFFERS
   receive0   hold       2.322     2.326       0.004     0.000  ok
   serdes_timing: FAIL in func at slow (4 failures, tolerance 0.02 ns)
   serdes timing fault: caught

The four receive setups fail and nothing else, which the target also
requires. Hold is unchanged because ``rx_k`` keeps the worst hold of the
group.

Earlier versions of the view and the harness were run and replaced:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Version
     - Seen, func at slow
   * - Block inside a wrapper, its SPEF read at the instance
     - 390 drivers at the block's ports partly annotated, ``rx_clk`` 0.11 ns
       early at the lanes, receive setup -0.177 ns off
   * - Flat output delays, no drive
     - receive setup -0.098 and hold +0.114 ns off, because the SDC's
       ``sg13g2_buf_8`` delays ``rx_clk`` by 0.11 ns into the lane pin and a
       flat arc by nothing
   * - Two unconditional ``tx_ready`` arcs
     - OpenSTA kept only the 0.0 ns arc, ready setup +3.42 ns off
   * - 4 fF on the ``tx_*`` inputs
     - transmit 0.036 ns off its expected difference, from the 10 fF that
       the SDC puts on the ports
   * - No driver on ``test_clk`` in the harness
     - ``core_clk`` 22 ps earlier at its late arrival, through the clock mux
   * - This version
     - within 8 ps, transmit exactly at its expected difference

Partly annotated parasitics
===========================

Each session now fails when ``report_parasitic_annotation`` counts a driver
whose net the SPEF annotates only in part, as happens when the SPEF names
pins that the netlist lacks (``STA-1652`` while reading). Before this, the
run passed on top-15, whose clock stage had named 183 nets like cells. Run
again on top-15's sign-off copies (``make serdes-timing
TOP_SIGNED=<top-15 layout and slow SPEF>``, commit 2657a52 plus this
change), every session fails::

    FAIL: 183 drivers are partly annotated from build/ana/top15.spef
    serdes timing FAILED in: func/slow func/fast shift/slow shift/fast

What was not checked
====================

- The view stands for no SerDes data sheet. Every assumed row above is open
  until the SerDes supplier confirms it, and jitter on ``rx_clk`` is not
  modelled beyond the SDC's uncertainty.
- Both corners read ``final.spef``, the flow's one nominal extraction. The
  comparison holds for any SPEF, since both runs read the same one, but the
  slacks are not sign-off's.
- ``sta`` has no database to name the lanes and SRAMs as blocks, so
  ``/opt/signoff/sdc.tcl`` can't leave them out of the mean ``core_clk``
  arrival there. At slow the budgets then count from
  ``ack_restart_session[0]$_DFF_PN0_``, where the OpenROAD session of the
  hand-off SDC picks ``u_loss_detect.mark[0]$_DFF_PN0_``. Both runs use the
  same register, so the comparison stands, but the transmit slacks differ a
  little from sign-off's.
- The top is not signed off, and 457 drivers have no parasitics in both runs:
  unused input ports and the tree's dummy clock loads.

top-18 after its ECO
====================

``make serdes-timing`` on the top after its ECO (``eco.odb`` and
``eco.spef``, the ECO of commit ce33ac4) passes in both modes at both
corners. The transmit reference register's clock spread is 0.473 ns at the
slow corner and 0.214 ns at the fast one (top-16: 0.530 and 0.223 ns), and
with the view in place transmit hold reads -0.336 ns slow (``transmit0``)
and -0.166 ns fast (``transmit0``), against -0.393 and -0.083 ns on top-16.
``eco.spef`` is the flow's one extraction, read with the same unit at both
corners, as above.

top-18 after its second ECO
===========================

The second ECO asks 0.45 ns of hold at the transmit outputs, beyond the
budget's 0.0 ns, to cover the reference register's clock spread. ``make
serdes-timing`` on its database (commit 4011fb1) passes in both modes at
both corners, with the same spread (0.473 ns slow, 0.214 ns fast), and
transmit hold with the view in place now passes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Transmit hold, budget
     - Transmit hold, view
     - Transmit setup, view
   * - slow
     - +1.251 ns (``transmit0``)
     - +0.778 ns
     - +2.012 ns (``transmit1``)
   * - fast
     - +0.510 ns (``transmit0``)
     - +0.296 ns
     - +3.635 ns (``transmit1``)

top-18 after its third ECO
==========================

The third ECO adds delay cells only at registers behind the AXI4-Stream
inputs. ``make serdes-timing`` on its database (commit 240c4b2, in the own
checks' tally of that database) passes in both modes at both corners, with
the same spread (0.473 ns slow, 0.214 ns fast):

.. list-table::
   :header-rows: 1

   * - Corner
     - Transmit hold, budget
     - Transmit hold, view
     - Transmit setup, view
   * - slow
     - +1.251 ns (``transmit0``)
     - +0.778 ns
     - +2.011 ns (``transmit1``)
   * - fast
     - +0.510 ns (``transmit0``)
     - +0.296 ns
     - +3.636 ns (``transmit1``)
