==============================================================
lane-11 and top-26: guard diodes and the strict antenna check
==============================================================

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
