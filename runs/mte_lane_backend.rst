====================================
Lane back end: clock tree to routing
====================================

These runs take the placed lane ``mte_lane`` through the clock tree and global
routing with ``make lane-cts`` and ``make lane-route``, on four threads with
the slow and fast corners loaded. The lane did not pass global routing with
its floorplan, so the flow stopped there, and no final database, GDS or
sign-off of the lane exists yet. Trial floorplans were then run through the
same steps in a scratch work tree to find a floorplan that routes.

Clock tree
==========

``make lane-cts`` builds the ``core_clk`` and ``rx_clk`` trees with clusters
of eight sinks, then reads the SDC again and repairs setup and hold against
the built tree. Hold repair added 341 buffers, most of them on the data
inputs of the lower SRAM bank. One setup path into a clock gate's enable is
left 43 ps short at the slow corner. The ``rx_clk`` tree stays inside the
receive band, with register latency of 1.38 to 1.64 ns at the slow corner
against the 2.7 ns cap, and a spread of 0.26 ns against the 0.5 ns skew
target.

With a buffer distance of 100 um, the root of the ``rx_clk`` register tree
drove all 16 of its leaf buffers directly, because no segment of the small
H-tree was long enough for a buffer::

    clkbuf_0_rx_clock_regs/X                  8     16     -8 (VIOLATED)

The stage now passes ``CTS_BUF_DISTANCE=50``, which places a buffer at every
level. In the trial run below, no clock net broke the fanout limit of 8 at
global routing.

Global routing overflow
=======================

Global routing of the lane did not converge. After 25 of 30 rounds, 8,305
global-routing cells still overflowed, by 23,541 tracks vertically and 1,710
horizontally, and the router had begun to drop the clock nets' non-default
rules one at a time. The run was stopped there.

The two 512x64 SRAMs are 784 um wide in a core 923 um wide, and they are
stacked across the lane between the port row and the rest of the logic. They
block Metal2 to Metal4, and only Metal2 and Metal4 run vertically, so every
net between the port row and the logic to the south must pass one of the two
69 um channels beside them. In the placed lane, 517 nets have pins on both
sides of the stack. A channel cell has a vertical capacity of about 17 tracks
after the global-routing adjustments, which gives about 330 tracks for both
channels. The router put 20,526 of the vertical overflow over the SRAMs,
where the capacity is zero::

    Metal2     Vertical       231324         75653          67.30%
    violation type: Vertical congestion
        comment: capacity:17 usage:20 overflow:3
        bbox = (57.6000, 1195.2000) - (64.8000, 1202.4000) on Layer -

Trial floorplans
================

Each trial ran the lane's floorplan script with one change, then the stock
placement, the clock tree and global routing. Only a stack at the south edge
routed.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Nets across the stack
     - Overflow (vertical, horizontal)
   * - Planned: stack under a 60 um port row
     - 517
     - 23,541, 1,710 (round 25)
   * - Stack 277 um below the north edge
     - 433
     - 17,380, 1,128 (round 25)
   * - Planned, with the side channels blocked for placement
     - not counted
     - 41,510, 861 (round 20)
   * - Stack 60 um above the south edge, side channels blocked
     - 31 and 212 (lower and upper bank)
     - 0 (round 6)

In the floorplan that routed, the lower bank sits 60.48 um above the core's
south edge (R0, pins facing south) and the upper bank 3.78 um above it (MX,
pins facing north). Placement blockages fill the channels beside the stack,
so that the crossing nets get all their tracks. The SerDes pins stay in the
middle of the south edge, and the receive band, framer and port row lie
north of the stack. This departs from the planned floorplan, which puts the
SRAMs in the northern half and the receive band along the south edge, so the
plan must change with it. The ``rx_clk`` register latency then rose to 1.76
to 2.05 ns, still under the 2.7 ns cap.

Detailed routing of the trial
=============================

The trial that routed globally was taken on through detailed routing. Antenna
repair after global routing found 139 violations and cleared them with 43
jumpers and 171 diodes. In the first attempt the fill cells were placed ahead
of the router. The router converged to no violations in 10 minutes, but its
own antenna check then found 7 more, and the diodes for them had no free
sites::

    [WARNING DPL-0037] Use remove_fillers before detailed placement.
    [ERROR DPL-0036] Detailed placement failed.

``make lane-route`` now places fill cells (no decap cells) after detailed
routing, in the flow's own fill step, so that the router's antenna repair can
still place diodes.

With fill after routing, detailed routing took 33 minutes, most of it in five
rounds of antenna repair, and ended with no router violations. One antenna
violation was left on a Metal2 net into ``_17757_/B_N``, which each round gave
another diode without clearing it. The final report and GDS were then
written for the trial. The picture of the routed lane (``mte_lane_routed.png``)
shows this trial floorplan, with the SRAM stack at the south edge.

Figures
=======

Slack is in ns, setup at the slow corner and hold at both. The clock tree row
is the lane's own run, and the global routing row is the trial floorplan that
routed, read with global-routing parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS slow
     - Setup WNS fast
     - Hold WNS slow / fast
     - Overflow
     - Cells
     - Utilization
     - Run time
   * - ``make lane-place`` (ideal clocks)
     - 0.238 / 0
     - not read
     - -0.636 (slow)
     - not run
     - 18,839
     - 55.0%
     - about 3.5 min from synthesis
   * - ``make lane-cts``
     - -0.043 / -0.043
     - 0.851
     - 0.067 / 0.011
     - not run
     - 20,986
     - 61.7%
     - 34 s
   * - ``make lane-route``, global routing
     - stopped
     - stopped
     - stopped
     - 25,251 tracks
     - 20,986
     - 61.7%
     - stopped after 6.5 min
   * - Trial, global routing
     - 0.051 / 0
     - not read
     - 0.181 / 0.049
     - 0
     - 20,969
     - 61.7%
     - 142 s
   * - Trial, detailed routing and fill
     - not read
     - not read
     - not read
     - 0 router violations, 1 antenna net
     - 20,982
     - 61.8%
     - 33 min
   * - Trial, final report (one extracted SPEF)
     - 0.560 / 0
     - 0.982
     - 0.068 / -0.012
     - 0 router violations
     - 20,982
     - 61.8%
     - 58 s, GDS 6 s

Open items
==========

- The lane's own floorplan does not route. The fix belongs to the floorplan
  script and the plan, and neither has been changed, so ``make lane-route``
  still stops at global routing.
- ``make lane-final`` and ``make lane-signoff`` have not run on the lane. No
  GDS, SPEF or sign-off verdict exists for it, and sign-off was not run on
  the trial either.
- The trial's final timing comes from one extracted SPEF for both corners,
  not from sign-off's extraction. It shows a hold miss of 12 ps at the fast
  corner and 27 slew, capacitance or fanout misses.
- The setup miss of 43 ps into a clock gate's enable after the tree was not
  looked at further. Repair at global routing met setup in the trial.
- The ``core_clk`` register latency inside the lane spread over 0.74 ns at
  the slow corner after the tree, against the 0.7 ns skew target across the
  top and all lanes. It was not balanced.
- At global routing the trial still had one slew miss on an SRAM address pin
  (0.48 ns against 0.38 ns) and fanouts of 9 to 12 on five of the registers
  that capture the SRAM read data. Both would fail the electrical checks of
  sign-off.
- Fill after detailed routing has not been through the design-rule deck.

The lane's own floorplan, routed
================================

The lowered SRAM stack of commit 5e8a3fb went through ``make lane-final`` with
the stages above: clock tree, global route with no overflow, antenna repair,
detailed route, fill-only cells and the GDS. The picture
``mte_lane_routed.png`` shows this run's cells; fill is left out. Figures from
the flow's extraction at each corner:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - slow
     - fast
   * - setup WNS / TNS
     - +0.523 ns / 0
     - +0.965 ns / 0
   * - hold WNS / TNS
     - -0.081 ns / -0.162 ns
     - -0.039 ns / -0.080 ns
   * - core_clk register latency, spread
     - 1.41 to 1.91 ns, 0.50 ns
     - 0.62 to 0.90 ns, 0.28 ns
   * - rx_clk register latency, spread
     - 1.72 to 2.01 ns, 0.29 ns
     - 0.79 to 0.93 ns, 0.14 ns

The router reported no violations. 21,100 cells (1,805 in the clock trees,
207 antenna diodes) and 38,148 fill cells, 62.0% utilization. Fourteen
electrical violations and the hold misses remain for an ECO round. The rx_clk
tree meets its 2.7 ns insertion and 0.5 ns skew within the lane, although the
receive logic sits north of the stack, 1.1 mm from the SerDes pins. A whole
sign-off run of this database (``make lane-signoff``) was started and has no
verdict on record here.
