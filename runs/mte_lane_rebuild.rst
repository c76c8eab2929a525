============================================
The lane on the changed RTL (lane-6, lane-7)
============================================

The lane was hardened again on the RTL that prepares the loss loop's marks in
the lane (AC-8). Its new ports are ``sack_peer_session`` (in) and
``sack_mark_valid`` and ``sack_missing[63:0]`` (out), and all 167 ``sack_*``
pins now sit on the last 175 um of the north edge, at the corner that faces
the die's centre. At 120 um the pin placer held 125 of them (PPL-0111).

The first placement stopped in the flow's own checks, because the new input
was in none of the constraint files' port lists:

.. code-block:: text

   check: FAIL check_setup in func: 6 unconstrained or unclocked, first {u_rx_core.peer_session[0]$_DFF_PN0_/D} ...

It was added to the top-side inputs of the functional, shift and electrical
constraints, and the ``sack_*`` outputs are now held to the lane's 1.0 ns
share of the loop (7.51 ns of output delay).

lane-6 (106b900)
================

lane-6 routed with no violations and its ECO ran after one fix: the ECO upsized
a locked SRAM capture register, which then overlapped its neighbour (DPL-0033),
so the ECO now releases a locked cell that it resizes. Its whole sign-off run
failed four checks, on the ECO database:

.. code-block:: text

   FAIL  electrical   1 slew pin (u_tx_queue.g_bank[0].u_sram.u_macro/A_DIN[6], 0.693 ns against 0.595 ns)
                      1 capacitance pin (u_tx_queue.bank_read_data[78]$_DFF_P_/Q, 301.7 fF against 300 fF)
   FAIL  slack        setup -0.032 ns, u_tx_queue.write_beat to u_tx_queue.g_bank[0].u_sram.u_macro/A_ADDR[0]
   FAIL  clocks       2 of 3,845 clock pins over 150 ps at the typical corner (213.09 ps), both SRAM capture registers
   FAIL  record       the figures of the changed RTL against the recorded lane-5 figures

Every other check passed, coverage and mutants included. The ECO then gained
three steps: it buffers a register clock pin whose slew at the slow corner is
over 140 ps (the typical corner's 150 ps less a margin, since these slews are
wire), it repairs setup as well as hold, and it buffers SRAM inputs from 70%
of their slew limit instead of 80%.

lane-7 (e5b294f)
================

lane-7 adds the round-trip fix (samples only from frames of the peer session).
Its routed database read -0.740 ns, a recovery path from ``core_rst_n`` to
``sack_start[11]`` through a chain of x1 placement buffers. The ECO brought
that to -0.315 ns, and what was left was a buffer that setup repair itself had
added:

.. code-block:: text

   fanout11357/X (sg13g2_buf_1)   8 loads, 0.15 pF, slew 0.95 ns, 0.81 ns
   u_rx_core_reset.sync_stage2$_DFF_PN0_/RESET_B   max_delay 6.0, slack -0.32 (VIOLATED)

The ECO now repairs slew again after its setup repair and repairs setup once
more.

LANE7_RESULT
