import random

from . import cases
from . import cases_scheduler as scheduler
from .lane import ST_LINK_DOWN, ST_MISSING, ST_SEQ_GAP
from .top import (ACT_BAD_CRCS, ACT_HOLD_FRAME, ACT_STOP_CLOCK, CONTROL_RETRAIN, REG_CONTROL, REG_RECOVERIES,
                  REG_STATUS, WHEN_AFTER_SENT, WHEN_LINK_DOWNS, WHEN_LINK_UPS, WHEN_SENT, WHEN_STATUSES, AfterSent,
                  Expect, RegRead, RegWrite, TopCase, build, hold_group)

IN_FLIGHT = (ST_SEQ_GAP, ST_LINK_DOWN, ST_MISSING)


def outage(first_id, fault, stop_ns=10_000):
    """Three row groups in flight at a link outage that takes the first frame of the third one's column 2 page 0.

    Stored and deflate pages, 600 rows on four columns. The first row group's last page on
    column 4 is held until the link is back, so that it still runs when the third one's
    column 2 page 1 has left on VC 4 and the other lanes have gone on to the second row group.
    The fault follows that page, the descriptor on VC 3 leaves once the link-up pin has fallen
    (or the clock stops as it leaves), and the rest of its page waits for the link. Nothing
    else is sent on VC 3 until the row group after them, which waits for the third status frame.
    """
    rng = random.Random(first_id)
    codecs = {3: "huffman", 4: "fixed"}
    groups = [scheduler.stored_group(rng, first_id, 600, {1: [200] * 3, 2: [300] * 2, 3: [150] * 4, 4: [300, 200, 100]}, codecs),
              scheduler.stored_group(rng, first_id + 1, 600, {1: [300] * 2, 2: [200] * 3, 3: [300] * 2, 4: [150] * 4}, codecs),
              scheduler.stored_group(rng, first_id + 2, 600, {1: [150] * 4, 2: [300] * 2, 3: [200] * 3, 4: [300] * 2}, codecs)]
    for group in groups[:2]:
        group.expect = Expect("subset", IN_FLIGHT, 0xF)
    groups[2].expect = Expect("subset", (ST_SEQ_GAP, ST_LINK_DOWN), 0xF)
    retrain = RegWrite(REG_CONTROL, CONTROL_RETRAIN)
    if fault == "retrain":
        groups[2].control = [("end", retrain)]
    after = scheduler.stored_group(rng, first_id + 3, 600, {number: [300] * 2 for number in range(1, 5)})
    after.control = [("before", RegRead(REG_RECOVERIES, 1)), ("before", RegRead(REG_STATUS))]
    after.hold = (WHEN_STATUSES, 3)
    case = build(TopCase(groups + [after]))

    descriptor, rest = scheduler.page_frames(groups[2], 2, 0)[:2]
    ahead = scheduler.page_frames(groups[2], 2, 1)[-1]
    case.script.append((ACT_HOLD_FRAME, WHEN_LINK_UPS, 2, scheduler.page_frames(groups[0], 4, 2)[0]))
    case.script.append((ACT_HOLD_FRAME, WHEN_LINK_UPS, 2, rest))
    if fault == "stop":
        case.script.append((ACT_HOLD_FRAME, WHEN_SENT, ahead, descriptor))
        case.script.append((ACT_STOP_CLOCK, WHEN_SENT, descriptor, stop_ns))
        return "top", case, None
    if fault == "retrain":
        case.script.append((ACT_HOLD_FRAME, WHEN_SENT, ahead, retrain.frame))
    else:
        case.script.append((ACT_BAD_CRCS, WHEN_SENT, ahead, 8))
    case.script.append((ACT_HOLD_FRAME, WHEN_LINK_DOWNS, 1, descriptor))
    return "top", case, None


def lost_descriptor():
    return outage(400, "bad_crcs")


def lost_descriptor_retrain():
    return outage(410, "retrain")


def lost_descriptor_stop():
    return outage(420, "stop")


def lost_descriptor_stop_long():
    return outage(450, "stop", 500_000)


def lost_scan_descriptor(seed, page_rows, page_frames=1):
    """A scan command and its page 0 descriptor frame lost in one burst of two bad CRCs, then a row group 30 us later.

    Row group 0, the first after the card reset, has one INT32 column. Its other pages arrive
    whole (page 2, if any, on VC 1 behind the gap), and so does the second frame of page 0 when
    the page takes two. Row group 1 on the same column finds it lost, and its own pages
    must pass once the abort of row group 0 has drained both VCs.
    """
    rng = random.Random(seed)
    lost = scheduler.stored_group(rng, 0, sum(page_rows), {1: page_rows})
    lost.expect = Expect("lost")
    after = scheduler.stored_group(rng, 1, 200, {1: [100, 100]})
    after.scan.truth_table = cases.truth_table(lambda b1, b2, b3, b4: b1)
    case = build(TopCase([lost, after]))
    hold_group(case, after, WHEN_AFTER_SENT, AfterSent(scheduler.last_page_frame(lost), 30))

    page = scheduler.page_frames(lost, 1, 0)
    if len(page) != page_frames:
        raise ValueError("page 0 of the lost row group takes %d frames, not %d" % (len(page), page_frames))
    scheduler.spoil_crc(case, page[0])
    scheduler.lose_scan(case, lost)
    return "top", case, None


def lost_scan_page1():
    return lost_scan_descriptor(430, [40, 160])


def lost_scan_page2():
    return lost_scan_descriptor(440, [40, 100, 100])


def lost_scan_split():
    return lost_scan_descriptor(460, [80, 120], page_frames=2)
