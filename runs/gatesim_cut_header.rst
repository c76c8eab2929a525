=====================================
Gate-level resets run on a cut header
=====================================

Sign-off's gate-level simulation of the synthesized top failed the top
bench's two ``resets`` runs from the random starts at seeds 2 and 3, while
seed 1, the all-ones start and the RTL runs passed:

.. code-block:: text

   bench: 337123650 D at 005a, slot 90
   MISS 337368633: link 3 header echoes bcbc, the send time of no data frame on that link
   MISS 337368633: PM-1 to PM-3: D moves back from 005a to bcbc in peer session 10

The block was right and the bench was wrong. The held-cell step of the run
halts link 3's transmitter once D reaches slot 88 to 96. The link model then
drops ``tx_ready`` and its serializer sends IDLE when its FIFO runs dry. At
seed 2 the halt came just after link 3 had taken the SOF beat of cell 0063,
so the header on the wire was header byte 0 (0x28, a data frame of session
10) followed by K28.5 symbols:

.. code-block:: text

   frame 337368633 link 3: type 0 session 10 seq bcbc lseq bc cum bcbc sack bcbc+188 mark 0:2f/2f up 1111 busy 0 echo 1

The block held its next beat under ``tx_valid`` and ``tx_ready`` as the
interface guide requires (Wexford-MTE interface guide, SerDes ports), and a
receiver aborts such a frame at its first K symbol (Frames), so nothing in it
takes effect. The link model already marked the frame as cut and left it out
of its own checks. The echo check and the departure checks of the restart and
loss rules read every captured header, cut or not, and took the IDLE fill
0xBCBC as ``ts_echo`` and ``cum_ack``. Seed 3 cut the header after byte 4, and
the cumulative acknowledgement read 0xBC5A.

The failure is not a difference between the netlist and the RTL. The RTL,
built with the same ``--x-initial unique --x-assign unique`` options and run
with the same plusargs, sent the same 1,364 frames at the same times and
failed with the same two lines. Seeds 2 and 3 change the bench's random
stream, so the halt falls elsewhere in the frame than at seed 1.

The link model now reports ``sent_cut`` with each header, set when the SOF or
any of the 24 header symbols came after a core reset or a halt. The echo
check, the resend watch, the header-field watch and the departure checks skip
such a header. A header that the block itself fills wrongly is still checked,
because only the bench's reset and halt set the flag. At seed 2 the flag was
set on ten headers, nine at core resets and the one above.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - Before
     - After
   * - Gate level, sign-off's 48 runs on the synthesized netlist
     - 44 pass
     - 48 pass
   * - Gate level, ``resets``, seed 2
     - fail, 2 misses
     - pass, rules broken 0
   * - Gate level, ``resets``, seed 3
     - fail, 2 misses
     - pass, rules broken 0
   * - RTL with random start, ``resets``, seed 2
     - fail, 2 misses
     - pass
   * - Scratch RTL, ``ts_echo`` plus 1, seed 2
     - not run
     - fail, echo misses from 14.78 us
   * - Scratch RTL, data ``cum_ack`` minus 1, seed 2
     - not run
     - fail, D moves back from 12.22 us
   * - ``make bench-top``
     - not run
     - 12 of 12 pass, 32.2 s

The runs at the final netlist and sign-off itself were not repeated.

Sign-off's third whole run of the top (top-16, commit 007ba8e) ran the
gate-level benches again: every run, the resets run at all four seeds
included, passes on the synthesized top and on the layout's netlist.
