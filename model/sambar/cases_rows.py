import random

from . import deflate
from .lane import FAILED, ST_BAD_DEFLATE, ST_GOOD, LanePage, lane_rows
from .pages import ENC_BITPACKED, ENC_HYBRID, plain_column, random_values
from .scan import Predicate, Scan
from .top import Expect, RowGroup, TopCase, build


def bad_code_after(data, size=0):
    """A fixed block of data's literals, then a fixed block whose first code is literal/length 287.

    The engine delivers data and then rejects the stream with status 3. The stream is padded with
    zero bytes to size.
    """
    writer = deflate.fixed_block(list(data), final=False, writer=deflate.BitWriter())
    literal = deflate.canonical_codes(deflate.fixed_lengths()[0])
    writer.put(1, 1)
    writer.put(1, 2)
    writer.put_code(*literal[287])
    stream = writer.flush()
    stream += bytes(max(0, size - len(stream)))
    try:
        deflate.inflate(stream)
    except deflate.Malformed:
        return stream
    raise ValueError("the stream inflates")


# rows are selected on column 2 alone, which matches below 2,048
ON_COLUMN_2 = sum(1 << index for index in range(16) if index >> 1 & 1)
MATCH = Predicate(upper=2047, upper_enable=True)


def scan_of(group_id, rows, values_mode):
    if values_mode:
        return Scan(group_id, rows, 0b0011, ON_COLUMN_2, {2: MATCH}, values_mode=True, value_width=2,
                    output_mask=0b0011)
    return Scan(group_id, rows, 0b0011, ON_COLUMN_2, {2: MATCH})


def check_failed(case, ordinal, kept, first, last):
    """The model must fail exactly rows first to last of column 1 and select none of them.

    Rows kept to first - 1 are those that the failing page delivered, which column 2 leaves
    unselected, and every other row is selected.
    """
    group, outcome = case.groups[ordinal], case.outcomes[ordinal]
    column = group.columns[1]
    items = [LanePage(page, *group.page_faults.get((1, page.desc.page_index), (ST_GOOD, None)))
             for page in column.pages]
    rows, status = lane_rows(items, group.scan.row_count, group.scan.row_group)
    failed = [row for row, (_, flag) in enumerate(rows) if flag == FAILED]
    if status != ST_BAD_DEFLATE or failed != list(range(first, last + 1)):
        raise ValueError("row group %d: status %d, failed rows %s" % (group.scan.row_group, status,
                                                                      failed[:3] + failed[-3:]))
    if outcome.status != ST_BAD_DEFLATE or outcome.failed_mask != 1:
        raise ValueError("row group %d: status %d, mask %d" % (group.scan.row_group, outcome.status,
                                                               outcome.failed_mask))
    selection = outcome.selection
    if any(selection[kept:last + 1]) or not all(selection[:kept] + selection[last + 1:]):
        raise ValueError("row group %d: selection differs from rows %d to %d left out" %
                         (group.scan.row_group, kept, last))


def failing_page(seed, group_base, width, encoding, page_rows, delivered, stream_size=0):
    """Page 1 of column 1 ends after delivered body bytes with status 3, in bitmap and values mode.

    The rows that the page delivered may come back decoded or failed, so column 2 does not match
    on them, which keeps the outcome exact. It matches on every other row, so a row beyond the
    delivered bytes that is not failed is selected.
    """
    def make():
        rng = random.Random(seed)
        rows = sum(page_rows)
        groups = []
        for group_id, values_mode in ((group_base, False), (group_base + 1, True)):
            column = plain_column(random_values(rows, width, rng), width, encoding, page_rows=page_rows,
                                  codec="dynamic", row_group=group_id)
            page = column.pages[1]
            page.link_body = bad_code_after(page.body[:delivered], stream_size)
            page.desc.link_bytes = len(page.link_body)
            kept = page_rows[0]
            first = kept + complete_values(page, delivered)
            selector = [rng.randrange(2048) + (2048 if kept <= row < first else 0) for row in range(rows)]
            other = plain_column(selector, 12, ENC_BITPACKED, page_rows=rows, row_group=group_id)
            group = RowGroup(scan_of(group_id, rows, values_mode), {1: column, 2: other})
            group.page_faults = {(1, 1): (ST_BAD_DEFLATE, delivered)}
            group.expect = Expect("exact")
            groups.append(group)
        case = build(TopCase(groups))
        for ordinal in range(2):
            check_failed(case, ordinal, page_rows[0], first, page_rows[0] + page_rows[1] - 1)
        return "top", case, None
    return make


def complete_values(page, delivered):
    """Values of a bit-packed page, or of a hybrid page of one bit-packed run, within delivered bytes."""
    header = 1 if page.desc.encoding == ENC_HYBRID else 0
    return min(page.desc.value_count, max(0, delivered - header) * 8 // page.desc.width)


# a hybrid page at width 9 that delivers no byte from row 102, in the row beat of rows 100 to 103
bad_deflate_rows = failing_page(171, 170, 9, ENC_HYBRID, [102, 258, 25], 0, 5)

# a hybrid page at width 11 of rows 85 to 143 that delivers 56 values
bad_deflate_rows_hybrid = failing_page(173, 172, 11, ENC_HYBRID, [85, 59, 56], 78)

# a bit-packed page at width 8 of rows 9 to 173 that delivers 94 values
bad_deflate_rows_packed = failing_page(175, 174, 8, ENC_BITPACKED, [9, 165, 26], 94)
