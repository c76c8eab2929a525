# Reference model unit tests

import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import gen_vectors  # noqa: E402
import mte_ref as ref  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


def random_header(rng):
    header = ref.Header()
    for name, _, width in ref.HEADER_FIELDS:
        setattr(header, name, rng.getrandbits(width))
    header.end_codes = [rng.getrandbits(4) for _ in range(ref.PAYLOAD_WORDS)]
    return header


def data_cell(rng, seq=0):
    packet = bytes(rng.getrandbits(8) for _ in range(128))
    return ref.segment_packets([packet], first_seq=seq)[0]


# Header layout
def test_header_field_positions():
    header = ref.Header(type=3, session=0x2A, seq=0xABCD, link_seq=0x5E, cum_ack=0x1357, busy=1, echo_valid=1,
                        ts_send=0x2468, ts_echo=0x9BDF)
    header.end_codes = list(range(16))
    data = header.to_bytes()
    assert len(data) == 24
    assert data[0] == (0x2A << 2) | 3
    assert data[1:3] == bytes([0xCD, 0xAB])
    assert data[3] == 0x5E
    assert data[4:6] == bytes([0x57, 0x13])
    assert data[11] == 0xC0
    assert data[12:14] == bytes([0x68, 0x24])
    assert data[14:16] == bytes([0xDF, 0x9B])
    assert data[16:24] == (0xFEDCBA9876543210).to_bytes(8, "little")


def test_header_mark_fields():
    header = ref.Header(mark_link=2, mark_high=0xA5, mark_map=0x3C, rx_up=0x9)
    value = header.to_int()
    assert (value >> 72) & 0x3 == 2
    assert (value >> 74) & 0xFF == 0xA5
    assert (value >> 82) & 0xFF == 0x3C
    assert (value >> 90) & 0xF == 0x9


def test_header_round_trip():
    rng = random.Random(1)
    for _ in range(200):
        header = random_header(rng)
        assert ref.Header.from_bytes(header.to_bytes()) == header


def test_header_rejects_oversized_field():
    with pytest.raises(ValueError):
        ref.Header(session=64).to_bytes()


def test_restart_headers():
    request = ref.restart_request_header(session=7, first_seq=0x1000)
    answer = ref.restart_answer_header(session=3, next_seq=0x0200, requester_session=7)
    assert (request.type, request.session, request.seq, request.cum_ack) == (2, 7, 0x1000, 7)
    assert (answer.type, answer.session, answer.seq, answer.cum_ack & 0x3F) == (3, 3, 0x0200, 7)


# CRC-32
def test_crc_check_value():
    assert ref.crc32(b"123456789") == 0xCBF43926
    assert ref.crc32_bitwise(b"123456789", 8) == 0xCBF43926
    assert ref.crc32_bitwise(b"123456789", 16) == 0xCBF43926


def test_crc_bitwise_matches_zlib():
    rng = random.Random(2)
    for length in list(range(0, 20)) + [24, 152, 153]:
        data = bytes(rng.getrandbits(8) for _ in range(length))
        assert ref.crc32_bitwise(data, 8) == ref.crc32(data)
        assert ref.crc32_bitwise(data, 16) == ref.crc32(data)


def test_crc_step16_is_two_steps8():
    rng = random.Random(3)
    for _ in range(500):
        state = rng.getrandbits(32)
        low = rng.getrandbits(8)
        high = rng.getrandbits(8)
        assert ref.crc_step16(state, low | (high << 8)) == ref.crc_step8(ref.crc_step8(state, low), high)


def test_crc_residue():
    rng = random.Random(4)
    for length in (1, 24, 152):
        data = bytes(rng.getrandbits(8) for _ in range(length))
        state = ref.CRC_INIT
        for byte in data + ref.crc_bytes(ref.crc32(data)):
            state = ref.crc_step8(state, byte)
        assert state == ref.CRC_RESIDUE


# Frames on the link
def test_frame_sizes():
    rng = random.Random(5)
    cell = data_cell(rng)
    assert len(ref.cell_frame(cell)) == ref.DATA_FRAME_SYMBOLS == 158
    assert len(ref.frame_symbols(ref.Header(type=ref.TYPE_STATUS))) == ref.OTHER_FRAME_SYMBOLS == 30
    with pytest.raises(ValueError):
        ref.frame_symbols(ref.Header(type=ref.TYPE_STATUS), bytes(128))


def test_frame_crc_byte_order():
    header = ref.Header(type=ref.TYPE_STATUS, session=1)
    symbols = ref.frame_symbols(header)
    crc = ref.crc32(header.to_bytes())
    assert symbols[0] == (1, ref.K_SOF) and symbols[-1] == (1, ref.K_EOF)
    assert [data for _, data in symbols[25:29]] == [crc & 0xFF, (crc >> 8) & 0xFF, (crc >> 16) & 0xFF, crc >> 24]


def test_receiver_good_data_frame():
    rng = random.Random(6)
    cell = data_cell(rng, seq=0x1234)
    header = ref.Header(session=9, link_seq=0, cum_ack=0x1200, mark_link=1, mark_high=3, mark_map=0xF0)
    receiver = ref.FrameReceiver()
    receiver.feed_all(ref.idle_symbols(3) + ref.cell_frame(cell, header) + ref.idle_symbols(2))
    kinds = [beat.kind for beat in receiver.recv]
    assert kinds == [ref.RECV_HEADER] + [ref.RECV_WORD] * 16 + [ref.RECV_END_GOOD]
    assert receiver.recv[0].seq == 0x1234 and receiver.recv[0].session == 9
    assert receiver.recv[0].data == ref.end_codes_word(cell.codes)
    assert [beat.data for beat in receiver.recv[1:17]] == cell.words
    assert len(receiver.sacks) == 1
    sack = receiver.sacks[0]
    assert (sack.link, sack.high, sack.map, sack.cum) == (1, 3, 0xF0, 0x1200)
    assert (sack.mark_high, sack.mark_map) == (0, 0xFF)


def frame_outcome(symbols):
    receiver = ref.FrameReceiver()
    receiver.feed_all(symbols)
    return receiver


def good_frame(rng, lseq=0):
    return ref.cell_frame(data_cell(rng), ref.Header(session=1, link_seq=lseq))


def test_receiver_crc_error():
    rng = random.Random(7)
    frame = good_frame(rng)
    frame[60] = (0, frame[60][1] ^ 1)
    receiver = frame_outcome(frame)
    assert [beat.kind for beat in receiver.recv][-1] == ref.RECV_END_BAD
    assert len(receiver.recv) == 18
    assert (receiver.good_frames, receiver.crc_errors, receiver.aborts) == (0, 1, 0)
    assert receiver.sacks == []


def test_receiver_sof_cuts_frame_and_starts_next():
    rng = random.Random(8)
    first = good_frame(rng)[:1 + 24 + 20]
    second = good_frame(rng, lseq=1)
    receiver = frame_outcome(first + second)
    kinds = [beat.kind for beat in receiver.recv]
    assert kinds[:4] == [ref.RECV_HEADER, ref.RECV_WORD, ref.RECV_WORD, ref.RECV_END_BAD]
    assert kinds[4:] == [ref.RECV_HEADER] + [ref.RECV_WORD] * 16 + [ref.RECV_END_GOOD]
    assert (receiver.good_frames, receiver.aborts) == (1, 1)


@pytest.mark.parametrize("position, words", [(5, None), (24, 0), (30, 0), (100, 9)])
def test_receiver_stray_k_aborts(position, words):
    rng = random.Random(9)
    frame = good_frame(rng)
    frame[1 + position] = (1, 0x1C)
    receiver = frame_outcome(frame + ref.idle_symbols(2))
    assert receiver.aborts == 1 and receiver.good_frames == 0
    if words is None:
        assert receiver.recv == []
    else:
        kinds = [beat.kind for beat in receiver.recv]
        assert kinds == [ref.RECV_HEADER] + [ref.RECV_WORD] * words + [ref.RECV_END_BAD]


def test_receiver_length_errors():
    rng = random.Random(10)
    frame = good_frame(rng)
    short = frame[:-5] + [(1, ref.K_EOF)]
    long = frame[:-1] + [(0, 0), (1, ref.K_EOF)]
    for symbols in (short, long):
        receiver = frame_outcome(symbols)
        assert receiver.aborts == 1 and receiver.good_frames == 0
        assert receiver.recv[-1].kind == ref.RECV_END_BAD


def test_receiver_ignores_symbols_outside_frames():
    receiver = frame_outcome([(0, 0x12), (1, ref.K_EOF), (1, 0x1C), (0, ref.K_SOF)] + ref.idle_symbols(4))
    assert receiver.recv == [] and receiver.aborts == 0


def test_link_marks():
    marks = ref.LinkMarks()
    for lseq in (0, 1, 2, 4):
        marks.receive(lseq)
    assert (marks.high, marks.map) == (4, 0b11111110)
    marks.receive(3)
    assert marks.map == 0xFF
    marks.receive(20)
    assert (marks.high, marks.map) == (20, 0)
    marks.receive(255)
    assert (marks.high, marks.map) == (20, 0)
    marks.receive(19)
    assert marks.map == 1


def test_link_marks_wrap():
    marks = ref.LinkMarks()
    marks.high, marks.map = 254, 0xFF
    marks.receive(1)
    assert (marks.high, marks.map) == (1, 0b11111100)


# Segmenter and egress
def test_end_codes():
    assert ref.beat_end_code(ref.Beat(0, 0xFF, False)) == 0x1
    assert ref.beat_end_code(ref.Beat(0, 0x01, True)) == 0x8
    assert ref.beat_end_code(ref.Beat(0, 0x7F, True)) == 0xE
    assert ref.beat_end_code(ref.Beat(0, 0xFF, True)) == 0xF
    with pytest.raises(ValueError):
        ref.beat_end_code(ref.Beat(0, 0x0F, False))
    with pytest.raises(ValueError):
        ref.beat_end_code(ref.Beat(0, 0x05, True))


def test_segmenter_packs_packets_into_full_cells():
    packets = [bytes([index]) * 64 for index in range(4)]
    cells = ref.segment_packets(packets, first_seq=0xFFFF)
    assert len(cells) == 2
    assert [cell.seq for cell in cells] == [0xFFFF, 0]
    assert cells[0].codes == ([0x1] * 7 + [0xF]) * 2
    assert cells[1].codes == ([0x1] * 7 + [0xF]) * 2


def test_segmenter_idle_gap_pads_cell():
    cells = ref.segment_packets([b"\x01\x02\x03", b"\x04" * 9], gap_after={0})
    assert cells[1].words[1] == 0x04
    assert cells[0].codes == [0xA] + [0x0] * 15
    assert cells[0].words[0] == 0x030201
    assert cells[1].codes == [0x1, 0x8] + [0x0] * 14


def test_segment_egress_round_trip():
    rng = random.Random(11)
    for trial in range(30):
        packets = [bytes(rng.getrandbits(8) for _ in range(rng.randint(1, 300))) for _ in range(rng.randint(1, 12))]
        gaps = {index for index in range(len(packets)) if rng.random() < 0.2}
        cells = ref.segment_packets(packets, first_seq=trial, gap_after=gaps)
        assert all(len(cell.words) == 16 for cell in cells)
        beats = ref.egress_beats(cells)
        assert len(beats) == sum((len(packet) + 7) // 8 for packet in packets)
        assert ref.beats_to_packets(beats) == packets


def test_egress_skips_reserved_code():
    cell = ref.Cell(0, [0x11, 0x22, 0x33] + [0] * 13, [0x2, 0x7, 0x8] + [0] * 13)
    beats = ref.egress_beats([cell])
    assert beats == [ref.Beat(0x33, 0x01, True)]


# Reorder admission and acknowledgement
def test_reorder_window_bounds():
    reorder = ref.Reorder(delivery=1000, peer_session=4)
    assert reorder.header(0, 4, 999).outcome == ref.BELOW
    assert reorder.header(0, 4, 1000).outcome == ref.ADMIT
    assert reorder.header(0, 4, 1127).outcome == ref.ADMIT
    assert reorder.header(0, 4, 1128).outcome == ref.BEYOND
    assert reorder.header(0, 5, 1001).outcome == ref.OTHER_SESSION
    assert reorder.header(1, 4, 1001).outcome == ref.NOT_DATA


def test_reorder_window_wraps():
    reorder = ref.Reorder(delivery=0xFFF0, peer_session=1)
    assert reorder.header(0, 1, 0x0005).outcome == ref.ADMIT
    assert reorder.header(0, 1, 0x0070).outcome == ref.BEYOND
    assert reorder.header(0, 1, 0xFFEF).outcome == ref.BELOW


def test_reorder_claim_and_arrival():
    reorder = ref.Reorder(delivery=10, peer_session=1)
    first = reorder.header(0, 1, 12)
    second = reorder.header(0, 1, 12)
    assert (first.outcome, second.outcome) == (ref.ADMIT, ref.DUPLICATE)
    assert reorder.end(second, True)
    reorder.ack_fields()
    reorder.end(first, False)
    assert not reorder.ack_due
    assert not reorder.is_arrived(12)
    third = reorder.header(0, 1, 12)
    assert third.outcome == ref.ADMIT
    reorder.end(third, True)
    assert reorder.is_arrived(12)
    assert reorder.header(0, 1, 12).outcome == ref.DUPLICATE


def test_reorder_ack_due_rules():
    reorder = ref.Reorder(delivery=100, peer_session=2)
    for frame_type, session, seq, due in ((0, 2, 50, True), (0, 2, 300, False), (0, 3, 100, False),
                                          (1, 2, 0, False), (0, 2, 100, True)):
        reorder.ack_due = False
        arrival = reorder.header(frame_type, session, seq)
        assert reorder.end(arrival, True) == due
    reorder.ack_due = False
    arrival = reorder.header(0, 2, 101)
    assert not reorder.end(arrival, False)


def test_reorder_delivery_and_sack_block():
    reorder = ref.Reorder(delivery=0, peer_session=1)
    for seq in (1, 2, 5, 6, 7):
        reorder.end(reorder.header(0, 1, seq), True)
    assert reorder.deliver() is None
    assert reorder.ack_fields() == (0, 5, 3)
    reorder.end(reorder.header(0, 1, 3), True)
    assert reorder.ack_fields() == (0, 1, 3)
    reorder.end(reorder.header(0, 1, 0), True)
    assert [reorder.deliver() for _ in range(5)] == [0, 1, 2, 3, None]
    assert reorder.ack_fields() == (4, 4, 0)
    reorder.end(reorder.header(0, 1, 4), True)
    assert reorder.ack_fields() == (4, 4, 4)


def test_reorder_slot_reuse_needs_delivery():
    reorder = ref.Reorder(delivery=0, peer_session=1)
    reorder.end(reorder.header(0, 1, 0), True)
    assert reorder.header(0, 1, 128).outcome == ref.BEYOND
    assert reorder.deliver() == 0
    assert reorder.header(0, 1, 128).outcome == ref.ADMIT


def test_reorder_busy():
    reorder = ref.Reorder(delivery=0, peer_session=1)
    for seq in range(1, 97):
        reorder.end(reorder.header(0, 1, seq), True)
    assert not reorder.busy()
    assert reorder.busy(egress_stalled=True)
    reorder.header(0, 1, 97)
    assert reorder.busy()


# Loss rule
def test_loss_rule_marks_clear_map_bits():
    detect = ref.LossDetect()
    for lseq in range(10):
        detect.txstart(1, lseq)
    lost = detect.sack_edge([(1, 9, 0b11111011)])
    assert lost == {1: [6]}
    assert not detect.is_outstanding(1, 6)
    assert detect.is_outstanding(1, 9) and detect.is_outstanding(1, 0)


def test_loss_rule_merge():
    detect = ref.LossDetect()
    for lseq in range(20):
        detect.txstart(0, lseq)
        detect.txstart(2, lseq)
    lost = detect.sack_edge([(0, 10, 0b11111100), (0, 12, 0b11110111), (0, 12, 0b11110011), (2, 5, 0xFF)])
    assert lost == {0: [8]}
    assert detect.sack_edge([(0, 11, 0x00)]) == {}
    assert detect.sack_edge([(0, 12, 0x00)]) == {0: [11, 10, 9, 7, 6, 5, 4]}


def test_loss_rule_ignores_idle_link_sequences():
    detect = ref.LossDetect()
    detect.txstart(3, 200)
    assert detect.sack_edge([(3, 205, 0x00)]) == {3: [200]}
    assert detect.sack_edge([(3, 206, 0x00)]) == {}


def test_timeout():
    assert not ref.timed_out(100, 40, 60)
    assert ref.timed_out(101, 40, 60)
    assert ref.timed_out(5, 0xFFF0, 20)


# Sender window
def test_sender_limits():
    sender = ref.Sender(first_seq=0xFF00)
    count = 0
    while sender.may_send_new(count % 4):
        sender.send_new(count % 4)
        count += 1
    assert count == 4 * (ref.LANE_SLOTS - 1)
    assert sender.outstanding_count() == 220
    sender.slot_lost(0xFF00)
    sender.slot_lost(0xFF04)
    assert sender.free[0] == 3
    assert sender.may_resend(0xFF00, 1)
    assert not sender.may_resend(0xFF04, 1)
    assert sender.may_resend(0xFF04, 0)
    sender.resend(0xFF00, 1)
    assert sender.free[1] == 0
    assert sender.acknowledge(0xFF01, 0, 0) == [0xFF00]
    assert sender.free[1] == 1


def test_sender_lost_copy_acknowledged_frees_once():
    sender = ref.Sender()
    sender.send_new(2)
    sender.send_new(2)
    sender.slot_lost(1)
    assert sender.free[2] == ref.LANE_SLOTS - 1
    assert sender.acknowledge(2, 0, 0) == [0, 1]
    assert sender.free[2] == ref.LANE_SLOTS


def test_sender_span_and_busy():
    sender = ref.Sender()
    for seq in range(200):
        sender.send_new(seq % 4)
    sender.acknowledge(0, 1, 199)
    assert sender.oldest == 0 and sender.outstanding_count() == 1
    for seq in range(200, 256):
        sender.send_new(seq % 4)
    assert not sender.may_send_new(0)
    sender.acknowledge(1, 0, 0)
    assert sender.oldest == 200
    assert sender.may_send_new(0)
    sender.peer_busy = True
    assert not sender.may_send_new(0)


def test_sender_ignores_stale_acknowledgements():
    sender = ref.Sender(first_seq=500)
    for _ in range(10):
        sender.send_new(0)
    assert sender.acknowledge(400, 300, 5) == []
    assert sender.acknowledge(600, 0, 0) == []
    assert sender.acknowledge(503, 505, 2) == [500, 501, 502, 505, 506]
    assert sender.oldest == 503
    assert sender.free[0] == ref.LANE_SLOTS - 5


def test_link_estimate():
    estimate = ref.LinkEstimate(rto_min=64, gain_shift=3)
    for _ in range(200):
        estimate.sample(400)
    assert 390 <= estimate.srtt <= 400
    assert estimate.rto() >= estimate.srtt
    for _ in range(100):
        estimate.outcome(True)
    assert estimate.loss >= 240


# Committed vectors
def test_vectors_match_generator():
    assert gen_vectors.main(["--check"]) == 0


def test_lane_vectors_replay():
    symbols = ref.read_memh(os.path.join(CASES, "lane_rx_symbols.memh"))
    expect = ref.read_memh(os.path.join(CASES, "lane_rx_expect.memh"))
    sacks = ref.read_memh(os.path.join(CASES, "lane_rx_sack.memh"))
    receiver = ref.FrameReceiver()
    receiver.feed_all([(value >> 8, value & 0xFF) for value in symbols])
    assert [beat.to_int() for beat in receiver.recv] == expect
    assert [record.to_int() for record in receiver.sacks] == sacks
    assert receiver.crc_errors >= 2 and receiver.aborts >= 4


def test_crc_vectors():
    values = ref.read_memh(os.path.join(CASES, "crc_check.memh"))
    position = 1
    for _ in range(values[0]):
        length = values[position]
        data = bytes(values[position + 1:position + 1 + length])
        assert ref.crc32_bitwise(data, 16) == values[position + 1 + length]
        position += length + 2
    assert position == len(values)


def test_top_packet_list():
    path = os.path.join(CASES, "top_packets.memh")
    values = ref.read_memh(path)
    packets = ref.read_packet_list(path)
    assert len(packets) == values[0]
    assert sum((len(packet) + 7) // 8 for packet in packets) == values[1]
    assert sum(map(len, packets)) == values[2]
    assert any(len(packet) <= 8 for packet in packets) and any(len(packet) > 1500 for packet in packets)
    assert ref.beats_to_packets(ref.egress_beats(ref.segment_packets(packets))) == packets


def test_command_line(capsys):
    assert ref.main(["--lengths", "3,64,9", "--gap-after", "0"]) == 0
    output = capsys.readouterr().out
    assert "cell seq     0 codes a000000000000000" in output
    assert "egress beats 11" in output


def test_marks_restart_at_new_session():
    marks = ref.LinkMarks()
    marks.receive(0x40, 5)
    assert (marks.high, marks.map) == (0x40, 0xFF)
    marks.receive(0x42, 5)
    assert (marks.high, marks.map) == (0x42, 0xFE)
    marks.receive(0x10, 6)
    assert (marks.high, marks.map) == (0x10, 0xFF)
