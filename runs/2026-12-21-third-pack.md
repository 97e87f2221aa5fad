# Synthesis and packing after the second area pass

Run on 2026-12-21 with `make pack` on commit e6baa9a, after every unit had
been reworked for area side by side and merged. Yosys took 10 min 14 s.

The design now fits the device. nextpnr packs 75,564 TRELLIS_COMB cells of
83,640 (90 %), down from 105,384 (125 %) in the CI packing of 50f0293. A
packing of commit 6463e45, before the last inflate and lane changes, gave
77,290 (92 %).

```
Info: 	              DP16KD:     175/    208    84%
Info: 	          TRELLIS_FF:   37311/  83640    44%
Info: 	        TRELLIS_COMB:   75564/  83640    90%
```

## What changed per unit

TRELLIS_COMB, block RAMs and routed frequency as `make ooc` reports them,
each unit alone, before and after. Seeds are listed in order 1, 2, 3.

| Unit | COMB before | COMB after | RAMs before | RAMs after | MHz after | Aim |
|---|---|---|---|---|---|---|
| Decode lane (x4) | 12,472 | 7,833 | 9 | 9 | 102.2, 106.0, 103.8 | 120 |
| Inflate engine (x6) | 5,548 | 4,338 | 17 | 17 | 94.3, 92.2, 95.5 | 100 |
| Page scheduler | 6,697 | 5,561 | 6 | 10 | 122.4, 133.0, 134.2 | 120 |
| Combiner and packer | 4,132 | 2,812 | 4 | 17 | 140.7, 141.8, 135.4 | 120 |
| Predicate unit (x4) | 1,343 | 1,168 | 0 | 0 | 249.3, 243.0 | 120 |
| Link receive core | 4,841 | 4,461 | 8 | 8 | 195.3, 197.9 | 200 |
| Link transmit core | 1,451 | 1,278 | 2 | 2 | 198.1, 209.8, 213.5 | 200 |

The link is measured as `rx_core` and `tx_core`, because its pin primitives
cannot be packed out of context. The lane's figures before its last change
were 96.3, 101.0 and 98.4 MHz (run record of the lane merge).

## Causes and fixes

The lane's front end had realigned page beats into words, decoded headers at
all 16 byte positions, compacted the headers out with a two-stage network
and realigned again. Its parser now works on the beats directly, one header
a cycle, copying payload through one rotation into byte-lane distributed
RAMs, which halved the front end. The extractor shifts whole words and then
each field's last bits, and the issuer cuts runs into pieces of at most
eight beats so that its queue holds 3-bit counts. In the inflate engine,
Yosys had built read-first bypass logic around every window RAM, the copy
datapath now works in bank order with one word register, and the CRC and
table arithmetic were narrowed. The packer keeps its skew FIFO values in
block RAM, which moves 13 block RAMs into the packer's allowance of 17. The
scheduler's engine FIFOs were rewritten inside the engine port, four of
them with their output in block RAM, and page tags are checked once in the
shared frame check. The link shares one Gray conversion and centres one
pair at a time during training, which takes training from 65 to 76 us.

None of the units reached the requirements' estimates: the lane is 2.6
times its 3,000, the inflate engine 1.3 times its 3,300 and the scheduler
2.2 times its 2,500. Block RAMs rose from 158 to 175 against the estimate
of 154, with the packer and scheduler above their planned 6 each.

Not run here: place and route of this netlist (next record), the routed
crossing check, and hold analysis.
