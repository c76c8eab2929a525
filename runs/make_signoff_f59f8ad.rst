======================================================
make signoff from a clean clone at f59f8ad (third ECO)
======================================================

``make signoff SIGNOFF_RECORD=--record`` in a clone at commit f59f8ad with an
empty ``build/`` folder, on 8 threads for the top and 4 for the lane, started
at 13:34 UTC on 2026-12-27 and ended at 18:09 UTC (275 minutes). It is the
first clean ``make signoff`` that includes the top's third ECO (commit
240c4b2). For part of the time the same machine also ran a ``make check``
rehearsal (21 minutes) and two lane clock-stage trials (about 35 minutes each
on 4 threads, ``mte_lane_rebuild.rst``).

The commits after f59f8ad change ``mk/check.mk``, which ``make signoff`` does
not read, the documents and run records, and the text of the
``clock_skew_latency`` row in ``signoff/pending``, which names no sign-off
check. Every step therefore ran on the same content as at the commits that
follow.

Reproduction
============

The run rebuilt both levels from the RTL. These databases have the same MD5
sums as the ones that the figures of this repository were measured on:

.. list-table::
   :header-rows: 1

   * - Database
     - MD5
     - Also the database of
   * - ``build/mte_lane/eco.odb``
     - 47289a37...
     - lane-8's sign-off and release 1.0
   * - ``build/wexford_mte/final.odb``
     - 2404c9a5...
     - top-18's routed database and release 1.0
   * - ``build/wexford_mte/eco.odb``
     - 32c170b0...
     - the seventh top sign-off run (``wexford_mte_signoff_7.rst``)

The top's ECO GDS has the same size (120,897,184 bytes) as the one that the
seventh sign-off run read, and 2,142 of its bytes differ, starting at byte
18; as in release 1.0's run, the first differences are the date fields of
the GDS header, and the rest was not compared. ``--record`` wrote the run's
figures into ``runs/signoff.csv`` with no change to its content (an empty
``git diff``).

Tally
=====

.. code-block:: text

   signoff: lane-signoff passed      SIGNOFF PASS mte_lane: 29 passed (setup +0.038 ns, hold +0.022 ns)
   signoff: top-signoff passed       SIGNOFF OPEN wexford_mte (not signed off): 29 passed; open: goals
                                     fail die_area_um2: 9.1697e+06 (at most 8.33e+06)
   signoff: flat-timing passed       func setup +0.029 ns, hold +0.158 / +0.022 ns (slow / fast);
                                     shift setup +0.724 ns, hold +0.158 / +0.022 ns;
                                     loss loop 8.223 to 8.398 ns of 8.51
   signoff: clock-report FAILED      core_clk skew 1.801 ns over 0.7, insertion 5.603 ns over 5.1
   signoff: gray-report passed       spread 0.141 ns, delay 0.479 ns (slow)
   signoff: idle-power passed        6.0% slow (7.152 mW over 119.170 mW), 5.9% typical
   signoff: tm2-spacing passed
   signoff: utilization FAILED       wexford_mte 40.8% at the start against 52% +/- 2
   signoff: reset-sim passed         7 runs, 0 failed
   signoff: scan-sim passed          lane 0 of 4 chains failed, top 0 of 20
   signoff: 8 passed, 2 failed ( clock-report utilization )
   real    275m16.482s

The top's sign-off figures equal those of the seventh run: setup +0.029 ns
(``setup_slack_ns`` 0.029361), hold +0.040 ns (0.039654), 166.88 mW, 51,297
cells at synthesis. Its checks took 3,492 s for drc and 1,883 s for the
mutants.

Verdict
=======

The run gives the same verdict as release 1.0, with flat timing now passing:
the lane is signed off; the top is ``SIGNOFF OPEN``, open only on its die
area; and of the project's own checks the ``core_clk`` tree and utilization
fail. Both are listed in ``signoff/pending`` (clock_skew_latency,
top_starting_utilization and the die-area goal). The design is therefore not
signed off at every level.
