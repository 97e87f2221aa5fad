import pytest

from sambar import cases, link
from sambar.scan import TX_STATUS
from sambar.top import ACT_HOLD_FRAME, CONTROL_DEC, RESET_WAIT_US, WHEN_AFTER_SENT, WHEN_SENT, WHEN_STATUSES

LOST_SCANS = {"top_sched_lost_scan": {0}, "top_sched_lost_scan_late": {191}, "top_sched_lost_scan_ids": {0, 2},
              "top_sched_lost_scan_pair": {211, 212}, "top_sched_lost_scan_link": {0},
              "top_sched_lost_scan_drain": {241}, "top_sched_lost_scan_read": {261},
              "top_sched_lost_scan_queue": {302}, "top_sched_lost_scan_whole": {1},
              "top_sched_lost_scan_burst4": {1, 2, 3, 4}, "top_sched_lost_scan_burst3": {1, 2, 3},
              "top_sched_lost_scan_last": {1, 2}, "top_sched_lost_scan_last_page": {1, 2},
              "top_sched_lost_scan_last_register": {1}}
LAST_LOST = ["top_sched_lost_scan_last", "top_sched_lost_scan_last_page", "top_sched_lost_scan_last_register"] \
    + ["top_sched_lost_scan_last_random_%d" % n for n in range(1, 5)]
LOST_SCANS.update({name: None for name in LAST_LOST[3:]})


def built(name):
    return cases.CASES[name][0]()[1]


def control_frames(words):
    receiver = link.RxReceiver()
    receiver.parse(words)
    return receiver, [payload for vc, seq, header, payload in receiver.stored if header is not None and vc == 0]


def statuses(case):
    return [r[2] for r in case.records if r[0] & 0xF == TX_STATUS]


@pytest.mark.parametrize("name", sorted(LOST_SCANS))
def test_lost_scan_commands_fail_their_crc(name):
    case = built(name)
    lost = LOST_SCANS[name] or {g.scan.row_group for g in case.groups if g.expect is not None}
    receiver, payloads = control_frames(case.words)
    scans = {p[0] >> 16 & 0xFFFF for p in payloads if p[0] & 0xFF == 3}
    assert scans == {g.scan.row_group for g in case.groups} - lost

    # every row group ends in id order, the lost ones with status 1, failed mask 15 and one row
    words = statuses(case)
    assert [w[0] & 0xFFFF for w in words] == [g.scan.row_group for g in case.groups]
    assert [w for w in words if w[0] & 0xFFFF in lost] == [[0x0F01_0000 | g, 1, 0, 0] for g in sorted(lost)]
    assert not any(r[0] == 0 and r[2][0] & 0xFFFF in lost for r in case.records)


@pytest.mark.parametrize("name", sorted(LOST_SCANS))
def test_lost_scan_ids_follow_the_last_one_read(name):
    # the control channel finds a loss only from consecutive ids, starting from 65,535 at the card reset
    groups = built(name).groups
    ids = [g.scan.row_group for g in groups]
    assert all((later - earlier) % 65536 == 1 for earlier, later in zip(ids, ids[1:]))
    if groups[0].expect is not None and groups[0].expect.mode == "lost":
        assert ids[0] == 0


def test_lost_scan_gap_shows_on_vc0():
    case = built("top_sched_lost_scan")
    receiver, _ = control_frames(case.words)
    assert [(vc, missing) for vc, _, missing in receiver.gaps] == [(0, 1)]


def test_whole_row_group_lost_in_one_burst():
    case = built("top_sched_lost_scan_whole")
    lost = case.groups[1]
    frames = [f for _, _, f in case.index]
    bad = [f for f in frames if f.bad_crc]
    assert bad[0] is lost.scan_frames[0] and frames.index(bad[1]) == frames.index(bad[0]) + 1
    assert [f for f in lost.frames if f.vc != 0] == [bad[1]] and bad[1].first and bad[1].last
    assert 20 <= lost.scan.row_count <= 80 and lost.scan.active_mask == 1
    assert len(case.groups[2].columns[1].pages) == 2
    held = [a for a in case.script if a[0] == ACT_HOLD_FRAME]
    assert all(a[1] == WHEN_AFTER_SENT and a[2].frame is bad[1] and a[2].microseconds == 30 for a in held)


@pytest.mark.parametrize("name", ["top_sched_lost_scan_burst4", "top_sched_lost_scan_burst3"]
                         + ["top_sched_lost_scan_random_%d" % n for n in range(1, 5)])
def test_scan_commands_lost_in_one_burst(name):
    case = built(name)
    lost = [g for g in case.groups if g.expect is not None]
    assert len(lost) in (3, 4) and case.groups[0].expect is None
    for group in lost:
        assert 50 <= group.scan.row_count <= 200
        assert all(1 <= len(column.pages) <= 3 for column in group.columns.values())
    assert [g.scan.active_mask for g in case.groups[-2:]] == [0xF, 0xF]

    # the scan commands are the only bad frames and go back to back, the first after the good row group's status
    frames = [f for _, _, f in case.index]
    bad = [f for f in frames if f.bad_crc]
    assert bad == [g.scan_frames[0] for g in lost]
    script = case.script
    assert (ACT_HOLD_FRAME, WHEN_STATUSES, 1, bad[0]) in script
    for group in lost:
        for frame in group.frames:
            if frame.vc != 0 and frame is next(f for f in group.frames if f.vc == frame.vc):
                assert (ACT_HOLD_FRAME, WHEN_SENT, bad[-1], frame) in script

    # the lost pages fit the receive slots of each VC
    held = {}
    for group in lost:
        for frame in group.frames:
            if frame.vc != 0:
                held[frame.vc] = held.get(frame.vc, 0) + 1
    assert max(held.values()) <= link.RX_SLOTS[1]


@pytest.mark.parametrize("name, lost, first, pages", [
    ("top_sched_drain_release", 1, (1, 0), [(14, 2), (485, 4), (27, 1)]),
    ("top_sched_drain_release_mirror", 2, (1, 1), [(20, 1), (160, 4), (153, 3)])])
def test_drain_meets_a_release(name, lost, first, pages):
    case = built(name)
    group = next(g for g in case.groups if g.expect is not None)
    after = case.groups[case.groups.index(group) + 1]
    frames = lambda index: [f for f in group.frames if f.vc != 0 and f.page_index == index]
    assert [(p.desc.value_count, len(frames(n))) for n, p in enumerate(group.columns[1].pages)] == pages
    assert len(frames(first[1])[0].payload) == link.DESCRIPTOR_WORDS

    # only the descriptor frame of the page whose gap raises the abort is lost
    dropped = [f for _, _, f in case.index if f.dropped]
    assert dropped == [frames(lost)[0]] and not any(f.bad_crc for _, _, f in case.index)
    assert after.expect is None and after.scan.active_mask == group.scan.active_mask == 1


@pytest.mark.parametrize("name", LAST_LOST)
def test_last_scan_commands_lost_with_only_idle_frames_behind(name):
    case = built(name)
    first, lost = case.groups[:2]
    assert first.expect is None and first.scan.row_count == 228
    assert [g.scan.active_mask for g in case.groups[2:]] == [0] * (len(case.groups) - 2)
    (number, column), = lost.columns.items()
    assert 20 <= lost.scan.row_count <= 80 and 4 <= column.pages[0].desc.width <= 15

    # link order behind row group 0: the scan commands, a register read if any, then the page's one frame
    page = [f for f in lost.frames if f.vc != 0]
    assert len(page) == 1 and page[0].first and page[0].last
    vc0 = [f for g in case.groups[1:] for f in g.frames if f.vc == 0]
    assert vc0[0] is lost.scan_frames[0]
    assert (ACT_HOLD_FRAME, WHEN_STATUSES, 1, vc0[0]) in case.script
    assert (ACT_HOLD_FRAME, WHEN_SENT, vc0[-1], page[0]) in case.script
    scans = [g.scan_frames[0] for g in case.groups[1:]]
    assert [f for _, _, f in case.index if f.bad_crc and f.vc == 0] == scans
    frames = [f for _, _, f in case.index]
    behind = frames[frames.index(vc0[0]):]
    assert behind[-1].type == link.RX_TYPE_IDLE
    assert sorted(map(id, behind[:-1])) == sorted(map(id, vc0 + page))

    # the final idle frame names the last scan command, and shows every lost VC 0 frame
    last = case.groups[-1].scan.row_group
    assert frames[-1].payload[1] >> 16 == last
    receiver, _ = control_frames(case.words)
    assert (0, len(scans)) in [(vc, missing) for vc, _, missing in receiver.gaps]
    if name.endswith("_register"):
        assert vc0[-1].tag == last and not vc0[-1].bad_crc


@pytest.mark.parametrize("name, lost", [("top_sched_lost_scan_after_reset", 1), ("top_sched_lost_scan_after_reset_flush", 2)])
def test_scan_command_lost_after_a_dec_reset(name, lost):
    case = built(name)
    groups = case.groups
    assert [g.scan.row_group for g in groups] == list(range(len(groups)))

    # the reset write's tag is the last scan command sent before it, and the lost one follows it
    frames = [f for _, _, f in case.index]
    reset = [f for f in frames if f.vc == 0 and f.type == link.RX_TYPE_DATA and f.payload[0] & 0xFF == 1]
    assert len(reset) == 1 and reset[0].tag == lost - 1 and reset[0].payload[0] >> 32 == CONTROL_DEC
    bad = [f for f in frames if f.bad_crc]
    assert bad == [groups[lost].scan_frames[0]]
    page = [f for f in groups[lost].frames if f.vc != 0]
    assert len(page) == 1 and page[0].first and page[0].last
    assert frames.index(page[0]) == frames.index(bad[0]) + 1
    assert frames[-1].type == link.RX_TYPE_IDLE and frames[-1].payload[1] >> 16 == lost

    # both wait until the reset has ended
    for frame in bad[0], page[0]:
        gate = [a for a in case.script if a[0] == ACT_HOLD_FRAME and a[3] is frame][-1]
        assert gate[1] == WHEN_AFTER_SENT and gate[2].frame is reset[0] and gate[2].microseconds == RESET_WAIT_US

    # row group 0 passes or takes the reset, the flushed one gets no status frame
    words = statuses(case)
    assert [w[0] & 0xFFFF for w in words] == [0, lost]
    assert words[1] == [0x0F01_0000 | lost, 1, 0, 0]
    if lost == 2:
        assert words[0][0] >> 16 == 0x0F09
        assert (0x2E, 1, [1], None) in case.records


def test_short_scan_command():
    case = built("top_sched_short_scan")
    _, payloads = control_frames(case.words)
    scans = [p for p in payloads if p[0] & 0xFF == 3]
    assert [len(p) for p in scans] == [29, 28, 29]
    assert [p[0] >> 16 & 0xFFFF for p in scans] == [0, 1, 2]
    assert not any(f.bad_crc or f.dropped for _, _, f in case.index)
    assert [g.expect is None for g in case.groups] == [True, False, True]

    words = statuses(case)
    assert [w[0] & 0xFFFF for w in words] == [0, 1, 2]
    assert words[1] == [0x0F01_0001, 1, 0, 0]
    assert not any(r[0] == 0 and r[2][0] & 0xFFFF == 1 for r in case.records)
