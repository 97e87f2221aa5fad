# Inflate engine: registered boundaries and a second literal a cycle

Run on 2026-12-22 with `tests/unit/inflate/run.py` (and `--full`),
`tests/top/run.py`, `make lint` and `make ooc UNIT=inflate_engine` (Yosys
`synth_ecp5 -nowidelut`, nextpnr-ecp5 `--out-of-context --placer static
--freq 100`, LFE5U-85F-8 CABGA756) on seeds 1 and 2. Variants were
synthesized from copies of the engine sources with the same commands.

## Boundaries

The copy unit advanced on the scheduler's `out_ready`, which reached every
stage enable and window read enable of the copy unit. The engine now offers
its output from a two-beat skid buffer and takes its input through another,
so `in_ready` and `out_valid` are registers and the copy unit advances on a
registered flag. Datapath registers lost their reset. The skid buffers cost
about 80 logic cells.

## Loop timing

The engine closed at 94.3 and 92.2 MHz. Its worst path ran from the peek
through the literal comparators, the shift choice and the byte drop into the
64-bit bit buffer:

```
Info:      logic  0.18 10.49 Source decoder.buffer_next_LUT4_Z_40.F
Info: 2.85 ns logic, 7.75 ns routing
ERROR: Max frequency for clock 'clk': 94.29 MHz (FAIL at 100.00 MHz)
```

Consumed bytes now leave the buffer a cycle after the step, from a registered
lag, and the length table is read from a registered address. The loop then
ends at the peek, offset and lag registers, 91.8 and 92.0 MHz, with the
pending-symbol choice and the shift after a length entry as the worst paths.

## Second literal

A zlib Huffman-only page ran at 0.989 bytes a cycle. The first structure
built, a second full literal bank on a second peek at the block's most used
literal length, passed every case (1.40 bytes a cycle on the rate page, 1.89
on 16-bit values with a constant high byte) but took 6,092 logic cells and
74.4 and 77.6 MHz. The built structure tests two fixed lengths per block as
ranges of the peek, so the pair's shift is one of two block constants. Its
wide captures run one cycle behind the limit pass, the second code's tests
read a masked copy of the peek, and the second literal's address avoids a
shared adder behind the late pick.

| | cells | seed 1 | seed 2 | Huffman-only page |
|---|---|---|---|---|
| before (commit 0b1d14e) | 4,338 | 94.3 MHz | 92.2 MHz | 0.989 |
| skid buffers and byte lag (a82b586) | 4,310 | 91.8 | 92.0 | 0.989 |
| full second bank (not committed) | 6,092 | 74.4 | 77.6 | 1.403 |
| two pair lengths, first build (18c48a8) | 5,035 | 84.5 | 81.0 | 1.230 |
| two pair lengths (9a60f14) | 5,250 | 88.8 | 86.4 | 1.230 |
| reset on the output qualifiers (2270966) | 5,268 | 86.2 | 89.6 | 1.230 |

Rates of 2270966 in bytes a cycle, 32 KB pages (256 KB in parentheses):
Huffman-only text 1.230 (1.235), skewed bytes 1.240 (1.243), INT32 values
1.464 (1.431), 16-bit values with high byte 0x01 1.822 (1.812) and 0x42
1.810 (1.821), the same with 240 low bytes 1.220 (1.241), fixed 2.685
(2.908), dynamic 2.628 (2.875), stored 3.992 (3.998). No rate page loses a
symbol cycle to input.

The worst paths of 9a60f14 and 2270966 run from the peek through the pair tests and the
shift choice into the next peek and lag, about 9 logic levels after the
comparator chains and 60 % routing. A variant that blocked the first code's
shift in the data select gave 84.6 and 84.3 MHz, separate copies of the peek
for the distance bank and the first pair test gave 78.3 and 85.3, and 83.3
and 79.1, and pair results picked at the end of the loop gave 79.4 and 79.4
MHz with 5,525 cells (both pair shifts selected ahead) and 79.8 and 82.4 MHz
with 5,442 (one select after the pair test), each measured before the limit
pass and the address path were shortened. Repeated on 9a60f14, the pair
results picked at the end gave 87.0 and 85.2 MHz with 5,828 cells. None was
kept.

## Not met

The OOC aim of 100 MHz and the area budget of 4,200 logic cells are not
met. The pair logic costs about 880 cells by Yosys count (about 990 after
packing), of which the bound registers and their captures, the six range
compares and the second literal's address are the largest parts. The
engine was not routed in context.
