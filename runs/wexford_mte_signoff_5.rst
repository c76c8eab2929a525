=============================================================
The top's fifth whole sign-off run (top-18, after its ECO)
=============================================================

``signoff run signoff/wexford_mte.toml -j 8 --record --out
build/signoff_eco/wexford_mte`` (signoff 1.6d) on the top after its ECO
(``build/wexford_mte/eco.odb`` and ``eco.gds``, the ECO of commit ce33ac4 on
top-18's routed database; ``TOP_SIGNED`` and the configuration name it from
commit e1dc049), with lane-8's GDS, signed timing views and its own sign-off
run (SIGNOFF PASS) in ``build/signoff/mte_lane``. The run had a folder of its
own because the run before the ECO (``wexford_mte_signoff_4.rst``) was still
in ``build/signoff/wexford_mte``. The ECO is described in ``top_backend.rst``
(The top's ECO on top-18).

.. code-block:: text

   SIGNOFF FAIL wexford_mte (not signed off): 24 passed; failed: routing, drc, lvs, slack;
   open: antenna, goals; not applicable: frozen, rebuilt, faults, record

Passed: lock, design, size, placement, structure, equiv, grid, crossings,
parasitics, electrical, corners, bench (21 of 21), coverage (lines 99.9%,
branches 99.6%), power, constrained, clocks, exceptions, sdc, macros, ir
(0.074% worst drop), gatesim (24 of 24), rtl, mutants (27 of 30 and 19 of
20) and levels. The run took 65 minutes, 3,906 s of it in drc.

``routing``, ``drc``, ``lvs`` and ``slack`` fail only on their pending rows,
which named the misses of the run before the ECO: in each, every other item
passes, and sign-off asks for the row to go. They are removed. What is left
open:

- ``antenna``: five nets over the ratio, all lane outputs into hold delay
  cells, on Metal2: ``recv_data[37]`` at ``hold40693/A`` (265.2),
  ``resend_data[116]`` at ``hold40771/A`` (280.7), ``sack_count[7]`` at
  ``hold42038/A`` (283.9) and two more, against 200. The gate's own Metal2
  segment is too long before a diode joins the net on a higher layer; the
  ECO's four repair rounds at a 20% margin inserted 261, 17, 6 and 6 diodes
  and left these five (153 before the ECO).
- ``goals``: the die, 3,917.12 x 2,340.92 um (9.170 mm2), against the
  8.33 mm2 that 52% starting utilization gives (``signoff/pending``,
  top_starting_utilization).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-16
     - top-18 before its ECO
     - top-18 after its ECO
   * - Setup, func, slow
     - -0.865 ns, 92 endpoints
     - -0.242 ns, 21 endpoints
     - +0.054 ns
   * - Setup, shift, slow
     - not recorded here
     - passes
     - +0.737 ns
   * - Hold, func, slow / typ / fast
     - -0.054 / - / -0.162 ns
     - passes / passes / -0.032 ns
     - +0.190 / +0.124 / +0.038 ns
   * - Hold, shift, slow / typ / fast (outputs included)
     - -0.610 / - / -0.268 ns
     - -0.507 / -0.225 / -0.140 ns
     - +0.106 / +0.122 / +0.038 ns
   * - Slew / capacitance pins over
     - 21 / 21
     - none
     - none
   * - Router violations, routing shorts, LVS shorts
     - 287, 47, 27
     - 2, 2, 2
     - none
   * - DRC markers
     - 73
     - no verdict
     - none
   * - Antenna nets over 200
     - 554
     - 153
     - 5
   * - Core_clk port register from the mean, slow
     - 0.715 ns
     - 0.263 ns
     - 0.259 ns
   * - Placed cells
     - 67,782
     - 68,067
     - 68,443

The worst setup path is still ``u_reorder.bank_rdata[5]`` from reorder bank
0's read, now +0.054 ns with two ``sg13g2_buf_2`` ahead of the register's
clock pin. Sign-off's figures equal the flow's own extraction read at each
corner with sign-off's capacitance unit (setup +0.054 ns in both).

What was not run
================

Flat timing, clock skew and insertion, the Gray buses and idle power are
the project's own checks, not sign-off's; their figures on this database are
in ``own_top_routed.rst`` (top-18 after its ECO).

The run again with those rows removed
=====================================

``make top-signoff SIGNOFF_RECORD=--record`` on the same database, with the
four rows removed from ``signoff/pending`` (commit 21e5e9c), took 61
minutes (3,645 s in drc):

.. code-block:: text

   SIGNOFF OPEN wexford_mte (not signed off): 28 passed; open: antenna, goals;
   not applicable: frozen, rebuilt, faults, record

Every check passes but ``antenna`` (the five nets above) and ``goals`` (the
die area), both listed in ``signoff/pending``; ``drc`` passes its three decks
and ``levels`` reads lane-8's SIGNOFF PASS. Its figures are in
``runs/signoff.csv``.
