import copy
import random

from . import cases, link
from .lane import ST_LINK_DOWN, ST_MISSING, ST_SEQ_GAP
from .pages import ENC_BITPACKED, ENC_HYBRID, plain_column, random_values
from .scan import Predicate, Scan
from .top import (ACT_ABANDON, ACT_BAD_CRCS, ACT_HOLD_FRAME, ACT_STOP_CLOCK, CONTROL_DEC, REG_CONTROL,
                  REG_ID, RESET_WAIT_US, STATUS_SUBSET, WHEN_AFTER_SENT, WHEN_LINK_UPS,
                  WHEN_REPLIES, WHEN_SENT, WHEN_STATUSES, AfterSent, Expect, RegRead, RegWrite, RowGroup,
                  TopCase, build, hold_group)

PREDICATES = {1: Predicate(lower=0x4000_0000, lower_enable=True),
              2: Predicate(upper=700, upper_enable=True),
              3: Predicate(upper=0x8000_0000, upper_enable=True),
              4: Predicate(lower=100, lower_enable=True)}


def stored_group(rng, row_group, rows, page_rows, codec="none"):
    """Columns keyed by number, INT32 on odd columns and hybrid width 11 on even ones.

    codec is one for every column, or a codec for each column number.
    """
    columns = {}
    for number, split in page_rows.items():
        page_codec = codec.get(number, "none") if isinstance(codec, dict) else codec
        if number % 2:
            values = [rng.getrandbits(32) for _ in range(rows)]
            columns[number] = plain_column(values, page_rows=split, codec=page_codec, row_group=row_group)
        else:
            values = random_values(rows, 11, rng, repeat=0.3)
            columns[number] = plain_column(values, width=11, encoding=ENC_HYBRID, page_rows=split,
                                           codec=page_codec, row_group=row_group)
    mask = sum(1 << (number - 1) for number in columns)
    table = cases.truth_table(lambda b1, b2, b3, b4: (b1 and b2) or b3 or b4)
    scan = Scan(row_group, rows, mask, table, {number: PREDICATES[number] for number in columns})
    return RowGroup(scan, columns)


def page_frames(group, column, index):
    return [f for f in group.frames if f.vc != 0 and f.column == column and f.page_index == index]


def number_of(case, frame):
    return next(n for n, (_, _, f) in enumerate(case.index) if f is frame)


def lossy(make_groups, lose):
    """Build twice: once clean to number the frames that lose() picks, then with them lost.

    lose(groups) gives RxOptions fields ("bad_crc", "drop") as lists of frames.
    """
    clean_groups = make_groups()
    clean = build(TopCase(clean_groups))
    picked = {kind: tuple(number_of(clean, f) for f in frames) for kind, frames in lose(clean_groups).items()}
    groups = make_groups()
    return groups, build(TopCase(groups, link.RxOptions(**picked)))


# chunk aborts and drains across row groups

def drain_gap():
    """A drain left by an abort meets the gap of a lost descriptor in the next row group.

    Column 1 of the first row group loses a frame inside page 1, so both of its VCs drain. The
    second row group's column 1 page 0 opens a run of eight bad CRCs, which takes the link down.
    No first frame has reached VC 1 since the abort, so the gap marker arrives while it drains.
    """
    def make():
        rng = random.Random(120)
        first = stored_group(rng, 120, 600, {1: 300, 2: 600})
        second = stored_group(rng, 121, 600, {1: 300, 2: 600})
        second.expect = Expect("subset", (ST_SEQ_GAP, ST_LINK_DOWN, ST_MISSING), 0b0011)
        second.hold = (WHEN_STATUSES, 1)
        after = stored_group(rng, 122, 400, {1: 200, 2: 400})
        after.control = [("before", RegRead(REG_ID)), ("before", RegRead(REG_CONTROL))]
        after.hold = (WHEN_STATUSES, 2)
        return [first, second, after]

    def lose(groups):
        first, second = groups[:2]
        return {"drop": [page_frames(first, 1, 1)[2]], "bad_crc": [page_frames(second, 1, 0)[0]]}

    groups, case = lossy(make, lose)
    case.script.append((ACT_BAD_CRCS, WHEN_SENT, page_frames(groups[1], 1, 0)[0], 7))
    return "top", case, None


def stolen_page():
    """The next row group's page 1 arrives where a row group with a lost page 1 descriptor expects it.

    Row group 130 aborts column 1 with a frame lost inside page 1, and row group 131 sends only
    page 0 of column 1, so VC 2 still drains when row group 132 loses its page 1 descriptor to a
    bad CRC. Row group 133 sends its own page 1 on VC 2 right behind.
    """
    def make():
        rng = random.Random(130)
        groups = [stored_group(rng, 130, 600, {1: 300, 2: 600}),
                  stored_group(rng, 131, 300, {1: 300, 2: 300}),
                  stored_group(rng, 132, 600, {1: 200, 2: 600}),
                  stored_group(rng, 133, 400, {1: 200, 2: 400})]
        groups[2].expect = Expect("subset", (ST_SEQ_GAP, ST_MISSING), 0b0001)
        return groups

    def lose(groups):
        return {"drop": [page_frames(groups[0], 1, 1)[2]], "bad_crc": [page_frames(groups[2], 1, 1)[0]]}

    return "top", lossy(make, lose)[1], None


def lookahead_chunk():
    """A chunk ends while the next row group's page 0 waits as the column's look-ahead page.

    Column 2's last page of row group 140 is held until row group 141's column 1 page 0 has
    left the bridge, so lane 1 stalls inside its own last page of 140 and 141's page 0 is
    enqueued behind it. Row group 141 sends no page 1 on column 1, and its page 3 waits for the
    status frame of 140, so it arrives where index 1 is expected once page 0 has left.
    """
    rng = random.Random(140)
    groups = [stored_group(rng, 140, 800, {1: [100, 100, 100, 500], 2: [100, 100, 100, 500]}),
              stored_group(rng, 141, 400, {1: 100, 2: 100}),
              stored_group(rng, 142, 400, {1: 100, 2: 100})]
    del groups[1].columns[1].pages[1]
    case = build(TopCase(groups))
    look_ahead = page_frames(groups[1], 1, 0)[0]
    case.script.append((ACT_HOLD_FRAME, WHEN_AFTER_SENT, AfterSent(look_ahead, 2), page_frames(groups[0], 2, 3)[0]))
    case.script.append((ACT_HOLD_FRAME, WHEN_STATUSES, 1, page_frames(groups[1], 1, 3)[0]))
    return "top", case, None


def lookahead_abort():
    """A look-ahead page of the next row group loses a frame while the column's head page runs.

    Row group 150's column 2 last page is held, so lane 1 stalls inside 150's last page on
    column 1. Row group 151 sends deflate pages on columns 1 and 4, and its column 1 page 0
    takes a look-ahead engine and loses its second frame.
    """
    def make():
        rng = random.Random(150)
        first = stored_group(rng, 150, 600, {1: [100, 500], 2: [100, 500]})
        return [first, stored_group(rng, 151, 600, {1: 600, 4: 600}, codec="dynamic")]

    def lose(groups):
        return {"drop": [page_frames(groups[1], 1, 0)[1]]}

    groups, case = lossy(make, lose)
    revealed = page_frames(groups[1], 1, 0)[2]
    case.script.append((ACT_HOLD_FRAME, WHEN_AFTER_SENT, AfterSent(revealed, 3), page_frames(groups[0], 2, 1)[0]))
    return "top", case, None


# register messages behind a scan command that waits

def wide_group(rng, row_group):
    """2,000 rows on four columns of width 16 in two stored pages each."""
    columns = {number: plain_column(random_values(2000, 16, rng), width=16, page_rows=1000,
                                    row_group=row_group) for number in range(1, 5)}
    predicates = {number: Predicate(upper=0x4000 * number, upper_enable=True) for number in columns}
    table = cases.truth_table(lambda b1, b2, b3, b4: (b1 and b2) or (b3 and not b4))
    return RowGroup(Scan(row_group, 2000, 0xF, table, predicates), columns)


def hold_pages(case, group, index, condition, argument):
    """Hold each column's page index of a row group, and every later frame of its VC."""
    for number in group.columns:
        case.script.append((ACT_HOLD_FRAME, condition, argument, page_frames(group, number, index)[0]))


def reset_behind_scan():
    """A dec reset written while the second of two back-to-back scan commands waits.

    The first row group's second pages are held, and the bridge writes CONTROL bit 0 3 us after
    the second scan command has left, then sends no data frame until the reset's status frame.
    """
    rng = random.Random(160)
    first, second, reset = reset_pair(rng, 160)
    after = stored_group(rng, 162, 400, {1: 200, 2: 400})
    after.control = [("before", RegRead(REG_ID)), ("before", RegRead(REG_CONTROL))]
    after.hold_after = (reset, RESET_WAIT_US)
    case = build(TopCase([first, second, after]))
    hold_reset_pair(case, first, second, reset)
    return "top", case, None


def reset_pair(rng, first_id):
    """Two row groups of wide_group back to back, and a dec reset written behind the second scan command."""
    first, second = wide_group(rng, first_id), wide_group(rng, first_id + 1)
    reset = RegWrite(REG_CONTROL, CONTROL_DEC)
    second.control = [("after", reset)]
    first.expect = Expect("reset")
    second.expect = Expect("absent")
    first.abandon = second.abandon = True
    return first, second, reset


def hold_reset_pair(case, first, second, reset):
    hold_pages(case, first, 1, WHEN_STATUSES, 1)
    hold_pages(case, second, 0, WHEN_STATUSES, 1)
    case.script.append((ACT_HOLD_FRAME, WHEN_AFTER_SENT, AfterSent(second.scan_frames[0], 3), reset.frame))
    case.script.append((ACT_ABANDON, WHEN_SENT, reset.frame, 0))


def read_behind_scan():
    """A register read sent while the second of two back-to-back scan commands waits.

    The bridge holds the first row group's second pages until the read is answered.
    """
    rng = random.Random(170)
    first, second = wide_group(rng, 170), wide_group(rng, 171)
    second.control = [("after", RegRead(REG_ID))]
    case = build(TopCase([first, second]))
    hold_pages(case, first, 1, WHEN_REPLIES, 1)
    return "top", case, None


# a scan command lost on the link

def spoil_crc(case, frame):
    start, count, _ = next(entry for entry in case.index if entry[2] is frame)
    case.words[start + count - 1] ^= 1
    frame.bad_crc = True


def lose_scan(case, group):
    """Spoil the CRC of a row group's scan command. The group must have been built with Expect("lost")."""
    if group.expect is None or group.expect.mode != "lost":
        raise ValueError("row group %d loses its scan command but does not expect it" % group.scan.row_group)
    spoil_crc(case, group.scan_frames[0])


def last_page_frame(group):
    return [f for f in group.frames if f.vc != 0][-1]


def hold_page_frames(case, group, condition, argument):
    """Hold a row group's first page frame on each VC that reaches the link, and every later frame of that VC."""
    heads = {}
    for frame in group.frames:
        if frame.vc != 0 and not frame.dropped:
            heads.setdefault(frame.vc, frame)
    for frame in heads.values():
        case.script.append((ACT_HOLD_FRAME, condition, argument, frame))


def lost_behind(first_id):
    """A running row group, one whose scan command is lost, and one after them."""
    rng = random.Random(first_id)
    running = stored_group(rng, first_id, 600, {1: 300, 2: 300})
    lost = stored_group(rng, first_id + 1, 150, {1: 150, 2: 150})
    lost.expect = Expect("lost")
    after = stored_group(rng, first_id + 2, 150, {1: 150, 2: 150})
    return running, lost, after, build(TopCase([running, lost, after]))


def lost_scan():
    """A scan command lost, its pages sent, a row group on the same columns 30 us later.

    The lost row group is the first after the card reset, so its id is 0 and the next one's 1.
    """
    rng = random.Random(180)
    lost = stored_group(rng, 0, 150, {1: 150, 2: 150})
    lost.expect = Expect("lost")
    after = stored_group(rng, 1, 150, {1: 150, 2: 150})
    case = build(TopCase([lost, after], trailer=[RegRead(REG_ID)], trailer_hold=(WHEN_STATUSES, 2)))
    hold_group(case, after, WHEN_AFTER_SENT, AfterSent(last_page_frame(lost), 30))
    lose_scan(case, lost)
    return "top", case, None


def lost_scan_late():
    """The lost row group's pages arrive after the next row group's scan command has been taken.

    Row group 191's pages are held until the status frame of 190, so 192's scan command, read
    while 190 runs, is taken before any page of 191 is checked. 191 still ends ahead of 192.
    """
    running, lost, after, case = lost_behind(190)
    hold_page_frames(case, lost, WHEN_STATUSES, 1)
    lose_scan(case, lost)
    return "top", case, None


def lost_scan_ids():
    """Two scan commands lost, the first one's id found across the wrap from 65,535 to 0.

    Row group 0 is the first after the card reset, so the control channel finds it from the id
    65,535 that the reset leaves, and row group 2 from the good row group 1 before it.
    """
    rng = random.Random(200)
    groups = [stored_group(rng, group_id, 150, {1: 150, 2: 150}) for group_id in range(4)]
    for lost in groups[0], groups[2]:
        lost.expect = Expect("lost")
    case = build(TopCase(groups))
    hold_group(case, groups[1], WHEN_AFTER_SENT, AfterSent(last_page_frame(groups[0]), 30))
    hold_group(case, groups[2], WHEN_STATUSES, 2)
    hold_group(case, groups[3], WHEN_AFTER_SENT, AfterSent(last_page_frame(groups[2]), 30))
    for lost in groups[0], groups[2]:
        lose_scan(case, lost)
    return "top", case, None


def lost_scan_pair():
    """Two scan commands lost in a row, the later row group's pages checked first.

    Row group 210 runs on column 2 alone with its last page held, so 211's pages (column 2
    only) wait behind it while 212's pages (column 1 only) reach a free column. Both scan
    commands are lost. The hold ends 5 us after 212's first page frame has left.
    """
    rng = random.Random(210)
    running = stored_group(rng, 210, 600, {2: [300, 300]})
    first = stored_group(rng, 211, 150, {2: 150})
    second = stored_group(rng, 212, 150, {1: 150})
    for lost in first, second:
        lost.expect = Expect("lost")
    after = stored_group(rng, 213, 150, {1: 150, 2: 150})
    case = build(TopCase([running, first, second, after]))
    release = AfterSent(page_frames(second, 1, 0)[0], 5)
    case.script.append((ACT_HOLD_FRAME, WHEN_AFTER_SENT, release, page_frames(running, 2, 1)[0]))
    hold_group(case, after, WHEN_STATUSES, 1)
    for lost in first, second:
        lose_scan(case, lost)
    return "top", case, None


def lost_scan_link():
    """The link goes down before any frame shows the lost scan command.

    The forwarded clock stops for 10 us, 1 us after the row group's last page frame has left.
    The runner gives this case a long idle gap, and the case's closing idle frame waits for the
    link-up with the next row group, so no idle frame shows the loss before the stop. The lost
    row group is the first after the card reset (id 0).
    """
    rng = random.Random(220)
    lost = stored_group(rng, 0, 150, {1: 150, 2: 150})
    lost.expect = Expect("lost")
    after = stored_group(rng, 1, 150, {1: 150, 2: 150})
    after.hold = (WHEN_LINK_UPS, 2)
    case = build(TopCase([lost, after]))
    closing = case.index[-1][2]
    if closing.type != link.RX_TYPE_IDLE:
        raise ValueError("the case must close with an idle frame")
    case.script.append((ACT_HOLD_FRAME, WHEN_LINK_UPS, 2, closing))
    case.script.append((ACT_STOP_CLOCK, WHEN_AFTER_SENT, AfterSent(last_page_frame(lost), 1), 10000))
    lose_scan(case, lost)
    return "top", case, None


def lost_scan_drain():
    """A scan command lost while column 1 still drains from an abort of the row group before.

    Row group 240 loses a frame inside column 1's page 1, so both of column 1's VCs drain, and
    241's scan command is lost. 242 follows 30 us after 241's last page frame.
    """
    def make():
        rng = random.Random(240)
        groups = [stored_group(rng, 240, 600, {1: 300, 2: 600}),
                  stored_group(rng, 241, 300, {1: 150, 2: 300}),
                  stored_group(rng, 242, 300, {1: 150, 2: 300})]
        groups[1].expect = Expect("lost")
        return groups

    groups, case = lossy(make, lambda groups: {"drop": [page_frames(groups[0], 1, 1)[2]]})
    hold_group(case, groups[2], WHEN_AFTER_SENT, AfterSent(last_page_frame(groups[1]), 30))
    lose_scan(case, groups[1])
    return "top", case, None


def register_loss(first_id, outage=False):
    """A register write lost on VC 0, then row groups whose pages leave the bridge before their scan commands.

    The write follows the first row group and is shown lost by the bridge's idle frames. The
    second row group's scan command is held until 5 us after its first page frame, as a bridge
    short of VC 0 credit sends it. With outage, the forwarded clock stops for 10 us 1 us after
    that page frame, so the scan command arrives only after the link recovery, and the third row
    group waits for the second one's status frame.
    """
    rng = random.Random(first_id)
    first = stored_group(rng, first_id, 300, {1: 300, 2: 300})
    lost = RegWrite(REG_CONTROL, 0)
    first.control = [("end", lost)]
    second = stored_group(rng, first_id + 1, 300, {1: 150, 2: 300})
    second.control = [("before", RegRead(REG_ID))]
    third = stored_group(rng, first_id + 2, 300, {1: 300, 2: 300})
    if outage:
        second.expect = Expect("subset", (ST_SEQ_GAP, ST_LINK_DOWN, ST_MISSING), 0b0011)
        third.hold = (WHEN_STATUSES, 2)
    case = build(TopCase([first, second, third]))
    spoil_crc(case, lost.frame)
    hold_page_frames(case, second, WHEN_STATUSES, 1)
    pages = [f for f in second.frames if f.vc != 0]
    case.script.append((ACT_HOLD_FRAME, WHEN_AFTER_SENT, AfterSent(pages[0], 5), second.frames[0]))
    if outage:
        case.script.append((ACT_STOP_CLOCK, WHEN_AFTER_SENT, AfterSent(pages[0], 1), 10000))
        # its pages were in flight at the link-down, so it may also end as a lost row group
        for n, (kind, vc, words, loose) in enumerate(case.records):
            if kind == STATUS_SUBSET and words[0] == second.scan.row_group:
                case.records[n] = (kind, vc, words, ([0x0000FFFF, 0, 0, 0],) + loose[1:])
    return "top", case, None


def lost_register():
    return register_loss(250)


def lost_register_outage():
    return register_loss(310, outage=True)


def lost_scan_read():
    """The lost row group's pages arrive after the next scan command is read and before it is taken.

    Row group 260 runs with column 2's last page held, 261's scan command is lost and its pages
    wait until 2 us after 262's scan command has left, and 260's held page follows 2 us after
    261's first page frame.
    """
    running, lost, after, case = lost_behind(260)
    hold_page_frames(case, lost, WHEN_AFTER_SENT, AfterSent(after.scan_frames[0], 2))
    release = AfterSent(page_frames(lost, 1, 0)[0], 2)
    case.script.append((ACT_HOLD_FRAME, WHEN_AFTER_SENT, release, page_frames(running, 2, 1)[0]))
    lose_scan(case, lost)
    return "top", case, None


def lost_scan_queue():
    """A scan command lost between two that wait, while the row group before them runs.

    Row group 300 runs with column 2's last page held until 3 us after 303's scan command has
    left, so 301's scan command waits, 302's is lost and 303's queues behind them.
    """
    rng = random.Random(300)
    groups = [stored_group(rng, 300, 600, {1: 300, 2: 300})] + \
        [stored_group(rng, group_id, 150, {1: 150, 2: 150}) for group_id in (301, 302, 303)]
    groups[2].expect = Expect("lost")
    case = build(TopCase(groups))
    release = AfterSent(groups[3].scan_frames[0], 3)
    case.script.append((ACT_HOLD_FRAME, WHEN_AFTER_SENT, release, page_frames(groups[0], 2, 1)[0]))
    lose_scan(case, groups[2])
    return "top", case, None


# scan commands lost with every frame of their row groups, or in a burst

def packed_group(rng, row_group, page_rows, width, encoding=ENC_BITPACKED, codec="none", column=1, repeat=0.0):
    """One column of stored or deflate pages of narrow values, selected below half their range."""
    rows = sum(page_rows)
    values = random_values(rows, width, rng, repeat)
    columns = {column: plain_column(values, width=width, encoding=encoding, page_rows=page_rows, codec=codec,
                                    row_group=row_group)}
    table = cases.truth_table(lambda *bits: bits[column - 1])
    predicate = Predicate(upper=(1 << width - 1) - 1, upper_enable=True)
    return RowGroup(Scan(row_group, rows, 1 << column - 1, table, {column: predicate}), columns)


def lost_scan_whole():
    """A scan command and the one frame of its row group's only page lost in one burst of two bad CRCs.

    Row group 0 passes first, so row group 1's id follows it. Row group 1 has one hybrid page of
    48 rows on column 1, whose single frame goes right behind the scan command. Row group 2 on
    column 1 follows 30 us after that frame, reads as the next scan command and ends row group 1.
    """
    rng = random.Random(500)
    first = packed_group(rng, 0, [120, 80], 10)
    lost = packed_group(rng, 1, [48], 9, ENC_HYBRID, repeat=0.3)
    lost.expect = Expect("lost")
    after = packed_group(rng, 2, [90, 70], 12)
    case = build(TopCase([first, lost, after]))
    hold_group(case, after, WHEN_AFTER_SENT, AfterSent(last_page_frame(lost), 30))

    page = page_frames(lost, 1, 0)
    frames = [f for _, _, f in case.index]
    if len(page) != 1 or frames.index(page[0]) != frames.index(lost.scan_frames[0]) + 1:
        raise ValueError("the lost page must be one frame right behind its scan command")
    spoil_crc(case, page[0])
    lose_scan(case, lost)
    return "top", case, None


def burst_group(rng, row_group):
    """50 to 200 rows on a random set of columns, one to three stored pages a column of narrow values."""
    rows = rng.randint(50, 200)
    chosen = [number for number in range(1, 5) if rng.random() < 0.5] or [rng.randint(1, 4)]
    columns, predicates = {}, {}
    for number in chosen:
        count = rng.randint(1, 3)
        cuts = sorted(rng.sample(range(1, rows), count - 1))
        split = [end - start for start, end in zip([0] + cuts, cuts + [rows])]
        width = rng.randint(2, 12)
        encoding = rng.choice((ENC_BITPACKED, ENC_HYBRID))
        columns[number] = plain_column(random_values(rows, width, rng, repeat=0.3), width=width, encoding=encoding,
                                       page_rows=split, row_group=row_group)
        predicates[number] = Predicate(upper=(1 << width - 1) - 1, upper_enable=True)
    mask = sum(1 << number - 1 for number in columns)
    table = cases.truth_table(lambda b1, b2, b3, b4: b1 or b2 or b3 or b4)
    return RowGroup(Scan(row_group, rows, mask, table, predicates), columns)


def lost_burst(seed, count=None):
    """Three or four scan commands lost back to back in one burst of bad CRCs, their pages all arriving.

    A good row group goes first. The lost scan commands wait for its status frame, and their pages
    wait until the last of them has left, so nothing else is sent between them. The pages follow
    in row group order, and the draw is repeated until no VC holds more of them than its six slots,
    because they wait in the receive buffer until the next scan command is read. That one belongs
    to a row group on all four columns, sent 30 us after the last lost page frame, and another
    row group follows it.
    """
    rng = random.Random(seed)
    count = count or rng.choice((3, 4))
    first = stored_group(rng, 0, 200, {1: 100, 2: 200, 3: 200, 4: 200})
    while True:
        lost = [burst_group(rng, row_group) for row_group in range(1, count + 1)]
        trial = build(TopCase([copy.deepcopy(group) for group in lost]))
        held = {}
        for _, _, frame in trial.index:
            if frame.type == link.RX_TYPE_DATA and frame.vc != 0:
                held[frame.vc] = held.get(frame.vc, 0) + 1
        if max(held.values()) <= link.RX_SLOTS[1]:
            break
    for group in lost:
        group.expect = Expect("lost")
    after = [stored_group(rng, count + 1, 300, {1: 150, 2: 300, 3: 100, 4: 300}),
             stored_group(rng, count + 2, 200, {1: 200, 2: 100, 3: 200, 4: 200})]
    case = build(TopCase([first] + lost + after))

    case.script.append((ACT_HOLD_FRAME, WHEN_STATUSES, 1, lost[0].scan_frames[0]))
    for group in lost:
        hold_page_frames(case, group, WHEN_SENT, lost[-1].scan_frames[0])
    for group in after:
        hold_group(case, group, WHEN_AFTER_SENT, AfterSent(last_page_frame(lost[-1]), 30))
    for group in lost:
        lose_scan(case, group)
    return "top", case, None


# a drain that meets a slot release still waiting for its grant

def drain_release():
    """An abort that starts while column 1's other VC waits for the grant of a slot release.

    Row group 1 has three stored bit-packed pages of width 13 on column 1: page 0 of 14 rows in
    two frames on VC 1, the first holding only the descriptor, page 1 of 485 rows in four frames
    on VC 2 and page 2 of 27 rows in one frame on VC 1. Page 1's descriptor frame is lost, and
    its other frames go first, so the gap marker waits at the head of VC 2 for its turn. The turn
    comes with the cycle in which page 0 may start, and the abort starts as VC 1 enters the body
    of page 0's first frame and asks to release it. Row group 2 has three deflate pages of hybrid
    width-24 values, one frame each, its scan command right behind row group 1's and its pages
    6 us after that. The abort must drain page 0's second frame too, or row group 2 finds it at
    the head of VC 1 and fails with status 7. Row group 0 fills the slots of VC 1 first, because
    a peek past the end of a short frame reads what the slot held before.
    """
    def make():
        rng = random.Random(520)
        before = stored_group(rng, 0, 1200, {1: 600})
        first = packed_group(rng, 1, [14, 485, 27], 13)
        first.first_words = {(1, 0): link.DESCRIPTOR_WORDS}
        first.page_order = [(1, 1), (1, 0), (1, 2)]
        first.expect = Expect("subset", (ST_SEQ_GAP,), 0b0001)
        second = packed_group(rng, 2, [50, 50, 42], 24, ENC_HYBRID, codec="dynamic", repeat=0.6)
        return [before, first, second]

    groups, case = lossy(make, lambda groups: {"drop": [page_frames(groups[1], 1, 1)[0]]})
    first, second = groups[1:]
    check_layout(first, [2, 4, 1])
    check_layout(second, [1, 1, 1])
    hold_page_frames(case, first, WHEN_SENT, second.scan_frames[0])
    hold_page_frames(case, second, WHEN_AFTER_SENT, AfterSent(first.scan_frames[0], 6))
    return "top", case, None


def drain_release_mirror():
    """The abort of drain_release raised by the gap on VC 1 while VC 2 releases a first frame.

    Row group 0 has three stored hybrid pages of 32-bit values on column 1: page 0 of 20 rows,
    page 1 of 160 rows in four frames on VC 2, the first holding only the descriptor, and page 2
    of 153 rows in three frames on VC 1, whose descriptor frame is lost. Page 2's other frames
    go before page 1's, so the gap marker waits at the head of VC 1 for the turn of page 2, which
    comes as page 1 may start. Row group 1 has two stored pages on column 1, its scan command
    sent after row group 0's status frame and its pages 100 us later.
    """
    def make():
        rng = random.Random(530)
        first = packed_group(rng, 0, [20, 160, 153], 32, ENC_HYBRID)
        first.first_words = {(1, 1): link.DESCRIPTOR_WORDS}
        first.page_order = [(1, 0), (1, 2), (1, 1)]
        first.expect = Expect("subset", (ST_SEQ_GAP,), 0b0001)
        second = packed_group(rng, 1, [120, 80], 16)
        return [first, second]

    groups, case = lossy(make, lambda groups: {"drop": [page_frames(groups[0], 1, 2)[0]]})
    first, second = groups
    check_layout(first, [1, 4, 3])
    case.script.append((ACT_HOLD_FRAME, WHEN_STATUSES, 1, second.scan_frames[0]))
    hold_page_frames(case, second, WHEN_AFTER_SENT, AfterSent(second.scan_frames[0], 100))
    return "top", case, None


def check_layout(group, frames):
    layout = [len(page_frames(group, 1, n)) for n in range(len(group.columns[1].pages))]
    if layout != frames:
        raise ValueError("row group %d pages take %s frames, not %s" % (group.scan.row_group, layout, frames))


# the last scan commands lost, with only idle frames behind them

def empty_group(row_group):
    """A scan command of no active column, as the bridge sends one to end the row group before."""
    return RowGroup(Scan(row_group, 0, 0, 0), {})


def lost_scan_last(seed=None, page_lost=False, empty_behind=True, register=False):
    """The last scan commands lost, and nothing but idle frames or a register read behind them.

    Row group 0 passes on column 1 and the next scan command waits for its status frame. Row
    group 1 is 29 rows of one stored hybrid page of width 8 on column 1. Its page is one frame,
    sent after the scan command of no active column of row group 2 (empty_behind) or after a
    register read (register). Every scan command behind row group 0 has a bad CRC, and the page
    frame too with page_lost. The bridge then has nothing more to send. A seed draws row group 1
    (20 to 80 rows on a random column, bit-packed or hybrid, width 4 to 15), page_lost and
    empty_behind.
    """
    rng = random.Random(540 if seed is None else seed)
    first = packed_group(rng, 0, [120, 108], 8)
    if seed is None:
        lost = packed_group(rng, 1, [29], 8, ENC_HYBRID, repeat=0.3)
    else:
        page_lost, empty_behind = rng.random() < 0.5, rng.random() < 0.5
        lost = packed_group(rng, 1, [rng.randint(20, 80)], rng.randint(4, 15), rng.choice((ENC_BITPACKED, ENC_HYBRID)),
                            column=rng.randint(1, 4), repeat=0.3)
    groups = [first, lost]
    if empty_behind:
        groups.append(empty_group(2))
    if register:
        lost.control = [("after", RegRead(REG_ID))]
    for group in groups[1:]:
        group.expect = Expect("lost")
    case = build(TopCase(groups))

    number = next(iter(lost.columns))
    page = page_frames(lost, number, 0)
    if len(page) != 1:
        raise ValueError("row group 1's page takes %d frames, not one" % len(page))
    behind = [f for group in groups[1:] for f in group.frames if f.vc == 0]
    case.script.append((ACT_HOLD_FRAME, WHEN_STATUSES, 1, lost.scan_frames[0]))
    case.script.append((ACT_HOLD_FRAME, WHEN_SENT, behind[-1], page[0]))
    for group in groups[1:]:
        lose_scan(case, group)
    if page_lost:
        spoil_crc(case, page[0])
    return "top", case, None


# scan commands lost after a dec reset, and one too short to be read

def single_frame_page(group):
    (number, column), = group.columns.items()
    page = page_frames(group, number, 0)
    if len(column.pages) != 1 or len(page) != 1:
        raise ValueError("row group %d must have one page in one frame" % group.scan.row_group)
    return page[0]


def lost_scan_after_reset():
    """A scan command lost after a dec reset that met no row group, with only idle frames behind it.

    Row group 0 passes on column 1, and the bridge writes CONTROL bit 0 once its status frame has
    arrived. Row group 1 is 29 rows of one stored hybrid page of width 8 in one frame, held until
    20 us after the write. Its scan command has a bad CRC, its page frame is good, and the bridge
    then has nothing more to send.
    """
    rng = random.Random(550)
    first = packed_group(rng, 0, [120, 108], 8)
    reset = RegWrite(REG_CONTROL, CONTROL_DEC)
    lost = packed_group(rng, 1, [29], 8, ENC_HYBRID, repeat=0.3)
    lost.control = [("before", reset)]
    lost.expect = Expect("lost")
    case = build(TopCase([first, lost]))

    page = single_frame_page(lost)
    case.script.append((ACT_HOLD_FRAME, WHEN_STATUSES, 1, reset.frame))
    for frame in lost.scan_frames[0], page:
        case.script.append((ACT_HOLD_FRAME, WHEN_AFTER_SENT, AfterSent(reset.frame, RESET_WAIT_US), frame))
    lose_scan(case, lost)
    return "top", case, None


def lost_scan_after_reset_flush():
    """A dec reset flushes a scan command that waits, and the first scan command after it is lost.

    Row groups 0 and 1 are those of reset_behind_scan, so row group 0 ends with the status frame
    of the reset and row group 1 with none. Row group 2 is one page of 29 stored hybrid rows in
    one frame, held until 20 us after the write. Its scan command has a bad CRC, and the bridge
    then has nothing more to send.
    """
    rng = random.Random(560)
    first, second, reset = reset_pair(rng, 0)
    lost = packed_group(rng, 2, [29], 8, ENC_HYBRID, repeat=0.3)
    lost.expect = Expect("lost")
    lost.hold_after = (reset, RESET_WAIT_US)
    case = build(TopCase([first, second, lost]))

    single_frame_page(lost)
    hold_reset_pair(case, first, second, reset)
    lose_scan(case, lost)
    return "top", case, None


def short_scan():
    """A scan command of 28 payload words, one short of a scan command, between two good row groups.

    Row group 1's frame has opcode 3 and its id but lacks the staging word. Its one page (40 stored
    hybrid rows of width 10 on column 1, one frame) follows it, and every frame goes back to back.
    """
    rng = random.Random(570)
    first = packed_group(rng, 0, [120, 108], 8)
    short = packed_group(rng, 1, [40], 10, ENC_HYBRID, repeat=0.3)
    short.scan_words = len(short.scan.words()) - 1
    short.expect = Expect("lost")
    after = packed_group(rng, 2, [90, 70], 12)
    case = build(TopCase([first, short, after]))
    single_frame_page(short)
    return "top", case, None
