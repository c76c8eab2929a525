===================
Top bench additions
===================

The top's sign-off mutant check caught 25 of 30 mutants against a bar of 26.
Runs were added to reach the mutant that only test mode shows, to see
``GATE_IDLE`` act at the ports, and to cover SR-2 and SR-3 with more loss and
with two ends instead of the loopback. The RTL was not changed. The figures
below come from ``signoff run signoff/wexford_mte.toml --only bench,mutants
-j 2`` on commit 94c0b07 with the bench changes of this record applied.

New runs
========

The main bench's ``ahb`` run now ends in test mode, and two benches were
added, each listed as an ``[[extra_bench]]`` in the top's sign-off
configuration. The clocking bench (``make bench-clocking``) loops every link
back to the block, as the main bench does. The pair bench (``make
bench-pair``) connects two blocks back to back, lane *i* of one end to lane
*i* of the other, with the main bench's link model on each fibre, its own
resets and AHB master at each end, and a numbered AXI4-Stream source and
checker in each direction.

.. list-table::
   :header-rows: 1
   :widths: 24 54 22

   * - Run
     - What it checks
     - Result
   * - top ``ahb``, last part
     - ``hclk`` and the receive clocks are stopped, and every root takes
       ``test_clk`` at 40 ns. One cell is timed over each lane from its EOF at
       the pins to ``m_axis_tvalid``. The receive sides then run on the core's
       edges, so every lane must take the same number of cycles. Traffic over
       all lanes follows, then the functional clocks return.
     - pass, 16 cycles on every lane
   * - clocking ``test_mode``
     - Every functional clock is stopped and every root runs on ``test_clk``
       at 40 ns. Traffic over all lanes is compared beat by beat, and every
       reset is asserted in mid-traffic, which test mode must keep from
       acting.
     - pass
   * - clocking ``gate_idle``
     - ``GATE_IDLE`` is written to 200, 8 and 255 in mid-traffic. After each
       burst, the time from the last activity at the link and stream ports to
       the fall of ``s_axis_tready`` must follow the setting within 4 cycles,
       and 0 must keep the gate open.
     - pass, 14 cycles beyond the setting
   * - pair ``peer_off``
     - A starts while B is held in reset. A must repeat its request every
       1,024 cycles and send no cell, both must be in session 1 within B's
       hold-off, two request repeats, four fibre delays and 10 us of B's
       release, and nothing may be lost.
     - pass, both in session 20.7 us after B's release
   * - review ``sr2_lost``
     - After an egress stall every frame but data is lost on all links for
       3.5 repeat intervals. The busy-clear status frames must come every
       4,096 cycles, and the peer must still learn that busy cleared.
     - fails
   * - pair ``reset_alone``
     - A is reset alone while both directions carry traffic. A must send no
       cell or restart frame in its hold-off, both must be back in their
       previous sessions plus one within the same time, and only what A took
       before its reset and what B had outstanding when it answered may be
       lost. Every round-trip estimate must end within 5 us of its fibre.
     - fails
   * - pair ``request_in_holdoff``
     - A is reset, then B while A's first request is on the fibre. At least
       four requests must reach B inside its hold-off, B must not answer
       before it ends, and the rest is as in ``reset_alone``.
     - fails

The catch sits in the main bench because only the design's own bench counts
at a release. Since a main-bench run now toggles ``test_clk``, the design
description gives its period as 40 ns instead of null.

The three failing runs were listed in ``signoff/pending`` and left out of the
sign-off configuration, because the mutant check needs every run to pass
without a mutant.

Failures
========

``sr2_lost`` fails on the specification's own rule. Each link sent five
busy-clear status frames, all lost, and then none, so no new cell followed.
The specification (Status frames) allows three repeats at most, and a peer
that misses every copy never learns that busy cleared, which is SR-2's
failing case again. The spacing also differs from the rule: a second copy
follows the first by 30 cycles and the first repeat 3,048 cycles after it.
The rule needs a decision in the specification before any RTL change.

``reset_alone`` found a fault in the round-trip estimate. Right after A's
restart its estimates read 15,300 to 21,550 units (2.1 to 2.9 ms) against a
fibre round trip of about 2.2 us::

    bench: end A: RESENDS 0, TIMEOUTS 0, DROPS 66, round trips 15300 21550 21550 21550 units
    MISS 392942500: A reset alone: beats 3585 to 3693 from A never reached B

B's data frames that reach A inside its hold-off echo timestamps from before
A's reset, and A samples them, although the specification drops every frame
in the hold-off. With ``est_rto`` at 0x8000 or more no cell times out. The
estimates also steer ``mte_spray``, and lane 0, whose estimate was lowest,
took the first 60 cells, so cells on the other lanes ran ahead of B's delivery
point. Cell 0095 arrived 122 cells beyond it and was dropped, was never
resent, and the last beats from A never reached B, not even in a trial
1,200 us long.

``request_in_holdoff`` passes its restart checks and fails only on the
estimates, from the same cause. At the end A's links 1 to 3 read 208 to 238
us and B's links 7 to 70 us, against 2.0 to 2.4 us of fibre.

Mutant figure
=============

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mutants caught
     - Before
     - After
     - Bar
   * - Over all modules
     - 25 of 30
     - 26 of 30
     - 26
   * - Control logic
     - 17 of 20
     - 17 of 20
     - 14

The ``ahb`` run catches the rx clock mux's test input (``clock_mux.sv``, lane
1). With ``test_clk`` inverted at that root, lane 1 takes 15 cycles against
16 on the others. The main bench alone now catches 86.7% over all modules and
85.0% in control logic, which is what counts at a release. The check took
1,671 s for the mutants and 359 s for the bench, about 30 minutes in all,
against 23 minutes before. The coverage check, run once afterwards, passes
with 99.8% of lines and 99.3% of branches over all benches, 99.2% and 98.7%
by the main bench alone. The other four survivors change nothing that a port can
show:

- The gate condition at ``mte_clock_control.sv`` line 80 acts only on
  ``gate_on``, which is always 1 in the AWAKE state.
- ``cfg_gate_idle`` without its reset differs only until the first
  configuration copy, and the session logic leaves its configuration state
  only with that copy, so the gate cannot close before it.
- ``head_valid`` without its reset takes the lanes' reset ``resend_valid`` at
  the first core edge of a core reset, and every reset lasts 16 edges.
- A read of reorder bank 2 during a write changes only the macro's output in a
  cycle whose data nothing uses.

The ``gate_idle`` run shows the setting at the ports but cannot catch these.
The three control survivors (``mte_ahb_regs.sv`` line 403,
``mte_loss_detect.sv`` line 365, ``lane_tx_queue.sv`` line 448) were not
examined.

After the RTL changes
=====================

On the RTL that repeats status frames until the peer answers and takes
round-trip samples only from frames of the peer session (e5b294f), the
review bench's run of this record is named ``sr2_interval``, beside the
``sr2_lost`` and ``ac9`` runs of the session tests:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - pair ``reset_alone``, ``request_in_holdoff``
     - pass, now in the sign-off configuration
   * - review ``sr2_interval``
     - fails on the spacing alone: every link repeats its busy-clear frame
       30 cycles after the first copy, where 4096 core cycles are specified;
       listed in ``signoff/pending`` until d732539
   * - review ``sr2_lost``, ``ac9``
     - pass

Status repeat spacing
=====================

The review bench's ``sr2_interval`` run releases an egress stall and loses
every frame but data on all four links for 3.5 repeat intervals. On 9bcdaad
it ended with these lines, one for each link::

   bench: link 0 sent 5 status frames with busy clear, all lost
   MISS 166241860: link 0 repeated its status frame after 30 cycles, expected 4096

A trace of lane 0 showed the lane take the busy-clear header at 44,286 ns
with the busy flag clear, and ``ack_due`` stay set after the top saw
``ack_taken``. In that cycle ``status_changed`` in ``mte_reorder`` still
compared ``ack_busy`` with ``sent_busy`` of the header before, and
``due_raised_q`` carried the same stale comparison over the edge, so every
flag change left a status frame due. The lane took a second header 27 cycles
later, as soon as the first frame had gone, and that header restarted the
repeat count. The three copies after it came about 4100 cycles apart,
inside the bench's margin of 64 cycles.

The flags are now compared, in the cycle in which the top sees
``ack_taken``, with the ones that the taken header carried
(``sampled_busy[1]`` and ``sampled_up[1]``), and only acknowledgements,
repeats and announcements are kept over that edge (d732539). A flag that
changes after the lane samples the header still makes a frame due, because
it differs from the header's.

.. list-table::
   :header-rows: 1

   * - Run
     - 9bcdaad
     - d732539
   * - review ``sr2_interval``, copies per link in 3.5 intervals
     - 5
     - 4
   * - review ``sr2_interval``, first to second copy on link 0
     - 30 cycles
     - 4100 cycles (header to header, 4096 counts and the pipeline)
   * - review bench, nine runs
     - only ``sr2_interval`` run (fails, listed)
     - 9 pass
   * - top bench, twelve runs; pair and clocking benches
     - not run
     - pass

Sign-off's bench and mutant checks were not run on d732539.
