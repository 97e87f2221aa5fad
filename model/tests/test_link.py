import zlib

from sambar import link
from sambar.pages import Descriptor, plain_column
from sambar.scan import OP_SCAN, Scan
from sambar.top import OP_READ, OP_WRITE, REG_CONTROL, REG_ID, scan_frame


def test_page_vc():
    assert [link.page_vc(1, n) for n in range(4)] == [1, 2, 1, 2]
    assert [link.page_vc(4, n) for n in range(2)] == [7, 8]


def test_header_fields():
    frame = link.RxFrame(0, 5, [1, 2, 3], seq=0x9C, first=True, last=False, tag=0xBEEF,
                         credit_vc=1, credit=0xABC)
    header = frame.header()
    assert header & 0xFF == 0xA7
    assert header >> 8 & 0xF == 0 and header >> 12 & 0xF == 5 and header >> 16 & 0xFF == 0x9C
    assert header >> 24 & 0x3F == 3 and header >> 30 & 1 == 1 and header >> 31 & 1 == 0
    assert header >> 32 & 0xFFFF == 0xBEEF and header >> 48 & 0xF == 1 and header >> 52 == 0xABC


def test_trailer_crc_over_header_and_payload():
    frame = link.RxFrame(0, 1, [0x0123456789ABCDEF])
    words = frame.words()
    data = b"".join(w.to_bytes(8, "little") for w in words[:-1])
    assert words[-1] == zlib.crc32(data)
    frame.bad_crc = True
    assert frame.words()[-1] != words[-1]


def test_descriptor_words_round_trip():
    desc = Descriptor(kind=1, encoding=2, msb_first=True, deflate=True, last_page=True,
                      dict_sram=True, width=17, tag=0x1234, page_index=0x8001, value_count=7,
                      first_row=0xFFFFFFFF, link_bytes=9, raw_bytes=10, crc=0xDEADBEEF, row_group=3)
    words = desc.words()
    assert words[0] == 1 | 2 << 4 | 1 << 8 | 1 << 9 | 1 << 10 | 1 << 11 | 17 << 12 \
        | 0x1234 << 32 | 0x8001 << 48
    assert Descriptor.from_words(words) == desc
    assert desc.value() >> 192 == words[3]


def test_page_frames_short_and_padded():
    column = plain_column(list(range(100)), width=7, page_rows=100)
    page = column.pages[0]
    frames = link.page_frames(page, 1, max_words=6)
    payload = [w for f in frames for w in f.payload]
    assert payload[:4] == page.desc.words()
    body = b"".join(w.to_bytes(8, "little") for w in payload[4:])
    assert body[:len(page.link_body)] == page.link_body and not any(body[len(page.link_body):])
    assert [f.first for f in frames].count(True) == 1 and frames[0].first
    assert frames[-1].last and all(len(f.payload) <= 6 for f in frames)


def stream(options):
    column = plain_column(list(range(600)), width=10, page_rows=200)
    for page in column.pages:
        page.desc.tag = 0x100 + page.desc.page_index
    frames = [f for p in column.pages
              for f in link.page_frames(p, link.page_vc(1, p.desc.page_index), options.max_words)]
    return link.rx_stream([frames], options)


def test_clean_stream_has_no_gaps():
    words, index = stream(link.RxOptions())
    receiver = link.RxReceiver()
    receiver.parse(words)
    assert receiver.dropped == 0 and receiver.gaps == []
    assert len(receiver.stored) == len(index) - 1


def test_bad_crc_makes_a_gap():
    words, index = stream(link.RxOptions(bad_crc=(1,)))
    receiver = link.RxReceiver()
    receiver.parse(words)
    assert receiver.dropped == 1
    assert receiver.gaps == [(index[1][2].vc, index[1][2].seq, 1)]


def test_dropped_last_frame_seen_by_idle():
    words, index = stream(link.RxOptions())
    last = len(index) - 2
    words, index = stream(link.RxOptions(drop=(last,)))
    receiver = link.RxReceiver()
    receiver.parse(words)
    frame = index[last][2]
    assert receiver.dropped == 0 and receiver.gaps == [(frame.vc, frame.seq, 1)]


def test_idle_frame_before_data_reports_seq_minus_one():
    bridge = link.Bridge(seq_start=0)
    idle = bridge.idle()
    assert idle.payload == [0xFFFFFFFFFFFFFFFF, 0xFFFF_00FF]
    assert idle.header() >> 8 & 0xF == 1 and idle.header() >> 24 & 0x3F == 2


def test_vc0_tags_and_idle_frames_carry_the_last_scan_id():
    column = plain_column(list(range(40)), width=6, page_rows=40)
    column.pages[0].desc.tag = 0x100
    read = link.RxFrame(0, 0, [OP_READ | REG_ID << 8])
    write = link.RxFrame(0, 0, [OP_WRITE | REG_CONTROL << 8])
    sections = [[read], [scan_frame(Scan(7, 40, 1, 0))] + link.page_frames(column.pages[0], 1),
                [scan_frame(Scan(8, 40, 1, 0)), write]]
    words, index = link.rx_stream(sections, link.RxOptions(bad_crc=(3,)))
    frames = [f for _, _, f in index]
    assert [f.tag for f in frames[:5]] == [0xFFFF, 7, 0x100, 8, 8]
    assert [f.vc for f in frames[:5]] == [0, 0, 1, 0, 0] and frames[3].bad_crc
    assert frames[-1].type == link.RX_TYPE_IDLE and frames[-1].payload[1] == 8 << 16 | 0xFF
    header = words[index[4][0]]
    assert header >> 32 & 0xFFFF == 8

    bridge = link.Bridge()
    assert bridge.idle().payload[1] >> 16 == 0xFFFF
    bridge.number(scan_frame(Scan(0xFFFF, 1, 1, 0)))
    bridge.number(scan_frame(Scan(0, 1, 1, 0)))
    assert bridge.idle().payload[1] >> 16 == 0
    assert link.scan_id(link.RxFrame(0, 1, [OP_SCAN | 5 << 16])) is None


def test_sequence_wraps():
    words, index = stream(link.RxOptions(max_words=6, seq_start=250))
    seqs = [f.seq for _, _, f in index if f.type == 0 and f.vc == 1]
    assert 255 in seqs and 0 in seqs
    receiver = link.RxReceiver(expected=[250] * 9)
    receiver.parse(words)
    assert receiver.gaps == []


def test_gap_credits():
    receiver = link.RxReceiver()
    receiver.gap(3, 4)
    assert receiver.freed[3] == 3
    receiver.release(3)
    assert receiver.freed[3] == 4


def test_bridge_credit_rule():
    assert link.bridge_may_send(5, 0, 1)
    assert not link.bridge_may_send(6, 0, 1)
    assert link.bridge_may_send(15, 0, 0)
    assert link.bridge_may_send(2, 4093, 1)
    assert not link.bridge_may_send(3, 4093, 1)


def test_tx_frame_words():
    words = link.tx_frame_words(2, 0, 7, [1, 2, 3, 4], credit_vc=8, credit=0x123)
    assert words[0] == 0xA7 | 2 << 8 | 7 << 16 | 4 << 24
    assert words[1] == 8 | 0x123 << 4
    assert words[-1] == zlib.crc32(b"".join(w.to_bytes(4, "little") for w in words[:-1]))
