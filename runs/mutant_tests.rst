====================
Top mutant survivors
====================

Sign-off's mutant check on the top, in top-15's whole run, left six mutants
alive: 13, 16, 20 and 23 of the draw over all modules, and 94 and 110 of the
draw in control logic. Two of them now fail a directed check. The other four
change nothing that the top's ports can show, for the reasons given below,
and they still survive. The RTL was not changed. Each mutant was put by hand
into a copy of the RTL outside the project, and the bench run that should
catch it was made on that copy and on the real RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 34 22 36

   * - Mutant
     - Change
     - Run
     - Result
   * - 20
     - Bit 11 of lane 3's status repeat count held at 0, so that lane's
       timer never falls due.
     - review bench ``sr2_interval_link3`` (new)
     - Mutated RTL fails: ``link 3 sent 1 status frames with busy clear in 3
       repeat intervals``. Real RTL passes.
   * - 94
     - The ``hclk`` session register follows the core's session report even
       when the report carries 0.
     - top bench ``ahb``, new last part
     - Mutated RTL fails: ``core reset 140 ns after hresetn alone: session 1
       after 2``, and again at 160 ns. Real RTL passes.
   * - 13
     - The core's copy of ``GATE_IDLE`` keeps its value through a core reset.
     - none
     - No change at the ports. Survives.
   * - 16
     - ``head_valid`` of the read-back buffer has no reset and samples every
       edge.
     - none
     - No change at the ports. Survives.
   * - 23
     - ``A_REN`` of reorder bank 2 held at 1, so writes pass through to the
       macro's output.
     - none
     - No change at the ports. Survives.
   * - 110
     - Lane 0's retransmit queue never marks a link sequence as being read
       back.
     - none
     - No change at the ports. Survives.

New checks
==========

A status repeat that falls due on one waiting link falls due on every other
waiting link, so a run with all four links enabled shows only the fastest
lane's timer. ``sr2_interval_alone`` enables link 0 alone, and sign-off's
mutant 20 sits in lane 3's counter. The new run ``sr2_interval_link3`` is the
same run with link 3 alone: every frame other than a data frame is lost for
3.5 repeat intervals, and the busy-clear copies must keep their 4096-cycle
spacing within 64 cycles. With the stuck bit, link 3 sends one copy in three
intervals and the peer never learns that busy cleared. Lanes 1 and 2 still
have no run of their own.

The ``ahb`` run now ends with a sweep of a core reset over the cycles after
``hresetn`` alone in which the session register takes the running core's
session back (the specification, Sessions and restart). The core reset is
asserted 0 to 240 ns after ``hresetn`` is released, in 10 ns steps, and
``HOLDOFF`` is written while it is held. The session that follows can count on
from three values of the register: 0 before the first configuration copy has
left ``hclk`` (new session 1), the copy's session 1 (new session 2), and the
core's own session once its report has arrived (the old session plus 1). Over
the sweep the outcome may only move forward through these three, and the last
steps must reach the third. The real RTL gives:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Core reset after ``hresetn`` released
     - New session
   * - 0 to 50 ns
     - 1
   * - 60 to 170 ns
     - 2
   * - 180 to 240 ns (to 320 ns at 70bad59)
     - old session plus 1

With mutant 94, a core reset that meets the core's report makes the report
carry 0, the register takes that 0, and the core reset starts session 1 after
session 2. Note that between 60 and 170 ns the real RTL starts session 2 after
an old session 2, so the core reset does not change the session number. The
specification lets the register hold the copy's session until the report
arrives, and the README lists this window as a weakness, so the check
accepts it.

Mutants that change nothing at the ports
========================================

Mutant 13 differs from the RTL only between a core reset and the next
configuration copy, because every copy writes ``cfg_gate_idle`` together with
``cfg_loaded``. In that interval ``cfg_loaded`` is 0, ``mte_session`` stays
in its configuration state and reports busy, and ``core_idle`` stays low, so
``mte_clock_control`` never compares its idle count with ``gate_idle``. The
value is read only after a copy has replaced it. ``hresetn`` alone does not
touch the core's copy at all.

Mutant 16 loads the lane's ``resend_valid`` at every gated-clock edge, in
reset too. The same core reset holds every lane's ``resend_valid`` at 0, and
it lasts at least 16 core cycles, during which the root gate is held open by
the always-on reset. So at least one edge inside the reset loads 0, the
register leaves the reset as the real one does, and from then on the two are
the same register.

Mutant 23 changes the macro's output register only at an edge where bank 2 is
written. The reorder buffer never reads and writes one bank at the same edge,
because a write takes the bank and a read is issued only to a free bank. Read
data is used exactly two edges after the read, at a fixed point of the
pipeline with no stall, so a word written through to the output is captured
but never selected. This is a read that no output uses, which sign-off sets
aside when its analysis of the design finishes, and on the top it does not.

Mutant 110 takes effect only when the top sends a lane an outcome for a link
sequence whose slot is already being read back. The top sends at most one
outcome per link sequence that a lane has started. A loss mark, a timeout and
an acknowledgement each need the position's outstanding bit, which the loss
mark clears when it queues the read-back. A position that is queued but not
yet sent gets a release instead, and the lane does not reuse the link
sequence while its slot is held. The lane bench tests the filter directly
(outcomes for slots being read back), and sign-off's lane mutant check runs
there.

These four were also checked with a probe copy of the RTL, outside the
project, that prints whenever the mutated logic would have acted. All 28
runs of the top, review, clocking and pair benches were made on it at
70bad59, whose sweep still ran to 320 ns, and all pass:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Mutant
     - Probe
     - Result over every run
   * - 13
     - ``gate_idle`` compared while ``cfg_loaded`` is 0
     - never, in 11,101 idle cycles that read it
   * - 16
     - an unreset copy of ``head_valid`` differs from the real one out of reset
     - never, over 1,110,009 edges and 97 reset releases
   * - 23
     - bank 2's data used after an edge that was not a read of bank 2
     - never, in 48,999 words used
   * - 110
     - an outcome that only the read-back mark would have dropped
     - never, in 12,492 outcomes and 938 read-backs over all lanes

Runs
====

Every run below was made on b6e905f, which holds the RTL of 2657a52 and the
bench changes of this record.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Command
     - Result
   * - ``signoff run signoff/wexford_mte.toml --only lock,design,bench``
     - PARTIAL, lock, design and bench pass (21 of 21 items). The ``ahb`` run
       takes 6.5 s and 1.14 ms of simulation (2.4 s and 0.62 ms in top-15's
       run), and the 12 runs 40.0 s in all (43 s in top-15's run, on another
       load of the machine).
   * - review bench ``+test=sr2_interval_link3``
     - pass, 1.3 s and 257 us of simulation
   * - ``signoff run signoff/wexford_mte.toml --only mutants``
     - PASS in 994 s. All modules 27 of 30 (26 before), control 19 of 20
       with one proved equivalent (18 before). Mutant 20 fails
       ``sr2_interval_link3`` and mutant 94 fails ``ahb``, with the lines
       quoted above. By the design's own bench alone, 86.7% of all modules
       (as before) and 90.0% of control (85.0% before).

The survivors are 13, 16 and 23 of the draw over all modules and 110 of the
control draw, none of which a port can show. Coverage, gate-level simulation
and the rest of sign-off were not run.
