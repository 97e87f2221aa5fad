# First full-length rate runs

Run on 2026-12-22 with `python3 tests/rates/run.py --parallel 4` on commit
098c25a (main at 57256ab, with staging and the lane's 7-cycle page boundary,
merged into the rate runs) and 95999da for the deflate cases, whose scan
commands give a staging area from that commit on. Earlier passes ran on
b545b25 (main at cec9e9a), cfb8e42 (main at c183f3b) and the rate runs'
first commit over e8ca8d9. Every case carries at least 4 MB of page data.
Top-level cases run the top-level testbench under Verilator with every
transmitted frame checked against the reference model, and the bridge holds
the transmit credits for 800 us in the middle of the run. The rates come from
a probe bound into `sambar_top` that counts the design's own handshakes and
dec and inf cycles, with the held cycles left out. The lane cases run the
lane's unit testbench on one column, because the link cannot feed four lanes
at four values a cycle above 6 bits. Each case's figures are in `runs/rates/`.

| Case | Measured | Floor | Result |
|---|---|---|---|
| stored_w6 | 1,062 MB/s, lanes at 3.93 values a cycle | 1,000 MB/s | met |
| stored_w8 | 1,071 MB/s, lanes at 2.97 (link) | 1,000 MB/s | met |
| stored_w13 | 1,082 MB/s | 1,000 MB/s | met |
| stored_w17 | 1,086 MB/s | 1,000 MB/s | met |
| stored_w32 | 1,092 MB/s | 1,000 MB/s | met |
| lane_w8 to lane_w32 (with 24 and 28) | 3.944 to 3.946 values a cycle in every encoding | 4.0 | missed (listed) |
| lane_w6 | 3.946 values a cycle, payload bound check fails | 4.0 | failed |
| values_w32 | 555.6 MB/s of selected values | 500 MB/s | met |
| offchip_values | 428.1 MB/s, 107.0 M values a second | 400 MB/s | met |
| deflate_dynamic | 215.3 MB/s with a staging area (475.2 without) | 450 MB/s | failed |
| deflate_huffman | 214.8 MB/s with a staging area (368.0 without) | 450 MB/s | failed |
| offchip_deflate | 155.7 MB/s, 38.9 M values a second (35.6 M on b545b25) | 400 MB/s | missed (listed, DR-15) |

Every top-level case passed its testbench with the hold: no frame was
dropped (no CRC error or sequence gap in the receive link, every result byte
and status frame as the model predicts), and the transmit queue refused beats
in every case, so the stall reached the packer and the lanes.

```
stored_w6:      transmit credit: returned after 0 ns, engine at its limit for 0.0 us on VC 0 and 756.5 us on VC 1
offchip_values: probe first_page_us 77.1
offchip_values: probe first_row_us 1825.2
lane_w6:        ERROR cycle 751258: payload buffer at 15 slots, above 14
lane_w32:       GROUP 3 hybrid_runs_w32 ok rows 276480 cycles 81027 floor 4000   (cfb8e42)
```

Stored pages meet 1.0 GB/s at every width. Above 6 bits the link sets the
rate (1.07 to 1.09 GB/s of the 1.13 GB/s it can carry, descriptors, short
last frames and idle frames taking the rest), and at 6 bits the lanes do.
The lane's multi-page rate is 3.946 values a cycle on main, each 2,048-value
page costing about 7 cycles beyond its 512 (9 and 3.931 on b545b25), so four
values a cycle per lane is missed in row groups of many pages at every width
(listed). On cfb8e42 it
was 3.886, about 15 cycles a page, and from 24 bits up every boundary between
two bit-packed runs cost 3 to 9 cycles (pages of 128-value runs at 3.594 at
24 bits, 3.166 at 28 and 3.085 at 32), although at 24 bits the page stream
needs only 12 of its 16 bytes a cycle. The lane's test of DR-6 alternates
8-value runs with RLE runs, whose values give many rows from few bytes, so
no lane unit case had measured it; the lane merged since runs these pages
at 3.93 and up. The same lane fails its own payload bound check on hybrid pages at
6 bits (15 slots against a bound of 14, 21 times in about 1.2 M cycles on
b545b25 and still on 098c25a, rows right), so lane_w6 fails until the bound or its derivation is
fixed.

Deflate pages on four balanced columns reach 475.2 MB/s with zlib's default
strategy when the scan gives no staging area, where copies lift every engine
above 1.6 bytes a cycle. On Huffman-only pages the engines run at 1.22 bytes
a cycle since the second literal a cycle was merged (0.968 before, on the
same INT32 pages), and the scan reaches 368.0 MB/s, four engines' worth,
because a look-ahead page holds its engine until it becomes the head (DR-2).
With staging merged and a staging area of 0x70000 words in the scan command,
both cases fall to about 215 MB/s, with every result still right. The lanes
wait for page beats in 53 to 58 % of their open cycles while the engines are
blocked on their output in 50 to 76 % of their busy cycles, so the staged
path through the SRAM carries far less than the 150 MB/s written and read
back that the plan assumes. Both cases fail; the scheduler's unit case
rate_stage, which reaches 451 MB/s, uses a behavioural model of the staging
ports, not the SRAM path.

The DR-15 case, 17-bit indices with an exponential spread into a 512 KB
dictionary on Huffman-only pages, returns 38.9 M values a second on main
with a staging area (35.6 M without staging on b545b25). A column's index
pages pass through two engines only, its home engine and one shared engine,
98 pages each, because the scheduler holds one look-ahead page a column;
DR-15's arithmetic counted two look-ahead engines. The two engines inflate
108.3 MB/s together and are busy 52 to 60 % of the run. DR-15 records this
case as a contradiction between the deflate and off-chip rates, and it is a
listed miss with this figure.

The off-chip case on stored pages returns 107.0 M values a second over both
row groups (109.8 M on fbd6515, where 1.345 values a cycle, 121 M a second,
while rows flow). Each row group first
loads its 512 KB dictionary, which now takes 1.75 ms (first page beat at
77.1 us, first row at 1,825.2 us), about 75 M words a second, so the hold
was moved to 5 ms; at 1 ms it fell inside the load and stalled nothing, and
the runner failed the case for it. On cfb8e42 rows already flowed inside
the hold.

| Case | e8ca8d9 | cfb8e42 | b545b25 and fbd6515 | 098c25a and 95999da |
|---|---|---|---|---|
| stored_w6 | 1,049 MB/s | 1,049 MB/s | 1,061 MB/s | 1,062 MB/s |
| lanes, 2,048-value pages | 3.886 | 3.886 | 3.931 | 3.946 |
| lane, 128-value runs at 32 bits | | 3.085 | 3.931 | 3.946 |
| deflate_huffman | 292.1 MB/s, engines 0.968 | 368.2 MB/s, engines 1.22 | 368.0 MB/s, engines 1.22 | 214.8 MB/s with staging |
| deflate_dynamic | 469.7 MB/s | 474.8 MB/s | 475.2 MB/s | 215.3 MB/s with staging |
| offchip_values | zeros returned (no SRAM path) | 450.2 MB/s | 439.2 MB/s | 428.1 MB/s |

The runner's own checks were each seen to fail once. The CI case
top_crc_data, which passes its testbench, fails the runner on its one CRC
error and one gap (`receive link lost frames: 1.0 CRC errors, 1.0 gaps`) and
on its 9,379 bytes of page data. A first unbalanced deflate case, and the
off-chip case with its hold inside the dictionary load, failed on
`results.txq_stalled_cycles 0`. A run whose probe lines the runner did not
parse failed with no figures rather than passing, and lane_w6 fails on its
testbench error although its rate is a listed miss.

The top-level testbench simulated 42 us a second on the first commit and 15
to 28 us a second on the merged design with the machine loaded, so a stored
case takes about 4 to 5 minutes, an off-chip case 15, and the whole set
about 40 minutes on four cores.

Not checked: why the engines of the DR-15 case idle for 40 to 48 % of the run; stalls other than the transmit credits (only the default 200 ppm
wander of the forwarded clock); the rate of selected values at the transmit
pins rather than at the transmit queue's input (555.6 MB/s against the
link's 555.2 MB/s, within the queue's depth over the run); the lanes above
6 bits at the top level, where the link limits them. The top-level
testbench is built from a copy with larger arrays and the credit hold added,
until the testbench carries both.

With the staging fixes of the SRAM controller and the scheduler (commit
f02e8a3: the SRAM write head refilled in the cycle its write is made, staged
reads queued two deep, up to 32 staged reads outstanding across the lanes,
the staging write port granted ahead), the two deflate cases with a staging
area give deflate_dynamic 473.7 MB/s (met, 215.3 before) and deflate_huffman
334.6 MB/s (missed, 214.8 before, 368.0 with no staging area).

