===========================================
The top's first whole sign-off run (top-11f)
===========================================

``make top-signoff`` (``signoff run signoff/wexford_mte.toml -j 8``, signoff
1.6d) on the routed top of top-11f (``build/wexford_mte/final.odb`` and
``final.gds``, commit f15649b), with the ECO'd lane's GDS and timing views,
took 58 minutes, 3,459 s of it in drc. It is the top's routed database as the
routing stage left it: detailed routing stopped after ten passes with 478
violations, no antenna repair after it, and no repair of any kind after the
clock tree.

.. code-block:: text

   SIGNOFF FAIL wexford_mte (not signed off): 20 passed; failed: structure, routing, antenna, drc, lvs, clocks, electrical, levels, record; open: mutants, slack; not applicable: frozen, rebuilt, faults

Passed: lock, design, size, equiv (6 of 6), placement, grid, parasitics,
corners, bench (21 of 21), constrained, exceptions, sdc, crossings (10 of
10), coverage, power, macros (15 of 15), ir, gatesim (24 of 24), rtl and
goals.

Failing items and what they come from:

.. code-block:: text

   FAIL  structure    fail unread_input: 25 unread inputs not listed under [[allow]] what = "unread_input": hburst[0], hburst[1], hburst[2], hprot[0], hprot[1] and 20 more
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 289 pins over; worst u_seq_table.u_table.u_macro/B_BM[17] 3.956 ns (at most 0.5952)
                      fail capacitance/func/slow_1p08V_125C: 199 pins over; worst place29504/X 996.2 fF (at most 600)
   OPEN  slack        fail recovery/func/slow_1p08V_125C: -0.74653 ns, core_reset_stage$_DFF_PN0_/Q to u_egress.word_data[30]$_DFF_PN0_/RESET_B; 64 of 4924 endpoints miss
                      fail setup/func/slow_1p08V_125C: -2.253 ns, ack_restart[1]$_DFFE_PN0P_/Q to u_lane0/ack_count[6]; 996 of 18640 endpoints miss
                      fail output_setup/func/slow_1p08V_125C: -0.7515 ns, u_lane0/scan_out[0] to scan_out[0]; 2 of 206 endpoints miss
                      fail hold/func/slow_1p08V_125C: -0.2245 ns, scan_in[12] to u_lane3/scan_in[0]; 4 of 18516 endpoints miss
                      fail hold/func/fast_1p32V_m40C: -0.16035 ns, scan_in[12] to u_lane3/scan_in[0]; 41 of 18516 endpoints miss
                      fail setup/shift/slow_1p08V_125C: -0.42409 ns, u_lane0/rx_busy to u_clock_control.g_busy_sync[0].u_busy_sync.sync_stage1$_DFF_PN0_/D
                      fail output_hold/shift/slow_1p08V_125C: -1.7586 ns, u_lane2/scan_out[0] to scan_out[8]; 6 of 206 endpoints miss
                      fail hold/shift/slow_1p08V_125C: -0.18259 ns, u_reorder.g_bank[0].u_bank.wdata[1]$_DFF_P_/Q to u_reorder.g_bank[0].u_bank.u_macro/A_DIN[1]
   FAIL  antenna      fail nets: 520 nets break an antenna rule: _00000_ on Metal4 at _83633_/GATE (ratio 245.21, at most 200.00) and 519 more
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 243.92 ps (at most 150), u_reorder.spare_kind[2]$_DFF_PN0_/CLK; 7 of 8643 pins over
   FAIL  routing      fail rules/Short/Metal4: 255; rules/Metal_Spacing/TopMetal1: 69; rules/Short/TopMetal1: 51; rules/Metal_Spacing/Metal4: 39; rules/Metal_Spacing/Metal5: 35
                      fail shorts: 81 shorts: txstart_seq[8] to u_readback_buffer.head_data[37] on Metal2 at 744.480 1521.240 um, ...
   FAIL  lvs          fail shorts: 13 shorts: VDD [_41461_/VDD (2421.36, 1544.13)] with VSS ..., net31134 with _13855_, head_seq[22] with net28518, ...
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  drc          M2.b 5, M4.b 9, M4.e 3, M5.b 26, TM1.b 38, TV1.b 1, V4.b 1 (3 of 10 items passed)
   FAIL  levels       fail pending/*: nothing fails under the pending row wexford_mte:levels: remove the row
   ERROR record       error run: runs/signoff.csv has no row for wexford_mte: run once with --record, and commit it

Diagnosis and what followed:

- structure: the 25 inputs are those that the interface leaves unused
  (``hburst``, ``hprot``, ``htrans[0]``, ``hwdata[31:16]``,
  ``s_axis_tkeep[0]``); the RTL names them as unused. They are now listed
  under ``[[allow]]`` with their reasons, and ``signoff run --only
  structure`` passes on the same database.
- routing, drc, lvs: the router's violations around the sequence table
  (x 0.1 to 0.75 mm, y 1.52 to 1.69 mm) and a few shorts near x 1.31 mm; the
  VDD-to-VSS short in lvs runs through them. They are the closure list of the
  next floorplan pass (``runs/top_backend.rst``).
- electrical, slack, clocks: nothing has repaired the top since its clock
  tree; most slew and capacitance misses sit on the long wires to the table
  at the west end. The top's ECO stage (``make top-eco``) repairs setup,
  hold, slew and capacitance on the routed database.
- antenna: the routing stage leaves its antenna repair out in this pass.
- levels: the lane passes its whole run and the top now merges it, so the
  pending row is removed.
- record: the next whole run of the top is made with ``--record``.

Every remaining failure is listed in ``signoff/pending`` with its figure.
