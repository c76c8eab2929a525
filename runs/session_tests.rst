=======================================
Loss marks across sessions, lost status
=======================================

The loss loop's marks are qualified in the lane against a registered copy of
the peer session and placed at their bitmap positions there (AC-8), and status
frames now repeat until the peer answers (SR-2). Before these runs no bench
checked ``sack_mark_valid`` or ``sack_missing``, the lane bench tied
``sack_peer_session`` to 0, and no run lost a status frame. A map rotated by
one position passed ``loss_resend`` and ``skew``, and a top without
``marks_settle`` or a lane that ignored the peer session passed all 12 top
runs.

New checks
==========

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Run
     - What it checks
     - Result
   * - every lane bench run
     - ``sack_peer_session`` changes every 1 to 13 cycles between the frames'
       own session, the next one and random values. At every good end
       ``sack_mark_valid`` must equal type 0 or 1 and a session equal to the
       value driven two cycles earlier (the lane's copy, 0 in core reset), and
       ``sack_missing`` must hold bit (``mark_high`` - 1 - *k*) mod 64 for
       each clear map bit *k*. ``sack_mark_valid`` never pulses without
       ``sack_valid``, and both outputs are 0 in core reset.
     - 12 of 12 pass
   * - ``top bench +test=crafted``
     - Four restarts without a core reset. With every transmitter held, link
       0 first sets link 1's mark 40 ahead in the old session, then a request
       of the block's next session and sequence arrives on link 3 while
       status frames of the old session, naming link 1 with that high mark,
       end on links 0 to 2 between 0 and 5 symbols after it. The answer must
       carry the new session and the predicted sequence, and the third data
       frame of the new session on link 1 is dropped. A loss mark must
       follow within 30 us and the cell must be resent, with ``RTO_MIN`` at
       4000 units and no timeout.
     - pass
   * - ``review bench +test=sr2_lost``
     - Egress stalls until the sender holds and the links fall quiet. Every
       frame other than a data frame is then lost on every link for 3.5
       repeat intervals (122 us) from the egress release. Each link must
       lose 4 or more copies of busy clear, no copy may pass, the first copy
       after the losses end must go within one interval, the fiber and
       2 us (41.5 us), and new cells must follow it.
     - pass: 5 copies lost per link, busy clear through 9.0 us and the first
       new cell 11.8 us after the losses end
   * - ``review bench +test=ac9``
     - As ``sr2_lost``, but with two packets held at a stalled egress and no
       other traffic, so that the block goes idle once egress drains and its
       root gate closes during the losses. The same 41.5 us bound applies,
       and 20 packets offered afterwards must be delivered.
     - FAIL, listed in ``signoff/pending``

The crafted run does not look inside the design, so the alignment of the old
frames was read once with a temporary probe on the lanes' ``sack_valid``,
which was not kept. The request's good end on lane 3 at cycle *a* was
followed by old-session ends at *a*\ +1 and *a*\ +2 in the first two
restarts, at *a*\ +2 and twice at *a*\ +3 in the third, and at *a*\ +4 and
*a*\ +6 in the fourth. The lanes flagged the ends at *a*\ +3 with
``sack_mark_valid``, and ``marks_settle`` kept the top from taking them.

Each new check was seen to fail once on a broken copy of the RTL, made outside
the project and never committed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Result
   * - ``sack_missing`` one position off (bit ``mark_high`` - *k*)
     - lane bench: 9 of 12 runs fail; ``sack_missing 0008000000000000 for
       mark 37/ef, expected 0004000000000000``
   * - lane ignores the session in ``sack_mark_valid``
     - lane bench: 10 of 12 runs fail; ``sack_mark_valid 1 for a frame of
       type 0 and session 5, expected 0 with peer session 6``
   * - lane compares with ``sack_peer_session`` unregistered
     - lane bench: 9 of 12 runs fail
   * - top takes marks at the edge after a session change (no
       ``marks_settle``)
     - ``crafted`` fails: ``restart 2: no loss mark on link 1 30 us after a
       frame of the new session was lost``
   * - status frames never repeated
     - ``sr2_lost`` fails (see below)

In the lane bench the two ``tx`` runs receive no frames, so they check
nothing here. A lane that ignores the peer session was not tried on the top
bench.

Busy clear with the gate closed
===============================

``ac9`` fails on the present RTL:

.. code-block:: text

   bench: 33242500 egress released, block idle, every status frame lost for 3.5 repeat intervals
   bench: 155241860 status frames pass again; busy-clear copies lost on the links: 2 2 2 2
   MISS 196741860: block idle: no frame carried busy clear within 41.5 us after status frames passed again
   bench: root gate closed after egress drained

The repeat timer runs on the gated clock and ``core_idle`` leaves an
unanswered status frame out, so the gate closes after the first copies and no
repeat follows. The 20 packets offered afterwards wake the block, and they are
delivered, because in the loopback the waking block is its own peer. Between
two blocks the peer would hold its cells and send nothing, which is the
deadlock of AC-9. The run stays in ``make bench-review`` under the row
``review_bench_ac9`` of ``signoff/pending``, and ``make bench-review`` counts
it as listed rather than failed. It is left out of sign-off's extra bench,
because the mutants check needs every run to pass with no mutant on.

Sign-off and bench runs
=======================

Every run below was made on commit 8b575a2. The mutant figures before are
those of the README at 1e0b1bd.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Command
     - Result
   * - ``make bench-lane``
     - 12 runs, 0 failed, 2.4 s
   * - ``make bench-top``
     - 12 runs, 0 failed, 19.5 s (``crafted`` 4.5 s, 3.6 s before)
   * - ``make bench-review``
     - 8 runs, 0 failed, 1 listed (``ac9``), 8.5 s
   * - ``signoff run signoff/mte_lane.toml --only bench,mutants``
     - bench PASS, 17 of 17 items; mutants PASS, 26 of 30 and 18 of 20
       (before 27 and 18)
   * - ``signoff run signoff/wexford_mte.toml --only bench,mutants``
     - bench PASS, 21 of 21 items; mutants OPEN, 25 of 30 against 26 (the
       listed row, the same five survivors) and 17 of 20 (before 25 and 17)

The top's mutant check took 26 minutes. Coverage, gate-level simulation and
the rest of sign-off were not run.
