# Rows of a failing page at the end of its bytes

A page that fails part way delivers its rows up to the last byte it sent, and
the rest of its rows must fail. Cases were built for a failing page that
shares a row beat with the previous page or whose last delivered row sits
inside a row beat: a 385-row group whose width-9 hybrid page delivers no byte
from row 102, a width-11 hybrid page of 59 values that delivers 56, and a
width-8 bit-packed page of 165 values that delivers 94, each in bitmap and
values mode. Rows past the delivered bytes that came back good and selected
were looked for in these cases, with staging on and off, with delayed
transmit credits, with other byte counts and seeds, and in about 1,500
random row groups at widths 1 to 32. None was seen at commit 0620901.

What was seen is the opposite fault in the same check. `lane_extract`
compared one end position per issued beat (the pointer plus the beat's
advance, plus the width inside an RLE run) with the bits held. When the beat
crossed the end of a failing page's bytes, all four slots failed, including
rows whose values lay wholly inside the delivered bytes. In values mode the
values after them then landed at other buffer offsets.

The issuer now sends each slot's own value end, the extractor compares every
slot's end with the bits held (one adder off the pointer, where the old end
took two in series), and the overflow travels to row assembly as four slot
bits, failing only its own slots and every later beat of the page. The SRAM
lookup stage now looks up only the slots ahead of the first overflow or
index out of range and fails the rest, as the on-chip path did.

| Case (lane unit testbench) | 0620901 | 8d1835e |
|---|---|---|
| rows_cut_delivered, each of 4 runs (stored, short, engine, engine with stalls) | 121 of 254 row groups fail, 245 row errors | pass |
| rows_cut_page_status, each of 3 runs, rows before each cut exact | 401 of 634 fail, 819 row errors | pass |
| rows_failed_page_cut | 1 of 2 fail | pass |
| top_bad_deflate_rows, _hybrid, _packed (top level) | pass | pass |

The top-level cases pass on both commits because the top-level model lets
the delivered rows of a failed row group come back either way. Their second
column selects every row except the delivered rows of the failing page, so
a row past the delivered bytes that came back good would be selected and
fail them. An exact top-level comparison of the delivered rows was run only
on scratch copies of the three cases (two of the three lost delivered rows
at 0620901, all pass at 8d1835e) and is not committed.

Out of context (`make ooc UNIT=decode_lane SEED=1`), the lane ran at
95.57 MHz with 9,348 logic cells at 0620901 and 101.06 MHz with 9,561 cells
(+213) at 8d1835e, against the 120 MHz target, with the worst path in the
parser on both runs. Seeds 2 to 4 at c7f9740 (the same lane RTL) gave 94.68,
94.12 and 98.09 MHz, against 97.98 to 101.75 on seeds 1 to 4 at 15969ba. On
seed 3 the worst path runs from the issuer's page row count through its end
test into its state.
