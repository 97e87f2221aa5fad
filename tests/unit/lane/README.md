# Decode lane unit test

The testbench `lane_tb.sv` drives `decode_lane` with the row groups of one case file. For each row group it makes the scan handshake, sends the group's pages on the page stream once the scan has been taken, and checks every row beat and the lane status against the expected rows. It runs under Verilator with `--binary --timing`.

```
python3 tests/unit/lane/run.py
python3 tests/unit/lane/run.py --only rows_chunk_abort rate_width32
```

The runner builds in `build/unit_lane/`, runs three cases at a time, prints one line per case and ends with `N passed, N failed`. It exits with 1 when a case fails or cannot run. A missing lane source, a build error, a simulation that ends without its summary and a case over 120 s are failures. `--rtl DIR` builds another copy of the lane sources.

## Checks

| Check | Rule |
|---|---|
| Rows | each beat carries rows `4k` to `4k + 3`, `row_count` is 4 except in the last beat, `row_end` is set on the last beat only, and a row group of 0 rows is one beat with count 0 and end |
| Values | a row expected good must not be failed and must carry its value, a row expected failed must have its `row_failed` bit set |
| Open rows | where the specification lets a row be either delivered or failed, a good row must still carry the right value |
| Status | `lane_status` equals the row group's expected status on the edge where the end beat moves |
| Scan | a scan is not taken before the previous row group's end beat has moved |
| Hold | a stalled row beat keeps its count, end, failed bits and good values until it moves |
| SRAM | `lookup_valid` never rises, since every dictionary in these cases is on chip (`answer_valid` is held low) |
| Reset | from the second edge of a reset on, `scan_ready`, `pg_ready` and `row_valid` are low and no beat moves. A beat that moves on the first edge is lost with the reset. The next scan is offered in the first cycle after the reset. The reset cases offer beats during the initial reset too, the other cases only after it. |
| Progress | a case fails when no beat moves for 20,000 cycles, or when a page is left untaken |
| Run FIFO | the run FIFO never holds more than 308 entries, the bound of the specification (`+run_limit=N` lowers it, to show the check failing) |
| Payload buffer | at most 14 of the payload buffer's 16 slots are in use (`+slot_limit=N` changes the bound). A stop level of 13 instead of 12 fails this check in `payload_page_ends`, and so does room taken from the write position before the segment being written. |

Rows are open (either good or failed) in these places: the pages after a discarded page or a page index mismatch, a data page whose on-chip dictionary was too large, and the rows before a malformed run or a bad dictionary index of a page whose own status is good. A page that fails with a status delivers exactly the rows whose value lies wholly in the bytes that arrived. Values after those bytes, gap rows, rows after a chunk abort and rows at or after a bad dictionary index are expected failed.

The page driver sends 16-byte beats with only the last one short, or with `+short=1` a random count of 1 to 16 on every beat. With `+engine=1` it sends beats as an inflate engine's port does: 4 bytes each, then a last beat with the page's last 0 to 3 bytes, so a page of whole words ends with a beat of 0 bytes, and the bytes beyond `pg_bytes` are random. The status of a page is given on its last beat only. `+pg_gap` and `+row_gap` give the percentage of cycles in which `pg_valid` is withheld or `row_ready` is low.

## Rate

A row group with a rate floor is measured in a run without stalls. Its figure is the row count divided by the cycles from the edge that moves its first row beat to the edge that moves its last, both included, so the latency before the first beat is not counted. The floor is four values per cycle.

| Case | Row groups, 2,048 rows each |
|---|---|
| `rate_width6`, `rate_width8` | bit-packed LSB first, bit-packed MSB first, one hybrid bit-packed run, hybrid runs as a writer plans them, dictionary indices into 64 or 256 entries |
| `rate_width17`, `rate_width32` | bit-packed LSB first, bit-packed MSB first, one hybrid bit-packed run, hybrid runs as a writer plans them |
| hybrid runs | values that repeat the previous one with a chance of 0.6, and at width 32 also 0.8, RLE for eight repeats or more and bit-packed runs between. At width 32 these pages fill the page stream to about 500 of 512 cycles or hold up to about 90 runs, so a cycle lost at a run boundary shows. |
| `rate_pages` | widths 6 and 32, a row group of four 2,048-row bit-packed pages. Every page boundary costs the lane 7 cycles, so this case is below the floor (3.959 values a cycle) and a listed miss. |
| `long_headers` | widths 23 to 32, 8-value bit-packed runs alternating with RLE runs of 1 to 15 values, headers padded to 1 to 5 bytes. Each page carries more than five values per 16 bytes, so the page stream does not limit the rate. |

## Cases

`gen_cases.py` writes the case files in `tests/cases/lane/`. `parquet_ref.py` holds the bit packing, ULEB128 and hybrid encoder, a separate decoder that checks every encoded body, and a reader for the pages that pyarrow writes.

| File | Contents |
|---|---|
| `bit_packed_example` | the width-3 BIT_PACKED example of the Parquet format specification (bytes 05 39 77, values 0 to 7, MSB first), the same values LSB first and as a hybrid bit-packed run |
| `widths_lsb`, `widths_msb` | widths 1 to 32, 37 values in two pages that meet inside a row beat |
| `hybrid_widths` | widths 1 to 32, random RLE and bit-packed runs, value count ending inside a bit-packed group whose spare values are not zero |
| `rle_single_values` | widths 1 to 32, every value its own RLE run |
| `many_runs` | widths 1, 6 and 32, one page each of 2,000 RLE runs of 1 to 3 values alternating with 2,000 8-value bit-packed runs, and one page each of 4,000 single-value RLE runs |
| `long_packed_runs` | widths 1 to 32 in nine steps, bit-packed runs of 5 to 256 groups around the lengths at which the parser sums a run's length beside its walk, headers of one, two and five bytes, and pages whose value count ends 100 values into a 256-group run |
| `runs_32bit` | width 32 RLE runs of 0xFFFFFFFF and 0x80000000, a 100,000-value RLE run (3-byte header), a PLAIN INT32 page |
| `empty_pages` | empty pages between, before and after full pages of one row group |
| `empty_page_after_rows` | a chunk whose last page is empty and comes after the row count is reached. The lane must take it before it ends the row group, or it lands in the next row group. |
| `surplus_groups_empty_page` | row groups of 1 to 7 rows whose one hybrid page ends early in a bit-packed run of six width-20 groups, followed by one or two empty pages, each row group then followed by a 100-row row group of two bit-packed pages or of a 500-entry on-chip dictionary, and once with a discarded page of another row group between the run and the empty page (status 7). The extractor drops the surplus groups after the flushes of the later pages have arrived. Also run with stalls. |
| `pyarrow_pages` | a dictionary chunk and a PLAIN chunk written by pyarrow, values read back by pyarrow |
| `inflated_bodies` | pages with the deflate codec bit, body already inflated |
| `dictionary_2048` | a 2,048-entry dictionary with every index used |
| `dictionary_2049` | a 2,049-entry on-chip dictionary (status 7) |
| `dictionary_index_range` | an index equal to the entry count (status 10) |
| `dictionary_reload` | row groups with dictionaries of 2,048, 1, 5, 300 and 40 entries, the last one 17 bits wide |
| `dictionary_index_width` | an index-width byte that differs from the descriptor (status 10) |
| `rows_*` | first-row gap, page index gap, wrong page index, first row below the next row, foreign row group, invalid descriptors (width 0 and 33, encoding 3, kind 2), missing and stale dictionary, chunk aborts, pages cut short with a status, statuses 3 to 5 on a whole page, row counts 1 to 9 and 1,023, row groups of 0 rows, surplus values, malformed hybrid bodies |
| `rows_cut_page_status` | an index page into a 751-entry on-chip dictionary and a width-9 hybrid page, each cut at every byte of its body with status 9 or 3 (one row group per cut), two whole index pages with an index out of range at row 41 and status 3 or 9 on their last beat, and pages at widths 8, 20 and 32 cut 2 to 40 bytes into a bit-packed run long enough to be summed beside the parser's walk, each followed by a hybrid page of the same row group whose rows must be exact. In one of the two dictionaries of the cut pages every entry above 63 is all ones, so bytes past the cut read as indices out of range. The row group's status must be the failing page's own, and the rows before each cut are exact. Also run with stalls and with `+engine=1`. |
| `rows_cut_delivered` | a failing page (status 1, 3 or 9) between two good pages of its row group, for bit-packed pages in both bit orders and hybrid pages at widths 1 to 32 and index pages of on-chip dictionaries at widths 1 to 11. The page before it holds 0 to 9 rows, so that the two pages often share a row beat, and the failing page is cut at a random byte, at its first byte in every eighth row group and, on hybrid and index pages, one byte into a run header of two bytes or more. Rows whose value lies wholly in the bytes sent must be exact and the page's later rows failed. Also run with `+short=1` and `+engine=1`, with and without stalls. |
| `payload_page_ends` | width 6 hybrid pages of 512 and of 300 writer-planned values (a chance of 0.6 of repeating the previous one), which keep the payload buffer at its stop level while page ends that spill into a new slot arrive. Also run with stalls. |
| `reset`, `reset_dictionary` | a reset in the middle of a row group and in the middle of a dictionary load, then row groups that must decode as if the lane were new |

## Case file format

The first line names the generator. A row group is a line `group LABEL ROWS ID STATUS FLOOR PAGES`, where `FLOOR` is the rate floor in thousandths of a value per cycle (0 for none). Each of its pages is a line `page LABEL W0 W1 W2 W3 STATUS BYTES` with the four descriptor words in hexadecimal, followed by the body bytes as 32-bit words, first byte in bits 7 to 0. A line `rows N` follows with N records `COUNT MODE VALUE`, which give COUNT consecutive rows of one expectation (mode 0 good with VALUE, 1 failed, 2 either). The file ends with `end`.
