=============
Design review
=============

Before design work, the architecture plan was read against the requirements
for faults in ordinary operation, at limits, errors and mode changes, and
against the budgets. Every fault below was shown with a failing case, and the
plan was changed as the table states. Rows DR-1 to DR-19 come from the first
review. Rows SR-1 to SR-6 come from a second review of the changed plan, and
the rules that settle them are part of the Wexford-MTE specification.

Rows AC-1 to AC-10 are changes that the design made to the architecture after
the reviews, each for the failing case given. The specification describes the
design as built. Any later change of the architecture gets the same review and
is added here as an AC row in the same form. Rows AC-11 to AC-14 are faults
that the review of AC-8 to AC-10 found in those changes, and that review also
settled AC-9. Each of these rows names the commit that fixed it. Rows AC-15
to AC-17 are merges of lane wires that the specification's wire plan lists for
the centre cut, AC-18 is a fault that showed after them, and AC-19 is a fault
that the link skew bench found in the design.

In the last column, ``top bench +test=NAME``, ``lane bench +test=NAME`` and
``review bench +test=NAME`` name runs of the top-level testbench, the lane
testbench and the directed testbench of the second review (``make
bench-review``). "Open" marks a case that no run checks yet.

The review bench loops every link back to the block itself, so the block is its
own peer and both ends of a link always reset together. Its runs ``sr1`` to
``sr6`` are the directed runs of SR-1 to SR-6. All six passed in one ``make
bench-review`` run on the current design, and ``sr1`` printed ``FIGURE
sr1_largest_span 223``. That bench counts the cells sent beyond D+128, the
plan's window, rather than D+120. Two more runs lose every status frame for 3.5
repeat intervals after an egress stall: ``sr2_lost`` with new cells waiting at
the sender, and ``ac9`` with the block idle and its root gate closing. A third,
``sr2_interval``, loses every frame but data in the same way and checks the
spacing of the copies. All three pass on the current design. Since the
read-back chain (AC-15), ``sr4`` failed for the cause given under AC-18, and
it passes again with that row's fix.

Rows AC-20 to AC-22 come from a review of six later changes against the
requirements. The changes are the loss detection that keeps a queued loss when
an acknowledgement follows it, the 56-cycle rule for status answers, the
read-back chain and its use in ``mte_resend``, the sequence table's intake
chain with the timeout scan's wait and the longest ``est_rto`` along the
lanes, the slot rules for read-backs, and the round-trip correction and
one-cell rule of ``mte_spray``. Each was worked through the RTL at 6c6b84b
cycle by cycle, with resets, new sessions, sequence wrap and the gated clock.
AC-20 and AC-21 occur at a new session's drop or a link going down. AC-22
lies in the session handshake and showed while the new-session cases were
worked through. No failing case was found in the read-back chain, the slot
rules or the spray's correction, nor in the status answer rule beyond AC-12.
The simulations that these rows name were first directed runs of one or two
units outside the project's benches. They are now the runs ``ac20``, ``ac21``
and ``ac22`` of ``make bench-review-units``, and AC-22 also has a run of the
whole top, ``make bench-ac22``. After the
three fixes (7e8cfab), ``make bench-top``, ``bench-review``, ``bench-pair``,
``bench-clocking``, ``bench-answer``, ``bench-skew``, ``bench-intake``,
``bench-loss-detect`` and ``bench-loss-detect-fault`` give the same verdicts
and figures as on c08bd27. The top bench's ``link_down`` and the pair bench's
``request_in_holdoff`` fail on both, for the bench causes listed as open
items.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - serious
     - A send window of 128 cells over 6 km links (62 us round trip) carries
       at most 264 MB/s, one beat every 3.6 cycles against 2.5. About 182
       cells must be in flight.
     - At most 56 cells outstanding per link and 224 in all (one span limit,
       AC-2). The receiver admits only [D, D+120) (AC-1) and drops others
       unacknowledged. Table entries keep ``sequence[12:8]`` to reject stale
       acknowledgements.
     - ``top bench +test=workload``
   * - DR-2
     - serious
     - While egress stalls, cell s+128 arrives with slot s[6:0] still holding
       s. It is taken as a duplicate and acknowledged, and is lost or
       delivered as s.
     - Admission only into a free slot inside [D, D+120) (AC-1), arrival bit
       cleared only at egress, busy flag that holds the sender.
     - ``top bench +test=backpressure``
   * - DR-3
     - serious
     - With one packet per cell, 64-byte packets reach one beat every 2.59
       cycles and 1-beat packets one every 7.5.
     - Beats of consecutive packets share cells, with a 4-bit end code per
       word and a partial cell closed after an idle gap. Header of 24 bytes,
       160 symbol times per cell, 6.4% margin.
     - ``top bench +test=short_packets``
   * - DR-4
     - serious
     - On skewed links a mark of link sequence 51 arrives before the
       acknowledgement of 50 reaches the table, so a delivered cell is marked
       lost, resent and charged as a loss.
     - Marks carry the high link sequence and a map of the eight before it,
       and only clear map bits mark a loss. ``mte_resend`` waits for the
       acknowledgement pipeline to drain and rechecks the entry. Relink writes
       use the bit mask.
     - ``top bench +test=skew`` and the pipeline model at reduced size
   * - DR-5
     - serious
     - A timeout counted from hand-off to the lane fires before a queued
       frame has even started, so cells are resent with no loss.
     - The send time is written at the frame's start, reported on
       ``txstart_*``.
     - ``top bench +test=skew``
   * - DR-6
     - serious
     - Five core edges in the elastic-buffer path take 58.35 ns in the best
       case, and the tail word needs a third ``rx_clk`` edge (66.6 ns),
       against 58.55 ns.
     - Not-empty from the second synchronizer stage, array read straight into
       the ``recv_*`` register, four core edges at most. The tail word is
       written one edge after its last symbol.
     - ``lane bench +test=latency``
   * - DR-7
     - serious
     - A flipped bit in ``cum_ack`` acts before the CRC fails and frees lost
       cells, so egress waits forever. A corrupt copy of a cell can overwrite
       a good copy in one reorder slot.
     - A frame acts only at a good end. A reorder slot is claimed at the
       header and a second copy is discarded while the claim stands.
       Acknowledgements are range-checked.
     - ``top bench +test=header_errors`` and ``lane bench +test=crc_framing``
   * - DR-8
     - serious
     - After a core reset, cells still on the fibre fall inside the new window
       and are delivered as new data. A far end that was not reset never
       resynchronizes.
     - Session number in every header, hold-off after reset, restart frames,
       frames of another session dropped.
     - ``top bench +test=resets`` and the message model at reduced size
   * - DR-9
     - serious
     - A receive reset clears the Gray write pointer (three bits at once)
       while the core side reads. An asynchronous clear of the lane's core
       ports reaches the top's loss registers unsynchronized.
     - Only the core reset clears the pointers, on both sides together. A
       receive reset freezes writes, and the core side drops the partial cell
       and resynchronizes. Lane core registers are reset only by the core
       reset.
     - ``lane bench +test=rx_reset`` and ``top bench +test=resets``
   * - DR-10
     - serious
     - An AHB access while the core is in reset or gated waits for an answer
       that never comes, and the bus hangs. A core reset returns the
       configuration to defaults.
     - Configuration in ``hclk`` registers, copied after each reset. Accesses
       during core reset complete locally, an access wakes the clock, and
       ERROR follows after 256 ``hclk`` cycles.
     - ``top bench +test=ahb`` and ``+test=resets``
   * - DR-11
     - serious
     - Always-on registers on the ungated branch sample ``s_axis_tvalid`` and
       drive ``s_axis_tready`` about 4 ns before the gated tree, so the port
       skew fails and input setup misses by 0.5 ns.
     - The always-on branch is delayed to the gated tree's mean arrival. The
       AXI4-Stream ready and valid come from gated port registers cleared
       before the gate closes.
     - The top's sign-off on top-18 after its third ECO: the clocks check
       holds ``core_clk``'s 392 port registers within 0.257 ns of their mean
       at the slow corner (0.5 ns allowed), and setup passes in ``func`` at
       every corner, the AXI4-Stream inputs at +0.271 ns. ``make
       flat-timing`` on the same database passes in both modes at both
       corners (run records "The top's seventh whole sign-off run" and "The
       project's own checks on the routed top").
   * - DR-12
     - serious
     - The sequence-table SRAM just north of the lanes covers the pin ends of
       lanes 1 and 2, and about 400 nets each must pass a 60 um channel.
     - A 150 um band north of the lanes' centre ends is free of macros, with
       the table north of it.
     - top-18, with the table under the reorder row: global routing with no
       overflow, and sign-off's routing and DRC checks pass after its third
       ECO (run records "Top clock tree and routing" and "The top's seventh
       whole sign-off run").
   * - DR-13
     - minor
     - The 512x64 access time of 6.5 ns at the slow corner leaves about
       1.2 ns, and a bank whose pins face away from its reader misses.
     - Read data is captured along each SRAM's pin edge.
     - The top's sign-off on top-18 after its third ECO: setup passes at the
       slow corner, and its worst endpoint is a reorder SRAM's read into
       ``bank_rdata[46]`` at +0.029 ns ("The top's seventh whole sign-off
       run").
   * - DR-14
     - minor
     - At ``EB_DEPTH`` = 24 a plain Gray count wraps from 47 to 0 with three
       bits changing.
     - The Gray sequence changes one bit per step at every even depth,
       including the wrap.
     - ``make bench-lane-depths`` runs the lane bench's ``+test=latency`` at
       three receive clock rates and ``+test=rx_reset`` at every even depth
       from 8 to 24, and checks that each write and read pointer step changes
       one bit and that the pointer repeats only after twice the depth. All
       36 runs passed with no bad step, with 54 to 116 pointer wraps at depth
       24 and more at every smaller depth.
   * - DR-15
     - minor
     - In shift, the ``hclk`` chain's scan-port registers sit about 3 ns before
       the core chains', outside the 0.8 ns window.
     - ``hclk`` is balanced to the core insertion.
     - The top's sign-off on top-18 after its third ECO: in ``shift`` the
       clocks check holds the 521 port registers, the ``hclk`` chain's
       included, within 0.627 ns of their mean at the slow corner (1.2 ns
       allowed) ("The top's seventh whole sign-off run").
   * - DR-16
     - minor
     - In shift every root carries ``test_clk``, so crossings become
       same-clock paths, and hold repair would pad the Gray buses or the
       functional exceptions would match nothing.
     - Crossing exceptions by register name in both modes.
     - The top's sign-off on top-18 after its third ECO: the exceptions
       check finds all 17 exceptions matching paths and none blanket, and the
       crossings check passes. ``make gray-report`` on the same database,
       after the ECO's hold repair, reads every Gray bus within 0.141 ns of
       spread and 0.479 ns of delay at the slow corner ("The project's own
       checks on the routed top").
   * - DR-17
     - minor
     - After idle, the first echo carries a timestamp from before the idle and
       moves the round-trip estimate by microseconds.
     - Each timestamp is echoed once with a valid bit, and only timestamps of
       data frames are echoed.
     - ``top bench +test=idle``
   * - DR-18
     - minor
     - With a one-way fault the far end keeps sending on a link whose return
       receiver is unlocked, and every cell there waits for a timeout.
     - Every header carries the four receive-up bits, and a link is used only
       while both ends report it up.
     - ``top bench +test=link_down``
   * - DR-19
     - minor
     - The only acknowledgement-only frame at the end of a burst fails its
       CRC. The last cell is resent forever and the clock gate never closes.
     - Every good data arrival, a duplicate too, makes an acknowledgement
       due, and an acknowledgement-only frame never does.
     - ``top bench +test=idle``
   * - SR-1
     - serious
     - Only the count of outstanding cells is limited, so while cell D stays
       lost, cell D+256 overwrites its table entry.
     - A new cell S is sent only while S minus the oldest unacknowledged
       sequence is below 256. The design applies a limit of 224 (AC-2).
     - ``review bench +test=sr1`` and the message model at reduced size
   * - SR-2
     - serious
     - No frame is sent when the busy flag clears or a link recovers, so both
       ends can wait for each other forever.
     - A change of busy or receive-up bits makes a status frame due on every
       enabled link, repeated every 4096 core cycles until a good frame from
       the peer arrives on that link. The design first stopped after three
       repeats, so a peer that missed three answers never learned that busy
       cleared or a link came back, and the repeats now have no limit.
     - ``review bench +test=sr2``, and ``+test=sr2_lost`` with the peer's
       answers lost for 3.5 repeat intervals
   * - SR-3
     - serious
     - Restart has no handshake and no source for the new session, so the two
       ends can run in different sessions.
     - Restart request and answer, session kept in an ``hclk`` register and
       raised by each core reset, repeats recognized within the hold-off
       time.
     - The message model at reduced size, and ``review bench +test=sr3``
       for one instance answering its own request only, because both ends
       reset together in the loopback
   * - SR-4
     - serious
     - A resend needs a slot in a lane whose slots all hold cells beyond the
       receiver's window, which the receiver never acknowledges, so no slot is
       freed.
     - One slot per lane is reserved for the oldest unacknowledged cell, and
       resends go before new cells. AC-18 lets a read-back from a lane with
       fewer than two free slots take it as well.
     - ``review bench +test=sr4``
   * - SR-5
     - serious
     - The root clock gate can close during the restart hold-off or with a
       partial cell waiting, so the restart or the cell never goes out.
     - The gate stays open during the hold-off and the restart exchange,
       while a partial or unsent cell waits, and while a status frame is due.
     - ``review bench +test=sr5``
   * - SR-6
     - serious
     - An asynchronous receive reset can change several bits of the Gray
       write pointer at once while the core side samples it.
     - The synchronized receive reset clears the front end synchronously, so
       the write enable changes only after clock edges. ``rx_busy`` is held
       low while the link is down.
     - ``review bench +test=sr6``
   * - AC-1
     - serious
     - The plan's 128 reorder slots of 16 payload words fill the four 512x64
       banks exactly (2,048 words), and the end codes of each cell, one
       64-bit word, have no place to be kept until egress.
     - 120 slots of 17 words (2,040 words), end codes in word 0 of a slot,
       slot *n* at word address 17\ *n* rotating through the banks.
       Admission window [D, D+120), busy above 90 occupied slots. The window
       holds 120 x 128 B / 376 MB/s = 40.9 us of skew at full rate.
     - ``top bench +test=workload``, ``+test=skew`` and
       ``+test=backpressure``
   * - AC-2
     - minor
     - Kept as two rules, the sender's window needs a count of outstanding
       cells besides the span, and the count alone lets cell D+256 overwrite
       the table entry of a lost cell D (SR-1).
     - A new cell S is sent only while S minus the oldest unacknowledged
       sequence is below 224. This one limit bounds the outstanding count and
       keeps the table index from aliasing at once. Under loss it closes
       earlier than a count of outstanding cells would.
     - ``review bench +test=sr1``
   * - AC-3
     - serious
     - The timeout compared a cell's age with the ``est_rto`` of its own link.
       The acknowledgement can return on any link, and a run over skewed
       links showed false timeouts.
     - The scan compares the age with the longest ``est_rto`` over the usable
       links.
     - ``top bench +test=skew``
   * - AC-4
     - serious
     - With the two lane SRAMs stacked in the northern half under the port
       row, about 600 nets between the north-edge ports and the logic south of
       the stack must pass two 65 um channels, where only Metal2 and Metal4 run
       vertically. Global routing of the lane overflowed by 22,360, and by
       14,727 with a lane 1,100 um wide.
     - The stack sits 200 um above the lane's south core edge, the channels
       beside it carry wires only, and the logic that serves the ports fills
       the area north of it. The receive front end is not fenced near the
       SerDes pins, so the ``rx_clk`` tree and the receive input budget are to
       be shown after the clock tree.
     - Lane global route with no overflow (run record "Lane back end: clock
       tree to routing"), and ``rx_clk`` insertion of 1.95 ns in the
       signed-off lane (``make clock-report-lane``)
   * - AC-5
     - serious
     - With the top's own core at 52% of its synthesized area, global routing
       overflowed by 32,335 and 28,836 in the centre of the strip, where only
       Metal3 and Metal5 run horizontally, and routability-driven placement
       made it worse.
     - The top's own core is sized at 42%, about 190 um taller. A 250 um band
       over the lanes was tried and raised the overflow to 1,174, so the band
       stays at 150 um.
     - Open on the 52% outline. With the table moved (AC-7), top-11f's
       global route kept an overflow of 195 and its detailed routing 478
       violations beside the table (run records "Top clock tree and routing"
       and "The top's first whole sign-off run (top-11f)"). At 42%, top-15
       to top-18 route globally with no overflow, and top-18 after its third
       ECO passes sign-off's routing, DRC and LVS checks (run record "The
       top's seventh whole sign-off run (top-18, after its third ECO)"). At
       about 52%, four floorplans overflowed global routing (28,836 and more,
       7,361 and 6,790), so the die area stays a listed miss.
   * - AC-6
     - serious
     - The two lane SRAMs back to back, 1.89 um apart before rounding to the
       rows, left their NWells 1.44 um apart against the kit's 1.8 um (260
       NW.b1 markers).
     - A whole row separates the two SRAMs.
     - Lane sign-off, drc passes (run record "Lane sign-off, third run")
   * - AC-7
     - serious
     - The sequence table at the centre of the band's north edge stood over
       the pins of the two middle lanes. Only TopMetal1 crosses an SRAM, and
       global routing overflowed by 2,050 to 4,301 on and beside it with the
       layer adjustments that detailed routing needs.
     - The table sits at the west end of the band's north edge, the band's
       cell density is capped at 30% and the top is placed at a density of
       0.45.
     - Global route overflow of 195 in top-11f (run record "Top clock tree
       and routing")
   * - AC-8
     - serious
     - Flat on the routed top, the loss loop took 8.97 to 10.49 ns against the
       8.51 ns period, and its top side 7.24 to 8.18 ns. The top rotated each
       lane's eight map bits to 64 bitmap positions and compared sessions
       after a long wire, so ``sack_high`` and ``sack_link`` of every lane
       fanned out into 64-bit multiplexers spread over the band.
     - The lane qualifies the mark by type and session against its own copy
       of the peer session and rotates the map ahead of its ``sack_*``
       register (``sack_mark_valid``, ``sack_missing``). The top's peer
       session loads at the edge S at which a session is established and the
       lane's copy at S+1, so the top takes no mark at S+1 or S+2. This
       departs from the rule that every SACK updates the top at the next
       edge. The departure is safe because no frame that the block sends at S
       or later can be marked by then, so only marks of earlier frames are
       skipped. The loop's budget is derived in the specification under Loss
       loop timing, with 0.8 ns left for routing.
     - ``top bench +test=loss_resend``, ``+test=skew`` and ``+test=resets``
       pass on the changed RTL. Every lane bench run checks
       ``sack_mark_valid`` and ``sack_missing`` at each good end while
       ``sack_peer_session`` changes, and ``top bench +test=crafted``
       restarts four times with marks of the old session arriving. The
       skipped edges were corrected in the specification in d6df322.
       ``make flat-timing`` on top-18 after its second ECO closed the loop in
       every lane (8.234 to 8.390 ns against 8.51 ns), and after its third
       ECO 8.223 to 8.398 ns (run record "The project's own checks on the
       routed top").
   * - AC-9
     - serious
     - Status frames repeat until the peer answers (SR-2), but the repeat
       timer ran on the gated core clock and ``core_idle`` had no term for a
       waiting frame. A block whose egress stall has ended lost its first
       "busy clear", went idle and closed its root gate, while its peer, which
       had nothing outstanding, held its new cells for the busy flag and sent
       nothing that would wake it. Traffic stopped for good.
     - The repeat timers run on the always-on branch of
       ``mte_clock_control``. A repeat that falls due opens the root gate and
       holds it until the lane takes a header, and the gate closes again
       ``GATE_IDLE`` cycles after the frame. A block with a silent peer wakes
       for about 100 cycles in every 4096, which adds about 2.4% of full load
       to the idle figure (estimated from cycle counts). Holding the gate open
       while a frame waits was rejected, because a silent peer would then keep
       the block awake. Fixed in 408d5ed.
     - ``top bench +test=idle`` and ``review bench +test=sr2`` and
       ``+test=sr5`` pass. ``review bench +test=ac9`` loses busy clear for
       3.5 repeat intervals with the gate closed and checks that a copy
       reaches the peer. The deadlock itself stays open, because in the
       loopback the block answers its own copy and it cannot be shown there.
   * - AC-10
     - minor
     - The wake request into ``mte_clock_control`` was the OR of three
       ``hclk`` registers ahead of its synchronizer, so two of them changing
       in one ``hclk`` cycle could glitch the synchronizer's input.
     - The OR is registered in ``hclk``, so only a flop feeds the crossing.
       The wake takes one ``hclk`` cycle longer.
     - ``top bench +test=ahb``, and sign-off's crossings check on the next
       netlist
   * - AC-11
     - minor
     - One free-running timer served every link, so the first repeat came 1
       to 4096 cycles after the first copy, against every 4096 core cycles in
       the specification.
     - Each link's count restarts at every header taken on that link, so a
       repeat falls due 4096 cycles after the last header there. A repeat
       that falls due on one link is raised on every waiting link, so that
       one wake serves them all, and only in the cycle in which the repeat
       falls due. Fixed in 408d5ed and 7fd6304. The top also kept a changed
       flag due over the edge at which it saw ``ack_taken``, so every change
       sent a second copy one frame behind the first. It now compares the
       flags with the ones that the taken header carried. Fixed in d732539.
     - ``review bench +test=sr2_interval`` loses every frame but data for 3.5
       repeat intervals and checks that consecutive copies are 4096 cycles
       apart, within 64. ``+test=sr2_interval_alone`` and
       ``+test=sr2_interval_link3`` do the same with link 0 or link 3
       enabled alone, and catch a stuck top bit in that lane's repeat
       count.
   * - AC-12
     - serious
     - Any good frame that arrived after the copy's header cleared the wait,
       including a frame that the peer sent up to one round trip (62 us)
       before it could have seen the copy. If that copy was lost, no repeat
       followed, and the peer could keep holding its cells for a busy flag
       that had cleared.
     - Partly fixed in 408d5ed, so that frames of another session no longer
       answer, and in 0bb21d5, so that a frame answers only if it arrives at
       least 56 core cycles after the lane last took a header on the link.
       That is the shortest round trip of any link (a copy and an answer of
       30 symbols each, 480 ns), so every frame that ends sooner is refused
       and no true answer is. Open for the rest, because no header field
       shows that the peer received a status frame, and the lane, which
       builds the header, is not changed. A frame that the peer sent before
       the copy reached it can still arrive later than 56 cycles and answer,
       over any link for a data frame and over a longer link for a status
       frame, and a later frame from the peer still answers a
       lost copy. The link estimate was not used for a longer figure per
       link, because it is a smoothed round trip of data frames and gives no
       lower bound. The candidate fix is for a status frame to return, in its
       end-code bits (0 in status frames today), the ``ts_send`` of the
       latest status frame that its sender received, and for a status frame
       with changed flags to make a status frame due at the peer. That
       changes the lane and the link format.
     - Open. ``make bench-review``, ``make bench-top`` and ``make
       bench-pair`` pass with the rule at 0bb21d5, but every link in them
       takes at least 1 us one way, so no run meets a frame inside the 56
       cycles.
   * - AC-13
     - minor
     - The lane's share of the loss loop was stated three ways: 1.00 ns in
       the specification's budget, 1.0 ns in the lane's constraints (7.51 ns
       of output delay on ``sack_*``) and 1.51 ns in the lane's sign-off port
       budget (7.0 ns).
     - The sign-off port budget is 7.51 ns, and the specification states the
       constraint once, under Loss loop timing. Fixed in 313e3ce.
     - Lane sign-off, whose sdc check compares the lane's constraints with
       the 7.51 ns port budget, passes on lane-8 (run record "Release 1.0
       run (make signoff, 949206a)")
   * - AC-14
     - minor
     - The specification's floorplan counted the loss loop's wires as 4 x 27
       bits. Since AC-8 they are 4 x 75 bits from the lanes to the top and 6
       bits of ``sack_peer_session`` to each lane.
     - The text gives the new counts. Fixed in 313e3ce.
     - None needed, a correction of the text
   * - AC-15
     - serious
     - At the die's centre 1,216 lane wires cross against 571 band tracks,
       so the top cannot be built at its 52% outline. Read-back cells take 166
       of them, because every lane's 83-bit ``resend_*`` port ran to its own
       head register in ``mte_readback_buffer``.
     - One chain of 83 bits with a register stage over each lane, lane 3 to
       lane 0, carries the selected lane's port to the buffer. The resend
       selects the lane and trusts the head once the select has held for four
       cycles. The queue grows from four to eight beats, and grants count
       the beats still in the chain. Made in 9638ff4.
     - ``top bench +test=loss_resend``, ``+test=link_down`` and
       ``+test=crafted`` pass. ``review bench +test=sr4`` fails (AC-18).
   * - AC-16
     - serious
     - Of the same centre cut, acknowledgement fields take 226 wires and
       frame starts 54, because every lane's ``cum_ack``, SACK block and
       frame start ran to the sequence table's own per-lane registers.
     - Holding registers over each lane feed one chain into the table, all
       four loaded once in five cycles and shifted one stage a cycle, with
       registered takes for blocks and starts. The first version held one
       start back for good in ``top bench +test=crafted`` with link 0
       alone: the timeout scan read the few outstanding entries in turn and
       kept the start's entry in flight at every cycle in which the start
       reached the table. The scan now issues no read while a lane holds a
       start. Made in f453076.
     - ``make bench-intake`` (all four lanes at their fastest rates at once,
       every start once and in order, longest wait 20 cycles) and ``make
       bench-intake-contrast`` (starts every 4 cycles, losses reported).
       ``top bench +test=crafted`` passes.
   * - AC-17
     - minor
     - The same cut carries 112 wires of estimates, 32 of them the
       ``est_rto`` of lanes 2 and 3 on their way to the two-cycle maximum.
     - The maximum and a usable flag pass along the lanes, one stage over
       each lane, so a lane's change reaches the scan 2 to 5 cycles later
       instead of 2. Made in f453076.
     - ``top bench +test=skew``, the run of AC-3, passes.
   * - AC-18
     - serious
     - In ``review bench +test=sr4`` link 1 corrupts every frame and then
       turns clean. The oldest cell (0023) is resent to link 0 and takes its
       last free slot, but it never reaches the wire (10 resends, 9 resent on
       the wire). Lane 0's read-back head (cell 0089) needs two free slots on
       link 1, which has one, and lane 1's read-back head (cell 0025) needs
       two on link 0, which has none. 0023 waits in lane 0's queue because
       lane 0 still holds the slot of link sequence 0x4A (0089), 64 back, until
       the read-back's last beat has left. Traffic stops for good, where the
       earlier RTL made 120 resends. There the read-back of 0089 was passed
       to link 1 about 0.8 us earlier, while link 1 still had two free slots,
       and this wait did not form. The same rules stand in that RTL, so the
       wait was possible there too, and the fix applies to it unchanged.
     - A read-back from a lane with fewer than two free slots may take
       another link's last free slot, as the oldest cell may, and the resend
       passes over a head that finds no room instead of waiting at it. The
       specification, Waits for free slots, shows why no circular wait can
       then stay while the usable links stay the same. Made in 2a3c2b2.
     - ``review bench +test=sr4`` passes (121 resends, 113 timeouts)
   * - AC-19
     - serious
     - Four links at full rate, early fibers of 12 us and the latest link 33
       us behind. ``mte_spray`` read a link's round trip as 0 until its first
       sample and as an eighth of it just after, because the lane's smoothed
       estimate starts at 0, so in the first round trip the late links took
       more than their share. Cells arrived up to 138 sequences beyond D, past
       the window of 120, long before the busy flag could act, and were
       dropped, timed out and resent. With one late link the resends kept
       the drops going and ingress fell to 5.9 cycles per beat.
     - ``mte_spray`` starts each link's round trip at its first sample, with
       a correction of 7 x ``est_rtt`` that loses an eighth at each later
       change, and a link without a sample takes a new cell only while it
       holds none. Fixed in f582b00.
     - ``make bench-skew``, all four runs (run record "Link skew on long
       fibers (spray)")
   * - AC-20
     - serious
     - A data frame start whose read is in the sequence table's pipeline at a
       new session's drop is still judged against the old range, so its
       event is a start and not a drop. ``mte_loss_detect`` then sets the
       outstanding bit of a cell that the table has dropped. No
       acknowledgement or timeout can name the cell again, because its entry
       lies below ``una``, and no mark can, because the peer's lane restarts
       its marks at the first data frame of the new session with every
       position received. The lane keeps the slot, and once 63 more data
       frames have started on the link, it starts no data frame there and
       ``mte_spray`` counts the link as full. Cells already queued in that
       lane never start, so they never time out, ``una`` stays, the window
       closes and traffic stops until a link goes down or the next restart.
       At full rate a start is exposed for two cycles in every 150 on each of
       four lanes, so about one drop in twenty meets one. Shown in a
       simulation outside the project's benches, with ``mte_seq_table`` and
       ``mte_loss_detect`` at 6c6b84b. Lane 0 starts link sequence 2, and the
       drop follows its ``txstart_valid`` by 0 to 14 cycles. At 7 and 8
       cycles the event is a start, the outstanding bit stays set and lane 0
       gets no outcome. At every other offset lane 0 gets kind 2 once.
     - ``mte_seq_table`` gives a drop event for a start read in the drop
       cycle inside the old range, and ``mte_loss_detect`` queues a start
       that reaches it at the drop edge as dropped instead of setting its
       outstanding bit. The specification, Sessions and restart, states the
       rule. Fixed in 1038e24.
     - The directed simulation of the review, run on 1038e24 at offsets 0 to
       14. Lane 0 gets kind 2 once at every offset and the outstanding bit
       is clear. ``make bench-review-units`` (run ``ac20``) repeats it on each
       lane at five intake phases and offsets 0 to 20, 420 trials, and
       passes on 9011f12.
   * - AC-21
     - serious
     - An acknowledgement that releases link sequence L at the same edge as a
       new session's drop or a link going down also leaves L's pending bit
       set, because the move takes every outstanding bit, the one released at
       that edge included. The lane gets kind 0 and later a second outcome
       for position L[5:0]. If L was the slot that held the lane 64 link
       sequences back, the lane starts L+64 as soon as the release frees it.
       The queued outcome takes its link sequence from the link's next link
       sequence when it leaves, so it then names L+64. After a drop the lane
       releases the slot of a live cell of the new session (kind 2), and that
       cell is never resent if its frame is lost. After a link that is usable
       again before the queue drains, the lane reads L+64 back (kind 1) while
       its outstanding bit stays set. No later event names that bit, so the
       link counts as full whenever its next link sequence comes round to the
       position and its own queue is empty. Shown in a simulation outside the
       project's benches, with ``mte_loss_detect`` alone at 6c6b84b. Link 0
       has link sequences 60 to 123 outstanding, 60 is acknowledged at the
       drop edge and 124 starts twenty cycles later. Lane 0 gets kind 0 for
       60 at cycle 133 and kind 2 for 124 at cycle 195, while 124 is still
       outstanding. With the link going down at that edge, and usable again
       before 124 starts, it gets kind 1 for 124 instead. With the acknowledgement one edge before the drop, 124
       gets no outcome.
     - The move at a drop or a link going down leaves out the link sequence
       that the same edge's acknowledgement releases, so the release wins as
       PM-6 states. The specification, Loss detection, states the rule.
       Fixed in e893e28.
     - The directed simulation of the review, run on e893e28 and again on
       1038e24. With the drop, the link going down, and the acknowledgement
       one edge before the drop, lane 0 gets kind 0 for 60 and no outcome for
       124. ``make bench-review-units`` (run ``ac21``) releases three link
       sequences from two edges before to two edges after a drop or a link
       going down, 30 trials, and passes on 9011f12.
   * - AC-22
     - serious
     - A cell dispatched in the cycle in which ``mte_session`` takes a new
       request while established is named by ``answer_seq``, because the
       answer takes ``next_seq`` before the dispatch counts it on. The drop
       at the next edge puts that cell into the dropped range, so the answer
       gives the peer as its first sequence D a cell that the block has
       dropped. ``restart_pending`` rises only one cycle after the request,
       so ``mte_spray`` may dispatch in that cycle. The cell's frame still
       goes out in the new session, and its slot is released (kind 2) at its
       start. If that frame is lost, the cell is never resent and the peer's
       D never moves. Shown in a simulation outside the project's benches,
       with ``mte_session`` and ``mte_seq_table`` at 6c6b84b. With cells 0 to
       2 outstanding, a request of a new peer session and the dispatch of
       cell 3 meet in one cycle. ``answer_seq`` is 3, ``una`` moves to 4 over
       a dropped range of cells 0 to 3, and the frame start of cell 3 gives a
       drop event.
     - The top passes ``mte_session`` the sequence after the dispatch of the
       same cycle, so the answer names the first cell after the dropped
       range. The specification, Sessions and restart, states the rule.
       Fixed in 7e8cfab.
     - The directed simulation of the review ties ``next_seq`` of
       ``mte_session`` to its own counter and so cannot see the top's
       connection. A build-folder copy with that one connection made as the
       top makes it gives ``answer_seq`` 4 and ``una`` 4 on 7e8cfab. The
       unit bench's run ``ac22`` lacks that connection and still fails 4 of
       32 trials, a listed miss. ``make bench-ac22`` runs two whole blocks
       back to back. The peer's restart request reaches the block at 24
       single-cycle offsets against its dispatches, and the first data frame
       on each link after the request and the cells D-1 and D are lost.
       Both runs (equal fibers, and link 1 20 us longer) pass on 9011f12,
       one trial each meeting a dispatch, with every beat delivered and
       traffic back within 46.6 us. On a copy of the RTL without the fix the
       answer names cell 059d, which is never resent, and the run stops with
       traffic toward the peer stalled.

Protocol model findings
=======================

The two protocol models, run against the changed plan, found six more faults.
Each was shown by a counterexample, and each fix is a rule of the Wexford-MTE
specification (Protocol model results gives the models' sizes and limits). The
last column names the run that checks the case. Each run of the top bench
counts how often the case is reached and checks the rule of its fix, from the
frames at the link pins and the egress stream. A row stays open until its run
is shown to reach the case.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test that is to check it
   * - PM-1
     - serious
     - Cell 0 is delivered, cell 1 is lost and cell 2 waits in reorder slot 0.
       The sender is reset, and its restart request sets D back to 0 while
       slot 0 still holds cell 2, which leaves egress as the new cell 0.
     - Taking a new peer session clears every reorder claim and arrival bit
       and the link marks.
     - ``top bench +test=resets`` holds a cell at link 3's port while D's
       slot lies at 88 to 96, so that later cells fill the slots through slot
       0, and then takes a request of another session there. Both resets runs
       (default seed and ``+verilator+rand+reset+2``) reached the case once,
       with 53 later cells held. No beat left egress in the 10 us after the
       new peer session, and D never passed a cell that had not arrived.
       ``+test=crafted`` reached it four more times with one later cell.
   * - PM-2
     - serious
     - A reset end requests on both links. The far end takes the first request
       and delivers cell 0 of the new session. The second request sets D back
       to 0, and a resent copy of cell 0 is delivered twice.
     - A request of the current peer session within the hold-off time is
       answered again with the same answer and changes nothing else.
     - ``top bench +test=resets`` restarts once with link 3 at 6 us one way,
       so that its request arrives as a repeat after cells of the session
       have arrived. Each resets run reached the case once and
       ``+test=skew`` three times. Every repeat got the first answer's
       session and sequence, and D never moved back.
   * - PM-3
     - serious
     - A reset end requests on both links and gets two answers. It takes the
       first and delivers cell 0. The second answer sets D back to 0, and a
       resent copy of cell 0 is delivered twice.
     - An answer is taken only while its receiver waits for one, after its
       hold-off and before its first answer.
     - ``top bench +test=resets``, in the same restart, where the answer on
       link 3 returns after the session was taken and cells have arrived.
       Each resets run reached the case twice, ``+test=skew`` six times and
       ``+test=workload`` 25 times. D never moved back, and the scoreboard
       saw no cell twice.
   * - PM-4
     - serious
     - A status frame of the answering end, sent after the other end's reset
       with a cumulative acknowledgement of the old session, arrives after the
       restart. The restarted end takes it and acknowledges a new cell that
       was never received.
     - The answering end starts a new session when it takes a new peer
       session, and its answer carries it, so its older frames are dropped.
     - ``top bench +test=resets``, where the request of PM-1 is answered in an
       established session. Each resets run reached the case once, with 8
       frames of the old session arriving after the answer, and
       ``+test=crafted`` five times. Every such answer carried a new session,
       and no later header acknowledged a cell that had not arrived.
   * - PM-5
     - serious
     - One cell stays outstanding on a link while 64 more frames start there,
       and the next link sequence maps to the outstanding bit it still holds.
       At full size 64 frame starts take 82 us, which a timeout of 62 us plus
       four deviations can exceed.
     - A lane does not start a data frame while the outstanding bit of its
       next link sequence is set, and ``mte_spray`` treats that link as full.
     - ``top bench +test=loss_resend`` loses nine data frames in a row on
       link 1 alone with ``RTO_MIN`` at 1000 units (136 us), so that the
       first lies below the map of every later mark. In 13 frame starts the
       link sequence 63 back was still outstanding, and no frame started
       while the one 64 back had no acknowledgement, mark or resend and was
       younger than ``RTO_MIN``.
   * - PM-6
     - serious
     - A cell is acknowledged, and at the edge at which its link sequence is
       released, a lane's mark declares the same link sequence lost. The
       pending bit is set for a free slot, and kind 1 reads back an empty
       slot.
     - A loss mark takes effect only on an outstanding bit still set after
       that edge's release, so the release wins.
     - ``make bench-loss-detect`` drives ``mte_loss_detect`` alone and meets
       a release and a lane's mark of one link sequence at one edge in 96
       trials (every link, every lane as the marker, map bits 0 to 7, link
       sequences that wrap). Every trial gave kind 0 alone, and a second loss
       of the same mark left after the release. The release-first and
       mark-first contrast runs pass too. The mark-first run failed in all
       96 trials until e304dc2, because an acknowledgement one edge after
       the mark cancelled the queued loss. The lane got kind 0 alone in 29
       trials, and kind 0 and then kind 1 in the 67 where the loss had
       already been loaded for output. Now the acknowledgement releases
       nothing and the lane gets kind 1 alone in every trial. ``make bench-loss-detect-fault`` shows the same-edge run failing
       on a copy of the RTL in which the mark wins. The top bench still never
       reaches the case at the pins.
