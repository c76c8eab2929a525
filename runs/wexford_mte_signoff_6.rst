=================================================================
The top's sixth whole sign-off run (top-18, after its second ECO)
=================================================================

``make top-signoff`` (``signoff run signoff/wexford_mte.toml -j 8``, signoff
1.6d, without ``--record``) on the top after its second ECO
(``build/wexford_mte/eco.odb`` and ``eco.gds``, the ECO script of commit
4011fb1 on top-18's routed database), with lane-8's GDS, signed timing views
and its own sign-off run (SIGNOFF PASS) in ``build/signoff/mte_lane``. The
ECO is described in ``top_backend.rst`` (The top's second ECO on top-18).
The run took 86 minutes beside other runs, 4,936 s of it in drc.

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 277 s
           fail pending/*: nothing fails under the pending row wexford_mte:antenna: remove the row
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL wexford_mte (not signed off): 29 passed; failed: antenna; open: goals;
   not applicable: frozen, rebuilt, faults

Every check passes apart from the die-area goal. ``antenna`` fails only on
its pending row, written for the first ECO's five nets: no net breaks an
antenna rule now, and the row was removed (commit 949206a) while the run
went on. With the row gone the verdict is ``SIGNOFF OPEN``, open only on
``goals``: the die, 3,917.12 x 2,340.92 um (9.170 mm2), against the
8.33 mm2 that 52% starting utilization gives (``signoff/pending``,
top_starting_utilization).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-18 after its first ECO
     - top-18 after its second ECO
   * - Setup, func, slow
     - +0.054 ns
     - +0.056 ns (reorder bank 2's read into ``bank_rdata[161]``)
   * - Recovery, func, slow
     - +0.240 ns
     - +0.231 ns
   * - Setup, shift, slow
     - +0.737 ns
     - +0.737 ns
   * - Hold, func, slow / typ / fast
     - +0.190 / +0.124 / +0.038 ns
     - +0.214 / +0.128 / +0.038 ns
   * - Output hold, shift, slow / typ / fast
     - +0.106 / +0.122 / +0.082 ns
     - +0.059 / +0.126 / +0.136 ns
   * - ``core_clk`` port skew, func, slow
     - 0.259 ns of 0.5
     - 0.257 ns of 0.5
   * - ``test_clk`` port skew, shift, slow
     - 0.631 ns of 1.2
     - 0.620 ns of 1.2
   * - Antenna nets over 200
     - 5
     - none
   * - Router violations, DRC markers, LVS
     - none, none, pass
     - none, none, pass
   * - IR drop, VSS and VDD
     - 0.074%, 0.059%
     - 0.074%, 0.059%
   * - Power, ``workload`` at typ
     - 166.8 mW
     - 166.9 mW
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.9%, 99.6%
     - 99.9%, 99.6%

The project's own checks on the same database are in ``own_top_routed.rst``
(top-18 after its second ECO).
