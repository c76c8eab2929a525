=============================================
The top's second whole sign-off run (top-15)
=============================================

``make top-signoff SIGNOFF_RECORD=--record`` (signoff 1.6d, 8 threads) on the
routed top of top-15 (``build/wexford_mte/final.odb`` and ``final.gds``,
commit 75acf28, with lane-8's GDS and timing views). top-15 is
the current RTL with the sequence table under the reorder row, the reworked
clock stage, repair and antenna repair at global routing, and ten passes of
detailed routing that left 106 violations. There is no repair after
detailed routing.

.. code-block:: text

   SIGNOFF FAIL wexford_mte (not signed off): 13 passed; failed: gatesim, equiv, rtl, structure, crossings,
   macros, power, ir, parasitics, clocks; open: routing, antenna, drc, lvs, slack, electrical, goals;
   not applicable: frozen, rebuilt, faults, record

Passed: lock, design, size, placement, grid, bench (21 of 21), corners,
constrained, exceptions, sdc, coverage (lines 99.4%, branches 99.0%), mutants
(26 of 30, 17 of 20) and levels. The clocks check failed only because
``signoff/pending`` still listed it, with nothing failing under it. The run
took 70 minutes, 4,127 s of it in drc.

Against the first whole run (top-11f) the routing and antenna classes fell
by a factor of four, the clock-slew check now passes, and the setup miss is
of the same size, in the loss loop and not on unrepaired wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-11f
     - top-15
   * - Router violations after ten passes
     - 478
     - 106
   * - Shorts (routing) / LVS shorts
     - 81 / 13
     - 17 / 12
   * - Antenna nets over 200
     - 520 (worst 258)
     - 126 (for example 211.6)
   * - Clock pins over 150 ps at the typical corner
     - 7
     - none (clocks passes)
   * - Slew / capacitance pins over, slow
     - 289 / 199
     - 42 / 81
   * - Setup, func, slow
     - -2.253 ns, 996 endpoints
     - -2.071 ns, 919 endpoints
   * - Recovery, func, slow
     - -0.747 ns
     - -0.182 ns
   * - Hold, func, slow / fast
     - -0.2245 / -0.160 ns
     - -0.252 / -0.171 ns
   * - Output hold, shift, slow
     - -1.759 ns
     - -0.157 ns
   * - DRC markers
     - 83
     - 19 (M2.b alone)

Failing items and what they come from:

.. code-block:: text

   FAIL  parasitics   183 of 63931 loaded nets have no or partial parasitics: clock_gate_delay34305, ...
   ERROR rtl, structure, equiv, crossings, power, ir
                      yosys: final.v:185064: Cannot add cell `\clock_gate_delay34304' because a signal
                      with the same name was already created
   FAIL  gatesim      the same netlist error on final; synth/test=resets fails from seed2, seed3
   FAIL  macros       lef/mte_lane: 6 differences from the LEF that the layout was made with (obstructions)
   OPEN  slack        setup/func/slow -2.0709 ns, peer_session[1]$_DFF_PN0_/Q to _84322_/GATE; 919 of 18743
                      recovery/func/slow -0.18245 ns, core_reset_stage to u_seq_table.block_start[61]/RESET_B
                      hold/func/slow -0.25183 ns, u_lane0/sack_start[5] to sack_start_q[5]; 65 endpoints
                      hold/shift/fast -0.29914 ns, haddr[4] to u_ahb_regs.data_word[2]; 165 endpoints
   OPEN  electrical   slew 42 pins, worst lane_diode_609/A 5.798 ns; capacitance 81 pins, worst _70159_/Y 1029 fF
   OPEN  antenna      126 nets, for example _00292_ on Metal4 at ack_restart[6] (ratio 211.62, at most 200)
   OPEN  routing      Metal2 shorts 59 and spacing 41, at x 1.99 to 2.07 mm, y 1.55 to 1.57 mm; 17 shorts
   OPEN  lvs          12 shorts, the router's shorts at the same place, one of them VDD to sack_session_q[17]
   OPEN  drc          19 markers of M2.b (Metal2 space) at x 2.02 to 2.09 mm, y 1.56 to 1.57 mm, at the router's shorts
   OPEN  goals        die_area_um2 9.1697e+06 against at most 8.33e+06
   FAIL  clocks       nothing fails under the pending row wexford_mte:clocks (the row is now removed)

Eight checks could not read the layout's netlist or parasitics. The clock
stage inserted repeaters and gate delay buffers with ``insert_buffer``, naming
each new net like its buffer. The command numbers buffers and nets from one
counter, so such a net took the name of a later buffer: Verilog readers then
find a net and a cell of one name, and the SPEF readers took the net's nodes
for the buffer's pins (STA-1652). The clock stage now names the nets apart
(``clock_repeater_net``, ``clock_gate_delay_net`` and the rest), which takes
effect at the top's next clock-tree stage.

The macros check failed because top-15 was built on the views of the routed
lane before its ECO, while sign-off compares the lane's LEF with that of the
signed-off lane after it. The flow now builds the top on the signed-off
lane's views.

The setup miss sits in the loss loop and the session logic: 215 endpoints in
``u_seq_table.outstanding``, 148 in ``u_loss_detect.loss_pending`` and 58 in
``u_loss_detect.outstanding``. Global routing read these paths met (-0.012
ns), and extraction made them 1.3 ns slower, mostly on x1 drivers that the
global route's estimate had left on long wires, for example:

.. code-block:: text

   peer_session[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   0.20 pF, slew 1.27 ns, 1.21 ns
   place26550/X (sg13g2_buf_1)                     0.18 pF, slew 1.13 ns, 0.97 ns
   _58122_/Y (sg13g2_inv_1)                        0.15 pF, slew 0.93 ns, 0.82 ns

The slew misses are on the diodes that the routing stage puts beside each gate
that a lane output drives, at the end of long lane-output nets.

The gate-level resets run fails at seeds 2 and 3 on the synthesized netlist
(``MISS 337368633: link 3 header echoes bcbc``). Sign-off runs the RTL bench at
seed 1 only, and the RTL fails the same way at seed 2 with random initial
values: the bench's new rule checks read a header that its own link model had
cut with a transmitter halt. The checks now skip such headers (the run record
"Gate-level resets run on a cut header").
