import random

import pytest

from sambar import cases, link
from sambar.cases_scheduler import page_frames, stored_group
from sambar.lane import ST_SEQ_GAP
from sambar.scan import TX_STATUS
from sambar.top import ACT_HOLD_FRAME, WHEN_LINK_DOWNS, WHEN_LINK_UPS, WHEN_STATUSES, Expect, TopCase, build


def built(name):
    return cases.CASES[name][0]()[1]


@pytest.mark.parametrize("name", ["top_sched_lost_scan_descriptor", "top_sched_lost_scan_descriptor_page2",
                                  "top_sched_lost_scan_descriptor_split"])
def test_scan_command_and_page0_lost_in_one_burst(name):
    case = built(name)
    receiver = link.RxReceiver()
    receiver.parse(case.words)
    assert receiver.dropped == 2
    bad = [f for _, _, f in case.index if f.bad_crc]
    assert [(f.vc, f.first) for f in bad] == [(0, False), (1, True)]
    assert page_frames(case.groups[0], 1, 0)[0] is bad[1]
    frames = [f for _, _, f in case.index]
    assert frames.index(bad[1]) == frames.index(bad[0]) + 1

    assert [g.scan.row_group for g in case.groups] == [0, 1]
    kinds = [r[0] for r in case.records]
    assert kinds[0] == TX_STATUS and case.records[0][2] == [0x0F01_0000, 1, 0, 0]
    assert kinds[1:] == [0, TX_STATUS] and case.records[2][2][0] == 1


@pytest.mark.parametrize("name", ["top_recovery_lost_descriptor", "top_recovery_lost_descriptor_retrain",
                                  "top_recovery_lost_descriptor_stop", "top_recovery_lost_descriptor_stop_long"])
def test_outage_takes_third_descriptor(name):
    case = built(name)
    third = case.groups[2]
    descriptor, rest = page_frames(third, 2, 0)[:2]
    assert descriptor.vc == 3 and descriptor.first and not rest.first
    held = {id(a[3]): a[1:3] for a in case.script if a[0] == ACT_HOLD_FRAME}
    assert held[id(rest)] == (WHEN_LINK_UPS, 2)
    if "_stop" not in name:
        assert held[id(descriptor)] == (WHEN_LINK_DOWNS, 1)
    assert not any(f.bad_crc or f.dropped for _, _, f in case.index)
    later = [f for f in case.groups[3].frames if f.vc == 3]
    assert held[id(later[0])] == (WHEN_STATUSES, 3)


def test_either_needs_a_passing_row_group():
    rng = random.Random(1)
    group = stored_group(rng, 7, 100, {1: [50, 50]})
    group.expect = Expect("either", (ST_SEQ_GAP,), 0b0001)
    clean = build(TopCase([stored_group(random.Random(1), 7, 100, {1: [50, 50]})]))
    number = next(n for n, (_, _, f) in enumerate(clean.index) if f.vc == 1)
    with pytest.raises(ValueError):
        build(TopCase([group], link.RxOptions(bad_crc=(number,))))


def test_codec_per_column():
    group = stored_group(random.Random(2), 8, 100, {1: 100, 2: 100, 3: 100}, {3: "dynamic"})
    assert [group.columns[c].pages[0].desc.deflate for c in (1, 2, 3)] == [False, False, True]
