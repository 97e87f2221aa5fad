import zlib
from dataclasses import dataclass, field

SOF = 0xA7
RX_FILLER = 0xBCBC_BCBC_BCBC_BCBC
RX_MAX_WORDS = 32
DESCRIPTOR_WORDS = 4
RX_TYPE_DATA, RX_TYPE_IDLE = 0, 1
RX_VCS = 9
TX_VCS = 2
RX_SLOTS = [16] + [6] * 8
SEQ_MOD = 256
CREDIT_MOD = 4096
SCAN_ID_MOD = 65536
OP_SCAN = 3


def page_vc(column, page_index):
    """Receive VC of page page_index of column 1 to 4."""
    return 2 * column - 1 + page_index % 2


def word_bytes(words):
    return b"".join(w.to_bytes(8, "little") for w in words)


def bytes_words(data):
    data = data + bytes(-len(data) % 8)
    return [int.from_bytes(data[i:i + 8], "little") for i in range(0, len(data), 8)]


def crc32(data):
    return zlib.crc32(data) & 0xFFFFFFFF


@dataclass
class RxFrame:
    type: int
    vc: int
    payload: list
    seq: int = 0
    first: bool = False
    last: bool = False
    tag: int = 0
    credit_vc: int = 0
    credit: int = 0
    bad_crc: bool = False
    dropped: bool = False
    column: int = 0
    row_group: int = None
    page_index: int = None
    key: float = 0.0
    abandon: bool = False

    def header(self):
        return SOF | (self.type & 0xF) << 8 | (self.vc & 0xF) << 12 | (self.seq & 0xFF) << 16 \
            | (len(self.payload) & 0x3F) << 24 | int(self.first) << 30 | int(self.last) << 31 \
            | (self.tag & 0xFFFF) << 32 | (self.credit_vc & 0xF) << 48 | (self.credit & 0xFFF) << 52

    def words(self):
        body = [self.header()] + list(self.payload)
        crc = crc32(word_bytes(body))
        if self.bad_crc:
            crc ^= 0x0000_0001
        return body + [crc]


def idle_frame(last_seq, last_scan_id=SCAN_ID_MOD - 1):
    """Idle frame carrying the last sequence number sent on each of the nine VCs and the last scan id."""
    w0 = 0
    for k in range(8):
        w0 |= (last_seq[k] & 0xFF) << (8 * k)
    return RxFrame(RX_TYPE_IDLE, 0, [w0, last_seq[8] & 0xFF | (last_scan_id & 0xFFFF) << 16])


def scan_id(frame):
    """Row group id of a scan command frame, or None for any other frame."""
    if frame.type != RX_TYPE_DATA or frame.vc != 0 or not frame.payload or frame.payload[0] & 0xFF != OP_SCAN:
        return None
    return frame.payload[0] >> 16 & 0xFFFF


def page_frames(page, vc, max_words=RX_MAX_WORDS, first_words=None):
    """The data frames of one page: descriptor, then body, padded to whole words.

    first_words, if given, is the payload of the first frame, so that a bridge that sends the
    descriptor alone can be played.
    """
    first_words = first_words or max_words
    if min(max_words, first_words) < DESCRIPTOR_WORDS:
        raise ValueError("a first frame must hold the descriptor")
    payload = page.desc.words() + bytes_words(page.link_body)
    frames, pos, body_words = [], 0, len(payload) - DESCRIPTOR_WORDS
    while True:
        chunk = payload[pos:pos + (first_words if pos == 0 else max_words)]
        frames.append(RxFrame(RX_TYPE_DATA, vc, chunk, first=pos == 0, tag=page.desc.tag))
        pos += len(chunk)
        if pos >= len(payload):
            break
    frames[-1].last = True
    for f in frames:
        f.page_index = page.desc.page_index

    # row position of each frame, used to interleave columns
    done = 0
    for f in frames:
        done += len(f.payload)
        share = (done - DESCRIPTOR_WORDS) / body_words if body_words else 1.0
        f.key = page.desc.first_row + max(0.0, share) * page.desc.value_count
    return frames


@dataclass
class Bridge:
    """The sending side of the receive link: sequence numbers, scan ids and idle frames.

    Sequence numbers start at seq_start on every VC, so an idle frame sent before any data frame
    reports seq_start - 1. Every VC 0 data frame and every idle frame carries the id of the last
    scan command numbered, 65,535 before the first.
    """
    seq_start: int = 0
    next_seq: list = field(default_factory=list)
    last_scan_id: int = SCAN_ID_MOD - 1
    credit_rotation: int = 0
    tx_freed: list = field(default_factory=lambda: [0] * TX_VCS)

    def __post_init__(self):
        if not self.next_seq:
            self.next_seq = [self.seq_start % SEQ_MOD] * RX_VCS

    def number(self, frame):
        """Give a data frame its sequence number, scan id tag and credit field. Dropped frames count too."""
        if frame.type == RX_TYPE_DATA:
            frame.seq = self.next_seq[frame.vc]
            self.next_seq[frame.vc] = (frame.seq + 1) % SEQ_MOD
        if frame.type == RX_TYPE_DATA and frame.vc == 0:
            command = scan_id(frame)
            if command is not None:
                self.last_scan_id = command
            frame.tag = self.last_scan_id
        frame.credit_vc = self.credit_rotation
        frame.credit = self.tx_freed[self.credit_rotation] % CREDIT_MOD
        self.credit_rotation = (self.credit_rotation + 1) % TX_VCS
        return frame

    def idle(self):
        return self.number(idle_frame([(s - 1) % SEQ_MOD for s in self.next_seq], self.last_scan_id))


@dataclass
class RxOptions:
    max_words: int = RX_MAX_WORDS
    bad_crc: tuple = ()
    drop: tuple = ()
    filler: int = 1
    idle_every: int = 0
    seq_start: int = 0


def interleave(columns_frames):
    """Merge per-column frame lists by row position, keeping each column's order."""
    heads = [0] * len(columns_frames)
    out = []
    while True:
        best = None
        for i, frames in enumerate(columns_frames):
            if heads[i] < len(frames):
                if best is None or frames[heads[i]].key < columns_frames[best][heads[best]].key:
                    best = i
        if best is None:
            return out
        out.append(columns_frames[best][heads[best]])
        heads[best] += 1


def rx_stream(sections, options=RxOptions(), bridge=None):
    """Build the receive words.

    sections is a list of frame lists sent in that order (a scan command, then the scan's page
    frames). Frames are numbered in the order sent, and options pick frames by that number
    (counting idle frames) for a bad CRC or for dropping. Returns (words, index) where index
    lists (start word, word count, frame) of every frame that is on the link.
    """
    bridge = bridge or Bridge(seq_start=options.seq_start)
    words, index, number, since_idle = [], [], 0, 0
    ordered = []
    for section in sections:
        for frame in section:
            ordered.append(frame)
            since_idle += 1
            if options.idle_every and since_idle >= options.idle_every:
                ordered.append(None)
                since_idle = 0
    ordered.append(None)
    for item in ordered:
        frame = bridge.idle() if item is None else bridge.number(item)
        frame.bad_crc = number in options.bad_crc
        frame.dropped = number in options.drop
        number += 1
        if frame.dropped:
            index.append((None, 0, frame))
            continue
        body = frame.words()
        index.append((len(words), len(body), frame))
        words += body
        words += [RX_FILLER] * options.filler
    return words, index


# receive side rules

@dataclass
class RxReceiver:
    """The engine's receive rules: CRC check, gap detection and freed counts per VC."""
    expected: list = field(default_factory=lambda: [0] * RX_VCS)
    freed: list = field(default_factory=lambda: [0] * RX_VCS)
    dropped: int = 0
    gaps: list = field(default_factory=list)
    stored: list = field(default_factory=list)

    def parse(self, words):
        """Walk the words as the framer does. Filler words between frames are skipped."""
        i = 0
        while i < len(words):
            header = words[i]
            if header == RX_FILLER:
                i += 1
                continue
            length = header >> 24 & 0x3F
            body = words[i:i + length + 1]
            trailer = words[i + length + 1] if i + length + 1 < len(words) else None
            i += length + 2
            self.receive(header, body[1:], trailer)

    def receive(self, header, payload, trailer):
        kind, vc, seq = header >> 8 & 0xF, header >> 12 & 0xF, header >> 16 & 0xFF
        length = header >> 24 & 0x3F
        ok = trailer is not None and trailer >> 32 == 0 and \
            crc32(word_bytes([header] + payload)) == trailer & 0xFFFFFFFF
        ok = ok and header & 0xFF == SOF and length <= RX_MAX_WORDS and vc < RX_VCS
        ok = ok and (kind == RX_TYPE_DATA or (kind == RX_TYPE_IDLE and vc == 0 and length == 2))
        if not ok:
            self.dropped += 1
            return
        if kind == RX_TYPE_IDLE:
            last = [payload[0] >> (8 * k) & 0xFF for k in range(8)] + [payload[1] & 0xFF]
            for v in range(RX_VCS):
                self.gap(v, (last[v] + 1) % SEQ_MOD)
            return
        self.gap(vc, seq)
        self.expected[vc] = (seq + 1) % SEQ_MOD
        self.stored.append((vc, seq, header, payload))

    def gap(self, vc, seq):
        missing = (seq - self.expected[vc]) % SEQ_MOD
        if missing:
            self.gaps.append((vc, self.expected[vc], missing))
            # the marker takes a slot, and its release frees the last of the lost credits
            self.freed[vc] = (self.freed[vc] + missing - 1) % CREDIT_MOD
            self.stored.append((vc, None, None, None))
            self.expected[vc] = seq

    def release(self, vc, count=1):
        self.freed[vc] = (self.freed[vc] + count) % CREDIT_MOD


def bridge_may_send(sent, freed, vc):
    """Bridge credit rule: a data frame on vc may go while fewer than the VC's slots are unfreed."""
    return (sent - freed) % CREDIT_MOD < RX_SLOTS[vc]


# transmit frames

def tx_header(kind, vc, seq, length, credit_vc=0, credit=0):
    w0 = SOF | (kind & 0xF) << 8 | (vc & 0xF) << 12 | (seq & 0xFF) << 16 | (length & 0x7F) << 24
    w1 = (credit_vc & 0xF) | (credit & 0xFFF) << 4
    return [w0, w1]


def tx_frame_words(kind, vc, seq, payload, credit_vc=0, credit=0):
    body = tx_header(kind, vc, seq, len(payload), credit_vc, credit) + list(payload)
    data = b"".join(w.to_bytes(4, "little") for w in body)
    return body + [crc32(data)]
