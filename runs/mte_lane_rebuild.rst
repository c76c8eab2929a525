=====================================================
The lane on the changed RTL (lane-6, lane-7, lane-8)
=====================================================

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

A second slew repair after setup repair changed nothing (-0.315 ns again),
because a net that the repair creates has no wire when its buffer is sized.
The ECO now keeps x1 buffers out of its repair, and its own reading of the
routed ECO database was then +0.051 ns setup and +0.041 ns hold.

Its whole sign-off run (``make lane-signoff SIGNOFF_RECORD=--record`` on
69fb2cd) passed 28 checks and failed slack alone:

.. code-block:: text

   FAIL  slack  recovery/func/slow: -0.01134 ns, core_rst_n to u_rx_core_reset.sync_stage2$_DFF_PN0_/RESET_B; 2 of 978 endpoints
                setup/func/slow: -0.3189 ns, u_tx_queue.beat_count[0]$_DFF_PN0_/Q to u_tx_queue.g_bank[0].u_sram.u_macro/A_ADDR[0]; 4 of 8069 endpoints
   SIGNOFF FAIL mte_lane (not signed off): 28 passed; failed: slack

The SRAM address path carries two ``sg13g2_dlygate4sd3_1`` (0.79 and 0.90 ns)
that the ECO's hold repair added, because the ECO's own extraction read the
path 0.37 ns earlier than sign-off does at the slow corner. The clocks,
electrical, DRC, LVS, antenna, gate simulation, coverage and mutant checks
all passed (mutants 26 of 30 and 18 of 20).

The ECO now keeps 0.4 ns of setup margin in its setup repair and in its hold
repair.

The lane's ECO on 5a77a65 read +0.047 ns setup and +0.044 ns hold on its own
extraction. Its whole sign-off run (``make lane-signoff SIGNOFF_RECORD=--record``)
cleared the recovery path and left one setup endpoint:

.. code-block:: text

   FAIL  slack  setup/func/slow: -0.3184 ns, u_tx_queue.beat_count[0]$_DFF_PN0_/Q to u_tx_queue.g_bank[0].u_sram.u_macro/A_ADDR[0]; 1 of 8069 endpoints

   hold11107/X (sg13g2_dlygate4sd3_1)   0.7911   9.7113
   hold11108/X (sg13g2_dlygate4sd3_1)   0.8988  10.8191
   wire11067/X (sg13g2_buf_8)           0.3201  11.1392
   u_tx_queue.g_bank[0].u_sram.u_macro/A_ADDR[0]       11.2067 data arrival

The two delay cells come from the clock-tree stage's hold repair, and the ECO
adds and resizes cells but takes none out, so setup margin in the ECO could not
reach them. The ECO reads this path 0.37 ns earlier than sign-off. Taking the
delay cells out of that path (or keeping setup margin in the clock-tree
stage's hold repair for the SRAM address pins) is the next step. lane-7 is not
signed off, and ``signoff/pending`` lists it.

lane-8 (9bcdaad)
================

lane-8 is lane-7's routed database with a new ECO step. The ECO reads each hold
delay cell whose output has less setup slack than its 0.4 ns margin, and swaps
it for a smaller delay cell while the cell's hold slack stays over 0.1 ns. On
lane-7's routed database this made 14 cells ``sg13g2_dlygate4sd1_1`` in place
of ``sg13g2_dlygate4sd3_1``, among them the two on bank 0's address:

.. code-block:: text

   eco: hold11107 sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1, setup -0.740 to -0.316 ns, hold 0.564 ns
   eco: hold11108 sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1, setup -0.316 to 0.114 ns, hold 0.399 ns
   eco: after slow  setup   0.036 ns, hold   0.146 ns
   eco: after fast  setup   0.456 ns, hold   0.038 ns

The first whole sign-off run on it failed only because ``signoff/pending``
still listed the lane's slack. With the row removed, the second run
(``make lane-signoff SIGNOFF_RECORD=--record`` on 2f8f86a, the lane's inputs
unchanged from 9bcdaad) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/slow_1p08V_125C   0.1135 ns, u_elastic_buffer.read_index[1]$_DFF_PN0_/Q to _21063_/GATE
         output_setup/func/slow       0.037896 ns, sack_valid$_DFF_PN0_/Q to sack_valid
         recovery/func/slow           0.073364 ns, core_rst_n to u_rx_core_reset.sync_stage2$_DFF_PN0_/RESET_B
   PASS  mutants      26 of 30 caught (86.7%), control 18 of 20 (90%)
   SIGNOFF PASS mte_lane: 29 passed

The lane is signed off again, on the changed RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Recovery (ns)
     - Failed checks
   * - lane-5 (RTL before AC-8)
     - +0.237
     - pass
     - none (SIGNOFF PASS)
   * - lane-6
     - -0.032
     - pass
     - slack, electrical, clocks, record
   * - lane-7, ECO without x1 buffers
     - -0.319
     - -0.011
     - slack
   * - lane-7, ECO with 0.4 ns of setup margin
     - -0.318
     - pass
     - slack
   * - lane-8, ECO with smaller delay cells
     - +0.038
     - pass
     - none (SIGNOFF PASS)

The lane's clock gates, for its next hardening
==============================================

lane-8's view gives its ``core_clk`` tree 1.526 to 2.659 ns at the slow
corner. Six registers, ``u_tx_queue.order_slots[20][*]``, set the late end:
their clock gate ``_21102_`` was moved by the tree builder to the centre of
its registers, which lay on the SRAM stack, and legalized 220 um away, so it
drives its tree's root buffer through 420 um of wire (0.94 ns of slew once
extracted). Three more gates drive roots 68 to 173 um away. With the lane's
internal spread of about 1.1 ns in its view, the flat ``core_clk`` skew of
0.7 ns cannot be met from the top.

A trial of the lane's clock stage on lane-8's placement (not routed, not
signed off, and not in the flow) put an ``sg13g2_buf_16`` beside every
``core_clk`` gate whose loads lie over 60 um away or whose root sees over
0.16 ns of slew. It buffered exactly those four gates and gave, with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-8
     - Trial
   * - ``core_clk`` latency, slow
     - 1.63 to 2.46 ns
     - 1.63 to 2.31 ns
   * - Spread, slow / fast
     - 0.83 / 0.39 ns
     - 0.68 / 0.34 ns
   * - Setup, hold after the stage (slow)
     - +0.034, +0.131 ns
     - +0.034, +0.131 ns
   * - Clock pins over 150 ps, typical
     - 25
     - 19

The lane keeps lane-8's clock stage until it is hardened and signed off
again with this step.

Clock-stage trials routed from lane-8's placement
=================================================

On 2026-12-27 two trials were taken through the flow's clock, global-routing
and detailed-routing stages (``make lane-cts lane-route``, 4 threads) from
lane-8's placement, each in a build folder of its own beside main. Neither is
in the flow, went through the lane's ECO or was signed off. A third setting
was found to do nothing: ``-balance_levels`` in ``CTS_ARGS`` is obsolete in
the installed OpenROAD (CTS-0132), and the tree it built was the same as
lane-8's.

- Gate buffers: the clock stage above, an ``sg13g2_buf_16`` beside each
  ``core_clk`` gate that drives over 60 um or gives over 0.16 ns of slew
  (``_21085_``, ``_21086_``, ``_21102_``, ``_21264_``), with the tree
  builder's settings of lane-8 (buffers every 50 um, clusters of 8).
- Gate buffers and 100 um: the same, with buffers every 100 um, since the
  ungated register tree is 16 to 17 cells deep and a shallower tree should
  spread less. No clock buffer drove more than 8 loads.

The flow's stage reports (``flow/lib/backend_report.tcl``: register latency
over every ``core_clk`` clock pin at the slow corner, with the flow's own
extraction after detailed routing):

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-8
     - Gate buffers
     - Gate buffers and 100 um
   * - Latency after the tree, placement parasitics
     - 1.63 to 2.46 ns (0.83)
     - 1.63 to 2.31 ns (0.68)
     - 1.57 to 2.21 ns (0.64)
   * - Latency at global routing
     - 1.66 to 3.56 ns (1.90)
     - 1.65 to 2.58 ns (0.93)
     - 1.56 to 2.46 ns (0.90)
   * - Latency after detailed routing
     - 1.55 to 2.91 ns (1.36)
     - 1.57 to 2.40 ns (0.83)
     - 1.48 to 2.29 ns (0.81)
   * - Setup, hold after detailed routing (slow)
     - -0.740, +0.043 ns
     - -0.020, +0.014 ns
     - -0.530, +0.047 ns
   * - Router violations
     - 0
     - 0
     - 0

The gate buffers remove the late group: ``_21102_``'s six registers, 0.9 ns
after the rest once routed, join the others, and the routed spread falls from
1.36 to 0.83 ns. The setup miss at routing fell from -0.740 to -0.020 ns
(9 and 2 failing endpoints); which paths the late group timed was not read.
Buffers every 100 um move the whole tree
about 0.1 ns earlier and leave the spread where it was, with a worse setup
miss, so they gain nothing.

A third trial was judged after the tree and not routed. The routed
gate-buffer trial's clock paths showed seven ``delaybuf_*`` buffers (0.7 ns)
at the root of the register tree and seven more ahead of each SRAM's clock
pin, which the tree builder adds to balance its gate and macro branches
against the register tree. With ``-no_insertion_delay`` as well, the builder
added none, and the lane after the tree read 1.20 to 2.59 ns (1.39 ns of
spread, and ``rx_clk`` 1.05 ns) with setup at -0.366 ns, so the balancing was
doing its work and the trial stopped there.

A scratch timing session (not in the repository) read the routed trials with
the same extraction rules and grouped the ``core_clk`` flip-flops by the gate
above them. In the gate-buffer trial the flip-flops span 1.736 to 2.400 ns.
The ungated register tree alone (678 flip-flops) spans 1.915 to 2.400 ns, its
latest leaves being ``u_tx_queue.bank_read_data[88:95]`` south of the SRAM
stack, and the earliest flip-flops sit behind ``_21128_`` and ``_21099_``,
whose registers lie on both sides of the stack. The latest leaf net,
``clkbuf_5_1_0_core_clk_regs`` to ``clkbuf_leaf_148_core_clk_regs``, carries
0.393 pF and reaches the leaf buffer at 0.449 ns of slew (0.207 ns of wire and
0.233 ns in the leaf), against 0.10 to 0.13 ns a stage elsewhere. The lane's own tree therefore
spreads about 0.5 ns routed before any gate is counted, against the 0.35 ns
that the clock plan in the specification (Insertion and skew) gives the lane.
Meeting that budget needs a register tree planned around the SRAM stack and
the gates whose registers straddle it split in two, as well as the gate
buffers; with the top's 0.711 ns across its own registers, the flat
``core_clk`` skew limit of 0.7 ns also needs the plan's trunk at the top.
