# Decode lane front end without byte realigns

Run on 2026-12-21 with `make ooc UNIT=decode_lane` (Yosys `synth_ecp5
-nowidelut`, nextpnr-ecp5 `--out-of-context --placer static --freq 120`,
LFE5U-85F-8 CABGA756) on the lane before and after the change, and with
`nextpnr-ecp5 --pack-only` on a netlist of the front end alone, cut at the
run FIFO, the descriptor queue and the payload stream.

## Cause

The front end packed page beats into 16-byte words with a byte realign,
decoded run headers at all 16 byte positions of every word, removed them
with a two-stage 16-byte compaction network, packed the result again with
a second realign and held it in a 16-entry payload FIFO of 138 bits in
distributed RAM. That took 6,808 of the lane's 12,472 logic cells.

## Fix

The run parser now works on the page beats as they arrive. Its window is
the current beat and the next one. Each cycle it copies one stretch of
payload of up to 16 bytes, from the segment start to the next header or
the end of the window, and decodes the header at that point. The copy is
one 16-byte rotation into a buffer of 16 byte-lane RAMs of 16 slots, which
is also the payload FIFO, so no realign is left. A header that runs over
the end of a beat of fewer than 16 bytes is read a byte a cycle, and a
bit-packed run of more than four groups takes a few cycles to multiply
its group count by the width. The descriptor queue is two entries in
registers.

Entries take longer through the run FIFO than bytes through the payload
buffer. The end marker is therefore pushed as soon as the page end is in
the window, and the payload is shown to the extractor two cycles after it
is written. Without that the issuer missed the early close of a row group
and `rate_width32` fell to 3.969 values a cycle.

```
Info: 	              DP16KD:       9/    208     4%
Info: 	        TRELLIS_COMB:    8910/  83640    10%
ERROR: Max frequency for clock 'clk': 102.33 MHz (FAIL at 120.00 MHz)
```

## Figures

| | Before | After |
|---|---|---|
| Lane, TRELLIS_COMB | 12,472 | 8,910 |
| Lane, Yosys LUT4 / CCU2C / DPR16X4 | 9,248 / 831 / 144 | 7,154 / 523 / 70 |
| Front end, TRELLIS_COMB | 6,808 | 3,162 |
| Lane, DP16KD | 9 | 9 |
| Lane, out of context at 120 MHz, seeds 1, 2, 3 (MHz) | 111.9, 109.8, not run | 96.8, 102.3, 101.5 |

Tests: `make lint` clean, `tests/unit/lane/run.py` 47 of 47 with every rate
case at 4.000 values a cycle, `tests/top/run.py` 9 passed with its three
listed misses.

## Open

The front end alone is 3,162 logic cells, above the requirements'
estimate of 3,000 for the whole lane. The header decode loop (position,
continuation-bit shifter, header length, next position) is now the lane's
worst path, about 10 ns of which 7.3 to 7.6 ns is routing, so the lane
closes 8 to 13 MHz lower than before. A table of header lengths per byte
position, registered with each beat, would take the shifter out of that
loop at an estimated 300 logic cells and was not tried. Not run: `make
pack` of the whole design and the full-length rate runs.
