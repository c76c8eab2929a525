=====================
Wexford-MTE interface
=====================

Wexford-MTE carries one AXI4-Stream user stream in each direction as 128-byte
cells over up to four 1.25 GBd links, and it is configured over AHB-Lite. The
top level ``wexford_mte`` contains four copies of the lane partition
``mte_lane``, one for each link's SerDes. Both levels are defined here by what
you can see at their ports. Wherever two requests can meet on one address or
resource, the outcome is stated, or the order is stated to be free. The reasons
behind these rules are given in the Wexford-MTE specification.

All buses are little-endian. Byte *k* of a 64-bit word is bits
[8k+7:8k], and byte 0 is the first on the wire and the first in a packet. Every
signal is active high except the resets, which are active low. A transfer under
valid and ready takes place at a rising clock edge at which both are high.

Top-level ports
===============

The functional clocks are asynchronous to each other. Lane *i* of the table
below is one of 0 to 3, and its ports carry the index as a suffix (``rx_clk0``,
``tx_data3``).

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - 1
     - in
     - clock
     - Core clock, 117.5 MHz (8.51 ns).
   * - ``core_rst_n``
     - 1
     - in
     - async
     - Core reset. Asserted asynchronously, released through a synchronizer.
   * - ``rx_clk<i>``
     - 1
     - in
     - clock
     - Recovered clock of link *i*, 125 MHz +/-100 ppm.
   * - ``rx_rst_n<i>``
     - 1
     - in
     - async
     - Receive reset of link *i*, held low by the SerDes while its receiver is
       unlocked.
   * - ``rx_data<i>``
     - 8
     - in
     - ``rx_clk<i>``
     - Received symbol.
   * - ``rx_k<i>``
     - 1
     - in
     - ``rx_clk<i>``
     - The received symbol is a K symbol.
   * - ``tx_data<i>``
     - 16
     - out
     - ``core_clk``
     - Two transmit symbols. Bits [7:0] are sent first.
   * - ``tx_k<i>``
     - 2
     - out
     - ``core_clk``
     - K flags of the two symbols. Bit 0 belongs to ``tx_data<i>[7:0]``.
   * - ``tx_valid<i>``
     - 1
     - out
     - ``core_clk``
     - A transmit beat is offered. While it is low the SerDes sends IDLE.
   * - ``tx_ready<i>``
     - 1
     - in
     - ``core_clk``
     - The SerDes takes the beat.
   * - ``s_axis_tdata``
     - 64
     - in
     - ``core_clk``
     - Ingress data.
   * - ``s_axis_tkeep``
     - 8
     - in
     - ``core_clk``
     - Ingress byte enables.
   * - ``s_axis_tlast``
     - 1
     - in
     - ``core_clk``
     - Last beat of a packet.
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``core_clk``
     - Ingress beat offered.
   * - ``s_axis_tready``
     - 1
     - out
     - ``core_clk``
     - Ingress beat taken.
   * - ``m_axis_tdata``
     - 64
     - out
     - ``core_clk``
     - Egress data.
   * - ``m_axis_tkeep``
     - 8
     - out
     - ``core_clk``
     - Egress byte enables, contiguous from bit 0.
   * - ``m_axis_tlast``
     - 1
     - out
     - ``core_clk``
     - Last beat of a packet.
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``core_clk``
     - Egress beat offered.
   * - ``m_axis_tready``
     - 1
     - in
     - ``core_clk``
     - Egress beat taken.
   * - ``hclk``
     - 1
     - in
     - clock
     - AHB-Lite clock, 50 MHz.
   * - ``hresetn``
     - 1
     - in
     - async
     - AHB-Lite reset. Asserted asynchronously, released through a
       synchronizer.
   * - ``hsel``
     - 1
     - in
     - ``hclk``
     - Slave select.
   * - ``haddr``
     - 12
     - in
     - ``hclk``
     - Byte address.
   * - ``htrans``
     - 2
     - in
     - ``hclk``
     - Transfer type. Only NONSEQ and SEQ start a transfer.
   * - ``hwrite``
     - 1
     - in
     - ``hclk``
     - Write.
   * - ``hsize``
     - 3
     - in
     - ``hclk``
     - Transfer size. Only 32 bits (2) is accepted.
   * - ``hburst``
     - 3
     - in
     - ``hclk``
     - Ignored.
   * - ``hprot``
     - 4
     - in
     - ``hclk``
     - Ignored.
   * - ``hwdata``
     - 32
     - in
     - ``hclk``
     - Write data.
   * - ``hready``
     - 1
     - in
     - ``hclk``
     - The previous transfer on the bus has ended.
   * - ``hreadyout``
     - 1
     - out
     - ``hclk``
     - This slave ends its data phase.
   * - ``hresp``
     - 1
     - out
     - ``hclk``
     - ERROR response.
   * - ``hrdata``
     - 32
     - out
     - ``hclk``
     - Read data.
   * - ``irq``
     - 1
     - out
     - ``hclk``
     - Interrupt, level, from a register.
   * - ``test_clk``
     - 1
     - in
     - clock
     - Scan clock, 25 MHz, used only in scan shift.
   * - ``test_mode``
     - 1
     - in
     - static
     - Selects ``test_clk`` at every clock root and holds every reset
       inactive.
   * - ``scan_en``
     - 1
     - in
     - ``test_clk``
     - Scan shift enable. It also opens every clock gate.
   * - ``scan_in``
     - 20
     - in
     - ``test_clk``
     - Scan chain inputs.
   * - ``scan_out``
     - 20
     - out
     - ``test_clk``
     - Scan chain outputs.

Scan chain *c* runs from ``scan_in[c]`` to ``scan_out[c]``. Chains 4i to 4i+3
belong to lane *i*, in the order of the lane's ``scan_in[3:0]``. Chains 16 to 18
hold the top's ``core_clk`` registers and chain 19 its ``hclk`` registers. In a
lane, chains 0 and 1 hold ``rx_clk`` registers and chains 2 and 3 hold
``core_clk`` registers.

Lane partition ports
====================

Every lane port is registered inside the lane. All top-side ports are on
``core_clk`` except ``rx_busy``, which comes from an ``rx_clk`` register and is
synchronized by the top. The lane's SerDes, core and test ports are those of
the top without the lane index, with ``scan_in`` and ``scan_out`` four bits
wide. The parameter ``EB_DEPTH`` (default 8, even, 8 to 24) sets the
elastic-buffer depth, and the top instantiates every lane at 8.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``send_valid``
     - 1
     - in
     - A beat of a cell to transmit is offered.
   * - ``send_ready``
     - 1
     - out
     - The lane takes the beat.
   * - ``send_first``
     - 1
     - in
     - Beat 0 of a cell.
   * - ``send_data``
     - 64
     - in
     - Beat contents (see Cell beats).
   * - ``send_seq``
     - 16
     - in
     - Sequence of the cell, valid with ``send_first``.
   * - ``send_free``
     - 6
     - out
     - Free retransmit slots, 0 to 56.
   * - ``txstart_valid``
     - 1
     - out
     - One-cycle pulse: a frame has started on the link.
   * - ``txstart_seq``
     - 16
     - out
     - Sequence of the cell in that frame (data frames).
   * - ``txstart_lseq``
     - 8
     - out
     - Link sequence of that frame (data frames).
   * - ``txstart_data``
     - 1
     - out
     - The frame is a data frame.
   * - ``lost_valid``
     - 1
     - in
     - One-cycle pulse: a slot outcome for the lane.
   * - ``lost_lseq``
     - 8
     - in
     - Link sequence of the slot.
   * - ``lost_kind``
     - 2
     - in
     - 0 acknowledged, 1 lost and to be read back, 2 lost and dropped.
   * - ``resend_valid``
     - 1
     - out
     - A beat of a cell read back is offered.
   * - ``resend_ready``
     - 1
     - in
     - The top takes the beat.
   * - ``resend_first``
     - 1
     - out
     - Beat 0 of a cell.
   * - ``resend_data``
     - 64
     - out
     - Beat contents (see Cell beats).
   * - ``resend_seq``
     - 16
     - out
     - Sequence of the cell, valid with ``resend_first``.
   * - ``recv_valid``
     - 1
     - out
     - A received beat.
   * - ``recv_kind``
     - 2
     - out
     - 0 header, 1 payload word, 2 end good, 3 end bad or aborted.
   * - ``recv_data``
     - 64
     - out
     - Header beat: the end-codes word (header bits [191:128]). Payload beat:
       the word.
   * - ``recv_type``
     - 2
     - out
     - Frame type, valid on the header beat.
   * - ``recv_session``
     - 6
     - out
     - Sender's session, valid on the header beat.
   * - ``recv_seq``
     - 16
     - out
     - Header ``seq`` field, valid on the header beat.
   * - ``recv_mark_high``
     - 8
     - out
     - Highest link sequence received on this lane. Always valid.
   * - ``recv_mark_map``
     - 8
     - out
     - Bit *k* set: link sequence ``recv_mark_high``-1-*k* received. Always
       valid.
   * - ``recv_up``
     - 1
     - out
     - The lane's receiver is out of reset.
   * - ``sack_valid``
     - 1
     - out
     - One-cycle pulse at the good end of a frame.
   * - ``sack_type``, ``sack_session``, ``sack_seq``, ``sack_lseq``
     - 2, 6, 16, 8
     - out
     - Header fields ``type``, ``session``, ``seq`` and ``link_seq`` of that
       frame.
   * - ``sack_link``, ``sack_high``, ``sack_map``
     - 2, 8, 8
     - out
     - Header fields ``mark_link``, ``mark_high`` and ``mark_map``. They come
       straight from flops.
   * - ``sack_cum``, ``sack_start``, ``sack_count``
     - 16, 16, 8
     - out
     - Header fields ``cum_ack``, ``sack_start`` and ``sack_count``.
   * - ``sack_busy``, ``sack_rx_up``
     - 1, 4
     - out
     - Header fields ``busy`` and ``rx_up``.
   * - ``sack_peer_session``
     - 6
     - in
     - The top's peer session, for ``sack_mark_valid``.
   * - ``sack_mark_valid``
     - 1
     - out
     - One-cycle pulse at the good end of a data or status frame of the
       peer session. It comes straight from a flop.
   * - ``sack_missing``
     - 64
     - out
     - The link mark's clear map bits at their bitmap positions. It comes
       straight from flops.
   * - ``ack_session``
     - 6
     - in
     - Own session for outgoing headers.
   * - ``ack_cum``, ``ack_start``, ``ack_count``
     - 16, 16, 8
     - in
     - Cumulative acknowledgement and SACK block for outgoing headers.
   * - ``ack_link``, ``ack_high``, ``ack_map``
     - 2, 8, 8
     - in
     - Link mark for outgoing headers.
   * - ``ack_rx_up``, ``ack_busy``
     - 4, 1
     - in
     - Receive-up bits and busy flag for outgoing headers.
   * - ``ack_due``
     - 1
     - in
     - Send a status frame if no cell is waiting.
   * - ``ack_restart``
     - 2
     - in
     - 0 none, 2 send a restart request, 3 send a restart answer.
   * - ``ack_restart_session``
     - 6
     - in
     - Session placed in ``cum_ack[5:0]`` of a restart frame.
   * - ``ack_taken``
     - 1
     - out
     - One-cycle pulse: the ``ack_*`` inputs were sampled for a header.
   * - ``est_rtt``, ``est_rttvar``
     - 16, 16
     - out
     - Smoothed round trip and its variation, in timestamp units.
   * - ``est_loss``
     - 8
     - out
     - Smoothed loss fraction, in units of 1/256.
   * - ``est_rto``
     - 16
     - out
     - Retransmit timeout, in timestamp units. Held at 0xFFFF when
       ``est_rtt`` + 4 ``est_rttvar`` exceeds 16 bits.
   * - ``est_valid``
     - 1
     - out
     - At least one round-trip sample has been taken since the core reset.
   * - ``cfg_enable``
     - 1
     - in
     - The lane may start frames.
   * - ``cfg_rto_min``
     - 16
     - in
     - Minimum retransmit timeout, timestamp units.
   * - ``cfg_gain_shift``
     - 3
     - in
     - Round-trip smoothing shift (the top drives 3).
   * - ``stat_rx_frame``, ``stat_rx_crc_error``, ``stat_rx_abort``
     - 1 each
     - out
     - One-cycle pulses: a good frame, a frame of the right length with a bad
       CRC, an aborted frame.
   * - ``stat_tx_frame``, ``stat_loss``
     - 1 each
     - out
     - One-cycle pulses: a frame has been sent, a slot outcome of kind 1 or 2.
   * - ``rx_busy``
     - 1
     - out
     - ``rx_clk`` register: the receiver is inside a frame.

A timestamp unit is 16 ``core_clk`` cycles. Each lane and the top keep a 16-bit
timestamp counter that the core reset clears. They leave reset on the same
edge, so all counters agree.

Lane-to-top transfers
=====================

The top registers every lane output before any of its own logic, except
``sack_mark_valid``, ``sack_link``, ``sack_high`` and ``sack_missing``, which
the loss loop reads straight from the lane's flops (see ``sack_*``). Every
other lane output is therefore seen by the top one cycle after the lane drives
it, and the rules below allow this. The top leaves ``sack_map`` unread, because
``sack_missing`` carries the same bits.

Cell beats
----------

A cell crosses ``send_*`` and ``resend_*`` as 17 beats in order. Beat 0 carries
the first flag and the cell's 16 end codes in the layout of header bits
[191:128] (code of word *w* in bits [4w+3:4w]). Beats 1 to 16 carry payload
words 0 to 15. The sender may pause between beats by dropping valid, but the
beats of two cells never interleave.

``send_*``
----------

The top hands a new or resent cell to a lane. The lane raises ``send_ready``
for beat 0 only while ``send_free`` is above zero, and it takes the later beats
of that cell whenever they are offered. The slot is counted as used at the edge
that transfers beat 0, and ``send_free`` is one lower in the cycle after that
edge.

``send_ready`` for beat 0 can stay low while ``send_free`` is above zero. A
slot that is released while its own frame is still being sent counts as free
at once, but the lane writes it only after the framer has read the frame's
last word. The top therefore waits for ``send_ready`` and does not infer it
from ``send_free``. ``send_ready`` never waits for ``send_valid``.

Beat 0 may be offered for a single cycle and withdrawn. The top offers it for
one cycle, drops ``send_valid`` in the next and reads its registered
``send_ready`` there to learn whether the beat was taken. If it was not, beat 0
is offered again. Beats 1 to 16 follow without a check, because the lane takes
them whenever they are offered. A cell therefore takes at least 18 cycles on
``send_*``, one of them idle, against the 40 core cycles per cell of the
required rate (128 B at 376 MB/s).

The lane sends cells in the order in which it took them. The top applies the
window and the reserved slot (see Window and admission in the specification),
so the lane never judges whether a cell is new or resent.

``txstart_*`` and ``ack_taken``
-------------------------------

``txstart_valid`` pulses once for every frame, in the cycle after the edge that
transferred the frame's first transmit beat (the one that carries SOF). For a
data frame, ``txstart_seq`` and ``txstart_lseq`` name the cell and the link
sequence that the frame carries. The lane assigns link sequences at the start
of each data frame, counting up by one modulo 256. A link sequence is bound to
the cell's slot from then on.

The lane samples all ``ack_*`` inputs at one edge for each header, and
``ack_taken`` is high for exactly the cycle after that edge. The header carries
the values that were present just before that edge. A due condition that the
top raises at that edge or later remains due. The top sees ``ack_taken`` one
cycle late, so it keeps a condition raised in that cycle due as well. Two
samples are at least 15 cycles apart. The top chooses which link's mark
(``ack_link``) each lane's headers carry, and the choice is free. The design
steps each lane's ``ack_link`` through the four links, one link per header.
``ack_high`` and ``ack_map`` are that link's ``recv_mark_high`` and
``recv_mark_map`` two cycles old, because the top registers the lane outputs
and then the ``ack_*`` inputs.

At a frame boundary the lane picks the next frame in this order: a restart
frame while ``ack_restart`` is 2 or 3, then the oldest waiting cell, then a
status frame while ``ack_due`` is high. It starts nothing while ``cfg_enable``
is low. It does not start a data frame whose link sequence would be 64 or more
ahead of the oldest link sequence that still holds a slot, which keeps the
top's outstanding bit of that link sequence clear. It waits instead, and
restart and status frames may still go out.

``lost_*``
----------

The top reports one slot outcome per cycle at most, as a one-cycle pulse with
no ready. The lane acts on it as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Kind
     - Action of the lane
   * - 0
     - The cell was acknowledged. The slot is freed.
   * - 1
     - The cell was lost. The lane reads it back on ``resend_*`` and frees the
       slot after the last beat has been transferred.
   * - 2
     - The cell was lost and is not to be moved. The slot is freed.

An outcome for a link sequence that holds no slot, or whose slot is already
being read back, is ignored. It gives no ``stat_loss`` pulse and does not
change ``est_loss``. The lane queues read-backs and sends them in the order of
their outcomes. After kind 0 or 2, ``send_free`` rises within 4 cycles. After
kind 1 it rises within 4 cycles of the last read-back beat. Kinds 1 and 2 each
give one ``stat_loss`` pulse and count as a loss in ``est_loss``, and kind 0
counts as a success.

``resend_*``
------------

The lane offers each read-back cell in the cell beat layout, with
``resend_seq`` on beat 0, and holds each beat until it is taken. The top may
hold ``resend_ready`` low as long as it needs, and ``resend_ready`` may be high
while ``resend_valid`` is low.

The top drives ``resend_ready`` from a flop placed over the lane. Each beat
passes one register stage per lane on its way to the top's read-back queue, so
lane *k*'s beat reaches the queue *k* + 1 cycles after its transfer. The top
raises ``resend_ready`` only while that queue of eight beats has room for the
beat and for every beat that may still be on the way, and never beyond the 17
beats of the current cell.

``recv_*``
----------

There is no ready, and the top takes a beat in every cycle in which
``recv_valid`` is high. Beats of one frame arrive in this order: one header
beat, the payload words (16 for a good data frame, fewer if the frame ends
early, none for other types), then one end beat of kind 2 or 3. A frame that
ends before its 24 header bytes have arrived gives no beats at all and only a
``stat_rx_abort`` pulse. Cycles without a beat can fall anywhere inside a
frame.

``recv_mark_high`` and ``recv_mark_map`` change at the end beat of every good
data frame, whatever its session. If the frame's link sequence *s* is ahead of
the high mark by *d* (1 to 127, modulo 256), the map is shifted left by *d*,
bit *d*-1 is set and *s* becomes the high mark. If *s* lies 1 to 8 behind the
high mark, its map bit is set. Other values change nothing. The core reset sets
both marks to 0xFF.

The marks restart at a good data frame whose session differs from that of the
lane's previous good data frame, and at the first good data frame after the
core reset. *s* then becomes the high mark and the map is set to 0xFF.

``recv_up`` is low while the lane's receiver is in reset, as seen through the
synchronizer on ``core_clk``, and high otherwise.

Elastic-buffer latency
----------------------

A word reaches the ``recv_*`` output at most 58.55 ns (two ``rx_clk`` cycles
plus five ``core_clk`` cycles) after its last byte is at the ``rx_data`` pin.
For a payload word that byte is its eighth. For the header beat it is header
byte 23. For an end beat it is the symbol that ends the frame (EOF, or the
symbol that aborts it).

``sack_*``
----------

``sack_valid`` pulses in the same cycle as the end beat of kind 2 of every
good frame, of any type and any session, and the other ``sack_*`` outputs hold
that frame's header fields in that cycle. The top's loss loop reads
``sack_mark_valid``, ``sack_link``, ``sack_high`` and ``sack_missing`` at the
next edge.

``sack_mark_valid`` pulses with ``sack_valid`` when the frame is a data or
status frame (type 0 or 1) and its session equals the value that
``sack_peer_session`` had two cycles before the pulse. The lane registers
``sack_peer_session`` and compares the frame's session with that copy, so a
change of the peer session reaches the comparison one cycle later than it
reaches the top. ``sack_missing`` is loaded with the other ``sack_*`` outputs
and holds that frame's link mark as bitmap positions: bit *p* is set when some
*k* from 0 to 7 has ``mark_map`` bit *k* clear and (``mark_high`` - 1 - *k*)
modulo 64 equals *p*. The core reset clears both outputs.

``est_*``, ``cfg_*``, ``stat_*`` and ``rx_busy``
------------------------------------------------

The ``est_*`` outputs change after each round-trip sample and each slot outcome
and hold otherwise. ``est_rto`` also follows ``cfg_rto_min`` at once. The top drives the ``cfg_*`` inputs from the registers and
changes them only while traffic is stopped. Each ``stat_*`` pulse lasts one
cycle per event.

``rx_busy`` rises at the ``rx_clk`` edge after a SOF is in the input register
and falls after the frame's last word has been written into the elastic
buffer. It stays low while the receive reset is asserted.

Link format
===========

Symbols
-------

Each symbol is eight bits with a K flag.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Name
     - Value
     - Code
     - Use
   * - IDLE
     - 0xBC
     - K28.5
     - Between frames
   * - SOF
     - 0xFB
     - K27.7
     - Start of frame
   * - EOF
     - 0xFD
     - K29.7
     - End of frame

Frames
------

A frame is SOF, a 24-byte header, the payload, a CRC-32 and EOF. A data frame
carries 128 payload bytes and is 158 symbols long. The other types carry no
payload and are 30 symbols long. The sender puts at least two IDLE symbols
between frames, and the receiver does not require them.

The receiver aborts a frame when a K symbol other than EOF arrives inside it,
when a frame is longer than its type allows, or when EOF comes early. A SOF
inside a frame aborts that frame and starts a new one. An aborted frame gives a
``stat_rx_abort`` pulse, and a frame of the right length with a wrong CRC gives
a ``stat_rx_crc_error`` pulse. Either ends with a ``recv_*`` end beat of kind 3
if its header beat was sent.

The CRC is the CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final inversion), computed over the header and payload bytes
and sent as four bytes, least significant byte first. The nine bytes "123456789"
give 0xCBF43926, sent as 0x26, 0x39, 0xF4, 0xCB.

Header
------

The header is 192 bits. Byte 0 (bits [7:0]) is sent first.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - ``type``
     - 0 data cell, 1 status, 2 restart request, 3 restart answer.
   * - [7:2]
     - ``session``
     - Session of the sender. Never 0.
   * - [23:8]
     - ``seq``
     - Data: the cell's sequence. Restart request: the sender's first
       sequence. Restart answer: the sender's next new sequence. Status: 0.
   * - [31:24]
     - ``link_seq``
     - Data: the frame's link sequence. Other types: the next link sequence,
       not used up.
   * - [47:32]
     - ``cum_ack``
     - Data and status: the sender's delivery point D (every sequence below D
       has been delivered). Restart request: bits [5:0] hold the sender's own
       session. Restart answer: bits [5:0] hold the session being answered.
       Bits [15:6] are 0 in restart frames.
   * - [63:48]
     - ``sack_start``
     - First sequence of the SACK block.
   * - [71:64]
     - ``sack_count``
     - Cells in the SACK block. 0 means no block.
   * - [73:72]
     - ``mark_link``
     - The link that the mark describes.
   * - [81:74]
     - ``mark_high``
     - Highest link sequence received on ``mark_link``.
   * - [89:82]
     - ``mark_map``
     - Bit *k* set: link sequence ``mark_high``-1-*k* received.
   * - [93:90]
     - ``rx_up``
     - The sender's four receivers are up. Bit *i* is link *i*.
   * - [94]
     - ``busy``
     - The sender's egress is stalled. The peer must hold new cells.
   * - [95]
     - ``echo_valid``
     - ``ts_echo`` holds a fresh echo.
   * - [111:96]
     - ``ts_send``
     - Sender's timestamp at the frame's start.
   * - [127:112]
     - ``ts_echo``
     - The ``ts_send`` of the latest good data frame received from the peer
       on this link, echoed once.
   * - [191:128]
     - end codes
     - Code of payload word *w* in bits [128+4w+3:128+4w]. 0 in other types.

A lane fills the header from its ``ack_*`` inputs: ``session`` from
``ack_session``, ``cum_ack`` from ``ack_cum`` (restart frames from
``ack_restart_session``), the SACK block, the mark, ``rx_up`` and ``busy`` from
the ports of the same names. In a restart frame, ``seq`` comes from
``ack_start`` and the top drives ``ack_count`` to 0, so the SACK block is
empty.

End codes
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Code
     - Word
   * - 0x0
     - Pad. The word carries no data and its bytes are 0.
   * - 0x1
     - Eight bytes of a packet, not its last word.
   * - 0x8 to 0xF
     - Last word of a packet, holding (code & 7) + 1 bytes from byte 0.
   * - 0x2 to 0x7
     - Reserved, never sent. A receiver delivers such a word as a pad.

Transmit beats
--------------

Symbol *n* of a frame (SOF is symbol 0) goes in beat *n*/2, in
``tx_data[7:0]`` and ``tx_k[0]`` when *n* is even and in ``tx_data[15:8]`` and
``tx_k[1]`` when it is odd. Header byte *b* is symbol 1+*b*, payload byte *p*
is symbol 25+*p* (byte *p* mod 8 of word *p*/8), and the CRC bytes and EOF
follow. A data frame takes 79 beats and any other frame 15, and each is
followed by one beat of two IDLE symbols with ``tx_valid`` high. ``tx_valid``
stays high from a frame's first beat to that IDLE beat. Between that IDLE beat
and the next frame ``tx_valid`` is low.

AXI4-Stream
===========

Ingress
-------

You must send the beats of a packet in order, with no beat of another packet
between them. Cycles without a beat may fall inside a packet. A beat that is not the last
of its packet must carry ``s_axis_tkeep`` = 0xFF. The last beat carries 1 to 8
bytes, with ``s_axis_tkeep`` contiguous from bit 0. The block does not check
these rules. ``s_axis_tready`` is low while the core is in reset, while
``CTRL[0]`` is 0, while the clock gate is closed, and whenever the segmenter
has no room. You can offer a beat at any time, and it is not taken before
``s_axis_tready`` is high.

The segmenter packs the beats of consecutive packets into cells of 16 words, one
beat per word, with the end code of each word. It closes a partial cell with
pad words when ``IDLE_GAP`` cycles have passed without an ingress transfer.

Egress
------

Egress gives every packet whole and in the order of ingress, across all links.
A restart of either end loses the cells in flight, so egress can then give one
packet made of the head of one packet and the tail of a later one. Pad words
are skipped. A word of code 0x1 is a beat with ``m_axis_tkeep`` =
0xFF and ``m_axis_tlast`` low, and a word of code 0x8 to 0xF is a beat with
(code & 7) + 1 bytes and ``m_axis_tlast`` high. Bytes outside
``m_axis_tkeep`` carry what the ingress beat carried there, and you must not
compare them. ``m_axis_tvalid`` is low while the core is in reset or its clock
is gated, and a beat, once offered, stays unchanged until it is taken.

AHB-Lite registers
==================

The slave decodes ``haddr[11:0]``. Every register is 32 bits and word aligned.
A transfer with ``hsize`` other than 2 or with ``haddr[1:0]`` other than 0 gets
an ERROR response. A read of an unmapped address returns 0, and a write to an
unmapped address or to a read-only register is ignored, both with an OKAY
response and no wait state. An ERROR response takes two cycles
(``hreadyout`` low then high, ``hresp`` high in both). While ``hresetn`` is
asserted ``hreadyout`` is high, ``hresp`` is low and no transfer is taken.

Registers 0x000 to 0x01C live on ``hclk`` and answer with no wait state, also
while the core is in reset or its clock is gated. Registers from 0x040 up hold
core status. A read of one of them waits (``hreadyout`` low) until a snapshot
of all core status, taken after the read's address phase, has arrived through
the four-phase handshake. The read wakes a gated core clock. It ends with an
ERROR response if no snapshot has arrived 256 ``hclk`` cycles after its data
phase began. While the core is in reset such a read returns the last snapshot
at once with OKAY, and ``STATUS[0]`` tells you so. A read already waiting when
the core reset is seen on ``hclk`` ends in the same way.

A write to one of the ``hclk`` configuration registers takes effect in the core
within 64 ``hclk`` cycles while the core is out of reset, and it wakes a gated
core clock for the copy. After each core reset all configuration is copied to
the core before traffic starts.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4D544531
     - Block identifier.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x000000F1
     - [0] traffic enable, [7:4] link enable mask, [8] interrupt enable.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000001
     - [0] core in reset, [1] core clock gated, [2] session established,
       [7:4] links usable (both ends up), [11:8] local receivers up,
       [21:16] own session. The bits follow the core within a few ``hclk``
       cycles, also while its clock is gated.
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0x00000000
     - [0] loss, [1] link down, [2] link up, [3] timeout, [4] session
       established.
   * - 0x010
     - ``IDLE_GAP``
     - RW
     - 0x00000020
     - [11:0] idle cycles after which a partial cell is closed (0 acts as 1).
   * - 0x014
     - ``HOLDOFF``
     - RW
     - 0x0000000C
     - [15:0] restart hold-off and repeat window in units of 1024 core
       cycles. Both are never shorter than 12 units.
   * - 0x018
     - ``RTO_MIN``
     - RW
     - 0x00000040
     - [15:0] minimum retransmit timeout, timestamp units.
   * - 0x01C
     - ``GATE_IDLE``
     - RW
     - 0x00000040
     - [7:0] idle cycles before the root clock gate closes (0 keeps it open).
   * - 0x040 + 0x10 i
     - ``LINK_i_EST``
     - RO
     - 0
     - [15:0] smoothed round trip, [23:16] loss estimate of link *i*.
   * - 0x044 + 0x10 i
     - ``LINK_i_FRAMES``
     - RO
     - 0
     - [15:0] frames sent, [31:16] good frames received.
   * - 0x048 + 0x10 i
     - ``LINK_i_ERRORS``
     - RO
     - 0
     - [15:0] CRC errors and aborts, [31:16] loss marks.
   * - 0x080
     - ``CELLS_IN``
     - RO
     - 0
     - Cells taken from ingress.
   * - 0x084
     - ``CELLS_OUT``
     - RO
     - 0
     - Cells delivered to egress.
   * - 0x088
     - ``RESENDS``
     - RO
     - 0
     - Cells resent.
   * - 0x08C
     - ``TIMEOUTS``
     - RO
     - 0
     - Retransmit timeouts.
   * - 0x090
     - ``DROPS``
     - RO
     - 0
     - Data frames not admitted (outside the window, duplicate or claimed
       slot, another session or none taken yet), counted at the header
       whatever the frame's end.

Unlisted bits read 0. The counters wrap, and only the core reset clears them.
``CELLS_IN``, ``CELLS_OUT``, ``RESENDS``, ``TIMEOUTS`` and ``DROPS`` count an
event one ``core_clk`` cycle after it. The snapshot is taken at least three
``core_clk`` cycles after the read's address phase, so it still holds every
event from before that phase. ``hresetn`` clears the snapshot, so core status
reads 0 until the first snapshot after it. ``irq`` is high while ``CTRL[8]`` is
1 and any bit of ``IRQ_STATUS`` is set.

An ``IRQ_STATUS`` bit is set when its event reaches ``hclk``. Loss and timeout
are set by any loss mark or timeout. Link down and link up are set when a link
stops or starts being usable. Session established is set when the block accepts
a restart answer or answers a new restart request.

Ports during reset
==================

No port takes a transfer while the logic behind it is in reset or its clock is
stopped. The minimum length of each reset is given in the Wexford-MTE
specification under Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Ports while it is asserted, and after it ends
   * - ``core_rst_n``
     - ``s_axis_tready``, ``m_axis_tvalid`` and every ``tx_valid<i>`` are low.
       In each lane ``send_ready``, ``resend_valid``, ``recv_valid``,
       ``sack_valid``, ``sack_mark_valid``, ``txstart_valid``, ``ack_taken``
       and every ``stat_*`` pulse are low, and ``rx_busy`` is low. The core leaves reset at the
       third ``core_clk`` edge after the release, or the fourth if the release
       meets an edge. An ingress beat offered in the first cycle after that is
       taken as soon as ``s_axis_tready`` rises.
   * - ``rx_rst_n<i>``
     - Lane *i* ignores ``rx_data`` and ``rx_k``, ``rx_busy`` is low and
       ``recv_up`` falls. The transmit side of the lane keeps running. The
       receiver ignores what it captures at the first ``rx_clk`` edge after
       the release, or the first two if the release meets an edge. The first
       SOF after that starts a frame.
   * - ``hresetn``
     - ``hreadyout`` is high, ``hresp`` is low, ``irq`` is low and no
       transfer is taken. For the two ``hclk`` cycles after the release,
       while it passes the synchronizer, ``hreadyout`` is low, so a transfer
       that starts in the first cycle waits and is then taken normally. This
       holds where ``hready`` is this slave's ``hreadyout``. On a bus with
       other slaves, start no transfer to the block in these two cycles.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Two or more lanes carry marks for one link in the same cycle.
     - The mark with the highest ``mark_high`` (modulo 256) is used and the
       others are dropped. Marks with equal highs have their maps ORed. A mark
       behind the link's current mark is ignored.
   * - A resend and a new cell are ready for one lane.
     - The resend goes first on ``send_*``. A cell's 17 beats are never
       interleaved with another cell's.
   * - Read-back heads of several lanes wait for free slots on each other's
       links.
     - The order is free. The top visits the lanes in turn and passes over a
       head that finds no room. A read-back from a lane with fewer than 2 free
       slots, and the oldest unacknowledged cell, may take a link's last free
       slot, and every other resend needs 2 (see Waits for free slots in the
       specification).
   * - A relink and an acknowledgement meet on one sequence-table entry.
     - Both take effect. The relink writes link, link sequence and send time
       under the bit mask and never the acknowledged bit, so the entry ends
       acknowledged on the new link, and the new lane gets exactly one
       release (``lost_*`` kind 0).
   * - An acknowledgement for a cell whose read-back or resend is under way.
     - The acknowledged bit is set. A release goes only to a link sequence that
       is outstanding, so the old lane gets none. The resend is dropped if the
       recheck finds the bit set, and otherwise the new lane's slot is
       released at the frame's start.
   * - A release (kind 0) and a loss mark (kind 1) for one lane in one cycle.
     - The release goes first on ``lost_*`` and the loss mark one cycle later
       or more.
   * - A release and a loss mark (or timeout) for one link sequence at one
       edge.
     - The release wins. The outstanding bit is cleared, no pending bit is
       set, and the lane gets kind 0 alone.
   * - An acknowledgement for a link sequence one edge or more after its loss
       mark, timeout or link loss.
     - The loss stands. The acknowledgement sets the acknowledged bit and
       releases nothing, the lane gets kind 1 alone, and the recheck drops the
       read-back.
   * - An outcome on ``lost_*`` for a link sequence whose slot is free or
       already being read back.
     - The lane ignores it, with no ``stat_loss`` pulse.
   * - An AHB write-1-to-clear and a core event on one ``IRQ_STATUS`` bit in
       one ``hclk`` cycle.
     - The event wins and the bit stays set.
   * - An AHB read of a core register while the core is in reset.
     - The last snapshot returns at once with OKAY, and ``STATUS[0]`` reads 1.
   * - An AHB read of a core register while the core clock is gated.
     - The read wakes the clock and waits for a fresh snapshot, or ends with
       ERROR after 256 ``hclk`` cycles.
   * - An AHB write to a configuration register while the core is in reset or
       gated.
     - The write completes at once. The value reaches the core when it leaves
       reset or wakes.
   * - A restart request arrives during the block's own hold-off.
     - It is dropped like every other frame in the hold-off and not answered.
       The peer repeats its request every 1024 core cycles, and the first one
       after the hold-off is answered.
   * - A restart request repeats the current peer session within the hold-off
       time after a session was established.
     - It is answered again with the same session and sequence as the first
       answer and changes nothing else.
   * - A restart answer arrives while the block is not waiting for one.
     - It is ignored.
   * - A second copy of a cell arrives while its reorder slot is claimed.
     - The second copy is discarded, whether the first ends good or bad.
   * - A receive reset arrives while a frame is in the elastic buffer.
     - When the core side sees the reset, it discards every word it has not
       read and ends a frame in progress with an end beat of kind 3 and no
       ``sack_valid``. A frame whose end beat has already gone out is not
       affected. A frame cut after its header beat also gives a
       ``stat_rx_abort`` pulse. A frame discarded whole gives no pulse.
