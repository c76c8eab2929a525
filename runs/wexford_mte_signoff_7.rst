===================================================================
The top's seventh whole sign-off run (top-18, after its third ECO)
===================================================================

``make top-signoff SIGNOFF_RECORD=--record`` (``signoff run
signoff/wexford_mte.toml -j 8 --record``, signoff 1.6d) on the top after its
third ECO (``build/wexford_mte/eco.odb`` and ``eco.gds``, the ECO script of
commit 240c4b2 on top-18's routed database), with lane-8's GDS, signed timing
views and its own sign-off run (SIGNOFF PASS) in ``build/signoff/mte_lane``.
The ECO is described in ``top_backend.rst`` (The top's third ECO on top-18).
The run took 79 minutes beside the own checks' tally, 4,709 s of it in drc,
and wrote its 24 figures into ``runs/signoff.csv``.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 497 s
   PASS  slack        36 of 36 items passed, 669 s
   PASS  clocks       13 of 13 items passed, 1101 s
   PASS  lvs          12 of 12 items passed, 1152 s
   PASS  routing      6 of 6 items passed, 1288 s
   PASS  mutants      2 of 2 items passed, 2323 s
   PASS  drc          3 of 3 items passed, 4709 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 9.1697e+06 (at most 8.33e+06) [open: ...]
   SIGNOFF OPEN wexford_mte (not signed off): 29 passed; open: goals;
   not applicable: frozen, rebuilt, faults, record

Every check passes. The verdict is ``SIGNOFF OPEN``, open only on
``goals``: the die, 3,917.12 x 2,340.92 um (9.170 mm2), against the
8.33 mm2 that 52% starting utilization gives (``signoff/pending``,
top_starting_utilization).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-18 after its second ECO (sixth run)
     - top-18 after its third ECO
   * - Setup, func, slow
     - +0.056 ns
     - +0.029 ns (reorder SRAM's read into ``bank_rdata[46]``)
   * - Recovery, func, slow
     - +0.231 ns
     - +0.201 ns
   * - Setup, shift, slow
     - +0.737 ns
     - +0.724 ns
   * - Hold, func, slow / typ / fast
     - +0.214 / +0.128 / +0.038 ns
     - +0.214 / +0.130 / +0.040 ns
   * - Output hold, shift, slow / typ / fast
     - +0.059 / +0.126 / +0.136 ns
     - +0.076 / +0.136 / +0.142 ns
   * - AXI4-Stream inputs, setup (slow) and hold (fast)
     - +0.670 ns, +0.165 ns
     - +0.271 ns, +0.470 ns
   * - ``core_clk`` port skew, func, slow
     - 0.257 ns of 0.5
     - 0.257 ns of 0.5
   * - ``test_clk`` port skew, shift, slow
     - 0.620 ns of 1.2
     - 0.627 ns of 1.2
   * - Antenna nets over 200
     - none
     - none
   * - Router violations, DRC markers, LVS
     - none, none, pass
     - none, none, pass
   * - IR drop, VSS and VDD
     - 0.074%, 0.059%
     - 0.074%, 0.059%
   * - Power, ``workload`` at typ
     - 166.9 mW
     - 166.9 mW
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.9%, 99.6%
     - 99.9%, 99.6%

The input-port row is read from the run's endpoint list (the worst endpoint
whose worst path starts at an AXI4-Stream input). The ECO's delay cells at
the AXI4-Stream input registers took 0.4 ns of their setup slack for the
flat shift hold that they add; the worst is ``s_axis_tdata[29]`` into
``u_segmenter.in_data[29]``, which the ECO's own session read at +0.423 ns
with estimated wires.

The project's own checks on the same database are in ``own_top_routed.rst``
(top-18 after its third ECO): flat timing now passes in both modes at both
corners; the ``core_clk`` tree and utilization still fail.
