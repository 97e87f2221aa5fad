# Inflate engine: area after the second literal

Run on 2026-12-22 with `tests/unit/inflate/run.py` (and `--full`), `make lint`
and the commands of `make ooc UNIT=inflate_engine` (Yosys `synth_ecp5
-nowidelut`, nextpnr-ecp5 `--out-of-context --placer static --freq 100`,
LFE5U-85F-8 CABGA756) on seeds 1 to 4. Variants were synthesized from copies
of the engine sources with `flow/unit_stat.sh` and packed with nextpnr
`--pack-only`. The engine's ports and cycle behaviour are unchanged (every rate case gives
the same cycle count as before), and `tests/top/run.py` passes 23 cases on
d58f167 with its three listed misses.

## Where the cells are

The engine packed at 5,268 logic cells against a budget of 4,200. Synthesized
with its hierarchy kept (LUT4, two per CCU2C and six per distributed RAM of
16 x 4), the final engine splits as follows.

| part | cells |
|---|---|
| literal comparator bank | 617 |
| distance comparator bank | 427 |
| copy unit | 564 |
| engine top (CRC-32, skid buffers, page end) | 413 |
| decoder (bit buffer, peek, shift choice, tables, limit pass, pair logic) | 3,080 |

With the pair tests and the second literal's address tied off, the engine
packs at 4,225 cells, so the second literal costs 818.

## Cause and fix

The literal bank formed the length-table address with a 5-bit adder per code
length, and the distance bank its canonical index the same way. The code bits
and the offsets are now selected with the matching length and added once,
which took 128 cells. The distance index now reaches the distance table
through one adder after the select, and this path became as long as the pair
loop (11.5 ns on seed 2).

The second literal's code was masked after its shift, although the copy of
the peek already has the first code's bits cleared (24 cells). The regions of
the two pair lengths were captured during the limit pass and moved with the
lengths when a new best length came up. They are now decoded from the pair
lengths (42 cells). The second literal's rank was its code, shifted down,
plus the negated first code of its length, which was also captured and moved
during the limit pass. The low bound of each range test is that first code
in place, so the subtraction that tests the bound now gives the rank as well
(31 cells).

| commit | cells | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| before (2270966) | 5,268 | 86.2 MHz | 89.6 | 83.3 | 83.2 |
| offsets after the select (5e1fd1e) | 5,140 | 86.9 | 87.0 | 84.7 | 88.6 |
| pair code without mask (0a1f6af) | 5,116 | 84.1 | 88.1 | 84.1 | 87.7 |
| pair regions from the lengths (2672075) | 5,074 | 85.1 | 82.8 | 86.7 | 82.4 |
| pair rank from the bound test (d58f167) | 5,043 | 84.8 | 83.5 | 88.0 | 88.1 |

```
Info:         TRELLIS_COMB:    5043/  83640     6%
Info:   clk-to-q  0.40  0.40 Source decoder.second_peek_TRELLIS_FF_Q_1.Q
Info: 3.03 ns logic, 8.76 ns routing
ERROR: Max frequency for clock 'clk': 84.82 MHz (FAIL at 100.00 MHz)
```

The worst path of every run of 2672075 and d58f167 is the pair loop, from
the peek or its copy through a pair range test and the shift choice into the
next peek or lag (about 9 logic levels, 70 to 75 % routing), which the last
two changes do not lengthen. Seeds of one netlist spread by up to 6 MHz.

## Tried and not kept

| variant | cells | note |
|---|---|---|
| literal rank subtracted once after the select | 5,182 | |
| pair masses saturating at 10 bits | 5,143 | |
| refill beat rotated once before the insert | 5,135 | |
| CRC tail byte without zero bytes in the register | 5,141 | |
| 16-bit pair range tests | 5,192 | |
| literal test as one compare of an aligned split | 5,137 | |
| single output register instead of the output skid | 5,138 | |
| distance table read from a registered address | 5,162 | 88.0 / 83.1 MHz |
| step gating the one-hot shift | 5,146 | 85.6 / 80.9 MHz |
| pair shift gated without the pair length's one-hot | 5,093 | 80.2 / 85.1 / 83.3 / 81.3 MHz |
| one shifter for both pair addresses | 5,128 | |
| pair first code subtracted instead of negated | 5,169 | |
| copy end row from the stage position | 5,130 | |
| literal placement indexed by the count's write address | 5,102 | |
| literal rank from the subtraction of the length below | 5,086 | |
| pair masses taken as the distance between the bounds | 5,119 | |
| distances passed to the copy unit less one | 5,046 | |

Several of these remove logic and still pack larger, because ABC maps the
changed cones differently. None changed a rate.

## Not met

The budget of 4,200 cells and the 100 MHz aim are not met. No change within
the architecture was found that reaches the budget. The engine without its
second literal would fit (4,225), but Huffman-only pages then run at 0.97 to
0.99 bytes a cycle.
