=======================================
Release 1.0 run (make signoff, 949206a)
=======================================

``make signoff SIGNOFF_RECORD=--record`` from a clean clone with an empty
``build/`` folder, on 8 threads for the top and 4 for the lane, started at
01:09 UTC on 2026-12-27. The clone was made at 08d71ca and moved to 4011fb1
and then to 949206a while the lane and then the top's routing were being built, before the top's ECO
began. The three commits differ only in ``flow/wexford_mte/eco.tcl`` and
``signoff/pending``, which no step before the top's ECO and sign-off reads,
so every step ran on the content of 949206a. The release commit is 949206a.

Reproduction
============

The run rebuilt both levels from the RTL. Its lane ECO database
(``build/mte_lane/eco.odb``), the top's routed database (``final.odb``) and
the top's ECO database (``eco.odb``) have the same MD5 sums as the databases
that the figures of this repository were measured on. The top's GDS has the
same size, and 2,142 of its bytes differ; the first differing bytes are the
date fields of the library and cell header records, and the rest was not
compared.

Tally
=====

.. code-block:: text

   signoff: lane-signoff passed      SIGNOFF PASS mte_lane: 29 passed
   signoff: top-signoff passed       SIGNOFF OPEN wexford_mte (not signed off): 29 passed; open: goals
   signoff: flat-timing FAILED       hold -0.014 ns in shift at slow (1 endpoint), -0.122 ns at fast (39)
   signoff: clock-report FAILED      core_clk skew 1.801 ns over 0.7, insertion 5.601 ns over 5.1
   signoff: gray-report passed
   signoff: idle-power passed
   signoff: tm2-spacing passed
   signoff: utilization FAILED       wexford_mte 40.8% at the start against 52% +/- 2
   signoff: reset-sim passed
   signoff: scan-sim passed
   signoff: 7 passed, 3 failed ( flat-timing clock-report utilization )
   real    341m5.967s

The lane gives ``SIGNOFF PASS`` (29 passed, setup +0.038 ns). The top gives
``SIGNOFF OPEN wexford_mte (not signed off): 29 passed; open: goals``: every
check passes except the die-area goal (9.170 mm2 against 8.33 mm2), which is
listed in ``signoff/pending``. Its figures went into ``signoff.csv`` (setup
+0.0556 ns, hold +0.0377 ns, 166.87 mW).

The three own checks that fail are listed in ``signoff/pending``
(flat_timing, clock_skew_latency, top_starting_utilization), with the same
figures as the runs on the same databases in ``own_top_routed.rst``. The
design is therefore released as not signed off: the lane is signed off, and
the top is open on its die area and on those three own checks.

The same make signoff at deac6a2, on release 1.0's build
=========================================================

After the top's third ECO (commit 240c4b2), the clone that made release 1.0
was moved to deac6a2 and ``make top-eco`` rebuilt the ECO database there
from release 1.0's routed top, bit for bit the same as the one measured in
``wexford_mte_signoff_7.rst``. ``make signoff`` (without ``--record``) was
then started on that build at about 10:20 UTC. It rebuilt nothing and ran both
sign-off runs and the own checks:

.. code-block:: text

   signoff: lane-signoff passed      SIGNOFF PASS mte_lane: 30 passed (record 16 of 16 figures as in signoff.csv)
   signoff: top-signoff passed       SIGNOFF OPEN wexford_mte (not signed off): 30 passed; open: goals
                                     (record 26 of 26 figures as in signoff.csv)
   signoff: flat-timing passed       setup +0.029 ns, hold +0.022 ns (fast), both modes, both corners
   signoff: clock-report FAILED      core_clk skew 1.801 ns over 0.7, insertion 5.603 ns over 5.1
   signoff: gray-report passed
   signoff: idle-power passed
   signoff: tm2-spacing passed
   signoff: utilization FAILED       wexford_mte 40.8% at the start against 52% +/- 2
   signoff: reset-sim                still running when the run was stopped (13:10 UTC)
   signoff: scan-sim                 not started

Its record check found the run's figures equal to those that the seventh top
sign-off run wrote into ``signoff.csv``. The run is not a clean ``make
signoff``: the build below the top's ECO is release 1.0's. It was stopped
during its last two steps, at the session's time limit, so it gave no tally;
both steps passed in the own checks' tally on the same database
(``own_top_routed.rst``, top-18 after its third ECO).
