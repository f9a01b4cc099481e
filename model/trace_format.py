# Trace format encoder and decoder

from dataclasses import dataclass

BLOCK_BYTES = 64
PAYLOAD_BYTES = 63
SEGMENT_BLOCKS = 128
SEGMENT_STRIDE = SEGMENT_BLOCKS - 1
HEADER_LIMIT = SEGMENT_STRIDE * PAYLOAD_BYTES
SEGMENT_PAYLOAD = SEGMENT_BLOCKS * PAYLOAD_BYTES
TS_MASK = (1 << 48) - 1
MAX_DELTA = 255
END_OF_DATA = 0x00

KIND_DELTA = 0
KIND_FULL = 1
MIN_LENGTH = {KIND_DELTA: 4, KIND_FULL: 7}
TLP_OFFSET = {KIND_DELTA: 2, KIND_FULL: 7}


@dataclass
class Record:
    lane: int
    ts: int
    kind: int
    len_m1: int
    tlp: bytes

    def tlp_value(self, count):
        value = 0
        for index, byte in enumerate(self.tlp[:count]):
            value |= byte << (8 * index)
        return value

    @property
    def key(self):
        return (self.kind << 70) | (self.len_m1 << 64) | self.tlp_value(8)


@dataclass
class LaneTrace:
    lane: int
    records: list
    error: bool


class LaneEncoder:
    """Packs records into one lane's sub-stream of 64-byte beats.

    The payload is kept as one continuous stream, because block 127 of a
    segment and block 0 of the next are the same stream block.  A segment
    covers stream blocks 127k to 127k + 127 and owns the headers at stream
    positions 8001k to 8001k + 8000.
    """

    def __init__(self, lane, rng):
        self.lane = lane
        self.rng = rng
        self.stream = bytearray()
        self.headers = []
        self.records = []
        self.last_segment = None
        self.last_ts = 0
        self.bad_pointers = {}
        self.garbage_pointers = False
        self.tail_blocks = 0

    @property
    def position(self):
        return len(self.stream)

    def segment_room(self):
        """Payload bytes left before the next header would fall in block 127."""
        return HEADER_LIMIT - self.position % HEADER_LIMIT

    def carried_ts(self):
        """The timestamp that a delta record at the current position adds to."""
        if self.position // HEADER_LIMIT != self.last_segment:
            return 0
        return self.last_ts

    def next_kind(self, ts):
        segment = self.position // HEADER_LIMIT
        delta = ts - self.last_ts
        if segment != self.last_segment or not 0 <= delta <= MAX_DELTA:
            return KIND_FULL
        return KIND_DELTA

    def add(self, ts, length, tlp, header=None, kind=None):
        if kind is None:
            kind = self.next_kind(ts)
        length = max(length, MIN_LENGTH[kind])
        if not 4 <= length <= 64:
            raise ValueError(f"record length {length}")
        position = self.position
        if kind == KIND_FULL:
            body = (ts & TS_MASK).to_bytes(6, "little")
        else:
            delta = ts - self.carried_ts()
            if not 0 <= delta <= MAX_DELTA:
                raise ValueError(f"delta {delta} out of range")
            body = bytes([delta])
        tlp_count = length - TLP_OFFSET[kind]
        tlp_bytes = bytes(tlp[:tlp_count]).ljust(tlp_count, b"\0")
        if header is None:
            header = (kind << 6) | (length - 1)
        self.stream.append(header)
        self.stream += body
        self.stream += tlp_bytes
        self.headers.append(position)
        self.last_segment = position // HEADER_LIMIT
        self.last_ts = ts
        record = Record(self.lane, ts & TS_MASK, kind, length - 1, tlp_bytes)
        self.records.append(record)
        return record

    def pad_to(self, size):
        while len(self.stream) < size:
            self.stream.append(self.rng.randrange(256))

    def end_marker(self):
        position = self.position
        self.stream.append(END_OF_DATA)
        self.headers.append(position)
        self.last_segment = position // HEADER_LIMIT
        return position

    def break_segment(self, offset=0):
        """Ends the segment's records early; the next record opens the next segment."""
        position = self.end_marker()
        self.pad_to((position // HEADER_LIMIT + 1) * HEADER_LIMIT + offset)

    def corrupt_pointer(self, segment, value):
        """Gives block 0 of a segment a pointer from 64 to 255 (a format error)."""
        self.bad_pointers[segment * SEGMENT_STRIDE] = value

    def finish(self):
        """Appends the end-of-data marker and returns the lane's beats."""
        marker = self.end_marker()
        marker_block = marker // PAYLOAD_BYTES
        last_segment = marker // HEADER_LIMIT
        last_block = min(marker_block + self.tail_blocks,
                         last_segment * SEGMENT_STRIDE + SEGMENT_BLOCKS - 1)
        self.pad_to((last_block + 1) * PAYLOAD_BYTES)
        blocks = [self.stream_block(index) for index in range(last_block + 1)]
        beats = []
        for segment in range(last_segment + 1):
            first = segment * SEGMENT_STRIDE
            beats += blocks[first:min(first + SEGMENT_BLOCKS, last_block + 1)]
        return beats

    def stream_block(self, index):
        start = index * PAYLOAD_BYTES
        pointer = 0
        for header in self.headers:
            if start <= header < start + PAYLOAD_BYTES:
                pointer = header - start + 1
                break
        if index in self.bad_pointers:
            pointer = self.bad_pointers[index]
        elif self.garbage_pointers and index % SEGMENT_STRIDE != 0:
            pointer = self.rng.randrange(64, 256)
        return bytes([pointer]) + bytes(self.stream[start:start + PAYLOAD_BYTES])


def decode_segment(lane, blocks, last):
    """Decodes one segment's beats; returns (records, error)."""
    records = []
    pointer = blocks[0][0]
    if pointer >= BLOCK_BYTES:
        return records, True
    payload = b"".join(block[1:] for block in blocks)
    position = pointer - 1 if pointer else PAYLOAD_BYTES
    ts = 0

    while position < HEADER_LIMIT:
        # stop at data that was never delivered
        if position >= len(payload):
            return records, last
        header = payload[position]
        if header == END_OF_DATA:
            return records, False

        # check kind and length
        kind = header >> 6
        len_m1 = header & 0x3F
        if kind > KIND_FULL or len_m1 + 1 < MIN_LENGTH[kind]:
            return records, True
        length = len_m1 + 1
        if position + length > len(payload):
            return records, True

        # expand the timestamp
        if kind == KIND_FULL:
            ts = int.from_bytes(payload[position + 1:position + 7], "little")
        else:
            ts = (ts + payload[position + 1]) & TS_MASK
        tlp = payload[position + TLP_OFFSET[kind]:position + length]
        records.append(Record(lane, ts, kind, len_m1, bytes(tlp)))
        position += length

    # stop at block 127, a format error where it was not delivered
    return records, last and len(payload) <= HEADER_LIMIT


def decode_lane(lane, beats):
    """Decodes a lane's whole sub-stream as delivered on the fill port."""
    records = []
    error = False
    starts = range(0, len(beats), SEGMENT_BLOCKS)
    for start in starts:
        last = start + SEGMENT_BLOCKS >= len(beats)
        segment_records, segment_error = decode_segment(
            lane, beats[start:start + SEGMENT_BLOCKS], last)
        records += segment_records
        error = error or segment_error
    return LaneTrace(lane, records, error)


def beat_hex(beat):
    """A beat as a 512-bit word in hex, byte 0 in bits [7:0]."""
    return bytes(reversed(beat)).hex()
