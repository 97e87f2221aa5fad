from dataclasses import dataclass, field

from .lane import FAILED, ST_GOOD

OP_SCAN = 3
TX_RESULT, TX_STATUS = 0, 2
RESULT_BYTES = 248
PAD = 64


@dataclass
class Predicate:
    lower: int = 0
    upper: int = 0
    signed: bool = False
    lower_enable: bool = False
    upper_enable: bool = False
    set_enable: bool = False
    constants: list = field(default_factory=list)

    def words(self):
        size = len(self.constants)
        if self.set_enable and not 1 <= size <= 8:
            raise ValueError("set size %d" % size)
        w0 = (self.lower & 0xFFFFFFFF) | (self.upper & 0xFFFFFFFF) << 32
        w1 = int(self.signed) | int(self.lower_enable) << 1 | int(self.upper_enable) << 2 \
            | int(self.set_enable) << 3 | (size & 0xF) << 4
        consts = [c & 0xFFFFFFFF for c in self.constants] + [0] * (8 - size)
        return [w0, w1] + [consts[2 * i] | consts[2 * i + 1] << 32 for i in range(4)]

    def match(self, value):
        def key(v):
            v &= 0xFFFFFFFF
            return v - (1 << 32) if self.signed and v >> 31 else v
        v = key(value)
        in_range = (not self.lower_enable or v >= key(self.lower)) and \
                   (not self.upper_enable or v <= key(self.upper))
        in_set = not self.set_enable or any((value & 0xFFFFFFFF) == (c & 0xFFFFFFFF)
                                            for c in self.constants)
        return in_range and in_set


@dataclass
class Scan:
    row_group: int
    row_count: int
    active_mask: int
    truth_table: int
    predicates: dict = field(default_factory=dict)
    values_mode: bool = False
    value_width: int = 2
    output_mask: int = 0
    dict_base: list = field(default_factory=lambda: [0, 0, 0, 0])
    staging_base: int = 0
    staging_size: int = 0

    def words(self):
        """The scan command message, 29 words of 64 bits."""
        w = [0] * 29
        w[0] = OP_SCAN | (self.active_mask & 0xF) << 8 | (self.output_mask & 0xF) << 12 \
            | (self.row_group & 0xFFFF) << 16 | (self.row_count & 0xFFFFFFFF) << 32
        w[1] = int(self.values_mode) | (self.value_width & 3) << 1 | (self.truth_table & 0xFFFF) << 16
        for c in range(1, 5):
            w[2 + 6 * (c - 1):8 + 6 * (c - 1)] = self.predicates.get(c, Predicate()).words()
        if not (0 <= self.staging_base <= 0x7FFFF and 0 <= self.staging_size <= 0x7FFFF):
            raise ValueError("staging area base or size does not fit its 19-bit field")
        base = [b & 0x7FFFF for b in self.dict_base]
        w[26] = base[0] | base[1] << 32
        w[27] = base[2] | base[3] << 32
        w[28] = (self.staging_base & 0x7FFFF) | (self.staging_size & 0x7FFFF) << 32
        return w

    @property
    def value_bytes(self):
        return (1, 2, 4)[self.value_width]


@dataclass
class Outcome:
    """What the engine returns for one row group."""
    selection: list
    buffers: dict
    frames: list
    status: int
    failed_mask: int
    selected: int
    sent_bytes: int

    @property
    def good(self):
        return self.status == ST_GOOD


def pad(data):
    return data + bytes(-len(data) % PAD)


def select_rows(scan, lanes):
    """Row selection from each column's rows. A failed row is never selected."""
    selection = []
    for r in range(scan.row_count):
        bits, failed = 0, False
        for c in range(1, 5):
            if not scan.active_mask >> (c - 1) & 1:
                continue
            value, flag = lanes[c][r]
            if flag == FAILED:
                failed = True
            elif scan.predicates.get(c, Predicate()).match(value):
                bits |= 1 << (c - 1)
        selection.append(not failed and bool(scan.truth_table >> bits & 1))
    return selection


def result_frames(scan, buffers, completion):
    """Split each buffer into frames of at most 248 bytes, ordered by the row that completes them."""
    frames = []
    for number, data in buffers.items():
        for offset in range(0, len(data), RESULT_BYTES):
            chunk = data[offset:offset + RESULT_BYTES]
            words = [scan.row_group & 0xFFFF | number << 16, offset]
            words += [int.from_bytes(chunk[i:i + 4], "little") for i in range(0, len(chunk), 4)]
            frames.append((completion(number, offset + len(chunk)), number, words))
    frames.sort(key=lambda f: (f[0], f[1]))
    return [(TX_RESULT, 1, words) for _, _, words in frames]


def row_group_outcome(scan, lanes, statuses):
    """lanes maps column number to its rows, statuses to its lane status."""
    selection = select_rows(scan, lanes)
    selected = sum(selection)

    # buffers
    buffers = {}
    if not scan.values_mode:
        bitmap = bytearray((scan.row_count + 7) // 8)
        for r, s in enumerate(selection):
            if s:
                bitmap[r // 8] |= 1 << (r % 8)
        buffers[0] = pad(bytes(bitmap))
        real = {0: len(bitmap)}

        def completion(number, end):
            return min(end, real[0]) * 8
    else:
        rows = [r for r, s in enumerate(selection) if s]
        size = scan.value_bytes
        real = {}
        for c in range(1, 5):
            if scan.output_mask >> (c - 1) & 1:
                data = b"".join((lanes[c][r][0] & ((1 << 8 * size) - 1)).to_bytes(size, "little")
                                for r in rows)
                buffers[c] = pad(data)
                real[c] = len(data)

        def completion(number, end):
            count = min(end, real[number]) // size
            return rows[count - 1] if 0 < count <= len(rows) and end <= real[number] else scan.row_count

    sent = sum(len(b) for b in buffers.values())
    status, failed_mask = ST_GOOD, 0
    for c in range(1, 5):
        if scan.active_mask >> (c - 1) & 1 and statuses.get(c, ST_GOOD) != ST_GOOD:
            failed_mask |= 1 << (c - 1)
            if status == ST_GOOD:
                status = statuses[c]
    frames = result_frames(scan, buffers, completion)
    status_words = [scan.row_group & 0xFFFF | status << 16 | failed_mask << 24,
                    scan.row_count & 0xFFFFFFFF, selected, sent]
    frames.append((TX_STATUS, 0, status_words))
    return Outcome(selection, buffers, frames, status, failed_mask, selected, sent)
