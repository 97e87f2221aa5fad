# Inflate engine unit test

The testbench `inflate_tb.sv` drives `inflate_engine` with the raw deflate pages of one case file, back to back, and checks every output beat against the bytes that zlib inflates from the same stream. It runs under Verilator with `--binary --timing`.

```
python3 tests/unit/inflate/run.py            # every case, about a minute
python3 tests/unit/inflate/run.py --full     # adds 256 KB rate streams
python3 tests/unit/inflate/run.py --only copies malformed
```

The runner builds in `build/unit_inflate/`, runs three cases at a time, prints one line per case and ends with `N passed, N failed`. It exits with 1 when a case fails or cannot run. A missing engine source, a build error, a simulation that ends without its summary and a case over 120 s are failures. `--rtl DIR` builds another copy of the engine sources, for planted-fault runs.

## Checks

| Check | Rule |
|---|---|
| Bytes | every inflated byte, in order, equals zlib's output (pages marked `0` in the last field are checked by CRC only) |
| Last beat | `out_status`, `out_crc` (CRC-32 of the page) and `out_size` equal the expected values, and the byte count matches |
| Malformed pages | status 3, and the page's `in_last` beat has moved no later than its last output beat. The bytes before the error are not compared, because the specification leaves them open. |
| Recovery | the good page after each malformed one inflates correctly |
| Hold | a stalled output beat keeps `out_valid`, `out_bytes`, `out_last` and its valid bytes until it moves |
| Reset | no input beat moves on an edge where `rst` is high after its first cycle (the registered `in_ready` may still be high on the first edge of a reset, and that beat is dropped with its page), and the first page after the reset is offered in the first cycle after it. The reset cases offer beats during the initial reset too, the other cases only after it. |
| Progress | a case fails when no beat moves for 20,000 cycles |

The input driver sends 4-byte beats with only the last one short, or with `+short=1` a random count of 1 to 4 on every beat. `+in_gap` and `+out_gap` give the percentage of cycles in which `in_valid` is withheld or `out_ready` is low.

## Rate

A rate case has one page, no stalls and `out_ready` held high. Its figure is the page's inflated bytes divided by the cycles from the edge that moves the first input beat to the edge that moves the last output beat, both included. The requirement is at least 1.0 byte per cycle for every class, and a class below it fails. The testbench also counts the cycles in which the decoder is in a block's symbols, neither stepping nor held by the copy unit, because its peek lacks input bits (`symbol_wait`, read by hierarchical reference). A rate case fails when they exceed 1 % of its cycles.

| Case | Stream |
|---|---|
| `rate_huffman_only` | 32 KB of text, zlib level 9, `Z_HUFFMAN_ONLY` (literal-only dynamic blocks of 16,383 symbols) |
| `rate_fixed` | the same text, level 6, `Z_FIXED` |
| `rate_dynamic` | the same text, level 6 |
| `rate_stored` | 32 KB of random bytes, level 0 |
| `rate_clustered` | 32 KB of 16-bit values 0x0100 to 0x01FF, low byte first, level 9, `Z_HUFFMAN_ONLY` |
| `rate_clustered_high` | the same with high byte 0x42 |
| `rate_clustered_240` | the same with 240 distinct low bytes |
| `rate_skewed` | 32 KB of exponentially skewed bytes, level 9, `Z_HUFFMAN_ONLY` |
| `rate_int32` | 32 KB of INT32 values, 1,000 distinct, level 9, `Z_HUFFMAN_ONLY` |

## Cases

`gen_cases.py` writes the case files in `tests/cases/inflate/` and is needed only when a case changes. Its streams come from zlib or from the hand-made block writer in `deflate_ref.py`. Every expected result is zlib's, and the small reader in `deflate_ref.py` must agree with zlib on each stream and reports the block types and copies that the generator asserts.

| File | Pages |
|---|---|
| `empty` | empty streams in every block type, an empty stream followed by bytes that must be discarded |
| `stored` | stored blocks after a fixed block whose length puts the stored header at each of the 32 bit offsets of a beat, with LEN 0 to 39; zlib level 0; a 65,535-byte block followed by copies at distance 32,768 |
| `copies` | fixed blocks with copies at each distance 1 to 12 over lengths 3 to 258 (every length-code boundary), mixed distances 1 to 40, a copy back to the first byte of the page |
| `fixed` | zlib `Z_FIXED` on text, repeated INT32 values, random bytes and zeros |
| `dynamic` | zlib levels 1, 6 and 9, INT32 pages, periodic data that gives copies at distances 1 to 12, small symbol buffers (many blocks), codes of 1 to 15 bits with one 1-bit distance code, a block with no distance code |
| `huffman` | `Z_HUFFMAN_ONLY` on text, skewed and uniform bytes, one and two symbols |
| `pairs` | pages on which the engine takes two literals in a cycle (Huffman-only, fixed and dynamic text), a hand-made block with pair lengths 2 and 4 where every other second-code length, end of block and length codes follow a 2-bit literal, and a block of 8-bit literals whose pairs fill the 16-bit peek. `deflate_ref.pair_counts` applies the engine's pair rule, and the generator asserts the pairs of each kind. |
| `mixed` | zlib streams spliced at sync flushes so that stored, fixed and dynamic blocks share a page; sync, full and block flushes |
| `malformed` | reserved block type, LEN/NLEN mismatch, distances before the page (also into the page before), streams cut short, over-subscribed and incomplete codes, codes 286 and 30, too many literal codes, a repeat with no previous length, no end-of-block code, a literal code of 160 one-bit codes whose code space carries out of 16 bits at length 10 and leaves the next page's header to start on a next code of 0x10000; each followed by a good page |
| `reset` | a 16 KB page interrupted by a reset, then two pages |

## Case file format

The first line names the generator. Each page is a line `page LABEL IN_BYTES STATUS OUT_BYTES CRC CHECK`, then the input bytes and, when `CHECK` is 1, the expected output bytes, as 32-bit hexadecimal words with the first byte in bits 7 to 0, eight words a line. The file ends with `end`.
