===============================================
make signoff from a clean clone at 9f88957
===============================================

``make signoff SIGNOFF_RECORD=--record`` in a clone at commit 9f88957 with an
empty ``build/`` folder, on 8 threads for the top and 4 for the lane, started
at 00:39 UTC on 2026-12-28 and ended at 04:46 UTC (246 minutes). It is
the first clean ``make signoff`` with lane-9 and top-19's third ECO in the
flow. The run was first started at 00:14 from commit 9b32ce6 without
``SIGNOFF_RECORD``, stopped after 25 minutes in the lane's routing, and started
again from an empty folder. At 01:41, during the lane's ECO, the clone was
brought forward to 9f88957, whose one change is the setup margin of the top's
ECO (``flow/wexford_mte/eco.tcl``), which no step had read yet. For part of the
time the same machine also ran top-19's second and third ECO, the third's
whole sign-off run and the project's own checks on it in a copy of the
repository (``clock_balance.rst``).

The commit that records this run changes only documents, run records,
pictures, ``runs/signoff.csv`` and the text of rows in ``signoff/pending``,
which names no check, so every step ran on the content of that commit too.

Reproduction
============

The run rebuilt both levels from the RTL. These databases have the same MD5
sums as the ones that lane-9's and top-19's figures in ``clock_balance.rst``
were measured on:

.. list-table::
   :header-rows: 1

   * - Database
     - MD5
     - Also the database of
   * - ``build/mte_lane/eco.odb``
     - cca510f0...
     - lane-9's seventh ECO and its whole sign-off run
   * - ``build/wexford_mte/final.odb``
     - b425545e...
     - top-19's routed database
   * - ``build/wexford_mte/eco.odb``
     - 87985911...
     - top-19's third ECO and its whole sign-off run

The top's ECO GDS has the same size (120,171,034 bytes) as the one that the
third ECO's sign-off run read, and 2,136 of its bytes differ, starting at
byte 18. As in the earlier clean runs, the first differences are the date
fields of the GDS header, and the rest was not compared. ``--record`` wrote
the run's figures into ``runs/signoff.csv``: the lane's and the top's
slacks, power, cell area and wire length changed from lane-8's and top-18's,
and every other figure stayed as it was.

Tally
=====

.. code-block:: text

   signoff: lane-signoff passed      SIGNOFF PASS mte_lane: 29 passed (setup +0.035 ns, hold +0.067 ns)
   signoff: top-signoff passed       SIGNOFF OPEN wexford_mte (not signed off): 29 passed; open: goals
                                     fail die_area_um2: 9.1697e+06 (at most 8.33e+06)
   signoff: flat-timing passed       func setup +0.058 ns, hold +0.195 / +0.049 ns (slow / fast);
                                     shift setup +0.690 ns, hold +0.195 / +0.049 ns;
                                     loss loop 8.105 to 8.258 ns of 8.51
   signoff: clock-report FAILED      core_clk skew 1.078 ns over 0.7, insertion 5.264 ns over 5.1
   signoff: gray-report passed       spread 0.142 ns, delay 0.479 ns (slow)
   signoff: idle-power passed        6.0% slow (7.154 mW over 118.997 mW), 5.9% typical
   signoff: tm2-spacing passed
   signoff: utilization FAILED       wexford_mte 40.8% at the start against 52% +/- 2
   signoff: reset-sim passed         7 runs, 0 failed
   signoff: scan-sim passed          lane 0 of 4 chains failed, top 0 of 20
   signoff: 8 passed, 2 failed ( clock-report utilization )
   real    246m24.086s

The top's sign-off figures equal those of the third ECO's run in
``clock_balance.rst``: setup +0.132 ns (``setup_slack_ns`` 0.132262), hold
+0.049 ns (0.048978), 166.62 mW, 51,297 cells at synthesis. Its checks took
3,499 s for drc and 1,762 s for the mutants. Against the clean run at f59f8ad
(lane-8, top-18's third ECO), the top's setup went from +0.029 to +0.132 ns,
flat setup from +0.029 to +0.058 ns, the loss loop from 8.223 to 8.398 ns to
8.105 to 8.258 ns, and ``core_clk`` from 1.801 and 5.603 ns to 1.078 and
5.264 ns.

After the run, ``make handoff`` and ``make serdes-timing`` were run in the
same clone on these databases (about 3 and 4
minutes). ``make handoff`` passed, with the lane check within 0.010 ns or 1%
on its ten arcs and the top's SPEF at 1,712.4 pF slow, 1,528.94 pF typical
and 1,345.5 pF fast. ``make serdes-timing`` passed in both modes at both
corners within 0.02 ns once the transmit reference register's clock spread
(0.440 ns slow, 0.198 ns fast) is counted, with transmit hold against the
view at +0.650 ns slow and +0.297 ns fast.

Verdict
=======

The lane is signed off. The top is ``SIGNOFF OPEN``, open only on its die
area, and of the project's own checks the ``core_clk`` tree and utilization
fail. Both are listed in ``signoff/pending`` (clock_skew_latency,
top_starting_utilization and the die-area goal), so the design is not signed
off at every level. The ``core_clk`` figures still miss 0.7 and 5.1 ns by
0.378 and 0.164 ns.
