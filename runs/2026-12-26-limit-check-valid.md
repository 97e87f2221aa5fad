# Tests for the inflate decoder's limit check valid

## The fault and why no test showed it

In `rtl/inflate/inflate_decoder.sv` the code checks of the limit pass are
enabled by

    else check_valid <= step && state == LIMITS && limit_count >= 5'd2;

With `&&` changed to `||` the check also runs one cycle after every step of
every other state, on the limit sum of whatever `next_code` and count
registers hold then. After a good limit pass `next_code` is 0 outside the
pass, since the pass clears it when it ends, and a good code never has a
limit above its own code space, so the check finds nothing. The exception is a
page whose limit pass fails on a carry out of 16 bits: the pass takes one
more step before the failure stops it and leaves `next_code` at twice that
step's limit, which no reset clears. When that value has bit 16 set, the
next page's header step on the same engine sees it with the fault planted,
and that page fails with status 3. The malformed streams that the tests had
before all stop the pass at its last length (where it clears `next_code`) or
leave a small value.

## Cases added

- Inflate unit, malformed set: `oversubscribed_literal_code_carry`, a dynamic
  block whose literal code has 160 codes of length 1. Its code space is
  0x14000 at length 10, which carries out of 16 bits, and 0x8000 at length
  11, so the pass stops with `next_code` at 0x10000. A good page follows, as
  after every malformed page of the set.
- Top level: `top_bad_deflate_table` (CI). Row group 170's one deflate page
  has the same literal code and fails with status 3 before any byte. Row
  group 171's dynamic deflate page on the same column is the head page and
  takes the same home engine. Both row groups are compared exactly.
- Planted-fault table: F8 plants the fault under the inflate unit run and F9
  under `tests/top/run.py --only top_bad_deflate_table`.

## Results (d261e62)

| Check | Unchanged RTL | Fault planted |
|---|---|---|
| `tests/unit/inflate/run.py --only malformed malformed_stalls` | 2 passed, 59 pages each | 2 failed: page 58 `good_after_29` status 3 expected 0 after 0 bytes, out_size 0 expected 233 |
| `tests/top/run.py --only top_bad_deflate_table` | PASS, 92.0 us simulated | FAIL: row group 171 status word 0 is 010300ab expected 000000ab, 0 of 832 buffer bytes received before its status frame |
| `tests/mutants/run.py` | 6 baselines pass | F2 to F9 caught, F1 equivalent, 8 passed, 0 failed, in 1 min 58 s |

The top-level model for the case built in 51 to 55 s on this machine.

`.ci/run` on a fresh clone of d261e62 with an empty HOME passed in 10 min
0 s: 1,186 test cases (84 top-level cases, 372 model tests), the planted
faults F2 to F9 caught and F1 equivalent, 98,572 logic cells and 199 block
RAMs at packing, as at b3960df.
