# Reset copies, reset controller, register bus and stream counters

Run on 2026-12-22 with Yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5
out of context at 67 MHz (`make ooc UNIT=<unit> FREQ=67 SEED=n`), on the
units of rtl/ctrl as committed in feb8d61.

## Reset copies

A small case of eight units, each with a copy of one root, was synthesized
twice. With copies inferred as registers carrying `keep`, `opt_merge` left one
flip-flop for all eight. With each copy an `FD1S3AY` primitive, eight
flip-flops remained, and `flow/check_reset_copies.py` passes the second
netlist and fails the first. Both cases are in the flow suite.

```
check_reset_copies: 8 separate copies of 8
check_reset_copies: 1 separate copies of 8
check_reset_copies: unit[1].copy_q: merged with unit[0].copy_q into unit[7].copy_q_TRELLIS_FF_Q
```

On the whole design as it stands, without copies, the check fails with "no
reset copy found". A trial hook-up of 34 copies (a scratch copy of the
branch, not committed) passed lint, the nine top-level cases and `make pack`,
and the check found 34 separate copies of 34.

## Stream counters

A first version kept an 8 or 9-bit shift register per count that a capture
restarted. The restart and the capture cycle's event cost two cells beyond
the feedback, so the domains took about three cells a count. The second
version lets the registers run on and keeps the last position seen beside
each count in the RAM word's spare byte (the ninth bit of the nine fast
counts in flip-flops).

| Version | Logic cells | Flip-flops | Block RAMs | ctl fmax, seed 1 |
|---|---|---|---|---|
| restart at capture | 1,479 | 2,002 | 3 | 110.2 MHz |
| last position kept in ctl | 1,329 | 2,113 | 3 | 111.0 MHz |

Merged with the separate shadow RAM that gives register reads a port of
their own, the second version takes 1,325 cells and 4 block RAMs against
1,480 cells and 3 block RAMs for the first (both out of context, seed 1,
ctl at 112.0 and 121.3 MHz), because the last positions then need a count
RAM wider than one block RAM.

Binary counters were not built. Synthesized alone, 64 counters of 8 bits
with a read multiplexer took 1,210 cells, 64 shift registers with the same
multiplexer 505, and the multiplexer alone 441. The multiplexer over the
held states is therefore the larger part of the counters in either form.

## Timing and area out of context

| Unit | Logic cells | ctl fmax, seeds 1, 2, 3 |
|---|---|---|
| stream_counters | 1,329 | 111.0, 111.9, 110.8 MHz |
| reg_bus | 316 | 195.7, 203.0, 189.3 MHz |
| reset_ctrl | 150 | 223.1, 232.7, 222.1 MHz |
| scan_track | 78 | 382.1, 319.6, 336.4 MHz |

Every other clock of these units passes above 200 MHz. The register bus and
counters take 1,645 cells of their 1,800, and the reset controller and scan
tracker 228 of 500. The crossing check, run on a placed wrapper of the
counters and the scan tracker, classifies every held bus. The longest net is
6.49 ns from dec (10.6 ns allowed with the real clocks) and 4.06 ns from tx
(6.17 ns allowed).

Not run: the routed design with these units hooked up, and any run with the
transmit link's ctl frame port or the link supervisor, which are not built
yet. In the trial hook-up the replies had no sink, so Yosys removed the read
paths and its packed area says nothing about these units.
