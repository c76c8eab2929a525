#!/usr/bin/env python3
# Wexford-MTE reference model

import argparse
import sys
import zlib
from dataclasses import dataclass, field

# Link symbols
K_IDLE = 0xBC
K_SOF = 0xFB
K_EOF = 0xFD

# Frame sizes
HEADER_BYTES = 24
PAYLOAD_WORDS = 16
PAYLOAD_BYTES = 8 * PAYLOAD_WORDS
CRC_BYTES = 4
DATA_FRAME_SYMBOLS = 1 + HEADER_BYTES + PAYLOAD_BYTES + CRC_BYTES + 1
OTHER_FRAME_SYMBOLS = 1 + HEADER_BYTES + CRC_BYTES + 1
MIN_IDLES = 2

# Frame types
TYPE_DATA = 0
TYPE_STATUS = 1
TYPE_RESTART_REQUEST = 2
TYPE_RESTART_ANSWER = 3

# End codes
END_PAD = 0x0
END_MORE = 0x1
END_LAST = 0x8

# recv_kind values
RECV_HEADER = 0
RECV_WORD = 1
RECV_END_GOOD = 2
RECV_END_BAD = 3

# Window and slot sizes
SEQ_MODULUS = 1 << 16
LSEQ_MODULUS = 1 << 8
REORDER_SLOTS = 128
BUSY_THRESHOLD = 96
LANES = 4
LANE_SLOTS = 56
MAX_OUTSTANDING = 224
TABLE_SPAN = 256
MARK_BITS = 8
OUTSTANDING_BITS = 64

# Header fields: name, least significant bit, width
HEADER_FIELDS = (
    ("type", 0, 2),
    ("session", 2, 6),
    ("seq", 8, 16),
    ("link_seq", 24, 8),
    ("cum_ack", 32, 16),
    ("sack_start", 48, 16),
    ("sack_count", 64, 8),
    ("mark_link", 72, 2),
    ("mark_high", 74, 8),
    ("mark_map", 82, 8),
    ("rx_up", 90, 4),
    ("busy", 94, 1),
    ("echo_valid", 95, 1),
    ("ts_send", 96, 16),
    ("ts_echo", 112, 16),
)
END_CODES_LSB = 128


# Header pack and unpack
@dataclass
class Header:
    type: int = TYPE_DATA
    session: int = 0
    seq: int = 0
    link_seq: int = 0
    cum_ack: int = 0
    sack_start: int = 0
    sack_count: int = 0
    mark_link: int = 0
    mark_high: int = 0
    mark_map: int = 0
    rx_up: int = 0
    busy: int = 0
    echo_valid: int = 0
    ts_send: int = 0
    ts_echo: int = 0
    end_codes: list = field(default_factory=lambda: [END_PAD] * PAYLOAD_WORDS)

    def to_int(self):
        value = 0
        for name, lsb, width in HEADER_FIELDS:
            field_value = getattr(self, name)
            if field_value < 0 or field_value >= (1 << width):
                raise ValueError(f"header field {name} = {field_value} does not fit {width} bits")
            value |= field_value << lsb
        value |= end_codes_word(self.end_codes) << END_CODES_LSB
        return value

    def to_bytes(self):
        return self.to_int().to_bytes(HEADER_BYTES, "little")

    @classmethod
    def from_int(cls, value):
        header = cls()
        for name, lsb, width in HEADER_FIELDS:
            setattr(header, name, (value >> lsb) & ((1 << width) - 1))
        header.end_codes = end_codes_list(value >> END_CODES_LSB)
        return header

    @classmethod
    def from_bytes(cls, data):
        if len(data) != HEADER_BYTES:
            raise ValueError("a header is 24 bytes")
        return cls.from_int(int.from_bytes(bytes(data), "little"))


def end_codes_word(codes):
    if len(codes) != PAYLOAD_WORDS:
        raise ValueError("a cell has 16 end codes")
    word = 0
    for index, code in enumerate(codes):
        word |= (code & 0xF) << (4 * index)
    return word


def end_codes_list(word):
    return [(word >> (4 * index)) & 0xF for index in range(PAYLOAD_WORDS)]


def restart_request_header(session, first_seq):
    return Header(type=TYPE_RESTART_REQUEST, session=session, seq=first_seq, cum_ack=session & 0x3F)


def restart_answer_header(session, next_seq, requester_session):
    return Header(type=TYPE_RESTART_ANSWER, session=session, seq=next_seq,
                  cum_ack=requester_session & 0x3F)


# CRC-32, IEEE 802.3 reflected form
CRC_POLY_REFLECTED = 0xEDB88320
CRC_INIT = 0xFFFFFFFF
CRC_FINAL_XOR = 0xFFFFFFFF
CRC_RESIDUE = 0xDEBB20E3


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def crc_step_bits(state, value, width):
    for bit in range(width):
        feedback = (state ^ (value >> bit)) & 1
        state >>= 1
        if feedback:
            state ^= CRC_POLY_REFLECTED
    return state


def crc_step8(state, byte):
    return crc_step_bits(state, byte & 0xFF, 8)


def crc_step16(state, halfword):
    # The low byte is the first symbol on the wire, so it enters first
    return crc_step_bits(state, halfword & 0xFFFF, 16)


def crc32_bitwise(data, width=8):
    data = bytes(data)
    state = CRC_INIT
    if width == 8:
        for byte in data:
            state = crc_step8(state, byte)
    elif width == 16:
        for index in range(0, len(data) - 1, 2):
            state = crc_step16(state, data[index] | (data[index + 1] << 8))
        if len(data) % 2:
            state = crc_step8(state, data[-1])
    else:
        raise ValueError("step width is 8 or 16")
    return state ^ CRC_FINAL_XOR


def crc_bytes(crc):
    return crc.to_bytes(CRC_BYTES, "little")


# Frames and symbols
def payload_bytes_from_words(words):
    if len(words) != PAYLOAD_WORDS:
        raise ValueError("a payload is 16 words")
    return b"".join(word.to_bytes(8, "little") for word in words)


def payload_words_from_bytes(data):
    return [int.from_bytes(data[8 * index:8 * index + 8], "little") for index in range(len(data) // 8)]


def frame_length(frame_type):
    payload = PAYLOAD_BYTES if frame_type == TYPE_DATA else 0
    return HEADER_BYTES + payload + CRC_BYTES


def frame_bytes(header, payload=b""):
    expected = PAYLOAD_BYTES if header.type == TYPE_DATA else 0
    if len(payload) != expected:
        raise ValueError(f"type {header.type} frame needs {expected} payload bytes")
    body = header.to_bytes() + bytes(payload)
    return body + crc_bytes(crc32(body))


def frame_symbols(header, payload=b""):
    symbols = [(1, K_SOF)]
    symbols += [(0, byte) for byte in frame_bytes(header, payload)]
    symbols.append((1, K_EOF))
    return symbols


def idle_symbols(count):
    return [(1, K_IDLE)] * count


def symbol_value(symbol):
    k_flag, data = symbol
    return (k_flag << 8) | data


@dataclass
class RecvBeat:
    kind: int
    type: int = 0
    session: int = 0
    seq: int = 0
    data: int = 0

    def to_int(self):
        return (self.kind << 88) | (self.type << 86) | (self.session << 80) | (self.seq << 64) | self.data


@dataclass
class SackRecord:
    type: int
    session: int
    seq: int
    lseq: int
    link: int
    high: int
    map: int
    cum: int
    start: int
    count: int
    busy: int
    rx_up: int
    mark_high: int
    mark_map: int

    def to_int(self):
        fields = (
            (self.mark_high, 8), (self.mark_map, 8),
            (self.type, 2), (self.session, 6), (self.seq, 16), (self.lseq, 8),
            (self.link, 2), (self.high, 8), (self.map, 8), (self.cum, 16),
            (self.start, 16), (self.count, 8), (self.busy, 1), (self.rx_up, 4),
        )
        value = 0
        for field_value, width in fields:
            value = (value << width) | (field_value & ((1 << width) - 1))
        return value


# Receiver link marks
class LinkMarks:
    def __init__(self):
        self.high = 0xFF
        self.map = 0xFF
        self.session = None

    def receive(self, lseq, session=None):
        # Restart at the first data frame after reset or of a new session
        if session is not None and session != self.session:
            self.session = session
            self.high = lseq
            self.map = 0xFF
            return
        ahead = (lseq - self.high) % LSEQ_MODULUS
        if ahead == 0:
            return
        if ahead < LSEQ_MODULUS // 2:
            self.map = ((self.map << ahead) | (1 << (ahead - 1))) & 0xFF
            self.high = lseq
            return
        behind = (self.high - 1 - lseq) % LSEQ_MODULUS
        if behind < MARK_BITS:
            self.map |= 1 << behind


# Receive front end and header decode
class FrameReceiver:
    def __init__(self):
        self.in_frame = False
        self.buffer = bytearray()
        self.expected = None
        self.header = None
        self.recv = []
        self.sacks = []
        self.marks = LinkMarks()
        self.good_frames = 0
        self.crc_errors = 0
        self.aborts = 0

    def feed(self, symbol):
        k_flag, data = symbol
        if k_flag:
            if data == K_SOF:
                if self.in_frame:
                    self._abort()
                self._start()
            elif data == K_EOF:
                if self.in_frame:
                    self._finish()
            elif self.in_frame:
                self._abort()
            return
        if not self.in_frame:
            return
        if self.expected is not None and len(self.buffer) == self.expected:
            self._abort()
            return
        self.buffer.append(data)
        count = len(self.buffer)
        if count == 1:
            self.expected = frame_length(data & 0x3)
        if count == HEADER_BYTES:
            self.header = Header.from_bytes(self.buffer)
            self.recv.append(RecvBeat(RECV_HEADER, self.header.type, self.header.session,
                                      self.header.seq, end_codes_word(self.header.end_codes)))
        payload_count = count - HEADER_BYTES
        if (self.header is not None and self.header.type == TYPE_DATA and 0 < payload_count <= PAYLOAD_BYTES
                and payload_count % 8 == 0):
            word = int.from_bytes(self.buffer[count - 8:count], "little")
            self.recv.append(RecvBeat(RECV_WORD, data=word))

    def feed_all(self, symbols):
        for symbol in symbols:
            self.feed(symbol)

    def _start(self):
        self.in_frame = True
        self.buffer = bytearray()
        self.expected = None
        self.header = None

    def _abort(self):
        if self.header is not None:
            self.recv.append(RecvBeat(RECV_END_BAD))
        self.aborts += 1
        self.in_frame = False

    def _finish(self):
        if self.expected is None or len(self.buffer) != self.expected:
            self._abort()
            return
        self.in_frame = False
        body = bytes(self.buffer[:-CRC_BYTES])
        if crc_bytes(crc32(body)) != bytes(self.buffer[-CRC_BYTES:]):
            self.recv.append(RecvBeat(RECV_END_BAD))
            self.crc_errors += 1
            return
        header = self.header
        self.recv.append(RecvBeat(RECV_END_GOOD))
        self.good_frames += 1
        if header.type == TYPE_DATA:
            self.marks.receive(header.link_seq, header.session)
        self.sacks.append(SackRecord(
            type=header.type, session=header.session, seq=header.seq, lseq=header.link_seq,
            link=header.mark_link, high=header.mark_high, map=header.mark_map, cum=header.cum_ack,
            start=header.sack_start, count=header.sack_count, busy=header.busy, rx_up=header.rx_up,
            mark_high=self.marks.high, mark_map=self.marks.map))


# Ingress beats and cells
@dataclass
class Beat:
    data: int
    keep: int
    last: bool


@dataclass
class Cell:
    seq: int
    words: list
    codes: list

    def payload(self):
        return payload_bytes_from_words(self.words)


def packet_beats(packet):
    if not packet:
        raise ValueError("a packet has at least one byte")
    beats = []
    for offset in range(0, len(packet), 8):
        chunk = packet[offset:offset + 8]
        last = offset + 8 >= len(packet)
        beats.append(Beat(int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, last))
    return beats


def keep_bytes(keep):
    count = 0
    while keep & 1:
        count += 1
        keep >>= 1
    if keep:
        raise ValueError("tkeep must be contiguous from bit 0")
    return count


def beat_end_code(beat):
    if not beat.last:
        if beat.keep != 0xFF:
            raise ValueError("a beat that is not last must carry tkeep 0xFF")
        return END_MORE
    count = keep_bytes(beat.keep)
    if count == 0:
        raise ValueError("a last beat carries at least one byte")
    return END_LAST | (count - 1)


class Segmenter:
    def __init__(self, first_seq=0):
        self.next_seq = first_seq % SEQ_MODULUS
        self.words = []
        self.codes = []
        self.cells = []

    def push(self, beat):
        self.words.append(beat.data)
        self.codes.append(beat_end_code(beat))
        if len(self.words) == PAYLOAD_WORDS:
            self._emit()

    def close(self):
        # Pad the partial cell after an idle gap
        if self.words:
            pad = PAYLOAD_WORDS - len(self.words)
            self.words += [0] * pad
            self.codes += [END_PAD] * pad
            self._emit()

    def _emit(self):
        self.cells.append(Cell(self.next_seq, self.words, self.codes))
        self.next_seq = (self.next_seq + 1) % SEQ_MODULUS
        self.words = []
        self.codes = []


def segment_packets(packets, first_seq=0, gap_after=()):
    segmenter = Segmenter(first_seq)
    for index, packet in enumerate(packets):
        for beat in packet_beats(packet):
            segmenter.push(beat)
        if index in gap_after:
            segmenter.close()
    segmenter.close()
    return segmenter.cells


def egress_beats(cells):
    beats = []
    for cell in cells:
        for word, code in zip(cell.words, cell.codes):
            # Skip reserved codes as pad words
            if code == END_MORE:
                beats.append(Beat(word, 0xFF, False))
            elif code & END_LAST:
                beats.append(Beat(word, (1 << ((code & 7) + 1)) - 1, True))
    return beats


def beats_to_packets(beats):
    packets = []
    current = bytearray()
    for beat in beats:
        current += beat.data.to_bytes(8, "little")[:keep_bytes(beat.keep)]
        if beat.last:
            packets.append(bytes(current))
            current = bytearray()
    if current:
        raise ValueError("egress ended inside a packet")
    return packets


def cell_frame(cell, header=None):
    header = header or Header()
    header.type = TYPE_DATA
    header.seq = cell.seq
    header.end_codes = list(cell.codes)
    return frame_symbols(header, cell.payload())


# Sequence arithmetic
def seq_offset(seq, base):
    return (seq - base) % SEQ_MODULUS


def seq_add(seq, count):
    return (seq + count) % SEQ_MODULUS


# Reorder admission, delivery and acknowledgement
ADMIT = "admit"
DUPLICATE = "duplicate"
BELOW = "below"
BEYOND = "beyond"
OTHER_SESSION = "other_session"
NOT_DATA = "not_data"


@dataclass
class Arrival:
    seq: int
    outcome: str


class Reorder:
    def __init__(self, delivery=0, peer_session=1):
        self.delivery = delivery % SEQ_MODULUS
        self.peer_session = peer_session
        self.claimed = [False] * REORDER_SLOTS
        self.arrived = [False] * REORDER_SLOTS
        self.latest = None
        self.ack_due = False

    def header(self, frame_type, session, seq):
        if frame_type != TYPE_DATA:
            return Arrival(seq, NOT_DATA)
        if session != self.peer_session:
            return Arrival(seq, OTHER_SESSION)
        offset = seq_offset(seq, self.delivery)
        if offset >= SEQ_MODULUS // 2:
            return Arrival(seq, BELOW)
        if offset >= REORDER_SLOTS:
            return Arrival(seq, BEYOND)
        slot = seq % REORDER_SLOTS
        if self.claimed[slot] or self.arrived[slot]:
            return Arrival(seq, DUPLICATE)
        self.claimed[slot] = True
        return Arrival(seq, ADMIT)

    def end(self, arrival, good):
        slot = arrival.seq % REORDER_SLOTS
        if arrival.outcome == ADMIT:
            self.claimed[slot] = False
            if good:
                self.arrived[slot] = True
                self.latest = arrival.seq
        if good and arrival.outcome in (ADMIT, DUPLICATE, BELOW):
            self.ack_due = True
        return self.ack_due

    def deliver(self):
        slot = self.delivery % REORDER_SLOTS
        if not self.arrived[slot]:
            return None
        self.arrived[slot] = False
        seq = self.delivery
        self.delivery = seq_add(self.delivery, 1)
        return seq

    def occupancy(self):
        return sum(1 for slot in range(REORDER_SLOTS) if self.claimed[slot] or self.arrived[slot])

    def busy(self, egress_stalled=False):
        return egress_stalled or self.occupancy() > BUSY_THRESHOLD

    def is_arrived(self, seq):
        offset = seq_offset(seq, self.delivery)
        return offset < REORDER_SLOTS and self.arrived[seq % REORDER_SLOTS]

    def sack_block(self):
        if self.latest is None or not self.is_arrived(self.latest):
            return (self.delivery, 0)
        start = self.latest
        while start != self.delivery and self.is_arrived(seq_add(start, -1)):
            start = seq_add(start, -1)
        count = 1
        while self.is_arrived(seq_add(start, count)):
            count += 1
        return (start, count)

    def ack_fields(self):
        start, count = self.sack_block()
        self.ack_due = False
        return (self.delivery, start, count)


# Receiver side of a link: marks merge and loss rule
def lseq_ahead(candidate, reference):
    return 0 < (candidate - reference) % LSEQ_MODULUS < LSEQ_MODULUS // 2


class LossDetect:
    def __init__(self):
        self.outstanding = [0] * LANES
        self.high = [None] * LANES

    def txstart(self, link, lseq):
        self.outstanding[link] |= 1 << (lseq % OUTSTANDING_BITS)

    def release(self, link, lseq):
        self.outstanding[link] &= ~(1 << (lseq % OUTSTANDING_BITS))

    def is_outstanding(self, link, lseq):
        return bool(self.outstanding[link] >> (lseq % OUTSTANDING_BITS) & 1)

    def merge(self, marks):
        merged = {}
        for link, high, mark_map in marks:
            current = self.high[link]
            if current is not None and lseq_ahead(current, high):
                continue
            if link not in merged or lseq_ahead(high, merged[link][0]):
                merged[link] = (high, mark_map)
            elif high == merged[link][0]:
                merged[link] = (high, merged[link][1] | mark_map)
        return merged

    def sack_edge(self, marks):
        lost = {}
        for link, (high, mark_map) in sorted(self.merge(marks).items()):
            self.high[link] = high
            for bit in range(MARK_BITS):
                lseq = (high - 1 - bit) % LSEQ_MODULUS
                if not (mark_map >> bit) & 1 and self.is_outstanding(link, lseq):
                    self.release(link, lseq)
                    lost.setdefault(link, []).append(lseq)
        return lost


def timed_out(now, send_time, rto):
    return (now - send_time) % SEQ_MODULUS > rto


# Sender window and acknowledgement
@dataclass
class Outstanding:
    link: int
    lseq: int
    acked: bool = False
    holds_slot: bool = True


class Sender:
    def __init__(self, first_seq=0):
        self.next_seq = first_seq % SEQ_MODULUS
        self.oldest = self.next_seq
        self.table = {}
        self.free = [LANE_SLOTS] * LANES
        self.link_seq = [0] * LANES
        self.peer_busy = False

    def outstanding_count(self):
        return sum(1 for entry in self.table.values() if not entry.acked)

    def in_flight_range(self, seq):
        return seq_offset(seq, self.oldest) < seq_offset(self.next_seq, self.oldest)

    def may_send_new(self, lane):
        return (self.outstanding_count() < MAX_OUTSTANDING
                and self.free[lane] >= 2
                and seq_offset(self.next_seq, self.oldest) < TABLE_SPAN
                and not self.peer_busy)

    def may_resend(self, seq, lane):
        if seq not in self.table or self.table[seq].acked or self.table[seq].holds_slot:
            return False
        needed = 1 if seq == self.oldest else 2
        return self.free[lane] >= needed

    def _place(self, seq, lane):
        self.free[lane] -= 1
        lseq = self.link_seq[lane]
        self.link_seq[lane] = (lseq + 1) % LSEQ_MODULUS
        self.table[seq] = Outstanding(lane, lseq)
        return lseq

    def send_new(self, lane):
        if not self.may_send_new(lane):
            raise RuntimeError("window closed")
        seq = self.next_seq
        self.next_seq = seq_add(seq, 1)
        self._place(seq, lane)
        return seq

    def resend(self, seq, lane):
        if not self.may_resend(seq, lane):
            raise RuntimeError("resend not allowed")
        return self._place(seq, lane)

    def slot_lost(self, seq):
        # Slot of a lost copy is freed by lost_* kind 1 or 2
        entry = self.table[seq]
        if entry.holds_slot:
            entry.holds_slot = False
            self.free[entry.link] += 1

    def acknowledge(self, cum, start, count):
        newly = []
        cum_span = seq_offset(cum, self.oldest)
        if 0 < cum_span <= seq_offset(self.next_seq, self.oldest):
            for offset in range(cum_span):
                newly += self._ack_one(seq_add(self.oldest, offset))
        for offset in range(count):
            seq = seq_add(start, offset)
            if self.in_flight_range(seq):
                newly += self._ack_one(seq)
        while self.oldest != self.next_seq and self.table.get(self.oldest, Outstanding(0, 0, True)).acked:
            self.table.pop(self.oldest, None)
            self.oldest = seq_add(self.oldest, 1)
        return newly

    def _ack_one(self, seq):
        entry = self.table.get(seq)
        if entry is None or entry.acked:
            return []
        entry.acked = True
        if entry.holds_slot:
            entry.holds_slot = False
            self.free[entry.link] += 1
        return [seq]


# Link estimate
class LinkEstimate:
    def __init__(self, rto_min=64, gain_shift=3):
        self.rto_min = rto_min
        self.gain_shift = gain_shift
        self.srtt = 0
        self.rttvar = 0
        self.loss = 0
        self.valid = False

    def sample(self, rtt):
        error = rtt - self.srtt
        self.srtt += error >> self.gain_shift
        self.rttvar += (abs(error) - self.rttvar) >> 2
        self.valid = True

    def outcome(self, lost):
        self.loss += ((255 if lost else 0) - self.loss) >> 4

    def rto(self):
        return max(self.rto_min, self.srtt + 4 * self.rttvar)


# Packet list file of the top testbench
def read_memh(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_packet_list(path):
    values = read_memh(path)
    count = values[0]
    position = 3
    packets = []
    for _ in range(count):
        descriptor = values[position]
        length = descriptor & 0xFFFF
        beats = (descriptor >> 16) & 0xFFFF
        words = values[position + 1:position + 1 + beats]
        data = b"".join(word.to_bytes(8, "little") for word in words)[:length]
        packets.append(data)
        position += 1 + beats
    return packets


def parse_packet_option(text):
    packets = []
    for item in text.split(","):
        length = int(item)
        packets.append(bytes((index + len(packets)) & 0xFF for index in range(length)))
    return packets


def print_cells(cells, out=None):
    out = out or sys.stdout
    for cell in cells:
        codes = "".join(f"{code:x}" for code in cell.codes)
        out.write(f"cell seq {cell.seq:5d} codes {codes} word {end_codes_word(cell.codes):016x}\n")
        for index, (word, code) in enumerate(zip(cell.words, cell.codes)):
            out.write(f"  {index:2d} {code:x} {word:016x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the cells and end codes of a packet list")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--file", help="packet list in the top testbench format")
    source.add_argument("--lengths", help="comma-separated packet lengths in bytes")
    parser.add_argument("--first-seq", type=int, default=0)
    parser.add_argument("--gap-after", default="", help="comma-separated packet indices followed by an idle gap")
    args = parser.parse_args(argv)

    packets = read_packet_list(args.file) if args.file else parse_packet_option(args.lengths)
    gaps = {int(item) for item in args.gap_after.split(",") if item}
    cells = segment_packets(packets, args.first_seq, gaps)
    print_cells(cells)
    beats = egress_beats(cells)
    print(f"packets {len(packets)} bytes {sum(map(len, packets))} cells {len(cells)} egress beats {len(beats)}")
    if beats_to_packets(beats) != [bytes(packet) for packet in packets]:
        print("egress does not match ingress")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
