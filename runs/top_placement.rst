==============================================================
Top placement: routability setting and registered lane outputs
==============================================================

All runs are ``make top-place`` with the four lanes as hardened blocks, read
through the lane's LEF and Liberty written from its placed database, at the
slow corner with ideal clocks, 5% OCV and the uncertainties.

top-1 and top-2 (RTL 97418f2) placed the top's logic over the whole 3.8 mm
strip north of the lanes. The global placer's routability mode inflated the
cells by 83% and then 154%, because the floorplan had lowered the Metal2 and
Metal3 capacity for the router, and the placer read the same setting::

  core_clk  -20.8 ns (top-1)
  core_clk  -2.930 ns  -1722.330 ns  1644 endpoints (top-2)

The capacity reduction now applies only before global routing, and
routability-driven placement is off for the top. The worst paths then ran from
lane outputs across the strip into derived values (``u_lane0 recv_up`` to
``u_seq_table.rto_longest``, a 1.31 ns gate driving a long wire at 1.67 ns of
slew). Commit 7713061 registers every lane output in the top before logic,
except the loss loop's sack fields, and pipelines the slow derived values
(usable links, longest timeout, spray horizon).

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Figure
     - top-2 (97418f2)
     - top-3 (work tree, 07:10)
     - top-4 (7713061)
   * - core_clk WNS / TNS
     - -2.93 / -1,722 ns
     - -0.25 / -6.79 ns
     - -0.04 / -0.11 ns
   * - failing endpoints
     - 1,644
     - 53
     - 6
   * - hold before the tree
     - -0.70 ns
     - -0.68 ns
     - -0.68 ns
   * - placed cells
     - 52,557
     - 59,143
     - 61,895
   * - utilization (macros counted)
     - 82.5%
     - 74.6%
     - 74.3%

top-4 is within the 5% target (-0.43 ns). Its six failing endpoints are a
32-bit statistics counter (``cfg_idle_gap`` to ``u_ahb_regs.cells_in``) and the
reorder buffer's write scheduling.

The loss loop was not closed in top-4, although the report showed it met.
The lane's view puts ``sack_high`` before the clock edge, because the view
comes from the placed lane without a clock tree. Read from the lane pin, the
top's part of the path took 7.92 ns to ``u_loss_detect.loss_pending``, against
the plan's 0.8 ns of wire and 3.5 ns of merge and compare::

  -0.76  u_lane3/sack_high[1] (mte_lane)
   4.14  _113755_/Y (sg13g2_nor3_1)   slew 1.31 ns
   7.16  u_loss_detect.loss_pending[216]/D
   0.68  slack (MET)

Repair left the slow gate because the path looked met. The flow's own
constraints now bound these paths to the period less the difference between
the view's output time and the plan's 1.0 ns. top-5 also carries the smaller
``mte_loss_detect`` (b269006) and the lane whose SRAM stack was lowered
(5e8a3fb). Its worst loss-loop path::

  -1.09  u_lane0/sack_valid (mte_lane)
   5.67  u_loss_detect.outstanding[124]/D
   0.22  slack (MET) against the flow's 6.47 ns bound

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Loss loop, slow corner, ideal clocks
     - top-4
     - top-5
   * - lane pin to loss register (top's part)
     - 7.92 ns
     - 6.76 ns
   * - plan for the same part (wire and merge)
     - 4.3 ns
     - 4.3 ns
   * - whole cycle with the plan's 1.0 ns in the lane, setup and uncertainty
     - 9.59 ns
     - 8.43 ns

With the plan's 1.0 ns for the lane, top-5 closes the cycle in 8.43 ns of
8.51 ns, but the plan's 0.5 ns for skew between the lane and the top is not
left, and the top's part is 2.46 ns over its share. A flat check with the
routed lane's netlist, its clock tree and parasitics has not been run.

top-5 meets setup within 0.16 ns on nine endpoints, all in a 32-bit
statistics counter (``u_segmenter.idle_count`` to ``u_ahb_regs.cells_in``)
and the reorder write data. The floorplan check finds the top's starting
utilization at 46.9% of its own core (the die less the lanes) against the
plan's 52%.
