# Decode lane after merging the smaller front and back ends

Run on 2026-12-21 with `tests/unit/lane/run.py`, `tests/top/run.py`, `make
lint` and `make ooc UNIT=decode_lane` (Yosys `synth_ecp5 -nowidelut`,
nextpnr-ecp5 `--out-of-context --placer static --freq 120`, LFE5U-85F-8
CABGA756) on seeds 1, 2 and 3. Variants were synthesized from copies of the
lane sources with the same commands.

## Rate

The two halves passed every lane case alone, but together `rate_width32`
failed on its single-run hybrid page:

```
rate_width32: FAIL bit_packed_lsb 4.000, bit_packed_msb 4.000, hybrid_one_run 3.969 values per cycle, floor 4.0
```

A row group ends on the final beat of its last page only when the page's
good end marker already follows the page's last run in the issuer. At width
32 the extractor needs every payload word as it arrives, so the issuer runs
about five words behind the parser, and the marker, pushed when the page end
enters the parser's window, needs nine cycles to reach the run queue. The
cut stage added one of them. On the final beat the marker was one stage short
of the queue, so the issuer took the flush, close and finish steps instead,
and the last row beat left four cycles late (2,048 rows in 516 cycles).

Only the page's end marker can follow the last run of a page, because the
splitter drops the runs after the clip and stops at the marker. The issuer
therefore also looks for it behind the queue, in the entry waiting for the
queue, the cut stage and the stage before it. The marker was one stage
behind the queue in the failing case, so two cycles of margin are left.
Every lane case then passes and every rate case is at 4.000 values a cycle.

## Timing

The merged lane closed at 96.3, 101.0 and 98.4 MHz. Two loops set it:

- the issuer's refill of its run queue (queue entries, end of the head piece,
  queue refill, cut stage moves, stage before the cut loads, run FIFO pop),
  worst on seed 3, and
- the parser's position loop (position, header bytes and continuation bits,
  header length and next position, or the segment end decision and the
  position moved by the beat length), worst on seeds 1 and 2. Its worst
  endpoint was the inverted copy of the position that selects the header
  bytes, one gate and one route after the position itself.

The entry waiting for the queue is now a two-entry buffer with a registered
ready, so the cut stage moves on registers alone and the refill stops at
that buffer. Letting the queue take a piece only when it had a free entry at
the start of the cycle cut the same chain without a buffer, but the
dictionary pages of `rate_width6` and `rate_width8` fell to 3.992 and 3.977
values a cycle.

The copy of the position is no longer inverted. It alone has a synchronous
reset, which keeps synthesis from merging it with the position and lets both
flops take the same logic output.

```
Info: 	              DP16KD:       9/    208     4%
Info: 	        TRELLIS_COMB:    7833/  83640     9%
ERROR: Max frequency for clock 'clk': 106.02 MHz (FAIL at 120.00 MHz)
```

## Figures

| Variant | TRELLIS_COMB | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|---|
| Merged lane | 7,773 | 96.34 | 100.98 | 98.43 |
| Two-entry buffer ahead of the queue | 7,824 | 104.43 | 95.93 | 95.05 |
| Buffer and position copy (kept) | 7,833 | 102.24 | 106.02 | 103.78 |
| Kept, plus moves by the beat length formed before the done decision | 7,833 | 102.19 | 103.84 | 98.44 |
| Kept, plus the near test taken from the position | 7,820 | 105.75 | 104.60 | 99.06 |
| Kept, plus both of the above | 7,828 | 100.11 | 98.26 | 104.72 |
| Buffer and moves before done | 7,853 | 102.62 | not run | 96.56 |
| Kept, with the beat registers loading without their valid bit | 7,823 | 102.00 | 104.43 | 100.80 |
| Buffer, moves before done, and every header length summed before the decode | 8,060 | 93.51 | 97.50 | 94.57 |

The merged lane's figures are without the rate fix, which adds a few cells.
Block RAMs stay at 9. Seeds move a variant by up to 9 MHz, so a change was
kept only where it raised both the worst seed and the mean of the three. Summing every header length ahead
of the decode and selecting with the one-hot length made the loop deeper
than the adder it replaced.

Tests on the kept variant: `make lint` clean, `tests/unit/lane/run.py` 47
of 47 with every rate case at 4.000 values a cycle, `tests/top/run.py` 9
passed with its three listed misses.

## Open

The lane is still 14 to 18 MHz short of 120 MHz out of context. The kept
variant's worst paths are all in the parser's position loop: the near test
of the moved position through the 32-bit subtraction (seed 1) and the header
length into the next position (seeds 2 and 3). The other variants also
showed the segment end decision driving the load of the 139-bit beat
registers and the header bytes through the fast header test into the
walker's hold, within a few tenths of a nanosecond of those. A table of
header lengths per window position, registered with each beat, would take
the continuation-bit shifter and the length logic out of the loop. By
estimate the table takes about 320 logic cells against about 100 for the
shifter it replaces, which with the buffer is over the lane's allowance, so
it was not tried.

Not run: `make pack` of the whole design, the full-length rate runs.
