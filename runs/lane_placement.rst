=================================
Lane placement: registered inputs
=================================

The first placement of the lane (``make lane-place``, RTL edbee10, slow
corner, ideal clocks, scan flops and clock gates in, 5% OCV and the
uncertainties) missed ``core_clk`` on 73 endpoints::

  core_clk WNS -1.44 ns, TNS -44.4 ns
  send_valid (5.1 ns input budget) -> u_tx_queue free-slot logic -> send_ready / send_free

The lane used ``send_valid`` combinationally, with about 4.2 ns of logic after
the port, while the top's side of an ordinary lane port takes 60% of the
period. The plan asks for every lane port to be registered inside the lane,
so commit c6cc696 put every core-side input (``send_*``, ``lost_*``,
``resend_ready``, ``ack_*``, ``cfg_*``, ``tx_ready``) into a flop before any
logic, with a skid buffer where a ready is registered. Four input groups still
drive a little logic because the interface guide fixes their timing
(``send_valid`` selecting prepared counts, the frame choice of ``ack_due`` and
``ack_restart``, and the two readies as load enables).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - lane-1 (edbee10)
     - lane-2 (c6cc696)
     - lane-3 (7177cf0, depth 8)
   * - core_clk WNS / TNS
     - -1.44 / -44.4 ns
     - +0.11 ns / 0
     - +0.24 ns / 0
   * - recovery from core_rst_n
     - -0.20 ns
     - -0.86 ns before repair
     - met
   * - hold before the tree
     - -0.65 ns
     - -0.68 ns
     - -0.64 ns
   * - placed cells
     - 17,567
     - 21,244
     - 18,839
   * - utilization
     - 55.3%
     - 55.2%
     - 55.0%

The recovery misses came from the core reset entering with the ordinary 60%
budget into a 4,300-flop reset tree. The top drives the four lanes' resets
from one register, so the configuration now gives the top 2.5 ns of that
path and the lane the rest.

Not checked at this stage: routing. A trial global route of this floorplan
overflowed by 22,686 over the SRAM stack, which blocks Metal1 to Metal4 across
85% of the lane's width, so the floorplan is being redrawn.
