=====================================
Loss loop: marks prepared in the lane
=====================================

Flat on the routed top of top-11f, the loss loop took 8.97 to 10.49 ns against
the 8.51 ns period, and the top's side alone 7.24 to 8.18 ns
(``runs/own_top_routed.rst``). Every lane drove ``sack_valid``, ``sack_type``,
``sack_session``, ``sack_link``, ``sack_high`` and ``sack_map`` straight into
``mte_loss_detect``. There each lane's eight map bits were rotated to 64
bitmap positions by ``sack_high[5:0]``, the window masks were built from
``sack_high``, and the session was compared with ``peer_session``. On the
synthesized netlist the worst loop path started at ``u_lane0/sack_link[1]``
and fanned out into those 64-bit multiplexers:

.. code-block:: text

   loop u_lane0: slack 4.101, top side 3.702, to u_loss_detect.loss_pending[134]$_DFF_PN0_/D
   loop u_lane3: slack 4.309, top side 3.496, to u_loss_detect.loss_pending[209]$_DFF_PN0_/D

The lane now does the work that depends only on the frame ahead of its
``sack_*`` register (AC-8). It registers the top's ``peer_session`` on the new
input ``sack_peer_session``, qualifies the mark by type and session into
``sack_mark_valid``, and places every clear map bit at its bitmap position in
``sack_missing``. The top compares the missing positions with each link's
window for every lane and link in parallel, so no lane-driven bit selects a
64-bit multiplexer. Because the lane's copy of the peer session is one cycle
behind, the top takes no mark at the edge after a session is established
either (``marks_settle``). ``sack_map`` is left unread in the top.

Estimate
========

Both levels were synthesized with ``make lane-synth top-synth`` and timed with
OpenSTA: the two netlists linked flat, the slow-corner cell and SRAM views,
``flow/wexford_mte/flow.sdc`` with its 5% derate, ideal clocks and no wires.
Each figure is the worst path through a lane's ``sack_*`` pins into the
``u_loss_detect`` and ``u_seq_table`` registers. Required time is 8.05 ns.

.. code-block:: text

   loop u_lane0: slack 4.227, top side 3.577, to u_loss_detect.loss_pending[140]$_DFF_PN0_/D
   loop u_lane1: slack 4.206, top side 3.589, to u_loss_detect.outstanding[197]$_DFF_PN0_/D
   split mark_valid: 4 regs, arrival 3.258, slack 4.795, 25 cells, from u_lane3/sack_high[1]$_DFF_PN0_/Q
   split outstanding: 256 regs, arrival 3.844, slack 4.199, 30 cells, from u_lane3/sack_high[1]$_DFF_PN0_/Q

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before (3018443)
     - After
   * - Worst loop arrival, cells on the path
     - 3.95 ns, 27
     - 3.84 ns, 30
   * - Start of the worst path
     - ``sack_link[1]``, into the window multiplexers
     - ``sack_high[1]``, into the compares of the merge
   * - Winner at the 64 positions, then lost and next state
     - not split
     - 3.21 ns, then 0.63 ns
   * - Combinational cells reached from the lanes' ``sack_*`` pins
     - 7,792
     - 6,990
   * - Lane, synthesized cells and area
     - 13,752, 581,116 um2
     - 14,700, 592,401 um2
   * - Top, synthesized cells and area (lanes as black boxes)
     - 50,983, 1,494,185 um2
     - 50,860, 1,490,129 um2

The logic depth barely moved, because the top's synthesis maps for area and
the 8-bit compares of the merge, about 15 cells, were already as deep as the
rotation. What changed is where the fan-out lies. Before, every lane's
``sack_high`` and ``sack_link`` bits selected multiplexers over 64 positions,
spread over the band and reached over a long wire. Now each lane-driven bit has
a few loads in the merge, and the wide fan-out starts at each link's winner,
inside ``mte_loss_detect``. The budget in the specification (Loss loop timing)
leaves 0.8 ns for routing with these figures, a 1.0 ns lane side, 1.0 ns of top
wire and the full 0.7 ns of skew.

A variant that kept one window per lane, selected by ``sack_link``, came to
3.89 ns on lane 0 with 619 um2 less area. It was not kept, because its
``sack_link`` bits would again select 64-bit multiplexers after the wire.

Timed on a placement (top-13a)
==============================

top-13a took the changed RTL (89b387d) through the top's placement and clock
tree with lane-6, the lane hardened with the new ports and its ``sack_*``
pins at its inner corner. A placement region for ``mte_loss_detect``'s
registers over the gap between lanes 1 and 2 was tried first, and global
placement stopped at its first iteration, because it counted every fixed
macro into the region (6.46 mm2 fixed against a region of 0.28 mm2):

.. code-block:: text

   [INFO GPL-0015] Region area:                280000.000 um^2
   [INFO GPL-0017] Fixed instances area:       6457204.656 um^2
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Without the region, ``make flat-timing`` on the clock-tree database with
estimated wires (``OWN_TOP_PARASITICS=estimate``) gave:

.. list-table:: Loss loop at the slow corner, clock tree, estimated wires
   :header-rows: 1

   * - Lane
     - Loop (ns)
     - Slack (ns)
     - Lane side (ns)
     - Top side (ns)
   * - ``u_lane0``
     - 8.445
     - +0.065
     - 0.712
     - 6.556
   * - ``u_lane1``
     - 7.932
     - +0.578
     - 0.726
     - 6.195
   * - ``u_lane2``
     - 7.760
     - +0.750
     - 0.603
     - 5.989
   * - ``u_lane3``
     - 7.931
     - +0.579
     - 0.386
     - 6.459

The loop closes at this stage, but only by 65 ps on lane 0, against 8.04 to
8.45 ns for the old RTL on top-8's clock-tree database. The lane side meets
its 1.0 ns share. The top side, 6.0 to 6.6 ns, is over the budget's 4.8 ns
of top wire, merge and compare, and routing added 1 to 2 ns to the loop on
top-11f, so the change alone will not close the loop once routed. The rest
has to come from placing ``mte_loss_detect`` by design (a region that global
placement accepts, or its cells placed ahead of global placement), which is
still open.

Not run
=======

No routing was run on the changed RTL. The lane's new ports were hardened in
lane-6 and lane-7.
