==========================================
``core_clk`` balancing, lane-9 and the top
==========================================

On 2026-12-27 the lane was hardened again from lane-8's placement with the
gate buffers of the clock-stage trial in ``mte_lane_rebuild.rst`` (lane-9),
and balancing after the tree was tried in the lane's ECO and in the top's
clock stage. None of it is in the flow yet: each run used a copy of the
repository with the changes named below, in a build folder of its own beside
main. The seventh lane ECO, without balancing, passed the lane's whole
sign-off run, and the top was built on it (top-19). Lane-9's clock stage, its
seventh ECO and top-19's third ECO went into the flow on 2026-12-28 (commits
9b32ce6 and 9f88957); the balancing did not. Figures are at the slow corner
(1.08 V, 125 C). The flow's stage reports (``flow/lib/backend_report.tcl``)
give register latency over every ``core_clk`` clock pin without the 5% OCV
derate; the project's clock report (``make clock-report``) and the balancing
step count the derated late arrival.

Lane-9's clock stage
====================

The clock stage buffered each ``core_clk`` gate that drives loads over 60 um
away or gives over 0.16 ns of slew:
``_21085_`` (168 um, 0.264 ns), ``_21086_`` (173 um, 0.268 ns), ``_21102_``
(420 um, 0.501 ns) and ``_21264_`` (68 um, 0.178 ns), as in the gate-buffer
trial of ``mte_lane_rebuild.rst``, whose figures lane-9 repeats:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``core_clk`` register latency
     - Setup, hold (slow)
   * - After the tree, placement parasitics
     - 1.63 to 2.31 ns (0.68)
     - +0.034, +0.131 ns
   * - After detailed routing, flow extraction
     - 1.57 to 2.40 ns (0.83)
     - -0.020, +0.014 ns (fast hold -0.034 ns)
   * - lane-8 as signed off, after its ECO
     - 1.56 to 3.26 ns (1.70)
     - +0.036, +0.146 ns

``mte_lane9_routed.png`` shows lane-9 after detailed routing, before its ECO
(``make routed-pictures``); fill is left out.

Balancing after the tree
========================

The balancing step, a Tcl script run in the ECO round (after the clock pins'
buffers from the second attempt on) and, in the top trial below, after the
tree, reads each register's clock arrival and walks the tree from its root. A
tree cell whose registers all arrive under the window gets ``sg13g2_buf_2``
cells ahead of its clock input (0.11 ns each, the mean of 286 such cells on
lane-8's routed database); at the top, a delay buffer of the tree builder
whose registers all arrive after the window is taken out. A cell is padded
only while the paths that its registers launch keep a set setup slack, and a
delay buffer is taken out only while the paths that they capture keep it. At
the top each lane stands for its registers through its view's
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``core_clk``. Port
budgets count from the mean clock arrival, so the constraints are read again
after the step.

Lane ECOs on lane-9
===================

Each started from lane-9's routed database (``make lane-eco`` in the copy, 4
threads); sign-off is ``signoff run signoff/mte_lane.toml --only timing`` into
a folder of its own, except the first, whose whole run was stopped once its
timing checks had failed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - ECO
     - ``core_clk`` latency, routed
     - Sign-off misses
   * - Balanced up to the latest register (window 0.25 ns, launch slack
       0.3 ns), ahead of the clock pins' buffers; 68 buffers
     - 1.74 to 2.65 ns (0.91)
     - setup -0.135 ns (``write_first`` to bank 0's ``A_ADDR[0]``);
       ``core_rst_n`` recovery into the ``rx_clk`` synchronizer -0.062 ns;
       hold -0.120 ns fast (``order_read[4]`` to ``order_write[4]``'s scan
       input, 6 endpoints); ``sack_seq[4]`` output hold -0.0015 ns;
       ``tx_data[12]``'s register at 307.6 fF
   * - Balanced up to half the window over the mean (launch slack 0.45 ns),
       after the clock pins' buffers; 6 buffers
     - 1.71 to 2.61 ns (0.90)
     - setup -0.234 ns (``write_first`` to bank 0's ``A_MEN``, two
       ``sg13g2_buf_1`` driving 236 and 263 fF); slew 2.552 ns at 7 pins
       (at most 2.507); scan hold -0.003 ns fast
   * - Not balanced (the same ECO otherwise)
     - not read
     - setup -0.147 ns (the same path); slew 2.627 ns; a hold buffer at
       306.1 fF
   * - The second, with x1 drivers upsized from 180 fF and slew repaired
       again after hold repair
     - not read
     - setup -0.109 ns (``read_index[1]`` to gate ``_21063_``'s enable, a
       clock-gating check); slew 2.594 ns (``_15800_``, an
       ``sg13g2_nand3_1`` driving four antenna diodes); scan hold -0.013 ns
       fast
   * - The second, with x1 drivers upsized from 180 fF, the driver of each net
       whose loads see over 1.2 ns buffered, and sign-off's extraction rules
       for the lane
     - not routed
     - the incremental global route overflowed (GRT-0232) after 255 driver
       buffers
   * - The second, with x1 drivers upsized from 180 fF, drivers buffered from
       2.0 ns (18 nets), and a hold margin of 0.08 ns
     - 1.72 to 2.70 ns (0.98)
     - setup -0.109 ns (the same clock-gating check); scan hold -0.020 ns
       fast (2 endpoints); slew and capacitance pass
   * - Not balanced; each corner's parasitics read with sign-off's
       capacitance unit (as the top's ECO reads them) and sign-off's
       extraction rules; x1 drivers from 180 fF, drivers buffered from
       2.0 ns (58 nets), hold margin 0.08 ns
     - 1.59 to 2.58 ns (0.99)
     - none: the whole run gives SIGNOFF PASS (30 passed), setup +0.035 ns,
       hold +0.067 ns, sign-off's ``clock_skew_ns`` 0.908 ns against lane-8's
       1.652 ns

In the first attempt the balancing read the new clock-pin buffers' nets
without wires, and the 60 registers behind gate ``_21128_`` ended 0.2 ns after
the rest once routed; padding up to the latest register also moved the mean
about 0.2 ns later, which is where the recovery and output-hold misses came
from. In the later attempts the misses are of the ECO's own repair and were
seen as well without balancing. The clock-gating check into ``_21063_``
appeared in the attempts that upsized x1 drivers from 180 fF (it was not among
the second attempt's nine failing endpoints) and stayed 0.109 ns short; the
ECO's setup repair left it, since its session read the check with time to
spare. After routing, the lane's registers stood 0.90 to 0.98 ns apart in
every balanced ECO, against 0.83 ns before the ECO, so the balancing as built
gains nothing once the ECO's other cells are routed. The sixth ECO session
read the clock-gating check into ``_21063_`` at +0.442 ns where sign-off read
-0.109 ns: it read one nominal SPEF file for both corners, while sign-off
gives the slow corner 1.12 times the capacitance. Read at each corner with
sign-off's unit and extracted with sign-off's rules, the seventh session saw
setup at -0.604 ns before repair (against -0.051 ns), and its result passed.
The seventh ECO's lane passed its whole sign-off run: its routed registers
stand 1.59 to 2.58 ns from the pin in the flow's report, against lane-8's 1.56
to 3.26 ns.

The top on lane-9
=================

With the top's flow as on main (no trunk, no balancing), the top was built
again on lane-9's views from synthesis to its ECO (top-19, 8 threads, about 80
minutes) and read flat with lane-9 by the project's own checks. Its ECO is the
first and only round: the flow's report after it gives setup +0.049 ns and
hold +0.132 ns at the slow corner and -0.242 ns of hold at the fast one. Its
whole sign-off run (``signoff run signoff/wexford_mte.toml -j 8``, 55 minutes)
gave SIGNOFF OPEN, 30 passed, open only on the goals (the die area, as on
top-18), with lane-9's own run as its levels: setup +0.049 ns, hold +0.049 ns,
67,737 placed cells, sign-off's clock skew figure 1.027 ns and latency 4.625
ns (1.048 and 4.953 ns on top-18).

.. list-table::
   :header-rows: 1

   * - Figure (slow, derated late arrivals)
     - top-18, third ECO, lane-8
     - top-19, first ECO, lane-9
   * - ``core_clk`` skew, flat (at most 0.7 ns)
     - 1.801 ns
     - 1.078 ns
   * - ``core_clk`` insertion, flat (at most 5.1 ns)
     - 5.603 ns
     - 5.264 ns
   * - The top's own registers
     - 0.711 ns
     - 1.078 ns (``u_reorder.spare_data[48]`` to ``u_loss_detect.tx_next[11]``)
   * - Each lane's registers
     - 1.662 ns
     - 0.858 ns
   * - Loss loop (at most 8.51 ns)
     - 8.223 to 8.398 ns
     - 8.311 to 8.515 ns (lane 0 0.005 ns over)
   * - Flat setup, func, slow
     - +0.029 ns
     - -0.005 ns (2 endpoints, the loop)

The lanes now spread 0.858 ns flat, from about 4.24 ns to their latest
register at 5.10 to 5.22 ns. The top's own registers run from 4.19 ns
(``u_reorder.spare_data[48]``) to 5.26 ns (``u_loss_detect.tx_next[11]``, the
latest of all), so the top's tree now sets both figures. Lane 0's loss loop
misses by 0.005 ns after one ECO round (top-18 took three rounds to close its
own misses): its worst path launches at 4.462 ns from ``sack_high[5]`` and
captures at 4.207 ns (early, derated) with 0.087 ns given back, so the clock
takes 0.168 ns from it, where on top-18 the worst loop path (lane 2's) gained
0.319 ns from the clock; its top side is 6.840 ns against top-18's 7.125 ns
for lane 0.

The top's second and third ECO on top-19
========================================

Each ECO below starts again from top-19's routed database with the flow's
``make top-eco`` on 8 threads (35 minutes each) in the same copy of the
repository, with one setting of ``flow/wexford_mte/eco.tcl`` changed.

The first ECO's setup repair left the loss loop's registers at +0.201 ns or
more with the lane's timing view (0.15 ns of extra loop uncertainty over the
0.05 ns margin), and flat timing read lane 0's loop at -0.005 ns: the view
and flat timing stood 0.206 ns or more apart, against 0.07 to 0.10 ns on
top-18, since lane-9's ``sack_*`` registers stand later in the lane's tree.
The second ECO took the extra loop uncertainty to 0.30 ns. Its repair resized
46 cells (23 in the first) and left the loop's registers at +0.299 ns with
the view; flat timing then read the loop at 8.244 to 8.297 ns (slack +0.213
to +0.266 ns). Sign-off's slack check, however, failed on one endpoint: the
clock-gating check from ``peer_session[5]`` to ``_84321_/GATE`` at -0.060 ns
(slow, func), which the flow's own report after the ECO read the same. Every
cell on that path and every side load of its nets had the same master and
connections in both ECOs' databases (read from the two databases), so the
path lost about 0.11 ns to its wires alone: the round's detailed routing
routes every net of the top again after the repair, which the 0.05 ns margin
did not cover.

The third ECO kept 0.30 ns and took the setup margin of the repair to 0.15
ns (commit 9f88957). The flow's report after it gives setup +0.132 ns
and hold +0.131 ns at the slow corner (fast hold -0.242 ns at ``hreadyout``,
the flow's own SDC, as before).

.. list-table::
   :header-rows: 1

   * - Figure
     - first ECO (0.15, 0.05 ns)
     - second ECO (0.30, 0.05 ns)
     - third ECO (0.30, 0.15 ns)
   * - Sign-off slack check: setup, hold
     - +0.049, +0.049 ns
     - -0.060 ns (one gating check), not read
     - +0.132, +0.049 ns
   * - Flat setup, func, slow
     - -0.005 ns (the loop)
     - -0.060 ns (the gating check)
     - +0.058 ns
   * - Loss loop, flat (at most 8.51 ns)
     - 8.311 to 8.515 ns
     - 8.244 to 8.297 ns
     - 8.105 to 8.258 ns (slack +0.252 to +0.405 ns)
   * - Top side of the loop, flat
     - 6.699 to 7.013 ns
     - 6.477 to 6.923 ns
     - 6.454 to 6.628 ns
   * - ``core_clk`` skew and insertion, flat
     - 1.078, 5.264 ns
     - 1.077, 5.265 ns
     - 1.078, 5.264 ns

The sign-off figures of the third ECO are from ``signoff run
signoff/wexford_mte.toml --only slack`` (129 s); the flat ones from ``make
flat-timing`` and ``make clock-report`` on the same database. Flat timing
passes in both modes at both corners (func hold +0.195 ns slow and +0.049 ns
fast; shift setup +0.690 ns, hold +0.049 ns fast). The ECOs do not touch the
clock tree beyond the skew buffers ahead of single registers, so the clock
figures stay where top-19's clock stage left them.

A trunk to the lane pins at the top
===================================

A trial of the top's clock stage from top-18's placement (with lane-8's views,
not in the flow) hung the four lanes' pin buffers on one ``sg13g2_buf_16``
beside the root gate's buffer and let the stage's repeater pass split its net
wherever a load saw over 0.13 ns of slew at the placement's estimate. Lanes 0
and 3 were reached through seven repeaters at 2.296 ns, and lanes 1 and 2 at
about 1.93 ns without the balancing buffers that the trial then put ahead of
them, against 2.20 to 2.30 ns through the tree builder's H-tree in top-18's
own clock stage at the same estimate (2.12 to 2.26 ns routed, on the seventh
top sign-off run). The far lanes, which set the insertion, gained nothing. The
clock plan's 1.2 ns (specification, Insertion and skew) assumes 1 mm stages on
TopMetal1 and twice-width Metal5, which neither the flow's estimate nor its
router gives these nets, so the trunk was left out.

The same trial without the trunk, with the balancing after the tree and the
constraints read again after it, added 281 buffers and took out one delay
buffer: the top's registers ran from 3.99 to 5.64 ns (derated), and 2,229 of
8,435 stayed more than 0.4 ns before the latest, which the step left (why was
not read). After the stage's repair, setup stood at -0.229 ns (total -0.599
ns), against -0.353 ns (-1.743 ns) in top-18's own clock stage.

The loss loop sets a floor under the skew
=========================================

Read flat on the seventh top sign-off run (the databases of
``make_signoff_f59f8ad.rst``, ``make flat-timing`` and a session of the same
set-up): lane 2's ``sack_*`` registers take the clock at 4.204 to 4.209 ns
(late, derated), and the loss registers that they feed at 4.658 to 5.145 ns
(``u_loss_detect``, median 4.913 ns; ``u_seq_table`` 4.596 to 5.114 ns). The
worst loop path, from lane 2's ``sack_high[2]`` to ``loss_pending[159]``,
launches at 4.207 ns and captures at 4.439 ns (early, derated), with
0.087 ns of common-path pessimism given back: 0.319 ns of its capture clock
comes after its launch clock, and it closes with 0.112 ns. Its top side takes
7.13 to 7.46 ns over the four lanes, against the specification's 4.8 ns for
wire, merge and compare (Loss loop timing).

The loss registers' late arrivals stand up to 0.94 ns after the ``sack_*``
registers', and the worst path's about 0.70 ns. With every ``core_clk``
register inside the 0.7 ns limit, the loop keeps its slack only with each
lane's ``sack_*`` registers at the window's early edge and the loss registers
at its late edge. The balancing therefore keeps the lanes' ``sack_*``
registers where they are, and takes no delay from a register that captures a
path with less than its setup margin.
