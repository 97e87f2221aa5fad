from dataclasses import dataclass, field

from . import link
from .lane import LanePage, ST_MISSING, ST_RESET, ST_SEQ_GAP, lane_rows
from .pages import tag_pages
from .scan import TX_STATUS, row_group_outcome

# expected transmit record types beyond the frame types
LOOSE = 0x10
SKIP_RESULTS = 0x1E
DISCARD_RESULTS = 0x2E
STATUS_LOOSE = LOOSE | TX_STATUS
STATUS_SUBSET = 0x32
BRIDGE_FAILED = 0x4E
PASS_OR_FAIL = 0x5E
TX_REPLY = 3
REPLY_LOOSE = LOOSE | TX_REPLY
REPLY_COUNTER = 0x23

# registers
OP_WRITE, OP_READ = 1, 2
REG_ID, REG_CONTROL, REG_STATUS, REG_CRC_ERRORS = 0x0000, 0x0002, 0x0003, 0x0004
REG_RECOVERIES, REG_LAST_STATUS, REG_SNAPSHOT = 0x0005, 0x0006, 0x0007
ID_VALUE = 0x5346_4345
CONTROL_DEC, CONTROL_INF, CONTROL_SRAM, CONTROL_RETRAIN, CONTROL_TX = 1, 2, 4, 8, 16
STATUS_CORE_LOCKED, STATUS_TX_LOCKED, STATUS_LINK_UP = 1, 2, 4
STATUS_TRAINING_FAILED, STATUS_IN_PROGRESS, STATUS_RESET_TIMEOUT = 8, 16, 32
COUNTER_BASE = 0x0100
STREAMS = 27
VALID, READY, HANDSHAKE, LAST = range(4)

# testbench script: actions
ACT_HOLD_FRAME, ACT_STOP_CLOCK, ACT_BAD_CRCS, ACT_HOLD_CREDIT = 1, 2, 3, 4
ACT_CARD_RESET, ACT_ABANDON, ACT_NO_RECOVERY, ACT_DROP, ACT_BAD_CRCS_QUIET = 5, 6, 7, 9, 10
# and the conditions that start them
WHEN_NOW, WHEN_STATUSES, WHEN_TIME_NS, WHEN_HANDSHAKES, WHEN_SRAM_READS = 0, 1, 2, 3, 4
WHEN_REPLIES, WHEN_RESULTS, WHEN_LINK_UPS, WHEN_SENT, WHEN_AFTER_SENT, WHEN_AFTER_ACTION = 5, 6, 7, 8, 9, 10
WHEN_LINK_DOWNS = 11
# the longest that a dec reset can take is 17 us, after which the host may send again
RESET_WAIT_US = 20


@dataclass
class AfterSent:
    """Script argument: a time in microseconds after a frame has started to leave the bridge."""
    frame: object
    microseconds: int


def counter_address(stream, which):
    return COUNTER_BASE + 4 * stream + which


@dataclass
class RegWrite:
    address: int
    data: int = 0
    frame: object = None

    def word(self):
        return OP_WRITE | (self.address & 0xFFFF) << 8 | (self.data & 0xFFFFFFFF) << 32


@dataclass
class RegRead:
    """A register read and its expected reply. value None leaves the reply to the defaults below."""
    address: int
    value: int = None
    mask: int = 0xFFFFFFFF
    frame: object = None

    def word(self):
        return OP_READ | (self.address & 0xFFFF) << 8

    @property
    def counter(self):
        return COUNTER_BASE <= self.address < COUNTER_BASE + 4 * STREAMS

    def expected(self, case=None):
        if self.counter:
            return (REPLY_COUNTER, 0, [self.address, 0], None)
        value, mask = self.value, self.mask
        if callable(value):
            value = value(case)
        if value is None:
            if self.address == REG_ID:
                value = ID_VALUE
            elif self.address == REG_CONTROL:
                value = 0
            elif self.address == REG_STATUS:
                value, mask = STATUS_CORE_LOCKED | STATUS_TX_LOCKED | STATUS_LINK_UP, 0x2F
            else:
                raise ValueError("register %04x needs an expected value" % self.address)
        if mask == 0xFFFFFFFF:
            return (TX_REPLY, 0, [self.address, value], None)
        return (REPLY_LOOSE, 0, [self.address, value], ([0xFFFFFFFF, mask], 0))


@dataclass
class Expect:
    """Outcome of a row group that a fault hits.

    mode "reset": status 9 with failed mask 15, as the ctl domain sends it at a dec reset.
    mode "subset": a status from codes and a non-empty failed mask inside columns.
    mode "absent": no status frame at all (a card reset), results discarded.
    mode "lost": the scan command was lost, and the scheduler ends the row group with a one-row
    scan of its own: status 1, failed mask 15, row count 1, nothing selected and no result frame.
    mode "gap": the bridge fails it at the transmit sequence gap of a tx reset, and discards its
    result and status frames.
    mode "exact": every row's outcome is known, so its result and status frames are compared as
    those of a good row group are, status and failed mask included.
    mode "either": it passes as the model predicts, or fails as in mode "subset", where the
    specification leaves both open.
    """
    mode: str
    codes: tuple = ()
    columns: int = 0xF


@dataclass
class RowGroup:
    scan: object
    columns: dict
    # register messages: (place, message), place "before" or "after" the scan, a fraction of the
    # way through the page frames, or "end" after them
    control: list = field(default_factory=list)
    expect: Expect = None
    # the group's first frame on each VC waits for this (condition, argument), from its scan
    # command on if the third element is true
    hold: tuple = None
    # or until some microseconds after a message of an earlier group has left: (message, us)
    hold_after: tuple = None
    # the script may drop its unsent frames (they still take their sequence numbers)
    abandon: bool = False
    # page frames in this order of (column, page index) instead of merged by rows
    page_order: list = None
    # pages that fail in the engine: (column, page index) to (status, body bytes delivered)
    page_faults: dict = field(default_factory=dict)
    # payload words of a page's first frame: (column, page index) to words
    first_words: dict = field(default_factory=dict)
    # payload words of the scan command frame, fewer than 29 for one too short to be read
    scan_words: int = None


@dataclass
class TopCase:
    groups: list
    options: link.RxOptions = field(default_factory=link.RxOptions)
    script: list = field(default_factory=list)
    trailer: list = field(default_factory=list)
    trailer_hold: tuple = None
    words: list = None
    index: list = None
    records: list = None
    outcomes: list = None


def scan_frame(scan, words=None):
    return link.RxFrame(link.RX_TYPE_DATA, 0, scan.words()[:words])


def message_frame(message):
    message.frame = link.RxFrame(link.RX_TYPE_DATA, 0, [message.word()])
    return message.frame


def place_control(group, pages):
    """The group's frames in link order: control before, scan, control after, pages, control at the end."""
    before = [message_frame(m) for where, m in group.control if where == "before"]
    after = [message_frame(m) for where, m in group.control if where == "after"]
    end = [message_frame(m) for where, m in group.control if where == "end"]
    middle = list(pages)
    inside = sorted(((where, m) for where, m in group.control if isinstance(where, float)),
                    key=lambda item: item[0])
    for where, message in reversed(inside):
        middle.insert(int(where * len(pages)), message_frame(message))
    return before, [scan_frame(group.scan, group.scan_words)] + after + middle + end


def build(case):
    """Frame every row group, apply the link faults and predict the transmit frames."""
    sections, tag = [], 0x100
    for group in case.groups:
        tag = tag_pages(group.columns.values(), tag)
        per_column = []
        for number, column in sorted(group.columns.items()):
            frames = []
            for page in column.pages:
                for frame in link.page_frames(page, link.page_vc(number, page.desc.page_index),
                                              case.options.max_words,
                                              group.first_words.get((number, page.desc.page_index))):
                    frame.column = number
                    frame.row_group = group.scan.row_group
                    frames.append(frame)
            per_column.append(frames)
        if group.page_order:
            by_page = {}
            for frames in per_column:
                for frame in frames:
                    by_page.setdefault((frame.column, frame.page_index), []).append(frame)
            pages = [f for key in group.page_order for f in by_page.pop(key)]
            pages += link.interleave([[f for f in frames if (f.column, f.page_index) in by_page]
                                      for frames in per_column])
        else:
            pages = link.interleave(per_column)
        before, rest = place_control(group, pages)
        group.frames = before + rest
        group.scan_frames = rest
        if before:
            sections.append(before)
        sections.append(rest)
    trailer = [message_frame(m) for m in case.trailer]
    if trailer:
        sections.append(trailer)
    case.words, case.index = link.rx_stream(sections, case.options)

    # held frames: the first of each VC in a held group
    for group in case.groups:
        if group.hold:
            hold_group(case, group, *group.hold[:2], from_scan=len(group.hold) > 2 and group.hold[2])
    for group in case.groups:
        if getattr(group, "hold_after", None):
            hold_group(case, group, WHEN_AFTER_SENT, AfterSent(group.hold_after[0].frame, group.hold_after[1]))
    if case.trailer_hold and trailer:
        case.script.append((ACT_HOLD_FRAME,) + tuple(case.trailer_hold) + (trailer[0],))
    for group in case.groups:
        if group.abandon:
            for frame in group.frames:
                if frame.vc != 0:
                    frame.abandon = True

    # frames that the engine never stores
    lost = set()
    for start, count, frame in case.index:
        if frame.dropped or frame.bad_crc:
            if frame.type == link.RX_TYPE_DATA and frame.vc == 0:
                raise ValueError("a lost control frame leaves no scan to predict")
            lost.add(id(frame))

    case.records, case.outcomes = [], []
    for group in case.groups:
        rows, statuses, allowed = {}, {}, set()
        for number, column in group.columns.items():
            items = []
            for page in column.pages:
                frames = [f for _, _, f in case.index if f.tag == page.desc.tag and f.type == 0
                          and f.column == number]
                hit = [f for f in frames if id(f) in lost]
                if hit:
                    items.append(LanePage(page, ST_SEQ_GAP, 0))
                    allowed |= {ST_SEQ_GAP, ST_MISSING} if hit[0].first else {ST_SEQ_GAP}
                elif (number, page.desc.page_index) in group.page_faults:
                    items.append(LanePage(page, *group.page_faults[number, page.desc.page_index]))
                else:
                    items.append(LanePage(page))
            rows[number], statuses[number] = lane_rows(items, group.scan.row_count,
                                                       group.scan.row_group)
            if statuses[number] not in (0, ST_SEQ_GAP):
                allowed.add(statuses[number])
        outcome = row_group_outcome(group.scan, rows_for(group.scan, rows), statuses)
        case.outcomes.append(outcome)
        exact = group.expect is not None and group.expect.mode == "exact"
        either = group.expect is not None and group.expect.mode == "either"
        if either:
            if not outcome.good:
                raise ValueError("row group %d may fail, but the model does not see it pass" % group.scan.row_group)
            case.records.append((PASS_OR_FAIL, 0, [group.scan.row_group, sum(1 << code for code in group.expect.codes),
                                                   group.expect.columns], None))
        if group.expect is not None and not exact and not either:
            case.records += expect_records(group)
        elif outcome.good or exact:
            case.records += [(kind, vc, words, None) for kind, vc, words in outcome.frames]
        else:
            case.records.append((SKIP_RESULTS, 1, [group.scan.row_group], None))
            status_words = outcome.frames[-1][2]
            masks = [0x0F00FFFF, 0xFFFFFFFF, 0, 0]
            allow = sum(1 << s for s in allowed)
            case.records.append((STATUS_LOOSE, 0, status_words, (masks, allow)))

    # replies, in the order of their reads
    for message in control_messages(case):
        if isinstance(message, RegRead):
            if id(message.frame) in lost:
                raise ValueError("a lost register read leaves no reply to predict")
            case.records.append(message.expected(case))
    return case


def hold_group(case, group, condition, argument, from_scan=False):
    heads = {}
    for frame in group.scan_frames if from_scan else group.frames:
        heads.setdefault(frame.vc, frame)
    for frame in heads.values():
        case.script.append((ACT_HOLD_FRAME, condition, argument, frame))


def control_messages(case):
    """Register messages in link order."""
    by_frame = {id(m.frame): m for g in case.groups for _, m in g.control}
    by_frame.update({id(m.frame): m for m in case.trailer})
    return [by_frame[id(f)] for _, _, f in case.index if id(f) in by_frame]


def expect_records(group):
    scan, expect = group.scan, group.expect
    if expect.mode == "absent":
        return [(DISCARD_RESULTS, 1, [scan.row_group], None)]
    if expect.mode == "gap":
        return [(BRIDGE_FAILED, 0, [scan.row_group], None)]
    if expect.mode == "lost":
        return [(TX_STATUS, 0, [scan.row_group & 0xFFFF | ST_SEQ_GAP << 16 | 0xF << 24, 1, 0, 0], None)]
    words = [scan.row_group & 0xFFFF, scan.row_count & 0xFFFFFFFF, 0, 0]
    skip = (SKIP_RESULTS, 1, [scan.row_group], None)
    if expect.mode == "reset":
        words[0] |= ST_RESET << 16 | 0xF << 24
        return [skip, (STATUS_LOOSE, 0, words, ([0x0F00FFFF, 0xFFFFFFFF, 0, 0], 1 << ST_RESET))]
    allow = sum(1 << code for code in expect.codes)
    return [skip, (STATUS_SUBSET, 0, words, ([0x0000FFFF, 0xFFFFFFFF, 0, 0], allow, expect.columns))]


def rows_for(scan, rows):
    full = {}
    for c in range(1, 5):
        full[c] = rows.get(c, [(0, 0)] * scan.row_count)
    return full


def record_entries(record):
    """A transmit record as 32-bit entries: type, vc, count, words, then masks and allowed set."""
    kind, vc, words, loose = record
    out = [kind, vc, len(words)] + list(words)
    if loose:
        out += list(loose[0]) + list(loose[1:])
    return out
