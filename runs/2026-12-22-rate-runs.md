# First full-length rate runs

Run on 2026-12-22 with `python3 tests/rates/run.py --parallel 3` on commit
cfb8e42 (main at c183f3b with the rate runs merged), and earlier on the rate
runs' first commit over e8ca8d9. Every case carries at least 4 MB of page
data. Top-level cases run the top-level testbench under Verilator with every
transmitted frame checked against the reference model, and the bridge holds
the transmit credits from 1,000 to 1,800 us. The rates come from a probe
bound into `sambar_top` that counts the design's own handshakes and dec and
inf cycles, with the held cycles left out. The lane cases run the lane's unit
testbench on one column, because the link cannot feed four lanes at four
values a cycle above 6 bits. Each case's figures are in `runs/rates/`.

| Case | Measured | Floor | Result |
|---|---|---|---|
| stored_w6 | 1,049 MB/s, lanes at 3.884 values a cycle | 1,000 MB/s | met |
| stored_w8 | 1,071 MB/s, lanes at 2.974 (link) | 1,000 MB/s | met |
| stored_w13 | 1,082 MB/s | 1,000 MB/s | met |
| stored_w17 | 1,086 MB/s | 1,000 MB/s | met |
| stored_w32 | 1,092 MB/s | 1,000 MB/s | met |
| lane_w6, w8, w13, w17 | 3.886 values a cycle in every encoding | 4.0 | missed (listed) |
| lane_w24, w28 | 3.89 one run a page, 3.594 and 3.166 with 128-value runs | 4.0 | missed (listed) |
| lane_w32 | 3.887 bit-packed, 3.877 hybrid, 3.434 hybrid with runs, 3.085 with 128-value runs | 4.0 | missed (listed) |
| values_w32 | 555.6 MB/s of selected values | 500 MB/s | met |
| offchip_values | 450.2 MB/s, 112.5 M values a second | 400 MB/s | met |
| deflate_dynamic | 474.8 MB/s, engines at 1.60 to 1.63 bytes a cycle | 450 MB/s, 1.0 | met |
| deflate_huffman | 368.2 MB/s, engines at 1.22 to 1.23 bytes a cycle | 450 MB/s, 1.0 | missed (listed) |

Every top-level case passed its testbench with the hold in the middle: no
frame was dropped (no CRC error or sequence gap in the receive link, every
result byte and status frame as the model predicts), and the transmit queue
refused beats in every case, so the stall reached the packer and the lanes.

```
stored_w6: transmit credit: returned after 0 ns, engine at its limit for 0.0 us on VC 0 and 756.5 us on VC 1
stored_w6: probe lane1 pages 720 bad_pages 0 page_bytes 1105920 rows 1474560 ... values_per_cycle 3.8843
lane_w6:   GROUP 0 bit_packed_lsb_w6 ok rows 1468416 cycles 377844 floor 4000
lane_w32:  GROUP 3 hybrid_runs_w32 ok rows 276480 cycles 81027 floor 4000
```

Stored pages meet 1.0 GB/s at every width. Above 6 bits the link sets the
rate (1.07 to 1.09 GB/s of the 1.13 GB/s it can carry, descriptors, short last frames and idle
frames taking the rest), and at 6 bits the lanes do, at 3.884 values a
cycle, which leaves 5 % of margin. The lane's multi-page estimate of 3.9 is
measured at 3.886: each 2,048-value page costs about 15 cycles beyond its 512
(377,844 cycles for 717 pages), not the 5 to 10 that the README gives, so
four values a cycle per lane is missed in row groups of many pages at every
width. From 24 bits up every boundary between two bit-packed runs costs cycles:
pages of 128-value runs run at 3.594 values a cycle at 24 bits, 3.166 at 28
and 3.085 at 32, about 3 to 9 cycles a boundary, although at 24 bits the
page stream needs only 12 of its 16 bytes a cycle. Hybrid pages with a run
about every 160 values (a 0.6 chance of repeating the previous value, 13
runs a page) fall to 3.434 at 32 bits. The same pages at 6 to 17 bits lose
nothing. The lane's test of DR-6 alternates 8-value runs with RLE runs,
whose values give many rows from few bytes, so no lane unit case measured
this.

Deflate pages on four balanced columns reach 474.8 MB/s with zlib's default
strategy, where copies lift every engine above 1.6 bytes a cycle. On
Huffman-only pages the engines run at 1.22 bytes a cycle since the second
literal a cycle was merged (0.968 before it, on the same INT32 pages), and
the scan reaches 368.2 MB/s, four engines' worth: without SRAM staging a
look-ahead page holds its engine until it becomes the head (DR-2). The case
stays a listed miss until staging is built. The off-chip dictionary case
returns 112.5 M values a second through the SRAM path merged today; before
it, the same case returned zeros.

| Case | e8ca8d9 | cfb8e42 |
|---|---|---|
| deflate_huffman | 292.1 MB/s, engines 0.968 | 368.2 MB/s, engines 1.22 |
| deflate_dynamic | 469.7 MB/s | 474.8 MB/s |
| offchip_values | failed, values returned as zero (no SRAM path) | 450.2 MB/s |
| stored_w6 to w32, values_w32, lanes | as above | unchanged |

The runner's own checks were each seen to fail once. The CI case top_crc_data,
which passes its testbench, fails the runner on its one CRC error and one
gap (`receive link lost frames: 1.0 CRC errors, 1.0 gaps`) and on its 9,379
bytes of page data. A first unbalanced deflate case, whose bitmap results
were too few to fill the transmit queue during the hold, failed on
`results.txq_stalled_cycles 0`, and a run whose probe lines the runner did
not parse failed with no figures rather than passing.

The top-level testbench simulated 42 us a second on the first commit and 18
to 28 us a second on the merged design with the machine loaded, so a stored
case takes about 4 minutes and the whole set about 25 minutes on three
cores.

Not checked: off-chip lookups on deflate pages (DR-15) and staging, which
is not built; stalls other than the transmit credits (only the default 200
ppm wander of the forwarded clock); the rate of selected values at the
transmit pins rather than at the transmit queue's input (555.6 MB/s
against the link's 555.2 MB/s, within the queue's depth over the run); the
lanes above 6 bits at the top level, where the link limits them. The top-level
testbench is built from a copy with larger arrays and the credit hold added,
until the testbench carries both.
