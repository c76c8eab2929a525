==============
Hand-off views
==============

``make handoff`` writes the views that chip integration takes from this block
into ``build/handoff/``. It reads each level's signed database as
``mk/backend.mk`` names it (``TOP_SIGNED``, ``LANE_SIGNED``), so it follows
the top from ``final`` to ``eco`` without a change here. It never builds a
database: a missing input stops it. Every timing view is written in an
OpenROAD session of its own with one corner loaded, the way the lane's views
are written.

The run recorded here read the top's ``build/wexford_mte/final`` (top-11f,
routed, not signed off) and the lane's ``build/mte_lane/eco`` (signed off),
at commit abdcf30 with the scripts of this change. It took about five
minutes.

What is handed over
===================

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - File under ``build/handoff/``
     - Made by
   * - Top layout
     - ``wexford_mte/wexford_mte.gds``
     - copy of ``TOP_SIGNED.gds``
   * - Top abstract
     - ``wexford_mte/wexford_mte.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Top netlist
     - ``wexford_mte/wexford_mte.v``
     - ``write_verilog`` from the database, fill, tap and decap cells left out
   * - Top timing, slow, typical, fast
     - ``wexford_mte/wexford_mte_{slow,typ,fast}.lib``
     - ``write_timing_model``, one corner a session, functional mode
   * - Top parasitics, slow, typical, fast
     - ``wexford_mte/wexford_mte_{slow,typ,fast}.spef``
     - OpenRCX, see below
   * - Top constraints, func and shift
     - ``wexford_mte/wexford_mte_{func,shift}.sdc``
     - ``write_sdc`` after reading the mode's SDC with the trees built
   * - Lane layout
     - ``mte_lane/mte_lane.gds``
     - copy of ``LANE_SIGNED.gds``
   * - Lane abstract
     - ``mte_lane/mte_lane.lef``, ``mte_lane/mte_lane_{slow,typ,fast}.lib``
     - copies of ``build/mte_lane/signed_views/``
   * - SerDes view
     - ``serdes/mte_serdes_{slow,fast}.lib``
     - copies of ``flow/serdes/`` (see the SerDes timing record)

``build/handoff/source.txt`` names the databases, their dates and the commit.

The top's timing models are written from ``func.sdc`` with its port drivers
set aside while the file is read, because ``write_timing_model`` would count
a driver into every arc, and with the derates at 1.0, which the reader
applies. Clock sources are ideal, so the arcs hold only the top's own tree.
The three corners differ as they should (``tx_valid0``, clock to output at
1 fF, and the ``core_clk`` tree as the models give it):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``tx_valid0`` clock to output (ns)
     - ``core_clk`` tree, min and max (ns)
   * - slow
     - 6.362
     - 3.022, 5.582
   * - typical
     - 4.089
     - 1.941, 3.638
   * - fast
     - 2.790
     - 1.322, 2.486

The written SDC is self-contained: the mean-arrival budgets appear as
``-reference_pin`` on the register that ``/opt/signoff/sdc.tcl`` chose
(``u_loss_detect.mark[0]$_DFF_PN0_/CLK`` in func), and lists are expanded, so
``wexford_mte_func.sdc`` has about 19,000 lines.

Extraction corners
==================

The flow's platform has one set of OpenRCX rules,
``$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules``, a link to
``IHP_rcx_patterns.rules``. The kit carries the same file under
``libs.tech/librelane/openrcx/`` and, beside it, three sets named
``ihp-sg13g2.min``, ``.nom`` and ``.max.magic.rules``. Extracted on this top,
those three give far more capacitance than the set that the flow and
sign-off use:

.. list-table::
   :header-rows: 1

   * - Rules
     - Net capacitance of the top (pF)
   * - ``IHP_rcx_patterns.rules`` (flow, sign-off, this hand-off)
     - 1,522
   * - ``ihp-sg13g2.min.magic.rules``
     - 4,118
   * - ``ihp-sg13g2.nom.magic.rules``
     - 4,621
   * - ``ihp-sg13g2.max.magic.rules``
     - 5,137

In the Metal2-over-Metal1 table at 0.21 um spacing, for example, their first
capacitance column is about four times that of ``IHP_rcx_patterns.rules``
(0.000460 against 0.000117).
Which set is closer to silicon was not settled here. The hand-off keeps to
the set that the block was timed and signed off with, so that integration
sees the block's own timing:

- typical: extracted with ``IHP_rcx_patterns.rules``, the same 1,521.9 pF as
  the flow's ``final.spef``;
- slow: that extraction with all capacitance times 1.12 (1,704.5 pF);
- fast: times 0.88 (1,339.2 pF).

These are the factors that the block's sign-off applies for its maximum and
minimum RC corners. **The gap:** no extraction at a maximum or a minimum RC
corner of these rules exists, so the slow and fast SPEF are the nominal
extraction scaled, and resistance is not scaled at all. The make rule checks
each file's total against 1.12 and 0.88 of the typical one. Its first run
caught a fast file at 0.786: ``adjust_rc`` scales the extracted values, not
the last adjusted ones, and the factor had been given relative to 1.12.

An earlier run that took the three ``.magic.rules`` sets as the corners gave
a slow ``tx_valid0`` clock to output of 8.25 ns against 6.36 ns now. It was
replaced, and nothing of it is handed over.

Lane abstract against the routed lane
=====================================

Sign-off's levels check does not judge a block's Liberty against its layout
(``signoff help levels``: "Not judged: flat timing, the block's Liberty
against its layout, and whether the levels' budgets match"). So
``make handoff-lane-check``, which ``make handoff`` runs first, times the
routed lane (``LANE_SIGNED.odb`` with its SPEF, slow corner, ``view.sdc``,
ideal clock sources, no uncertainty) and compares ten arcs with
``build/mte_lane/signed_views/mte_lane_slow.lib``. An input's setup is the
clock period less its worst slack and its input delay, and an output's clock
to output is its arrival at the port under the SDC's 10 fF load. The bar is
10 ps or 1%, whichever is larger, 1% being the agreement that sign-off asks
of a rebuilt Liberty.

.. code-block:: text

   arc              pin          clock          view      lane difference  verdict
   setup            rx_data[0]   rx_clk       -1.066    -1.066    -0.000  ok
   setup            rx_k         rx_clk       -0.986    -0.986    -0.000  ok
   setup            tx_ready     core_clk      0.031     0.031    -0.000  ok
   setup            send_valid   core_clk      0.656     0.656     0.000  ok
   setup            lost_valid   core_clk     -0.850    -0.850     0.000  ok
   clock_to_output  tx_valid     core_clk      3.017     3.020    -0.003  ok
   clock_to_output  tx_data[0]   core_clk      2.975     2.978    -0.003  ok
   clock_to_output  sack_valid   core_clk      1.956     1.956     0.000  ok
   clock_to_output  recv_valid   core_clk      2.018     2.019    -0.001  ok
   clock_to_output  send_ready   core_clk      2.573     2.574    -0.000  ok
   handoff_lane_check: PASS (within 0.010 ns or 1%)

The first comparison read the output tables at the 10 fF load alone and
found ``tx_valid`` 0.89 ns and ``tx_data[0]`` 0.95 ns faster in the view.
The view is right: ``write_timing_model`` gives an output pin the
capacitance of the lane's own wire to it (0.203 pF on ``tx_valid``, which
runs from the north port registers to the SerDes pins on the south edge),
and STA adds that to the load, as the top's timing shows (0.246 pF on
``u_lane0/tx_data[6]``). The check now adds it too. ``make
handoff-lane-check-fault`` reads the fast view in place of the slow one and
fails on all ten arcs, by 0.07 to 1.66 ns.

What is not covered
===================

- The top is not signed off. The views above were made from top-11f, which
  carried 478 router violations and a setup of -2.253 ns.
- ``make handoff`` was run again on top-18 after its ECO
  (``build/wexford_mte/eco.odb``, lane-8's ``eco.odb``, commit 15e331a): it
  passed, with the lane check within 0.010 ns or 1% on its ten arcs and the
  top's SPEF at 1,725.4 pF slow, 1,540.56 pF typical and 1,355.7 pF fast
  (1.120 and 0.880 of typical).
- It was run once more on top-18 after its second ECO (commit 949206a), in
  4 minutes: the lane check passed within 0.010 ns or 1%, and the top's SPEF
  is 1,726.5 pF slow, 1,541.49 pF typical and 1,356.5 pF fast. That top
  passes every sign-off check but the die-area goal
  (``wexford_mte_signoff_6.rst``).
- It was run again on top-18 after its third ECO (commit 240c4b2), in
  4 minutes: the lane check passed within 0.010 ns or 1% on its ten arcs,
  and the top's SPEF is 1,727.3 pF slow, 1,542.22 pF typical and 1,357.2 pF
  fast (``wexford_mte_signoff_7.rst``).
- It was run again on top-19 after its third ECO with lane-9, in the clean
  clone of ``make_signoff_9f88957.rst`` (commit 9f88957): the lane check
  passed within 0.010 ns or 1% on its ten arcs, and the top's SPEF is
  1,712.4 pF slow, 1,528.94 pF typical and 1,345.5 pF fast. The integration
  guide now takes its figures from this top.
- The top's timing models are functional only. Shift is given by
  ``wexford_mte_shift.sdc`` alone.
- Nothing compares the top's own Liberty with its layout the way the lane
  check does, and no LVS was run on either abstract against its GDS.
- The lane's views are copied as the lane's flow wrote them; they are not
  rewritten from ``LANE_SIGNED`` here.
