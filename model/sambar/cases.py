import copy
import random

from . import deflate, link, parquet
from .lane import LanePage, ST_CRC, ST_RESET
from .pages import (ENC_BITPACKED, ENC_HYBRID, KIND_DATA, alternating_runs, dictionary_column,
                    make_page, plain_column, random_values)
from .scan import Predicate, Scan
from .lane import ST_LINK_DOWN, ST_MISSING, ST_PARITY, ST_SEQ_GAP
from .top import (ACT_ABANDON, ACT_BAD_CRCS, ACT_DROP, ACT_CARD_RESET, ACT_HOLD_CREDIT, ACT_HOLD_FRAME,
                  ACT_NO_RECOVERY, ACT_STOP_CLOCK, CONTROL_DEC, CONTROL_INF, CONTROL_RETRAIN,
                  CONTROL_SRAM, CONTROL_TX, REG_CONTROL, REG_CRC_ERRORS, REG_ID, REG_LAST_STATUS,
                  REG_RECOVERIES, REG_SNAPSHOT, REG_STATUS, STATUS_CORE_LOCKED,
                  STATUS_IN_PROGRESS, STATUS_LINK_UP, STATUS_TX_LOCKED, STREAMS, WHEN_LINK_UPS,
                  WHEN_NOW, WHEN_REPLIES, WHEN_RESULTS, WHEN_SENT, WHEN_SRAM_READS,
                  WHEN_AFTER_SENT, WHEN_STATUSES, WHEN_TIME_NS, RESET_WAIT_US, AfterSent, Expect,
                  RegRead, RegWrite, RowGroup,
                  TopCase, build, counter_address, hold_group)
from .units import LaneGroup, abort_page, inflate_page
from . import cases_faults as faults
from . import cases_scheduler as scheduler
from . import cases_recovery as recovery
from . import cases_rows


def truth_table(function):
    """Truth table of function(b1, b2, b3, b4)."""
    table = 0
    for index in range(16):
        if function(*[index >> k & 1 for k in range(4)]):
            table |= 1 << index
    return table


def signed32(rng):
    return rng.getrandbits(32)


# top level

def four_columns(rng, rows, row_group, codecs=("none", "dynamic", "none", "fixed"),
                 page_rows=(1000, 1200, 1500, 1000), dict_entries=2048):
    col1 = plain_column([signed32(rng) for _ in range(rows)], page_rows=page_rows[0],
                        codec=codecs[0], row_group=row_group)
    col2 = plain_column(random_values(rows, 7, rng, repeat=0.6), width=7, encoding=ENC_HYBRID,
                        page_rows=page_rows[1], codec=codecs[1], row_group=row_group)
    dictionary = [rng.getrandbits(32) for _ in range(dict_entries)]
    indices = [rng.randrange(dict_entries) for _ in range(rows)]
    indices[:2] = [0, dict_entries - 1]
    col3 = dictionary_column(dictionary, indices, page_rows=page_rows[2], codec=codecs[2],
                             row_group=row_group)
    col4 = plain_column(random_values(rows, 5, rng), width=5, page_rows=page_rows[3],
                        codec=codecs[3], msb_first=True, row_group=row_group)
    return {1: col1, 2: col2, 3: col3, 4: col4}


def four_column_scan(row_group, rows, **extra):
    predicates = {
        1: Predicate(lower=-1_000_000_000, upper=1_000_000_000, signed=True,
                     lower_enable=True, upper_enable=True),
        2: Predicate(upper=100, upper_enable=True, set_enable=True, constants=[3, 17, 99, 100, 64]),
        3: Predicate(lower=0x8000_0000, lower_enable=True),
        4: Predicate(lower=3, upper=20, lower_enable=True, upper_enable=True),
    }
    table = truth_table(lambda b1, b2, b3, b4: (b1 and b2) or (b3 ^ b4))
    return Scan(row_group, rows, 0xF, table, predicates, **extra)


def top_basic():
    rng = random.Random(11)
    group = RowGroup(four_column_scan(1, 3000), four_columns(rng, 3000, 1))
    return "top", build(TopCase([group])), None


def top_values():
    rng = random.Random(12)
    col1 = plain_column(random_values(1000, 20, rng, repeat=0.3), width=20, encoding=ENC_HYBRID,
                        page_rows=300, row_group=7)
    col2 = plain_column([signed32(rng) for _ in range(1000)], page_rows=450, codec="huffman",
                        row_group=7)
    scan1 = Scan(7, 1000, 0b0011, truth_table(lambda b1, b2, b3, b4: b1 or b2),
                 {1: Predicate(upper=300_000, upper_enable=True),
                  2: Predicate(lower=0, signed=True, lower_enable=True)},
                 values_mode=True, value_width=1, output_mask=0b0011)
    dictionary = [rng.getrandbits(32) for _ in range(300)]
    col3 = dictionary_column(dictionary, [rng.randrange(300) for _ in range(777)],
                             page_rows=[400, 0, 377], codec="stored", row_group=8)
    scan2 = Scan(8, 777, 0b0100, truth_table(lambda b1, b2, b3, b4: b3),
                 {3: Predicate(set_enable=True, constants=dictionary[:8])},
                 values_mode=True, value_width=0, output_mask=0b0100)
    groups = [RowGroup(scan1, {1: col1, 2: col2}), RowGroup(scan2, {3: col3})]
    return "top", build(TopCase(groups)), None


def top_offchip():
    rng = random.Random(13)
    dictionary = [rng.getrandbits(32) for _ in range(4096)]
    col1 = dictionary_column(dictionary, [rng.randrange(4096) for _ in range(2000)],
                             page_rows=700, row_group=3)
    col2 = plain_column(random_values(2000, 12, rng), width=12, page_rows=2000, codec="dynamic",
                        row_group=3)
    scan = Scan(3, 2000, 0b0011, truth_table(lambda b1, b2, b3, b4: b1 and not b2),
                {1: Predicate(lower=0x4000_0000, upper=0xC000_0000, lower_enable=True,
                              upper_enable=True),
                 2: Predicate(upper=2047, upper_enable=True)},
                values_mode=True, value_width=2, output_mask=0b0011,
                dict_base=[0x10000, 0, 0, 0], staging_base=0x20000, staging_size=0x40000)
    return "top", build(TopCase([RowGroup(scan, {1: col1, 2: col2})])), None


def top_short_frames():
    rng = random.Random(14)
    columns = four_columns(rng, 600, 2, page_rows=(200, 250, 300, 600), dict_entries=40)
    options = link.RxOptions(max_words=6, filler=0, idle_every=7, seq_start=0)
    return "top", build(TopCase([RowGroup(four_column_scan(2, 600), columns)], options)), None


def top_empty():
    rng = random.Random(15)
    empty = plain_column([], width=9, encoding=ENC_HYBRID, page_rows=[0], row_group=20)
    scan1 = Scan(20, 0, 0b0001, truth_table(lambda *b: True))
    col = plain_column(random_values(70, 9, rng), width=9, encoding=ENC_HYBRID,
                       page_rows=[0, 30, 0, 40], row_group=21)
    scan2 = Scan(21, 70, 0b0001, truth_table(lambda *b: b[0]),
                 {1: Predicate(upper=255, upper_enable=True)})
    return "top", build(TopCase([RowGroup(scan1, {1: empty}), RowGroup(scan2, {1: col})])), None


def top_deflate4(dict_entries=4096):
    rng = random.Random(16)
    rows = 3000
    col1 = plain_column([signed32(rng) for _ in range(rows)], page_rows=250, codec="dynamic",
                        row_group=5)
    col2 = plain_column(random_values(rows, 13, rng, repeat=0.5), width=13, encoding=ENC_HYBRID,
                        page_rows=700, codec="huffman", row_group=5)
    col3 = plain_column(random_values(rows, 6, rng), width=6, page_rows=1300, codec="fixed",
                        row_group=5)
    # sequential entries compress well, which keeps the limit case small on the link
    dictionary = [(i * 2654435761) & 0xFFFF_FFFF if i % 2 else i for i in range(dict_entries)]
    col4 = dictionary_column(dictionary, [rng.randrange(dict_entries) for _ in range(rows)],
                             page_rows=3000, codec="stored", dict_codec="dynamic", row_group=5)
    scan = Scan(5, rows, 0xF, truth_table(lambda b1, b2, b3, b4: b1 or (b2 and b3) or b4),
                {1: Predicate(upper=0x1000_0000, upper_enable=True),
                 2: Predicate(lower=4000, lower_enable=True),
                 3: Predicate(set_enable=True, constants=[1, 2, 3]),
                 4: Predicate(upper=100, upper_enable=True)},
                dict_base=[0, 0, 0, 0x60000], staging_base=0, staging_size=0x60000)
    return "top", build(TopCase([RowGroup(scan, {1: col1, 2: col2, 3: col3, 4: col4})])), None


def top_dict_limit():
    return top_deflate4(131072)


def faulted(fault, **base):
    """A faulty row group followed by a good one, with the fault picked from a clean build."""
    def make():
        rng = random.Random(17)
        groups = [RowGroup(four_column_scan(9, 1500),
                           four_columns(rng, 1500, 9, page_rows=(500, 600, 700, 1500),
                                        dict_entries=100)),
                  RowGroup(four_column_scan(10, 800),
                           four_columns(rng, 800, 10, page_rows=(400, 400, 400, 800),
                                        dict_entries=50))]
        clean = build(TopCase(copy.deepcopy(groups), link.RxOptions(**base)))
        options = link.RxOptions(**base, **fault(clean))
        return "top", build(TopCase(groups, options)), None
    return make


def frame_number(case, test):
    for number, (_, _, frame) in enumerate(case.index):
        if test(frame):
            return number
    raise LookupError("no frame fits")


def first_group(frame):
    return frame.type == 0 and frame.vc != 0 and frame.row_group == 9


def crc_on_data(case):
    n = frame_number(case, lambda f: first_group(f) and f.column == 1 and not f.first and not f.last)
    return {"bad_crc": (n,)}


def crc_on_descriptor(case):
    n = frame_number(case, lambda f: first_group(f) and f.column == 2 and f.first and f.page_index == 1)
    return {"bad_crc": (n,)}


def crc_on_idle(case):
    return {"bad_crc": (frame_number(case, lambda f: f.type == link.RX_TYPE_IDLE),)}


def drop_last(case):
    # the last frame of column 4's chunk, seen only through the sequence numbers that follow
    last = [n for n, (_, _, f) in enumerate(case.index) if first_group(f) and f.column == 4]
    return {"drop": (last[-1],)}


# registers, resets and recovery

def counter_reads():
    return [RegRead(counter_address(stream, which)) for stream in range(STREAMS) for which in range(4)]


def status_word(ordinal):
    """Word 0 of the status frame of the row group at this ordinal, for LAST_STATUS."""
    def value(case):
        outcome, group = case.outcomes[ordinal], case.groups[ordinal]
        return group.scan.row_group & 0xFFFF | outcome.status << 16 | outcome.failed_mask << 24
    return value


def frame_at(group, fraction):
    """The page frame a fraction of the way through a row group's frames on the link."""
    pages = [f for f in group.frames if f.vc != 0]
    return pages[int(fraction * (len(pages) - 1))]


def top_registers():
    rng = random.Random(41)
    first = RowGroup(four_column_scan(30, 2000),
                     four_columns(rng, 2000, 30, page_rows=(500, 600, 700, 2000), dict_entries=100))
    first.control = [("before", m) for m in [
        RegRead(REG_ID), RegRead(REG_CONTROL), RegRead(REG_STATUS), RegRead(REG_CRC_ERRORS, 0),
        RegRead(REG_RECOVERIES, 0), RegRead(REG_LAST_STATUS, 0, mask=0),
        RegWrite(REG_CONTROL, 0), RegRead(REG_CONTROL),
        # addresses outside the table read as 0, and writes to them or to ID change nothing
        RegRead(0x0001, 0), RegWrite(0x0001, 0x1234_5678), RegRead(0x0001, 0),
        RegWrite(REG_ID, 0x1234_5678), RegRead(REG_ID), RegRead(0x0008, 0), RegRead(0x01FF, 0),
        RegWrite(REG_SNAPSHOT)]]
    first.control += [("before", m) for m in counter_reads()]
    # the scan starts once the register bus has answered every read before it, so that the reads
    # placed among its page frames run while it is in progress
    first.hold = (WHEN_REPLIES, sum(1 for _, m in first.control if isinstance(m, RegRead)), True)
    # a scan is in progress while these run
    first.control += [(0.5, m) for m in [
        RegWrite(REG_SNAPSHOT),
        RegRead(REG_STATUS, STATUS_CORE_LOCKED | STATUS_TX_LOCKED | STATUS_LINK_UP | STATUS_IN_PROGRESS, 0x3F),
        RegWrite(REG_CONTROL, 0), RegRead(REG_CONTROL)]]
    first.control += [(0.5, RegRead(counter_address(s, w))) for s in (13, 14, 15, 16, 25) for w in range(4)]
    second = RowGroup(four_column_scan(31, 800),
                      four_columns(rng, 800, 31, page_rows=(400, 400, 400, 800), dict_entries=50))
    second.control = [("before", m) for m in [
        RegRead(REG_LAST_STATUS, status_word(0)),
        RegRead(REG_STATUS, STATUS_CORE_LOCKED | STATUS_TX_LOCKED | STATUS_LINK_UP, 0x3F),
        RegRead(REG_CRC_ERRORS, 0), RegRead(REG_RECOVERIES, 0)]]
    # the reads wait for the first status, and the second scan for their replies, because the
    # register bus can still be working through earlier reads when the scan command is read
    replies = sum(1 for _, m in first.control + second.control if isinstance(m, RegRead))
    # counters once the engine is quiet
    trailer = [RegWrite(REG_SNAPSHOT)] + counter_reads() + [RegRead(REG_LAST_STATUS, status_word(1))]
    case = build(TopCase([first, second], trailer=trailer, trailer_hold=(WHEN_STATUSES, 2)))
    hold_group(case, second, WHEN_REPLIES, replies, from_scan=True)
    case.script.append((ACT_HOLD_FRAME, WHEN_STATUSES, 1, second.frames[0]))
    return "top", case, None


def fault_pair(rng, first_id, codecs=("none", "dynamic", "none", "fixed"), rows=3000,
               page_rows=(1000, 1200, 1500, 1000), dict_entries=100):
    """A row group that a fault hits, and a small one after it that must pass."""
    hit = RowGroup(four_column_scan(first_id, rows),
                   four_columns(rng, rows, first_id, codecs=codecs, page_rows=page_rows,
                                dict_entries=dict_entries))
    after = RowGroup(four_column_scan(first_id + 1, 600),
                     four_columns(rng, 600, first_id + 1, page_rows=(300, 300, 600, 600),
                                  dict_entries=40))
    return hit, after


def scan_after_pages(case, group, microseconds=3):
    """Hold a row group's scan command until its first page frame on every VC has left.

    A dec reset leaves a pending loss on every VC, and the scheduler fails a column whose
    descriptor is needed while its VC stays empty with a pending loss for the loss bound
    (specification, "Scheduler"). A first frame ends the pending loss, so the pages go out
    ahead of the scan.
    """
    heads = {}
    for frame in group.frames:
        if frame.vc != 0:
            heads.setdefault(frame.vc, frame)
    order = {id(f): n for n, (_, _, f) in enumerate(case.index)}
    last = max(heads.values(), key=lambda f: order[id(f)])
    scan = group.scan_frames[0]
    case.script[:] = [a for a in case.script if not (a[0] == ACT_HOLD_FRAME and a[3] is scan)]
    case.script.append((ACT_HOLD_FRAME, WHEN_AFTER_SENT, AfterSent(last, microseconds), scan))


def reset_dec(abandon=ACT_ABANDON, after_expect=None):
    rng = random.Random(42)
    hit, after = fault_pair(rng, 40)
    hit.control = [(0.4, RegWrite(REG_CONTROL, CONTROL_DEC))]
    hit.expect = Expect("reset")
    hit.abandon = True
    after.expect = after_expect
    after.hold_after = (hit.control[0][1], RESET_WAIT_US)
    after.control = [("before", RegRead(REG_ID)), ("before", RegRead(REG_CONTROL))]
    after.control = [("after", m) for _, m in after.control]
    case = build(TopCase([hit, after]))
    control = hit.control[0][1].frame
    case.script.append((abandon, WHEN_SENT, control, 0))
    scan_after_pages(case, after)
    return "top", case, None


def reset_dec_gaps():
    # The reset row group's unsent frames keep their sequence numbers, as if lost on the link,
    # against the interface's rule for the bridge. The gaps then fail the next row group on
    # their VCs with status 1, as a lost descriptor would.
    return reset_dec(ACT_DROP, Expect("subset", (ST_SEQ_GAP,), 0xF))


def reset_inf():
    rng = random.Random(43)
    hit, after = fault_pair(rng, 44, codecs=("dynamic", "fixed", "dynamic", "huffman"),
                            page_rows=(3000, 1500, 3000, 3000))
    hit.control = [(0.3, RegWrite(REG_CONTROL, CONTROL_INF))]
    hit.expect = Expect("subset", (ST_RESET,), 0xF)
    after.hold_after = (hit.control[0][1], RESET_WAIT_US)
    after.control = [("before", RegRead(REG_ID)), ("before", RegRead(REG_CONTROL))]
    return "top", build(TopCase([hit, after])), None


def reset_tx():
    # values of every row, so that result frames flow through the whole row group
    rng = random.Random(47)
    hit = RowGroup(four_column_scan(60, 3000, values_mode=True, value_width=2, output_mask=0b0001),
                   four_columns(rng, 3000, 60, dict_entries=100))
    hit.scan.truth_table = truth_table(lambda *b: True)
    reset = RegWrite(REG_CONTROL, CONTROL_TX)
    hit.control = [(0.2, reset)]
    hit.expect = Expect("gap")
    after = RowGroup(four_column_scan(61, 600),
                     four_columns(rng, 600, 61, page_rows=(300, 300, 600, 600), dict_entries=40),
                     hold_after=(reset, RESET_WAIT_US))
    after.control = [("before", RegRead(REG_ID)), ("before", RegRead(REG_CONTROL))]
    case = build(TopCase([hit, after]))
    # the reset lands while the packer writes result frames and the link sends them
    case.script.append((ACT_HOLD_FRAME, WHEN_RESULTS, 8, reset.frame))
    return "top", case, None


def offchip_pair(rng, first_id, bases=(0x10000, 0x20000), entries=4096, rows=3000):
    """Columns 1 and 2 look up dictionaries in the SRAM, columns 3 and 4 are plain."""
    def columns(group_id, count, page_rows):
        out = {}
        for c, base in zip((1, 2), bases):
            dictionary = [rng.getrandbits(32) for _ in range(entries)]
            indices = [rng.randrange(entries) for _ in range(count)]
            out[c] = dictionary_column(dictionary, indices, page_rows=page_rows, row_group=group_id)
        out[3] = plain_column(random_values(count, 11, rng), width=11, encoding=ENC_HYBRID,
                              page_rows=page_rows, row_group=group_id)
        out[4] = plain_column([signed32(rng) for _ in range(count)], page_rows=page_rows,
                              row_group=group_id)
        return out

    def scan(group_id, count):
        return Scan(group_id, count, 0xF, truth_table(lambda b1, b2, b3, b4: (b1 and b2) or b3),
                    {1: Predicate(lower=0x4000_0000, lower_enable=True),
                     2: Predicate(upper=0xA000_0000, upper_enable=True),
                     3: Predicate(upper=1500, upper_enable=True),
                     4: Predicate(lower=0, signed=True, lower_enable=True)},
                    dict_base=[bases[0], bases[1], 0, 0], staging_base=0x40000, staging_size=0x20000)

    hit = RowGroup(scan(first_id, rows), columns(first_id, rows, 1000))
    after = RowGroup(scan(first_id + 1, 800), columns(first_id + 1, 800, 400))
    return hit, after


def reset_sram():
    # lookups outstanding on lanes 1 and 2 when the SRAM domain is reset
    rng = random.Random(44)
    hit, after = offchip_pair(rng, 48)
    hit.control = [(0.3, RegWrite(REG_CONTROL, CONTROL_SRAM))]
    hit.expect = Expect("subset", (ST_RESET,), 0b0011)
    after.hold_after = (hit.control[0][1], RESET_WAIT_US)
    after.control = [("before", RegRead(REG_ID)), ("before", RegRead(REG_CONTROL))]
    case = build(TopCase([hit, after]))
    control = hit.control[0][1].frame
    case.script.append((ACT_HOLD_FRAME, WHEN_SRAM_READS, 1500, control))
    return "top", case, None


def recovered(first_id, seed, action, value, codecs=("none", "dynamic", "none", "fixed"),
              control=None, recoveries=1):
    """A fault that takes the link down in the middle of a row group, then a row group that passes."""
    def make():
        rng = random.Random(seed)
        hit, after = fault_pair(rng, first_id, codecs=codecs)
        hit.expect = Expect("subset", (ST_SEQ_GAP, ST_LINK_DOWN, ST_MISSING), 0xF)
        if control is not None:
            hit.control = [(0.4, RegWrite(REG_CONTROL, control))]
        after.hold = (WHEN_LINK_UPS, 2)
        after.control = [("before", RegRead(REG_RECOVERIES, recoveries)),
                         ("before", RegRead(REG_CRC_ERRORS, 0, mask=0)),
                         ("before", RegRead(REG_STATUS))]
        case = build(TopCase([hit, after]))
        if action is not None:
            case.script.append((action, WHEN_SENT, frame_at(hit, 0.4), value))
        return "top", case, None
    return make


PARITY_BASE, PARITY_INDEX = 0x10000, 4000


def parity_error():
    """A parity error on one dictionary word fails column 1's page midway, then a row group passes.

    The runner flips a parity bit of word PARITY_BASE + PARITY_INDEX after every write to it, and
    only rows from 1,000 on look that entry up.
    """
    rng = random.Random(55)
    rows = 2000
    dictionary = [rng.getrandbits(32) for _ in range(4096)]
    indices = [rng.randrange(PARITY_INDEX) for _ in range(rows)]
    indices[1000] = indices[1500] = PARITY_INDEX
    hit = RowGroup(Scan(58, rows, 0b0011, truth_table(lambda b1, b2, b3, b4: b1 or b2),
                        {1: Predicate(lower=0x8000_0000, lower_enable=True),
                         2: Predicate(upper=100, upper_enable=True)},
                        dict_base=[PARITY_BASE, 0, 0, 0], staging_base=0x40000, staging_size=0x10000),
                   {1: dictionary_column(dictionary, indices, page_rows=700, row_group=58),
                    2: plain_column(random_values(rows, 10, rng), width=10, encoding=ENC_HYBRID,
                                    page_rows=rows, row_group=58)})
    hit.expect = Expect("subset", (ST_PARITY,), 0b0001)
    other = [rng.getrandbits(32) for _ in range(4096)]
    after = RowGroup(Scan(59, 800, 0b0001, truth_table(lambda b1, b2, b3, b4: b1),
                          {1: Predicate(lower=0x8000_0000, lower_enable=True)},
                          values_mode=True, value_width=2, output_mask=0b0001,
                          dict_base=[0x20000, 0, 0, 0], staging_base=0x40000, staging_size=0x10000),
                     {1: dictionary_column(other, [rng.randrange(4096) for _ in range(800)],
                                           page_rows=400, row_group=59)})
    return "top", build(TopCase([hit, after])), None


def reset_ctl():
    rng = random.Random(45)
    hit, after = fault_pair(rng, 52)
    hit.expect = Expect("absent")
    after.hold = (WHEN_LINK_UPS, 2)
    # the frame that the reset cuts short may be counted as it ends
    after.control = [("before", RegRead(REG_ID)), ("before", RegRead(REG_RECOVERIES, 0)),
                     ("before", RegRead(REG_CRC_ERRORS, 0, mask=0xFFFF_FFFE))]
    case = build(TopCase([hit, after]))
    case.script.append((ACT_CARD_RESET, WHEN_SENT, frame_at(hit, 0.4), 2000))
    return "top", case, None


def vc0_bypass():
    # result frames wait for VC 1 credit, which the bridge returns only after a VC 0 status frame
    rng = random.Random(46)
    hit = RowGroup(Scan(56, 3000, 0b0001, truth_table(lambda *b: True), values_mode=True,
                        value_width=2, output_mask=0b0001),
                   {1: plain_column([signed32(rng) for _ in range(3000)], page_rows=1000, row_group=56)})
    read = RegRead(REG_ID)
    reset = RegWrite(REG_CONTROL, CONTROL_DEC)
    hit.control = [(0.2, read), (0.2, reset)]
    hit.expect = Expect("reset")
    hit.abandon = True
    after = RowGroup(four_column_scan(57, 600),
                     four_columns(rng, 600, 57, page_rows=(300, 300, 600, 600), dict_entries=40),
                     hold_after=(reset, RESET_WAIT_US))
    case = build(TopCase([hit, after]))
    case.script += [(ACT_HOLD_CREDIT, WHEN_STATUSES, 1, 1),
                    (ACT_HOLD_FRAME, WHEN_REPLIES, 1, reset.frame),
                    (ACT_ABANDON, WHEN_SENT, reset.frame, 0)]
    case.script.append((ACT_HOLD_FRAME, WHEN_RESULTS, 4, read.frame))
    scan_after_pages(case, after)
    return "top", case, None


def dictionary_base_reuse(entries=16384):
    """Back-to-back row groups with different SRAM dictionaries for column 1 at one base."""
    def make():
        rng = random.Random(47)
        base = 0x10000
        groups = []
        for number, group_id in enumerate((60, 61)):
            rows = 2000
            dictionary = [rng.getrandbits(32) for _ in range(entries)]
            # the last words of the dictionary are looked up first
            indices = [entries - 1 - (i % 64) for i in range(200)] + \
                [rng.randrange(entries) for _ in range(rows - 200)]
            columns = {1: dictionary_column(dictionary, indices, page_rows=1000, row_group=group_id)}
            for c, other in ((2, 0x30000), (3, 0x50000)):
                other_dict = [rng.getrandbits(32) for _ in range(4096)]
                columns[c] = dictionary_column(other_dict, [rng.randrange(4096) for _ in range(rows)],
                                               page_rows=rows, row_group=group_id)
            scan = Scan(group_id, rows, 0b0111, truth_table(lambda b1, b2, b3, b4: b1 or (b2 and b3)),
                        {1: Predicate(lower=0x8000_0000, lower_enable=True),
                         2: Predicate(upper=0x2000_0000, upper_enable=True),
                         3: Predicate(upper=0x8000_0000, upper_enable=True)},
                        dict_base=[base, 0x30000, 0x50000, 0], staging_base=0x60000, staging_size=0x10000)
            group = RowGroup(scan, columns)
            if number == 1:
                # the first data page goes out ahead of its dictionary
                group.page_order = [(1, 1), (1, 0)]
            groups.append(group)
        return "top", build(TopCase(groups)), None
    return make


def late_lookups():
    """The second scan puts column 1's dictionary where column 2's was, while column 2's last lookups are late."""
    rng = random.Random(48)
    base = 0x10000
    rows = 1500
    dict_a = [rng.getrandbits(32) for _ in range(4096)]
    first_columns = {
        1: plain_column(random_values(rows, 9, rng), width=9, encoding=ENC_HYBRID, page_rows=rows,
                        row_group=62),
        2: dictionary_column(dict_a, [rng.randrange(4096) for _ in range(rows)], page_rows=500,
                             row_group=62)}
    first = RowGroup(Scan(62, rows, 0b0011, truth_table(lambda b1, b2, b3, b4: b2),
                          {2: Predicate(lower=0x1000_0000, lower_enable=True)},
                          values_mode=True, value_width=2, output_mask=0b0010,
                          dict_base=[0, base, 0, 0], staging_base=0x40000, staging_size=0x10000),
                     first_columns)
    dict_b = [rng.getrandbits(32) for _ in range(4096)]
    second = RowGroup(Scan(63, rows, 0b0001, truth_table(lambda b1, b2, b3, b4: b1),
                           {1: Predicate(lower=0x1000_0000, lower_enable=True)},
                           values_mode=True, value_width=2, output_mask=0b0001,
                           dict_base=[base, 0, 0, 0], staging_base=0x40000, staging_size=0x10000),
                      {1: dictionary_column(dict_b, [rng.randrange(4096) for _ in range(rows)],
                                            page_rows=750, row_group=63)})
    case = build(TopCase([first, second]))
    late = [f for f in first.frames if f.vc != 0 and f.column == 2 and f.page_index == 3]
    dictionary = [f for f in second.frames if f.vc != 0 and f.page_index == 0]
    case.script.append((ACT_HOLD_FRAME, WHEN_SENT, dictionary[min(5, len(dictionary) - 1)], late[0]))
    return "top", case, None


def healthy_link(groups, spacing_us):
    """Row groups spread over time on a drifting link that must never be recovered."""
    def make():
        rng = random.Random(49)
        spread = []
        for k in range(groups):
            group = RowGroup(four_column_scan(70 + k, 400),
                             four_columns(rng, 400, 70 + k, page_rows=(200, 200, 400, 400),
                                          dict_entries=30),
                             hold=(WHEN_TIME_NS, (k + 1) * spacing_us * 1000))
            spread.append(group)
        case = build(TopCase(spread, trailer=[RegRead(REG_RECOVERIES, 0)],
                             trailer_hold=(WHEN_STATUSES, groups)))
        case.script.append((ACT_NO_RECOVERY, WHEN_NOW, 0, 0))
        return "top", case, None
    return make


def many_runs(pairs=1500):
    """One page a column with thousands of runs: 8-value bit-packed runs between short RLE runs."""
    def make():
        rng = random.Random(50)
        lengths = [1 if rng.random() < 0.7 else rng.randrange(2, 6) for _ in range(pairs)]
        headers = (1, 1, 1, 2, 1, 3, 1, 5)
        columns = {}
        for c, width in zip((1, 2, 3), (1, 6, 32)):
            runs, values = [], []
            for i, length in enumerate(lengths):
                packed = [rng.getrandbits(width) for _ in range(8)]
                value = rng.getrandbits(width)
                runs.append(parquet.BitPacked(packed, headers[i % len(headers)]))
                runs.append(parquet.Rle(value, length, headers[(i + 3) % len(headers)]))
                values += packed + [value] * length
            columns[c] = plain_column(values, width, ENC_HYBRID, page_rows=[len(values)], runs=[runs],
                                      row_group=80)
        rows = len(columns[1].values)
        scan = Scan(80, rows, 0b0111, truth_table(lambda b1, b2, b3, b4: (b1 and b2) or b3),
                    {1: Predicate(lower=1, lower_enable=True),
                     2: Predicate(upper=40, upper_enable=True),
                     3: Predicate(upper=0x1000_0000, upper_enable=True)})
        return "top", build(TopCase([RowGroup(scan, columns)])), None
    return make


def rate_stored(megabytes=4):
    """Four stored columns at widths 6 to 16, bit-packed in pages of 20,000 values, for the rate run."""
    def make():
        rng = random.Random(90)
        widths = (6, 8, 12, 16)
        rows = int(megabytes * 8_000_000 / sum(widths)) // 20000 * 20000
        columns = {c: plain_column(random_values(rows, w, rng), width=w, page_rows=20000, row_group=90)
                   for c, w in zip((1, 2, 3, 4), widths)}
        scan = Scan(90, rows, 0xF, truth_table(lambda b1, b2, b3, b4: (b1 and b2) or (b3 and b4)),
                    {1: Predicate(upper=40, upper_enable=True), 2: Predicate(lower=100, lower_enable=True),
                     3: Predicate(upper=2000, upper_enable=True), 4: Predicate(lower=30000, lower_enable=True)})
        return "top", build(TopCase([RowGroup(scan, columns)])), None
    return make


def rate_deflate(megabytes=4):
    """Four columns of literal-only deflate pages for the rate run.

    Random 20-bit values as INT32 leave bytes that Huffman coding shrinks, so zlib writes Huffman
    blocks of literals rather than the stored blocks it picks for incompressible data.
    """
    def make():
        rng = random.Random(91)
        rows = int(megabytes * 1_000_000 / 16) // 4096 * 4096
        columns = {c: plain_column([rng.getrandbits(20) for _ in range(rows)], page_rows=4096,
                                   codec="huffman", row_group=91) for c in (1, 2, 3, 4)}
        scan = Scan(91, rows, 0xF, truth_table(lambda b1, b2, b3, b4: b1 and b2),
                    {1: Predicate(upper=0x1000_0000, upper_enable=True)},
                    staging_base=0, staging_size=0x7FFFF)
        return "top", build(TopCase([RowGroup(scan, columns)])), None
    return make


def rate_deflate_typical(megabytes=4):
    """Four INT32 columns of dynamic deflate pages of typical content, for the rate run.

    Every column carries 4 bytes a row, so the columns share the engines evenly, as the rate
    target assumes: values of a small range, values that repeat, slowly rising values like
    timestamps, and 24-bit values.
    """
    def make():
        rng = random.Random(92)
        rows = int(megabytes * 1_000_000 / 16) // 8192 * 8192
        rising, step = [], 1_700_000_000
        for _ in range(rows):
            step += rng.randrange(0, 40)
            rising.append(step)
        sources = [[rng.randrange(100_000) for _ in range(rows)],
                   random_values(rows, 32, rng, repeat=0.6),
                   rising,
                   [rng.getrandbits(24) for _ in range(rows)]]
        columns = {c: plain_column(values, page_rows=8192, codec="dynamic", row_group=92)
                   for c, values in zip((1, 2, 3, 4), sources)}
        scan = Scan(92, rows, 0xF, truth_table(lambda b1, b2, b3, b4: b1 and (b2 or b3 or b4)),
                    {1: Predicate(upper=5000, upper_enable=True), 2: Predicate(upper=100, upper_enable=True),
                     3: Predicate(lower=1_700_100_000, lower_enable=True),
                     4: Predicate(upper=3, upper_enable=True)},
                    staging_base=0, staging_size=0x7FFFF)
        return "top", build(TopCase([RowGroup(scan, columns)])), None
    return make


UNEVEN_PAGES = {1: [5_489, 28_213, 4_427, 9_871], 2: [1_367, 18_292, 16_056, 12_285],
                3: [5_046, 776, 12_536, 29_642], 4: [1_700, 19_142, 14_490, 12_668]}


def rate_deflate_uneven(divide=1):
    """Four columns of 32-bit values below 256 in four dynamic deflate pages each, of unequal sizes.

    With these page sizes and the staging area at word 200,000, a head page that was staged while
    it was a look-ahead page waits for the SRAM write port while lower engines deliver into their
    rings. divide shrinks every page for a shorter case.
    """
    def make():
        rng = random.Random(93)
        rows = 48_000 // divide
        columns = {}
        for c, sizes in UNEVEN_PAGES.items():
            pages = [round(size / divide) for size in sizes]
            if sum(pages) != rows:
                raise ValueError("column %d pages hold %d rows" % (c, sum(pages)))
            columns[c] = plain_column(random_values(rows, 8, rng, repeat=0.3), page_rows=pages, codec="dynamic",
                                      row_group=93)
        scan = Scan(93, rows, 0xF, truth_table(lambda b1, b2, b3, b4: (b1 or b2) and (b3 or b4)),
                    {1: Predicate(upper=60, upper_enable=True), 2: Predicate(lower=200, lower_enable=True),
                     3: Predicate(upper=127, upper_enable=True), 4: Predicate(lower=128, lower_enable=True)},
                    staging_base=200_000, staging_size=240_000)
        return "top", build(TopCase([RowGroup(scan, columns)])), None
    return make


# decode lane

def lane_bitpacked():
    rng = random.Random(21)
    groups = [LaneGroup(0, 8, [LanePage(make_page(KIND_DATA, ENC_BITPACKED, 3, list(range(8)),
                                                  bytes.fromhex("053977"), msb_first=True))])]
    number = 1
    for msb_first in (False, True):
        for width in range(1, 33):
            rows = 8 * width + 3 + rng.randrange(40)
            values = random_values(rows, width, rng)
            values[0], values[1] = (1 << width) - 1, 0
            column = plain_column(values, width, page_rows=[rows // 3, rows - rows // 3],
                                  msb_first=msb_first, row_group=number)
            groups.append(LaneGroup(number, rows, [LanePage(p) for p in column.pages]))
            number += 1
    return "lane", groups, random.Random(1)


def lane_hybrid():
    rng = random.Random(22)
    groups = []
    for width in range(1, 33):
        runs, values = alternating_runs(width, 6, rng)
        singles = [parquet.Rle(rng.getrandbits(width), 1) for _ in range(5)]
        more = random_values(50, width, rng, repeat=0.7)
        runs2 = singles + parquet.plan_runs(more, width)
        values2 = [r.value for r in singles] + more
        column = plain_column(values + values2, width, ENC_HYBRID,
                              page_rows=[len(values), len(values2)], runs=[runs, runs2],
                              row_group=width)
        groups.append(LaneGroup(width, len(values) + len(values2),
                                [LanePage(p) for p in column.pages]))
    return "lane", groups, random.Random(2)


def lane_dictionary(entries=(2048, 1, 5, 300)):
    rng = random.Random(23)
    groups = []
    for number, size in enumerate(entries, 1):
        dictionary = [rng.getrandbits(32) for _ in range(size)]
        rows = 600
        indices = [rng.randrange(size) for _ in range(rows)]
        indices[:2] = [0, size - 1]
        width = max(1, (size - 1).bit_length())
        runs, split = None, rows // 2
        if number == 4:
            # index pages with padded run headers of every size
            head_runs, head = alternating_runs(width, 8, rng)
            head = [v % size for v in head]
            head_runs = [parquet.BitPacked([v % size for v in r.values], r.header_bytes)
                         if isinstance(r, parquet.BitPacked) else
                         parquet.Rle(r.value % size, r.count, r.header_bytes) for r in head_runs]
            indices = head + indices[:rows - len(head)]
            runs, split = [head_runs, None], len(head)
        column = dictionary_column(dictionary, indices, page_rows=[split, rows - split],
                                   row_group=number, runs=runs)
        groups.append(LaneGroup(number, rows, [LanePage(p) for p in column.pages]))
    return "lane", groups, random.Random(3)


def lane_dict_sram(entries=4096):
    rng = random.Random(24)
    dictionary = [rng.getrandbits(32) for _ in range(entries)]
    indices = [rng.randrange(entries) for _ in range(1000)]
    indices[:2] = [0, entries - 1]
    column = dictionary_column(dictionary, indices, page_rows=400, row_group=1)
    return "lane", [LaneGroup(1, 1000, [LanePage(p) for p in column.pages], dict_base=0x2000)], None


def lane_dict_limit():
    return lane_dict_sram(131072)


def lane_errors():
    rng = random.Random(25)
    groups = []

    def pages_of(column):
        return [LanePage(p) for p in column.pages]

    # gap in first rows
    col = plain_column(random_values(250, 10, rng), 10, page_rows=[100, 50, 100], row_group=1)
    groups.append(LaneGroup(1, 250, [pages_of(col)[0], pages_of(col)[2]]))

    # page index gap with rows that still join up
    col = plain_column(random_values(200, 10, rng), 10, page_rows=100, row_group=2)
    col.pages[1].desc.page_index = 2
    groups.append(LaneGroup(2, 200, pages_of(col)))

    # first row below the next row
    col = plain_column(random_values(200, 10, rng), 10, page_rows=100, row_group=3)
    col.pages[1].desc.first_row = 80
    groups.append(LaneGroup(3, 200, pages_of(col)))

    # page of another row group
    col = plain_column(random_values(200, 10, rng), 10, page_rows=100, row_group=4)
    col.pages[1].desc.row_group = 99
    groups.append(LaneGroup(4, 200, pages_of(col)))

    # dictionary index out of range
    dictionary = [rng.getrandbits(32) for _ in range(10)]
    indices = [rng.randrange(10) for _ in range(100)]
    indices[30] = 12
    col = dictionary_column(dictionary, indices, page_rows=100, row_group=5, width=4)
    groups.append(LaneGroup(5, 100, pages_of(col)))

    # truncated hybrid body
    values = random_values(64, 9, rng)
    body = parquet.encode_runs([parquet.BitPacked(values)], 9)[:40]
    page = make_page(KIND_DATA, ENC_HYBRID, 9, values, body, row_group=6)
    groups.append(LaneGroup(6, 64, [LanePage(page)]))

    # page failed midway by the scheduler, then a good page
    col = plain_column(random_values(300, 17, rng), 17, ENC_HYBRID, page_rows=150, row_group=7)
    half = len(col.pages[0].body) // 2
    groups.append(LaneGroup(7, 300, [LanePage(col.pages[0], ST_CRC, half), LanePage(col.pages[1])]))

    # chunk abort after the first page
    col = plain_column(random_values(300, 8, rng), 8, page_rows=100, row_group=8)
    groups.append(LaneGroup(8, 300, [LanePage(col.pages[0]), abort_page(8, ST_RESET)]))

    # index pages without their dictionary page
    col = dictionary_column(dictionary, [rng.randrange(10) for _ in range(100)], page_rows=50,
                            row_group=9)
    groups.append(LaneGroup(9, 100, pages_of(col)[1:]))

    # index width byte that differs from the descriptor
    col = dictionary_column(dictionary, [rng.randrange(10) for _ in range(100)], page_rows=100,
                            row_group=10)
    col.pages[1].body = bytes([5]) + col.pages[1].body[1:]
    groups.append(LaneGroup(10, 100, pages_of(col)))

    # more rows than the row group holds
    col = plain_column(random_values(120, 6, rng), 6, page_rows=60, row_group=11)
    groups.append(LaneGroup(11, 100, pages_of(col)))

    # empty pages, and a row group of no rows
    col = plain_column(random_values(40, 6, rng), 6, ENC_HYBRID, page_rows=[0, 40, 0], row_group=12)
    groups.append(LaneGroup(12, 40, pages_of(col)))
    col = plain_column([], 6, ENC_HYBRID, page_rows=[0], row_group=13)
    groups.append(LaneGroup(13, 0, pages_of(col)))

    # on-chip dictionary above 2,048 entries
    big = [rng.getrandbits(32) for _ in range(2049)]
    col = dictionary_column(big, [rng.randrange(2049) for _ in range(50)], page_rows=50,
                            row_group=14)
    col.pages[0].desc.dict_sram = False
    col.pages[1].desc.dict_sram = False
    groups.append(LaneGroup(14, 50, pages_of(col)))

    # a good row group after all of them
    col = plain_column(random_values(64, 32, rng), 32, page_rows=64, row_group=15)
    groups.append(LaneGroup(15, 64, pages_of(col)))
    return "lane", groups, random.Random(5)


# inflate engine

SAMPLE_TEXT = (b"select l_orderkey, sum(l_extendedprice * (1 - l_discount)) as revenue "
               b"from lineitem where l_shipdate > date '1995-03-15' group by l_orderkey; ")


def sample_data(rng):
    hybrid = parquet.hybrid_encode(random_values(4000, 7, rng, repeat=0.6), 7)
    text = b"".join(SAMPLE_TEXT[rng.randrange(40):] for _ in range(60))
    noise = bytes(rng.getrandbits(8) for _ in range(3000))
    ints = parquet.pack_bits([rng.randrange(1000) for _ in range(2000)], 32)
    return [hybrid, text, noise, b"\x5a", ints]


def inflate_modes():
    rng = random.Random(31)
    pages = []
    for data in sample_data(rng):
        for mode in deflate.MODES:
            pages.append(inflate_page(deflate.compress(data, mode), "%s %d bytes" % (mode, len(data))))
    # literal-heavy text closes a block every 16,383 symbols
    alphabet = b"abcdefghijklmnopqrstuvwxyz0123456789 "
    long = bytes(rng.choice(alphabet) for _ in range(20000))
    pages.append(inflate_page(deflate.compress(long, "dynamic"), "two dynamic blocks"))
    pages.append(inflate_page(deflate.compress(long, "huffman"), "two Huffman-only blocks"))
    return "inflate", pages, random.Random(6)


COPY_LENGTHS = (3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 15, 16, 17, 18, 19, 31, 32, 33,
                64, 65, 127, 128, 129, 255, 256, 257, 258)


def inflate_distances():
    pages = [inflate_page(deflate.fixed_block(deflate.distance_runs(range(1, 13), COPY_LENGTHS)),
                          "copies at distances 1 to 12")]
    rng = random.Random(32)
    repeated = parquet.pack_bits([0x1234_5678] * 3000, 32)
    pages.append(inflate_page(deflate.compress(repeated, "dynamic"), "repeated INT32"))
    for dist in range(1, 13):
        pattern = bytes(rng.getrandbits(8) for _ in range(dist))
        pages.append(inflate_page(deflate.compress(pattern * 400, "fixed"), "period %d" % dist))
    return "inflate", pages, None


def bad_dynamic_header(code_lengths):
    writer = deflate.BitWriter()
    deflate.dynamic_header(writer, 257, 1, code_lengths)
    writer.put(0, 16)
    return writer.flush()


def unused_fixed_code(length_symbol, distance_symbol):
    literal, distance = (deflate.canonical_codes(n) for n in deflate.fixed_lengths_for_decode())
    writer = deflate.BitWriter()
    writer.put(1, 1)
    writer.put(1, 2)
    writer.put_code(*literal[0x41])
    writer.put_code(*literal[length_symbol])
    writer.put_code(*distance[distance_symbol])
    writer.put_code(*literal[256])
    return writer.flush()


def inflate_malformed():
    rng = random.Random(33)
    good = deflate.compress(SAMPLE_TEXT * 5, "dynamic")
    streams = [
        ("truncated", deflate.compress(SAMPLE_TEXT * 5, "dynamic")[:30]),
        ("reserved block type", bytes([0x07, 0x00])),
        ("stored LEN and NLEN disagree", bytes([0x01, 0x05, 0x00, 0x00, 0x00]) + b"abcde"),
        ("distance before the page", deflate.fixed_block([0x41, 0x42, (3, 5)])),
        ("over-subscribed code lengths", bad_dynamic_header([1] * 19)),
        ("incomplete code lengths", bad_dynamic_header([2] + [0] * 18)),
        ("no final block", bytes([0x00, 0x03, 0x00, 0xFC, 0xFF]) + b"abc"),
        ("unused distance code", unused_fixed_code(257, 30)),
        ("unused length code", unused_fixed_code(286, 0)),
    ]
    pages = []
    for note, stream in streams:
        pages.append(inflate_page(stream, note))
        pages.append(inflate_page(good, "good after " + note))
    extra = bytes(rng.getrandbits(8) for _ in range(7))
    pages.append(inflate_page(good + extra, "input after the final block"))
    return "inflate", pages, random.Random(7)


CASES = {
    "top_basic": (top_basic, "four columns of every encoding, bitmap mode"),
    "top_values": (top_values, "two row groups in values mode, 16 and 8-bit outputs, an empty page"),
    "top_offchip": (top_offchip, "a 4,096-entry dictionary in the SRAM, 32-bit values"),
    "top_short_frames": (top_short_frames, "six-word frames, no filler, idle frames between"),
    "top_empty": (top_empty, "a row group of no rows, then empty pages among full ones"),
    "top_deflate4": (top_deflate4, "four deflate columns, unequal pages, SRAM dictionary"),
    "top_dict_limit": (top_dict_limit, "as top_deflate4 with a 131,072-entry dictionary (large)"),
    "top_crc_data": (faulted(crc_on_data), "bad CRC mid-page, then a good row group"),
    "top_crc_descriptor": (faulted(crc_on_descriptor), "bad CRC on a descriptor frame, then a good row group"),
    "top_crc_idle": (faulted(crc_on_idle, idle_every=9), "bad CRC on an idle frame, no page lost"),
    "top_drop_last": (faulted(drop_last), "last frame of a chunk dropped, seen by the idle frame"),
    "top_registers": (top_registers, "every register read, CONTROL and SNAPSHOT written, some during a scan, every counter"),
    "top_reset_dec": (reset_dec, "dec reset by CONTROL in mid-traffic, then a register read and a passing scan"),
    "top_reset_dec_gaps": (reset_dec_gaps, "as top_reset_dec with the unsent frames lost as gaps, which fail the next row group"),
    "top_reset_inf": (reset_inf, "inf reset by CONTROL while engines hold pages, then a passing scan"),
    "top_reset_sram": (reset_sram, "sram reset with lookups outstanding on two lanes, then a passing scan"),
    "top_reset_tx": (reset_tx, "tx reset by CONTROL while result frames flow, then a register read and a passing scan"),
    "top_reset_rx": (recovered(64, 51, None, 0, control=CONTROL_RETRAIN), "rx reset by a CONTROL retrain in mid-traffic"),
    "top_parity": (parity_error, "a parity error on a dictionary word fails column 1's page midway, then a row group passes"),
    "top_reset_ctl": (reset_ctl, "card reset by the bridge reset pin in mid-traffic, then a passing scan"),
    "top_clock_stop": (recovered(66, 52, ACT_STOP_CLOCK, 10000), "forwarded clock stopped for 10 us in mid-page"),
    "top_clock_stop_long": (recovered(66, 52, ACT_STOP_CLOCK, 500000), "forwarded clock stopped for 500 us in mid-page"),
    "top_bad_crcs": (recovered(68, 53, ACT_BAD_CRCS, 8), "eight bad CRCs in a row"),
    "top_recovery_deflate": (recovered(74, 54, ACT_BAD_CRCS, 8, codecs=("dynamic", "fixed", "dynamic", "huffman")),
                             "a recovery during four columns of deflate pages"),
    "top_vc0_bypass": (vc0_bypass, "a VC 0 reply and status frame while results wait for VC 1 credit"),
    "top_dict_reuse": (dictionary_base_reuse(), "two row groups' SRAM dictionaries at one base, data page first"),
    "top_dict_reuse_limit": (dictionary_base_reuse(131072), "as top_dict_reuse with 131,072-entry dictionaries (large)"),
    "top_late_lookups": (late_lookups, "a dictionary placed where the previous scan's late lookups read"),
    "top_drift": (healthy_link(3, 120), "a drifting healthy link for 0.5 ms, no recovery"),
    "top_drift_long": (healthy_link(12, 400), "a drifting healthy link for 5 ms, no recovery"),
    "top_runs": (many_runs(), "pages of about 3,000 runs at widths 1, 6 and 32"),
    "top_lookup_plain_hybrid": (faults.lookup_then_plain(55, 55, 345, ENC_HYBRID), "a hybrid plain page right after SRAM dictionary index pages"),
    "top_lookup_plain_packed": (faults.lookup_then_plain(800, 400, 200, ENC_BITPACKED), "a bit-packed plain page after 800 rows of SRAM dictionary indices"),
    "top_surplus_empty": (faults.surplus_then_empty(False), "surplus bit-packed groups, an empty last page, then a bit-packed row group"),
    "top_surplus_empty_dict": (faults.surplus_then_empty(True), "surplus bit-packed groups, an empty last page, then an on-chip dictionary row group"),
    "top_gap_rows": (faults.gap_rows, "rows without a page, never selected, in bitmap and values mode"),
    "top_parity_rows": (faults.parity_rows, "a parity error fails exactly one page's rows, never selected"),
    "top_bad_crcs_quiet": (faults.quiet_bad_crcs, "eight bad CRCs on an idle link, no good frame before the training request"),
    "top_idle_stop": (faults.idle_then_stop, "an idle link for 30 us, then the forwarded clock stopped for 10 us"),
    "top_reset_ctl_stopped": (faults.card_reset_stopped(False), "a card reset while the forwarded clock is stopped"),
    "top_reset_ctl_powerup": (faults.card_reset_stopped(True), "the forwarded clock stopped from power-up through a card reset"),
    "top_inf_reset_index": (faults.inf_reset_index, "an inf reset while an engine holds an index page cut inside an RLE value, status 9"),
    "top_bad_deflate_values": (faults.malformed_deflate, "deflate streams cut inside an RLE value of a hybrid and of an index page, status 3"),
    "top_bad_deflate_table": (faults.bad_deflate_table, "a literal code whose code space carries out of 16 bits, status 3, then a good page on the same engine"),
    "top_bad_deflate_rows": (cases_rows.bad_deflate_rows, "a hybrid deflate page that delivers no byte from row 102, its rows failed exactly"),
    "top_bad_deflate_rows_hybrid": (cases_rows.bad_deflate_rows_hybrid, "a hybrid deflate page of rows 85 to 143 that delivers 56 values, its other rows failed exactly"),
    "top_bad_deflate_rows_packed": (cases_rows.bad_deflate_rows_packed, "a bit-packed deflate page of rows 9 to 173 that delivers 94 values, its other rows failed exactly"),
    "top_rate_stored": (rate_stored(), "4 MB of stored pages on four columns at widths 6 to 16 (large)"),
    "top_rate_deflate": (rate_deflate(), "4 MB of literal-only deflate pages on four columns (large)"),
    "top_rate_deflate_typical": (rate_deflate_typical(), "4 MB of typical dynamic deflate pages on four columns (large)"),
    "top_rate_deflate_uneven": (rate_deflate_uneven(), "768 KB of dynamic deflate pages of unequal sizes on four columns (large)"),
    "top_stage_head_wait": (rate_deflate_uneven(4), "a quarter of top_rate_deflate_uneven, 192 KB"),
    "top_sched_drain_gap": (scheduler.drain_gap, "a drain from an abort meets the next row group's lost descriptor"),
    "top_sched_stolen_page": (scheduler.stolen_page, "the next row group's page 1 where a lost page 1 descriptor left a drain"),
    "top_sched_lookahead_chunk": (scheduler.lookahead_chunk, "a chunk ends while the next row group's page 0 waits as look-ahead"),
    "top_sched_lookahead_abort": (scheduler.lookahead_abort, "a look-ahead page of the next row group loses a frame while the head page runs"),
    "top_vc0_reset_behind_scan": (scheduler.reset_behind_scan, "a dec reset written while a second scan command waits"),
    "top_vc0_read_behind_scan": (scheduler.read_behind_scan, "a register read sent while a second scan command waits"),
    "top_sched_lost_scan": (scheduler.lost_scan, "scan command 0 lost, its pages sent, row group 1 on the same columns 30 us later ends it with status 1"),
    "top_sched_lost_scan_late": (scheduler.lost_scan_late, "a lost scan command's pages arrive after the next scan command is taken, its status still ahead of that one's"),
    "top_sched_lost_scan_ids": (scheduler.lost_scan_ids, "scan commands of row groups 0 and 2 lost, row group 0 found across the wrap from 65,535"),
    "top_sched_lost_scan_pair": (scheduler.lost_scan_pair, "two scan commands lost in a row, the later one's pages checked first, both ended in id order"),
    "top_sched_lost_scan_link": (scheduler.lost_scan_link, "a clock stop before any frame shows lost scan command 0, found by scan command 1"),
    "top_sched_lost_scan_drain": (scheduler.lost_scan_drain, "a scan command lost while column 1 drains from an abort, ended with status 1 and mask 15"),
    "top_sched_lost_register": (scheduler.lost_register, "a register write lost, then a row group's pages ahead of its scan command"),
    "top_sched_lost_scan_read": (scheduler.lost_scan_read, "a lost scan command's pages arrive after the next scan command is read and are drained"),
    "top_sched_lost_scan_queue": (scheduler.lost_scan_queue, "a scan command lost between two that wait, ended with status 1 and mask 15"),
    "top_sched_lost_register_outage": (scheduler.lost_register_outage, "as top_sched_lost_register with a link recovery before the scan command"),
    "top_sched_lost_scan_whole": (scheduler.lost_scan_whole, "a scan command and its row group's only frame lost in one burst, then a row group 30 us later"),
    "top_sched_lost_scan_burst4": (lambda: scheduler.lost_burst(604, 4), "four scan commands lost in one burst, their pages sent, then two row groups on four columns"),
    "top_sched_lost_scan_burst3": (lambda: scheduler.lost_burst(603, 3), "three scan commands lost in one burst, their pages sent, then two row groups on four columns"),
    "top_sched_lost_scan_random_1": (lambda: scheduler.lost_burst(611), "a seeded draw of three or four scan commands lost in one burst"),
    "top_sched_lost_scan_random_2": (lambda: scheduler.lost_burst(612), "a seeded draw of three or four scan commands lost in one burst"),
    "top_sched_lost_scan_random_3": (lambda: scheduler.lost_burst(613), "a seeded draw of three or four scan commands lost in one burst"),
    "top_sched_lost_scan_random_4": (lambda: scheduler.lost_burst(614), "a seeded draw of three or four scan commands lost in one burst"),
    "top_sched_lost_scan_last": (scheduler.lost_scan_last, "the last scan command and one of no active column lost in one burst, its page good, then only idle frames"),
    "top_sched_lost_scan_last_page": (lambda: scheduler.lost_scan_last(page_lost=True), "as top_sched_lost_scan_last with the page frame lost too"),
    "top_sched_lost_scan_last_register": (lambda: scheduler.lost_scan_last(empty_behind=False, register=True), "the last scan command lost, a register read behind it, then only idle frames"),
    "top_sched_lost_scan_last_random_1": (lambda: scheduler.lost_scan_last(645), "a seeded draw of the last scan commands lost with only idle frames behind"),
    "top_sched_lost_scan_last_random_2": (lambda: scheduler.lost_scan_last(646), "a seeded draw of the last scan commands lost with only idle frames behind"),
    "top_sched_lost_scan_last_random_3": (lambda: scheduler.lost_scan_last(647), "a seeded draw of the last scan commands lost with only idle frames behind"),
    "top_sched_lost_scan_last_random_4": (lambda: scheduler.lost_scan_last(648), "a seeded draw of the last scan commands lost with only idle frames behind"),
    "top_sched_lost_scan_after_reset": (scheduler.lost_scan_after_reset, "a dec reset between row groups, then the next scan command lost with only idle frames behind"),
    "top_sched_lost_scan_after_reset_flush": (scheduler.lost_scan_after_reset_flush, "a dec reset flushes a waiting scan command, then the next one is lost with only idle frames behind"),
    "top_sched_short_scan": (scheduler.short_scan, "a scan command of 28 payload words between two good row groups ends its row group with status 1"),
    "top_sched_drain_release": (scheduler.drain_release, "an abort from a gap on VC 2 starts as VC 1 asks to release a descriptor-only first frame"),
    "top_sched_drain_release_mirror": (scheduler.drain_release_mirror, "an abort from a gap on VC 1 starts as VC 2 asks to release a descriptor-only first frame"),
    "top_recovery_lost_descriptor": (recovery.lost_descriptor, "eight bad CRCs and the outage after them take a descriptor of the third of three row groups in flight"),
    "top_recovery_lost_descriptor_retrain": (recovery.lost_descriptor_retrain, "as top_recovery_lost_descriptor with a CONTROL retrain in place of the bad CRCs"),
    "top_recovery_lost_descriptor_stop": (recovery.lost_descriptor_stop, "as top_recovery_lost_descriptor with the forwarded clock stopped for 10 us as the descriptor leaves"),
    "top_recovery_lost_descriptor_stop_long": (recovery.lost_descriptor_stop_long, "as top_recovery_lost_descriptor_stop with a clock stop of 500 us"),
    "top_sched_lost_scan_descriptor": (recovery.lost_scan_page1, "scan command 0 and its page 0 descriptor lost in one burst, page 1 whole, then row group 1 30 us later, which passes"),
    "top_sched_lost_scan_descriptor_page2": (recovery.lost_scan_page2, "as top_sched_lost_scan_descriptor with a page 2 on VC 1 behind the gap"),
    "top_sched_lost_scan_descriptor_split": (recovery.lost_scan_split, "as top_sched_lost_scan_descriptor with page 0 in two frames, the second whole"),
    "lane_bitpacked": (lane_bitpacked, "bit-packed widths 1 to 32 in both bit orders"),
    "lane_hybrid": (lane_hybrid, "hybrid widths 1 to 32, 1 to 5-byte headers, single-value runs"),
    "lane_dictionary": (lane_dictionary, "on-chip dictionaries of 2,048, 1, 5 and 300 entries"),
    "lane_dict_sram": (lane_dict_sram, "a 4,096-entry SRAM dictionary"),
    "lane_dict_limit": (lane_dict_limit, "a 131,072-entry SRAM dictionary (large)"),
    "lane_errors": (lane_errors, "gaps, index and row errors, bad bodies, a failed page, an abort"),
    "inflate_modes": (inflate_modes, "stored, fixed, dynamic and Huffman-only streams"),
    "inflate_distances": (inflate_distances, "copies at distances 1 to 12 of lengths 3 to 258"),
    "inflate_malformed": (inflate_malformed, "malformed streams, each followed by a good one"),
}
