================================
Status repeats with a gated core
================================

The repeat timer of a waiting status frame ran on the gated core clock, and
``core_idle`` had no term for a frame waiting for its answer. A block that lost
its first "busy clear" and then went idle closed its root gate and sent no
repeat, while a peer holding its cells for the busy flag sent nothing that
would wake it (AC-9). The timers now run on the always-on branch of
``mte_clock_control``. A repeat that falls due opens the gate, and the gate
closes again ``GATE_IDLE`` cycles after the frame has gone. Each link's count
restarts at every header that its lane takes, so the first repeat follows the
copy by 4096 cycles (AC-11).

The first build took only data and status frames of the peer session as
answers, and the top bench's idle run failed:

.. code-block:: text

   bench-top: +test=idle                               FAIL    0.75 s (exit 0)
   MISS 57282500: clock gate opened while idle: STATUS 00010ff4
   MISS 102642500: 324 cycles with tx_valid, s_axis_tready or m_axis_tvalid high while the gate was closed
   MISS 102642500: link 0 sent 1 frames while idle

A trace of ``mte_reorder`` showed the cause. On link 0 the first header after
the session was established belonged to the restart answer (taken at
20.77 us), so that frame was the copy, and it cleared the status frame that
the announcement had made due. The loopback returned it as a restart answer at
23.27 us, which the rule did not take, so link 0 kept waiting. Its repeat
opened the closed gate at 55.65 us, 4098 cycles after the copy's header, and
its return answered it at 58.17 us. The wake worked, but the rule was wrong:
every header carries the flags, restart frames included, and the peer takes
``busy`` and ``rx_up`` from restart frames too. Any good frame of the peer
session now answers (408d5ed).

In 408d5ed an expiry raised the repeats of the other waiting links for as long
as its own count stood at 4095. A link whose lane could not take a header
would then have kept the other links sending status frames back to back. Only
the first cycle of an expiry raises them now (7fd6304). A standalone
simulation of ``mte_clock_control``, not kept, showed the first repeat 4096
cycles after the header, the gate opening from closed for it, and a held link
leaving the other link's next repeat at 4096 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - First build
     - 7fd6304
   * - ``make bench-top``
     - 11 of 12 pass, ``idle`` fails
     - 12 of 12 pass
   * - ``make bench-review``
     - not run
     - 6 of 6 pass
   * - ``make bench-lane``
     - 12 of 12 pass
     - 12 of 12 pass
   * - Frames sent in the idle run's quiet window
     - 1 (link 0)
     - 0

Sign-off
========

``signoff run signoff/wexford_mte.toml --only design,bench,coverage,mutants``
on 7fd6304 passed design, bench and coverage and left mutants open, as before
the change:

.. code-block:: text

   PASS  bench        21 of 21 items passed, 526 s
   PASS  coverage     3 of 3 items passed, 538 s
           note: lines: 99.2% by the design's own bench alone, which is what binds at a release
           note: branches: 98.7% by the design's own bench alone, which is what binds at a release
   OPEN  mutants      1 of 2 items passed, 1676 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 20 (all): rtl/top/mte_clock_control.sv:81: bit 11 of the value after 'if (!status_waiting[lane] || header_taken[lane]) begin' stuck at 0, in the logic of u_clock_control.repeat_count

The catch rate is the same 25 of 30, but the changed design draws a new
survivor in the repeat count: with bit 11 held at 0 no repeat ever falls due,
and no run notices, because the loopback answers every copy. A run that loses
a status copy is the test that catches it.

Not run
=======

No run loses a copy, because in the loopback every copy returns to its
sender, so neither the wake after a lost copy nor the interval is checked by a
testbench. The power of the wakes is estimated from cycle counts in the
specification (Root gate and always-on branch) and was not simulated. Neither
level was synthesized or placed. The always-on branch now carries 52 more
flip-flops (four 12-bit counts and four repeat flags), and the delay that
balances that branch against the gated tree was not rechecked. A frame that
the peer sent before the copy reached it still answers the copy (AC-12).
