import random

from . import deflate, parquet
from .lane import ST_BAD_DEFLATE, ST_PARITY, ST_RESET
from .pages import (ENC_BITPACKED, ENC_HYBRID, KIND_DATA, dictionary_column, make_page, plain_column,
                    random_values)
from .scan import Scan
from .top import (ACT_BAD_CRCS_QUIET, ACT_CARD_RESET, ACT_HOLD_FRAME, ACT_STOP_CLOCK, CONTROL_INF,
                  REG_CONTROL, REG_CRC_ERRORS, REG_ID, REG_RECOVERIES, WHEN_AFTER_ACTION, WHEN_AFTER_SENT,
                  WHEN_LINK_UPS, WHEN_STATUSES, WHEN_TIME_NS, AfterSent, Expect, RegRead, RegWrite, RowGroup,
                  TopCase, build)

SELECT_ALL = 0xFFFF


def values_scan(row_group, rows, **extra):
    return Scan(row_group, rows, 0b0001, SELECT_ALL, values_mode=True, value_width=2, output_mask=0b0001,
                **extra)


def bitmap_scan(row_group, rows, **extra):
    return Scan(row_group, rows, 0b0001, SELECT_ALL, **extra)


def append_plain(column, values, width, encoding, row_group):
    """A plain data page after a dictionary column's index pages, as a writer's fallback makes."""
    first = len(column.values)
    body = parquet.hybrid_encode(values, width) if encoding == ENC_HYBRID else parquet.pack_bits(values, width)
    page = make_page(KIND_DATA, encoding, width, values, body, first_row=first, row_group=row_group)
    page.desc.page_index = len(column.pages)
    column.pages[-1].desc.last_page = False
    page.desc.last_page = True
    column.pages.append(page)
    column.values += list(values)
    return column


# plain pages behind SRAM dictionary lookups

LOOKUP_BASE = 5000


def lookup_then_plain(index_rows, index_page_rows, plain_rows, encoding):
    def make():
        rng = random.Random(101 + encoding)
        dictionary = [rng.getrandbits(32) for _ in range(2100)]
        indices = [rng.randrange(len(dictionary)) for _ in range(index_rows)]
        column = dictionary_column(dictionary, indices, page_rows=index_page_rows, row_group=110)
        append_plain(column, [rng.getrandbits(32) for _ in range(plain_rows)], 32, encoding, 110)
        scan = values_scan(110, index_rows + plain_rows, dict_base=[LOOKUP_BASE, 0, 0, 0])
        return "top", build(TopCase([RowGroup(scan, {1: column})])), None
    return make


# surplus bit-packed groups, an empty page, then the next row group

def surplus_then_empty(dictionary_after):
    def make():
        rng = random.Random(111)
        rows = 5
        values = [rng.getrandbits(20) for _ in range(rows)]
        run = parquet.BitPacked(values + [0] * (6 * 8 - rows))
        first = plain_column(values, 20, ENC_HYBRID, page_rows=[rows, 0], runs=[[run], []], row_group=120)
        groups = [RowGroup(values_scan(120, rows), {1: first})]
        if dictionary_after:
            dictionary = [rng.getrandbits(32) for _ in range(500)]
            second = dictionary_column(dictionary, [rng.randrange(500) for _ in range(100)], page_rows=50,
                                       row_group=121, width=11)
        else:
            second = plain_column(random_values(100, 8, rng), 8, ENC_BITPACKED, page_rows=50, row_group=121)
        groups.append(RowGroup(values_scan(121, 100), {1: second}))
        return "top", build(TopCase(groups)), None
    return make


# failed rows

def gap_rows():
    """Rows 16 to 31 of 64 have no page, in bitmap and in values mode."""
    rng = random.Random(131)
    groups = []
    for group_id, scan in ((130, bitmap_scan(130, 64)), (131, values_scan(131, 64))):
        values = [rng.getrandbits(32) for _ in range(64)]
        column = plain_column(values, page_rows=[16, 16, 32], row_group=group_id)
        del column.pages[1]
        column.pages[1].desc.page_index = 1
        group = RowGroup(scan, {1: column})
        group.expect = Expect("exact")
        groups.append(group)
    return "top", build(TopCase(groups)), None


PARITY_BASE, PARITY_INDEX = 0x10000, 4000


def parity_rows():
    """A parity error on the first lookup of the middle page fails exactly that page's rows.

    The runner flips a parity bit of word PARITY_BASE + PARITY_INDEX, the same word as top_parity's,
    and only the first row of page 2 looks that entry up.
    """
    rng = random.Random(132)
    dictionary = [rng.getrandbits(32) for _ in range(4096)]
    groups = []
    for group_id, scan in ((132, bitmap_scan), (133, values_scan)):
        indices = [rng.randrange(PARITY_INDEX) for _ in range(300)]
        indices[100] = PARITY_INDEX
        column = dictionary_column(dictionary, indices, page_rows=100, row_group=group_id)
        group = RowGroup(scan(group_id, 300, dict_base=[PARITY_BASE, 0, 0, 0]), {1: column})
        group.page_faults = {(1, 2): (ST_PARITY, 0)}
        group.expect = Expect("exact")
        groups.append(group)
    return "top", build(TopCase(groups)), None


# pages cut in an inflate engine

CUT_ENTRIES, CUT_WIDTH, LONG_RUN = 751, 16, 40


def cut_runs(rng, count, long_at, start):
    """RLE runs at width 16 with a run of LONG_RUN rows whose header is body byte long_at.

    The body's runs begin at byte start. Every run but the long one has a one-byte header and
    two value bytes, and the first run's header is padded to bring the long run into place.
    """
    pad = (long_at - start - 3) % 3
    runs, values, at = [], [], start
    while at < long_at:
        value, length = rng.randrange(CUT_ENTRIES), 2
        runs.append(parquet.Rle(value, length, 1 + pad if not runs else None))
        at += 3 + (pad if len(runs) == 1 else 0)
        values += [value] * length
    if at != long_at:
        raise ValueError("the long run cannot start at byte %d" % long_at)
    value = rng.randrange(CUT_ENTRIES)
    runs.append(parquet.Rle(value, LONG_RUN))
    values += [value] * LONG_RUN
    while len(values) < count:
        value, length = rng.randrange(CUT_ENTRIES), min(rng.randrange(1, 7), count - len(values))
        runs.append(parquet.Rle(value, length))
        values += [value] * length
    return runs, values


def index_column(rng, pages, long_at, codec, row_group):
    """An on-chip dictionary column of 751 entries whose index pages hold RLE runs only."""
    dictionary = [rng.getrandbits(32) for _ in range(CUT_ENTRIES)]
    runs, values = [], []
    for count in pages:
        page_runs, page_values = cut_runs(rng, count, long_at, 1)
        runs.append(page_runs)
        values += page_values
    return dictionary_column(dictionary, values, page_rows=list(pages), codec=codec, dict_codec="none",
                             row_group=row_group, width=CUT_WIDTH, runs=runs)


def inf_reset_index():
    """An inf reset while an engine holds half of an index page, cut after the header of a long RLE run.

    The page is a stored deflate block, so the engine has the body bytes of the page's first
    frame (219) when the rest of the page is held back, and the lane takes them in whole words
    of four (216). A run of 40 rows has its header at byte 215, so its value is missing. The
    rest of the page is sent once the reset has left the bridge.
    """
    rng = random.Random(141)
    rows = 1340
    col1 = plain_column(random_values(rows, 4, rng), 4, ENC_BITPACKED, page_rows=[450, 450, 440],
                        codec="dynamic", row_group=140)
    col3 = index_column(rng, (670, 670), 215, "stored", 140)
    hit = RowGroup(Scan(140, rows, 0b0101, SELECT_ALL, values_mode=True, value_width=2, output_mask=0b0101),
                   {1: col1, 3: col3})
    reset = RegWrite(REG_CONTROL, CONTROL_INF)
    hit.control = [("end", reset)]
    hit.expect = Expect("subset", (ST_RESET,), 0b0101)
    after = RowGroup(values_scan(141, 300),
                     {1: plain_column(random_values(300, 12, rng), 12, ENC_HYBRID, page_rows=150,
                                      codec="dynamic", row_group=141)},
                     hold_after=(reset, 20))
    after.control = [("before", RegRead(REG_ID)), ("before", RegRead(REG_CONTROL))]
    case = build(TopCase([hit, after]))
    page = [f for f in hit.frames if f.column == 3 and f.page_index == 1]
    if len(page[0].payload) * 8 - 32 - 5 != 219:
        raise ValueError("the first frame of the index page no longer holds 219 body bytes")
    case.script += [(ACT_HOLD_FRAME, WHEN_AFTER_SENT, AfterSent(page[0], 5), reset.frame),
                    (ACT_HOLD_FRAME, WHEN_AFTER_SENT, AfterSent(reset.frame, 5), page[1])]
    return "top", case, None


def require_malformed(stream, what):
    """Raise unless zlib rejects the stream."""
    try:
        deflate.zlib_inflate(stream)
    except Exception:
        return
    raise ValueError(f"the {what} stream inflates")


def cut_stream(page, keep):
    """Keep the first keep bytes of a deflate page's stream, which leaves it malformed."""
    page.link_body = page.link_body[:keep]
    page.desc.link_bytes = keep
    require_malformed(page.link_body, "cut")


def malformed_deflate():
    """Stored deflate blocks cut short after the header of a long RLE run, in a hybrid and in an index page.

    A stored block passes its bytes through unchanged, so the engine delivers exactly the kept
    bytes after the five-byte block header. The hybrid page is cut after its first run's header,
    so every row of that page fails and the row group's outcome is exact.
    """
    rng = random.Random(151)
    long_at = 60
    runs, values = [], []
    for count, at in ((150, 75), (150, 0)):
        page_runs, page_values = cut_runs(rng, count, at, 0)
        runs.append(page_runs)
        values += page_values
    hybrid = plain_column(values, CUT_WIDTH, ENC_HYBRID, page_rows=[150, 150], codec="stored", runs=runs,
                          row_group=150)
    index = index_column(rng, (300, 300), long_at, "stored", 151)
    groups = []
    for group_id, column, cut, kept in ((150, hybrid, 1, 1), (151, index, 1, long_at + 1)):
        page = column.pages[cut]
        cut_stream(page, 5 + kept)
        group = RowGroup(values_scan(group_id, len(column.values)), {1: column})
        group.page_faults = {(1, page.desc.page_index): (ST_BAD_DEFLATE, kept)}
        groups.append(group)
    groups[0].expect = Expect("exact")
    good = plain_column(random_values(200, 9, rng), 9, ENC_HYBRID, page_rows=200, codec="dynamic",
                        row_group=152)
    groups.append(RowGroup(values_scan(152, 200), {1: good}))
    return "top", build(TopCase(groups)), None


def carry_table_stream(rng):
    """A dynamic block whose literal code has 160 codes of length 1, then filler bytes.

    Its code space at length 10 is 0x14000, which carries out of 16 bits, and that of length 11
    is 0x8000, so the engine's limit pass stops on a next code of 0x10000. Every code length is
    sent as a plain 4-bit symbol of the code length code.
    """
    lit = [1] * 159 + [0] * 97 + [1]
    dist = [1, 1]
    clen = [4] * 16 + [0, 0, 0]
    writer = deflate.BitWriter()
    deflate.dynamic_header(writer, len(lit), len(dist), [clen[symbol] for symbol in deflate.CODE_LENGTH_ORDER])
    codes = deflate.canonical_codes(clen)
    for length in lit + dist:
        writer.put_code(*codes[length])
    stream = writer.flush() + bytes(rng.getrandbits(8) for _ in range(30))
    require_malformed(stream, "carry table")
    return stream


def bad_deflate_table():
    """A deflate page whose literal code carries out of 16 bits, then a good page of the same column.

    The column's only page in row group 170 fails with status 3 before any byte, and the page of
    row group 171 takes the same home engine after it. Both row groups are compared exactly.
    """
    rng = random.Random(171)
    bad = plain_column(random_values(120, 9, rng), 9, ENC_HYBRID, page_rows=120, codec="dynamic",
                       row_group=170)
    page = bad.pages[0]
    page.link_body = carry_table_stream(rng)
    page.desc.link_bytes = len(page.link_body)
    first = RowGroup(values_scan(170, 120), {1: bad})
    first.page_faults = {(1, page.desc.page_index): (ST_BAD_DEFLATE, 0)}
    first.expect = Expect("exact")
    good = plain_column(random_values(200, 9, rng), 9, ENC_HYBRID, page_rows=200, codec="dynamic",
                        row_group=171)
    second = RowGroup(values_scan(171, 200), {1: good})
    return "top", build(TopCase([first, second])), None


# link faults

def small_group(rng, group_id, rows=200):
    column = plain_column(random_values(rows, 11, rng), 11, ENC_HYBRID, page_rows=rows // 2, row_group=group_id)
    return RowGroup(values_scan(group_id, rows), {1: column})


def quiet_bad_crcs():
    """Eight bad CRCs on an idle link, and no good frame until the engine asks for training."""
    rng = random.Random(161)
    first, second = small_group(rng, 160), small_group(rng, 161)
    second.hold = (WHEN_LINK_UPS, 2)
    second.control = [("before", RegRead(REG_RECOVERIES, 1))]
    case = build(TopCase([first, second]))
    case.script.append((ACT_BAD_CRCS_QUIET, WHEN_STATUSES, 1, 8))
    return "top", case, None


def idle_then_stop():
    """An idle link for 30 us, then the forwarded clock stopped for 10 us."""
    rng = random.Random(162)
    first, second = small_group(rng, 162), small_group(rng, 163)
    first.hold = (WHEN_TIME_NS, 110_000)
    second.hold = (WHEN_LINK_UPS, 2)
    second.control = [("before", RegRead(REG_RECOVERIES, 1))]
    case = build(TopCase([first, second]))
    case.script.append((ACT_STOP_CLOCK, WHEN_STATUSES, 1, 10_000))
    return "top", case, None


def card_reset_stopped(from_power_up):
    """A card reset while the forwarded clock is stopped, after a completed row group or from power-up."""
    def make():
        rng = random.Random(163)
        groups = [small_group(rng, 164), small_group(rng, 165)]
        # counters restart with the card reset, and the frame that it cuts may be counted
        groups[-1].control = [("before", RegRead(REG_ID)), ("before", RegRead(REG_RECOVERIES, 0)),
                              ("before", RegRead(REG_CRC_ERRORS, 0, mask=0xFFFF_FFFE))]
        if from_power_up:
            groups = groups[-1:]
            groups[0].hold = (WHEN_LINK_UPS, 1)
            case = build(TopCase(groups))
            case.script += [(ACT_STOP_CLOCK, 0, 0, 100_000), (ACT_CARD_RESET, WHEN_TIME_NS, 20_000, 2_000)]
        else:
            groups[1].hold = (WHEN_LINK_UPS, 2)
            case = build(TopCase(groups))
            # the bridge stops its clock, resets the card 10 us later and resumes 250 us after that
            case.script += [(ACT_STOP_CLOCK, WHEN_STATUSES, 1, 262_000),
                            (ACT_CARD_RESET, WHEN_AFTER_ACTION, len(case.script) + 65536 * 10, 2_000)]
        return "top", case, None
    return make
