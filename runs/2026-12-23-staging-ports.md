# Staging ports: head pages first

On four columns of unequal deflate pages (48,000 rows, page sizes of 776 to
29,642 values, a staging area of 240,000 words) the engines delivered at full
rate into their rings while every lane stood still for about 120 us at a
time. Column 2's head page had been staged while it was a look-ahead page.
Its lane had read every staged word, and its next packed word was full and
waited for the staging write port, which took the lowest engine with a full
word. Engines 1, 2 and 5 kept it busy (about 5,500 writes per 61 us and no
read), and through the combiner all four lanes waited for column 2.

Three changes to `sched_stage` were made:
- The write port serves rings that drain to a lane first, in turn, and takes
  a waiting look-ahead word after seven draining words, so a look-ahead
  engine is never shut out.
- A head page leaves its ring once every written word has been read, so a
  page whose engine keeps up no longer pays a write and a read for every
  byte. A word already finished still goes through the ring.
- The read port serves the draining engines in turn instead of the lowest
  first. In the unit testbench every lane stopped for 33 cycles at once with
  the lowest-first read port, and for 4 with turns.

| Case | 0620901 | eca6511 |
|---|---|---|
| stage_head_first (scheduler unit case, a quarter of the page sizes) | 442 MB/s, every lane stopped for 36 cycles, a head word passed over by 9 writes | 700 to 709 MB/s on four seeds, 1 to 6 cycles |
| top_stage_head_wait (top level, 12,000 rows) | 393.0 MB/s | 533.9 MB/s |
| top_rate_deflate_uneven (top level, 48,000 rows, `--rate`) | 398.5 MB/s | 531.2 MB/s |
| rate_stage (scheduler unit case) | 451 MB/s | 458 MB/s |

The same pages with no staging area run at 560.7 MB/s (top_stage_head_wait
at 0620901).

The two older top-level deflate rate cases asked for a staging area of
0x80000 words, which the 19-bit size field of the scan command cuts to 0, so
they had run without staging. The model's scan encoder now refuses a size
that does not fit, and both cases ask for 0x7FFFF words. With staging they run
slower than without it, and the write port was not seen waiting in them. The
engines stand idle about 40 % of the time (stream counters), as known issue 5
of the README describes for a look-ahead engine that stays with its page
until its ring drains.

| Case | without staging, 0620901 | with staging, eca6511 |
|---|---|---|
| top_rate_deflate (literal-only) | 370.6 MB/s | 342.7 MB/s |
| top_rate_deflate_typical | 312.2 MB/s | 327.9 MB/s |

Out of context the page scheduler lost about 9 MHz with the new read port
(`make ooc UNIT=page_scheduler`, target 120 MHz). The worst path on every
seed runs from the read offsets' compare through `readable` and the read
issue back into the read offsets, 12 LUT levels.

| | seed 1 | seed 2 | seed 3 | logic cells | FF |
|---|---|---|---|---|---|
| 0620901 | 96.09 MHz | 98.15 | 93.36 | 12,570 | 8,636 |
| 88aa9b7 (eca6511's sched_stage) | 88.70 | 85.84 | 85.83 | 12,501 | 8,645 |
| 097a73f (registered read, answer and ring-full flags) | 95.36 | 90.21 | 94.38 | 12,996 | 8,880 |

The read issue now takes registered `unread` and `readable` flags, kept from
a per-ring count of unread words and this cycle's write and read, instead of
a 19-bit offset compare. The answer's owner is registered one-hot with its
generation compare, an error answer's owner is registered with the queue
state, and `ring_full` is a register kept from a count of words left per
ring. Every new flag was compared with the expression it replaces, in every
cycle, by temporary `$fatal` checks over the unit suite on three seeds, and
every rate line of the suite stayed the same to the cycle. `sched_stage`
alone runs at 111.74 MHz on seeds 1 and 2 (95.00 and 88.11 at eca6511), and
the worst paths of the page scheduler are now in the core's loss rules.
The figures carry about 5 % of placement noise: the same logic written with
one shared owner compare placed at 91.91, 88.27 and 90.00 MHz.

With this round's lane, scheduler and staging changes the complete design
packs at 98,951 logic cells of 83,640 and 199 block RAMs at 125d4e8, whose
`.ci/run` passed on a fresh clone in 9 min 20 s (97,734 cells at 2e67488).
