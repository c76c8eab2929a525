====================================================================
Guard diodes and the strict antenna check: lane-11 to 13, top-26, 27
====================================================================

Why
===

Read flat by the strict deck described below, the GDS of top-25 after its
second ECO (``build/wexford_mte/eco.gds``, with lane-10 inside, as rebuilt at
ccd4a6e; that database is gone, so ``make antenna-strict`` did not repeat the
reading) breaks the technology LEF's cumulative antenna ratio of
200 on 29 nets, up to 504 on Metal4 at ``u_lane2/ack_rx_up[1]``, 341 at
``u_lane2/send_data[14]`` and 338 on Metal2 at ``u_lane3/ack_map[5]``.
Sign-off's antenna check (``check_antennas``) passes it, since it sees a lane
only as its abstract and an SRAM only as its LEF states: the gates inside a
lane carry no antenna values, and the wire inside an SRAM is given only as a
maximum cumulative ratio (``ANTENNAMAXAREACAR``, up to 82 of the 200 on the
256x32 SRAM). The kit's own antenna deck passes most of these nets too,
because it sets a net's diode flag once any diffusion joins it on any layer,
so a driver or diode that only a higher metal joins counts while the lower
metals are etched.

What changed
============

- ``flow/lib/diodes.tcl`` puts an ``sg13g2_antennanp`` beside each gate that a
  level's input port drives, beside each macro input (outside the macro's edge
  next to the pin; SRAM inputs on a tie cell's net apart, whose tie cell stays
  within 30 um of its pins) and beside each gate that a lane output drives. The
  lane's and the top's global-routing setup (``flow/mte_lane/route.tcl``,
  ``flow/wexford_mte/route.tcl``) run it before global routing, and each ECO
  round runs it again for the gates that it adds, keeping a diode within 60 um.
- The lane's ECO repairs antennas once with a 20% ratio margin before its usual
  rounds.
- ``make antenna-strict`` (``scripts/antenna_strict.py``) runs a variant of the
  kit's antenna deck, built at run time, in which each layer's ratio counts as
  zero only where diffusion over 0.16 um2 joins the gate by that layer or below,
  on each level's GDS read flat, and fails on any marker at the deck's limit of
  200; ``scripts/antenna_names.tcl`` names the cells under the markers.
  ``make antenna-strict-faults`` runs it on three generated layouts: a gate
  under 200 um of Metal2 with no diode and with a diode joined only by Metal3
  both fail (ratio 308.9), and with the diode joined on Metal1 it passes. The
  kit's deck passes the Metal3 case.

lane-11
=======

The lane rebuilt from an empty build with ``make`` on 4 threads at 9cb20e5
(RTL and all other inputs as lane-10).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Figures
   * - Global routing setup
     - 375 guard diodes; legalization left 33 of them more than 20 um from
       their gate (worst 43.1 um), at the lane's input buffers along its edge
   * - Global and detailed routing
     - no overflow; 0 router violations
   * - Strict antenna check on the routed lane (``final.gds``, before the ECO)
     - 2 gates on one net over the limit: ``output3663/A`` (``net3662``) at
       200.0 on Metal3; 466 s on 4 threads
   * - ECO
     - 51 guard diodes for the gates that it added (worst 31.2 um away); the
       margin round found 25 nets over 160 and added 64 diodes; 0 router
       violations; 20,100 cells (1,643 in the clock tree, 593 antenna diodes),
       cell area 448,055 um2, 60.2%
   * - Sign-off (``signoff run signoff/mte_lane.toml -j 4``, 2,103 s)
     - SIGNOFF FAIL: 29 checks pass, among them antenna, DRC, LVS, routing,
       IR, electrical, clocks, gate-level runs, mutants, goals and record;
       ``slack`` fails on hold at the fast corner, -0.009 ns in func and shift
       on 2 of 8,059 endpoints, from ``u_tx_queue.bank_write_data[104]`` to
       bank 1's ``A_DIN[40]``. Setup +0.088 ns (slow, func), clock skew
       0.650 ns
   * - ``make antenna-strict-lane`` on the ECO's GDS
     - FAIL: 4 markers on 2 cells, none over 220: a gate of the register
       ``sack_count[5]`` at 200.4 on Metal3 and ``output3663/A`` at 200.0 (the
       check does not say which of the register's inputs). The ECO's margin
       round, which repairs the nets that ``check_antennas`` reads over 160,
       left both.

top-26
======

The top rebuilt on lane-11 with ``make top-eco`` on 8 threads at 9cb20e5
(RTL and all other inputs as top-25). It did not finish: its ECO stopped.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Figures
   * - Global routing setup
     - 3,326 guard diodes (90 gates already had one within 20 um);
       legalization left 872 of them more than 20 um from their spot, worst
       176.9 um, most beside the lanes' pins (``lost_lseq[12]`` to ``[15]``
       and ``lost_valid[1]`` about 145 um away)
   * - Global routing
     - no overflow; setup -0.169 ns (slow), hold +0.080 ns (fast) on its
       estimates; 27 antenna violations, 37 diodes and 433 jumpers
   * - Detailed routing (ten passes) and final report
     - 13 router violations left, as planned for the ECO; setup 0.000 ns
       (slow), hold -0.016 ns (fast); 65,688 cells (2,911 in the clock tree,
       3,363 antenna diodes), cell area 1,258,972 um2
   * - Strict antenna check on the routed top (``final.gds``, before the ECO;
       ``scripts/antenna_strict.py`` on 4 threads, 2,478 s)
     - FAIL: 264 gates over 200, 207 of them over 220. 240 are the top's own
       cells on the top's own nets, up to 849 (``place32100/A`` on
       ``send_data[35]``), which the routing stage leaves to the ECO's antenna
       rounds (it skips the router's own repair). 24 lie inside the lanes, up
       to 349.5 on Metal2; ``scripts/antenna_names.tcl`` names the worst as
       delay cells that lane-11's ECO put on input ports for hold
       (``u_lane3/hold11027`` on ``ack_map[5]``, ``hold11004`` on
       ``ack_restart_session[0]`` in three lanes, ``hold11009`` on
       ``cfg_rto_min[5]``; the first two checked by hand against the cells'
       outlines in lane-11's database). Two pairs of lane markers in the top,
       at 200.4 and 200.0, stand at the same coordinates and ratios as the
       two cells of the lane read alone, where the lane's offset in the top
       would move them; the script names other cells for them, and the cause
       was not traced
   * - ECO
     - stopped in its first detailed route with DRT-0352 (input route guides
       congested), after its diode pass added 855 more guard diodes, 828 of
       them over 60 um from their spot (worst 192.5 um): the routing stage's
       diodes beside the lanes' pins stood more than 60 um away, so the pass
       counted those pins as unguarded

What this shows
===============

- A guard diode beside a lane pin on the top's side does not stay there: the
  rows beside the lanes' pin edges are full, and legalization moved 872 of
  them 20 to 177 um. The ECO's reach rule then adds another, and 855 more
  congested the ECO's routing.
- The lane's ECO puts hold delay cells on input ports after its diode pass
  has guarded the input buffers, and its reach rule (60 um, by net) finds
  the input buffer's diode, so the delay cell, now the port's gate, has no
  diode of its own. With the top's wire on the port, such gates reach 349.5.
- The routed top's own cells are over the ratio until the ECO's antenna
  rounds run; the reading before the ECO says nothing of the ECO's result.

Not run: the top's ECO to its end, the strict check on a top after its ECO,
and the top's sign-off run. Lane-11 and top-26 are not signed off.

lane-12 and a trial ECO of top-26 (14da48b)
===========================================

The ECO round now gives each new gate on an input port's net, or on a net
that a lane output drives, a diode of its own, and adds no second diode to a
net that has one.

- lane-12, the lane's ECO again on lane-11's routed database (4 threads): 52
  diodes beside new gates on exposed nets and 9 elsewhere; 20,107 cells.
  Sign-off (``signoff run signoff/mte_lane.toml -j 4``): SIGNOFF FAIL, 29
  checks pass; ``slack`` fails on hold at the fast corner, -0.011 ns on the
  same two endpoints as lane-11 (bank 1's ``A_DIN[40]``).
- The top's ECO on top-26's routed database with this round, run by hand
  outside make (lane-11's views): 14 diodes beside new gates and 22 elsewhere,
  768 nets routed again, and detailed routing went on past the point where
  top-26's ECO stopped (40 to 100 violations in its antenna rounds). It was
  stopped unfinished at the end of the working session; no GDS, no strict
  check and no sign-off came of it.

lane-13: a hold touch-up after the ECO round (5d83118)
======================================================

lane-12's miss came from the round's clock-pin step: it hung a buffer for one
far register pin on the branch net above bank 1's leaf buffer
(``clknet_3_4_0_core_clk``), whose wire the round times without parasitics.
Read with ``openroad`` on lane-11's routed database and on lane-12's ECO
result, each with its own SPEF at the fast corner, that branch net went from
0.12 to 0.34 pF and bank 1's ``A_CLK`` from 0.84 to 0.94 ns, so that
``A_DIN[40]`` went from +0.09 to -0.01 ns. The lane's ECO now runs a second
session after the round (``flow/lib/eco_touchup.tcl``): from the round's own
extraction it repairs hold alone, to a margin of 0.05 ns, where a corner is
under 0.02 ns.

lane-13 is ``make lane-eco`` on lane-11's routed database, 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Figures
   * - ECO round (as lane-12)
     - 52 diodes beside new gates on exposed nets, 9 elsewhere; 257 cells
       added, 1,150 nets routed again; on its own extraction setup +0.018 ns
       (slow), hold -0.011 ns (fast)
   * - Touch-up
     - 25 delay cells, no diode needed; 51 nets routed again, 0 router
       violations; hold +0.051 ns (fast) on its own extraction
   * - Final report
     - setup +0.040 ns (slow), hold +0.036 ns (fast); 20,132 cells (1,643 in
       the clock tree, 600 antenna diodes), cell area 448,502 um2, 60.3%
   * - Sign-off (``signoff run signoff/mte_lane.toml -j 4``, 2,001 s)
     - SIGNOFF PASS, 30 checks passed; setup +0.087 ns, hold +0.051 ns,
       power 20.691 mW
   * - ``make antenna-strict-lane`` (3 threads)
     - FAIL: 2 markers on one gate, ``output3663/A`` (``net3662``) at 200.01
       on Metal3, none over 220. The register ``sack_count[5]``, at 200.4 on
       lane-11, is under the limit.

top-27 on lane-13
=================

The top rebuilt on lane-13 with ``make top-eco`` on 8 threads at 5d83118
(RTL and all other inputs as top-26), then the top's hold touch-up of a397671
run by hand on its ECO result, with the same command line as make's step, and
make's final report and GDS steps after it. ``make`` now runs the touch-up
itself, from the ECO round on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Figures
   * - Global routing setup
     - 3,322 guard diodes; legalization left 876 of them more than 20 um
       from their spot (worst 175.8 um)
   * - Global routing
     - no overflow; setup -0.281 ns (slow), hold +0.075 ns (fast) on its
       estimates
   * - Detailed routing (ten passes) and final report
     - 9 router violations, all shorts of one scan-enable net
       (``net35956``, from ``place35961`` below the sequence table to seven
       ``u_reorder.bank_rdata`` registers above it) over the table's west
       edge on Metal4; setup -0.196 ns (slow), hold -0.053 ns (fast); 65,885
       cells (2,901 in the clock tree, 3,368 antenna diodes)
   * - Strict antenna check on the routed top (``final.gds``, before the
       ECO; 4 threads, 2,297 s)
     - FAIL: 322 markers, worst 851.3 on Metal3; the ECO's antenna rounds
       had not run
   * - ECO round
     - 13 diodes beside new gates on exposed nets and 21 elsewhere; 297
       cells added, 863 nets routed again; the margin round repaired 146
       nets with 278 diodes and the next round 12 with 24, after which
       ``check_antennas`` found none; 11 router violations, the same net's
       shorts again. On its own extraction setup +0.129 ns (slow), hold
       -0.098 ns (fast) at reorder bank 0's ``A_DIN[0]``: the round had
       moved ``place34720`` from below the table into the channel beside
       the pin after timing it on its old wire. 66,484 cells
   * - ``make antenna-strict-top`` on the round's GDS (6 threads, 2,504 s)
     - FAIL: 32 markers on 16 cells, 22 of them over 220 (below)
   * - Hold touch-up (by hand, 8 threads, 16 minutes)
     - 10 delay cells and one diode (``scan_in[9]``, 35.9 um away); 21 nets
       routed again; 0 router violations, the shorts on ``net35956``
       included; setup +0.129 ns (slow), hold +0.051 ns (fast) in the final
       report; 66,495 cells (3,705 antenna diodes), cell area
       1,270,466 um2, 77.5%
   * - ``make antenna-strict-top`` on the touch-up's GDS (4 threads,
       2,534 s)
     - FAIL: the same 32 markers on the same 16 cells, at the same ratios
   * - Sign-off on the touch-up's database (``signoff run
       signoff/wexford_mte.toml -j 6``, without ``--record``, 7,488 s)
     - SIGNOFF FAIL: 29 checks passed, among them slack (setup +0.129 ns,
       hold +0.051 ns), electrical, DRC, LVS, routing, antenna, IR, power
       (163.23 mW), crossings, gate-level runs and mutants; open on the
       die-area goal (listed); ``record`` fails on one figure,
       ``excepted_endpoints`` 696 against top-25's recorded 684

The strict check's markers on the round's GDS and on the touch-up's, named
by ``scripts/antenna_names.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Cells
     - Ratio
     - What they are
   * - 11 delay cells inside the lanes (``sg13g2_dlygate4sd3_1``)
     - 284.6 to 341.6 on Metal2
     - hold delay cells that the lane's flow put on input ports before its
       ECO: ``hold11004`` on ``ack_restart_session[0]`` in lanes 1 to 3,
       ``hold11027`` on ``ack_map[5]``, ``hold11009`` on
       ``cfg_rto_min[5]``, ``hold11033`` on ``ack_cum[14]`` (lanes 1 and 2),
       ``hold11035``, ``hold11031``, ``hold10993`` and ``hold11091``. Each
       port net also holds the routing stage's guard diode (on
       ``ack_map[5]``, ``guard_diode_41`` stands 8.6 um from the gate), which
       the deck does not count at Metal2; the gate's Metal2 takes in the
       top's Metal2 wire to the lane pin. Read from lane-13's database, the
       router joined that diode to the net through a 9.1 um jog on Metal3
       (Via2 down at each end), so at Metal2 the gate's island holds the
       port's wire and no diode; the other ten nets were not read
   * - ``sack_start_q[51]``
     - 207.2 on Metal2
     - a top register
   * - ``u_reorder.head_data[231]``, ``lost_lseq[6]``, ``hold38846``
     - 201.0, 200.7 (Metal4), 200.5 (Metal3)
     - top cells
   * - ``output3663`` in every lane
     - 200.01 on Metal3
     - the marker of lane-13 read alone; the deck finds it in the lane's
       own cell, once for the four lanes

What this shows
===============

- The lanes' input buffers, the gates that a lane output drives and the
  SRAMs' inputs no longer show: against top-25's 29 nets up to 504, what is
  left over 220 is the lane's hold delay cells on input ports, whose gate
  area is 0.1092 um2.
- A guard diode on the net, even 8.6 um from such a gate, does not bring its
  Metal2 ratio under the limit in the strict reading when the router joins
  it on Metal3, as it did on ``ack_map[5]`` (the diode one row below and
  9 um to the side, where Metal3 runs across and Metal2 up and down). Keeping delay cells
  off the input ports (behind the input buffer), or a gate of larger area
  between the port and the delay cell, is the next step; either changes the
  lane, and the top is rebuilt on it.
- Four top cells stand between 200 and 207.2, which the ECO's antenna
  rounds, repairing what ``check_antennas`` reads over 160, left; as on
  lane-11, the two readings differ for them.
