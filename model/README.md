# Reference model

The reference model is a Python 3 package, `sambar`, in this folder. It builds Parquet pages, compresses them into raw deflate streams, frames them for the receive link and predicts every frame that the engine transmits. Its encoders and decoders follow the Parquet format specification (RLE/bit-packed hybrid, the deprecated BIT_PACKED encoding, dictionary encoding, PLAIN INT32) and RFC 1951. The engine's own formats follow the engine specification. It needs the standard library only, and numpy, pyarrow and pytest for its tests.

| Module | Contents |
|---|---|
| `parquet.py` | bit packing in both bit orders, ULEB128, the hybrid encoder (explicit runs or planned like common writers) and decoder, page bodies |
| `deflate.py` | zlib front end for stored, fixed, dynamic and Huffman-only streams, a fixed-Huffman token writer, an inflater that rejects what the engine must reject |
| `pages.py` | page descriptor, pages, column chunks with and without dictionaries |
| `link.py` | receive frames, the bridge's sequence numbers, last scan ids and idle frames, the engine's gap and credit rules, transmit frame words |
| `lane.py` | rows that a decode lane delivers, with the row rules for gaps, missing pages, discarded pages, failed pages and chunk aborts |
| `scan.py` | scan command, predicates, truth table, selection, Arrow buffers, result and status frames |
| `top.py` | a scan at the link pins: receive words in, expected transmit records out |
| `cases_scheduler.py` | the top-level cases of chunk aborts and drains across row groups, look-ahead pages, register messages behind a scan command that waits, and scan commands lost on VC 0, alone, in bursts or with every frame of their row group |
| `cases_recovery.py` | the top-level cases of descriptors lost with their row group's scan command or in a link outage: bad CRCs, a retrain write and a clock stop taking a descriptor of a row group in flight, and a scan command lost in one burst with its page 0 descriptor |
| `cases_faults.py` | the top-level cases of lane, packer and link faults: plain pages behind SRAM lookups, surplus bit-packed groups before an empty page, failed rows whose outcome is exact, pages cut inside an RLE run in an inflate engine, bad CRCs on a quiet link, an idle link, card resets with the forwarded clock stopped |
| `cases_rows.py` | the top-level cases of deflate pages that fail after a known number of inflated bytes, with the model's failed rows checked against the page layout |
| `units.py`, `cases.py`, `gen.py` | unit stimulus, the named cases and the file writer |
| `parquet_file.py` | a minimal Parquet file writer (thrift compact protocol), so that pyarrow can decode the model's pages |

## Generating a case

A page's codec is `none` for a stored page, or one of the zlib modes `stored` (level 0), `fixed` (Z_FIXED), `dynamic` (default strategy) and `huffman` (Z_HUFFMAN_ONLY), all raw deflate with window bits -15.

```
PYTHONPATH=model python3 -m sambar.gen list
PYTHONPATH=model python3 -m sambar.gen top_basic build/model/top_basic
```

The committed cases in `tests/cases/` were written by this command, each into a folder of its own name, and every file names its command in its first line. Cases marked large are not committed because of their size.

| Case | Unit | Contents |
|---|---|---|
| `top_basic` | top | four columns (PLAIN INT32, hybrid width 7 with deflate, a 2,048-entry dictionary, MSB-first width 5 with fixed-Huffman deflate), bitmap mode |
| `top_values` | top | two row groups in values mode with 16 and 8-bit outputs, an empty page between full ones |
| `top_offchip` | top | a 4,096-entry dictionary in the SRAM, 32-bit values |
| `top_short_frames` | top | frames of at most six payload words, no filler words, an idle frame after every seven frames |
| `top_empty` | top | a row group of no rows, then a row group with empty pages |
| `top_deflate4` | top | four deflate columns with unequal page sizes, one opening with an SRAM dictionary |
| `top_dict_limit` | top | `top_deflate4` with a 131,072-entry (512 KB) dictionary, large |
| `top_crc_data` | top | a bad CRC in the middle of a page, then a good row group |
| `top_crc_descriptor` | top | a bad CRC on the descriptor frame of a column's second page, then a good row group |
| `top_crc_idle` | top | a bad CRC on an idle frame, which loses no page |
| `top_drop_last` | top | the last frame of a column chunk dropped, seen only through the final idle frame |
| `top_registers` | top | every register read, CONTROL and SNAPSHOT written before and during a scan, every counter read after a SNAPSHOT at the start, mid-scan and once the engine is quiet |
| `top_reset_dec`, `top_reset_inf`, `top_reset_sram`, `top_reset_tx` | top | a CONTROL reset of one domain in mid-traffic, then register reads and a row group that must pass; the sram reset comes with lookups outstanding on two lanes, the tx reset while result frames of a values-mode row group flow |
| `top_reset_dec_gaps` | top | `top_reset_dec` with the reset row group's unsent frames lost as sequence gaps |
| `top_reset_rx` | top | a CONTROL retrain in mid-traffic, which resets rx alone |
| `top_parity` | top | a parity error on one SRAM dictionary word (flipped by the part model from the runner's plusargs) fails column 1's page midway, then a values-mode row group with another dictionary passes |
| `top_reset_ctl` | top | the bridge reset pin pulled low for 2 us in mid-traffic, then a row group after the new link-up |
| `top_clock_stop`, `top_clock_stop_long` | top | the forwarded clock stopped in mid-page for 10 us and for 500 us |
| `top_bad_crcs`, `top_recovery_deflate` | top | eight bad CRCs in a row, on stored and on deflate pages |
| `top_vc0_bypass` | top | a register reply and a dec reset's status frame on VC 0 while result frames wait for VC 1 credit that the bridge returns only after that status |
| `top_dict_reuse` | top | back-to-back row groups with different 16,384-entry SRAM dictionaries for column 1 at one base, the second group's first data page sent before its dictionary, lookups into the last words, two more columns loading the SRAM |
| `top_dict_reuse_limit` | top | `top_dict_reuse` with 131,072-entry dictionaries, large |
| `top_late_lookups` | top | the second scan puts column 1's dictionary where the first had column 2's, while column 2's last page is held back |
| `top_drift`, `top_drift_long` | top | row groups spread over 0.5 ms and 5 ms of a link that must never be recovered |
| `top_rate_stored` | top | 4 MB of stored pages on four columns at widths 6, 8, 12 and 16, large |
| `top_rate_deflate` | top | 4 MB of Huffman-only deflate pages (literals only) on four columns, large |
| `top_rate_deflate_typical` | top | 4 MB of dynamic deflate pages of typical INT32 content (a small range, repeats, rising values, 24-bit values) on four columns, large |
| `top_rate_deflate_uneven` | top | 768 KB of dynamic deflate pages of INT32 values below 256 on four columns, four pages a column of unequal sizes, staging area of 240,000 words at word 200,000, large |
| `top_stage_head_wait` | top | `top_rate_deflate_uneven` at a quarter of its page sizes, 12,000 rows |
| `top_runs` | top | one page a column of 3,000 runs (8-value bit-packed runs between RLE runs, most of length 1) at widths 1, 6 and 32 |
| `top_lookup_plain_hybrid`, `top_lookup_plain_packed` | top | a column of a 2,100-entry SRAM dictionary whose plain 32-bit fallback page follows its index pages: one 55-row index page and a hybrid page of 345 rows, or two 400-row index pages and a bit-packed page of 200 rows |
| `top_surplus_empty`, `top_surplus_empty_dict` | top | a 5-row hybrid page whose one bit-packed run holds six width-20 groups, then an empty last page, then a 100-row row group of two bit-packed pages or of a 500-entry on-chip dictionary |
| `top_gap_rows` | top | two 64-row row groups, in bitmap and in values mode, with no page for rows 16 to 31 (status 8), compared exactly |
| `top_parity_rows` | top | two 300-row row groups, in bitmap and in values mode, into a 4,096-entry SRAM dictionary, where only the first row of the middle page reads the word whose parity the part model flips, so rows 100 to 199 fail with status 6, compared exactly |
| `top_bad_crcs_quiet` | top | eight bad CRCs on an idle link after a row group, then only filler words until the engine's training request, then a RECOVERIES read and a row group after the new link-up |
| `top_idle_stop` | top | the link idle from link-up until the first row group at 110 us, then the forwarded clock stopped for 10 us, a RECOVERIES read and a row group after the new link-up |
| `top_reset_ctl_stopped` | top | the forwarded clock stopped for 262 us after a row group, the bridge reset pin low for 2 us from 10 us into the stop, then ID, RECOVERIES and CRC_ERRORS reads and a row group after the new link-up |
| `top_reset_ctl_powerup` | top | the forwarded clock stopped for 100 us from power-up, the bridge reset pin low for 2 us at 20 us, then the reads and row group of `top_reset_ctl_stopped` |
| `top_inf_reset_index` | top | an index page of a 751-entry on-chip dictionary in stored deflate blocks, held at the bridge after its first frame, whose bytes, in the whole words that a lane takes, end just after the header of a 40-row RLE run; a CONTROL inf reset 5 us later fails the row group with status 9, and the next row group must pass |
| `top_bad_deflate_values` | top | stored deflate streams that end after the header of a 40-row RLE run, in the second page of a hybrid column (its first run, so the row group is compared exactly) and in an index page of a 751-entry on-chip dictionary, both status 3, then a good row group |
| `top_bad_deflate_table` | top | a dynamic deflate page whose literal code has 160 codes of length 1, whose code space carries out of 16 bits at length 10, status 3 with no byte delivered, then a good dynamic deflate page of the same column on the same home engine; both row groups compared exactly |
| `top_bad_deflate_rows`, `top_bad_deflate_rows_hybrid`, `top_bad_deflate_rows_packed` | top | page 1 of a deflate column ends with status 3 after a fixed block of literals and literal/length code 287, in bitmap and in values mode: hybrid width 9 with no byte delivered from row 102, hybrid width 11 of rows 85 to 143 after 56 values, bit-packed width 8 of rows 9 to 173 after 94 values. Column 2 selects every row except those the page delivered, so the row groups are compared exactly |
| `top_sched_drain_gap` | top | a frame lost inside column 1's page 1 aborts the chunk and drains both of its VCs, then the next row group's column 1 page 0 opens a run of eight bad CRCs while VC 1 still drains, then a row group and register reads that must pass |
| `top_sched_stolen_page` | top | an abort drains column 1's VCs, a row group with only page 0 on column 1 leaves VC 2 draining, then a row group loses its column 1 page 1 descriptor to a bad CRC while the next row group's page 1 follows on VC 2 |
| `top_sched_lookahead_chunk` | top | column 2's last page held back so that lane 1 stalls in its last page while the next row group's page 0 is enqueued behind it, that row group without page 1 on column 1 and its page 3 held until the first status frame, then a row group that must pass |
| `top_sched_lookahead_abort` | top | lane 1 stalled inside a row group's last page on column 1 (column 2's last page held) while the next row group's deflate page 0 on column 1 runs on a look-ahead engine and loses its second frame |
| `top_vc0_reset_behind_scan` | top | two back-to-back row groups of 2,000 rows on four stored columns of width 16, the first one's second pages held, and a CONTROL write of the dec reset 3 us after the second scan command, then register reads and a row group that must pass |
| `top_vc0_read_behind_scan` | top | the same two row groups with a register read after the second scan command, and the first row group's second pages held until the read is answered |
| `top_sched_lost_scan` | top | row group 0, the first after the card reset, of 150 rows on two stored columns whose scan command has a bad CRC, then row group 1 on the same columns 30 us after its last page frame |
| `top_sched_lost_scan_late` | top | a lost scan command whose pages are held until the previous row group's status frame, so the next scan command is taken first |
| `top_sched_lost_scan_ids` | top | the scan commands of row groups 0 and 2 lost, with good row groups 1 and 3 after them, so that row group 0 is found from the id 65,535 that the card reset leaves |
| `top_sched_lost_scan_pair` | top | two scan commands lost in a row while a row group runs on column 2, the first lost row group on column 2 and the second on column 1, then a row group whose scan command, sent after the first status frame, ends both |
| `top_sched_lost_scan_link` | top | scan command 0 lost, then the forwarded clock stopped for 10 us before any frame shows the loss (run with a long idle gap), then row group 1 |
| `top_sched_lost_scan_drain` | top | a frame lost inside column 1's page 1 drains both of column 1's VCs, then the next row group's scan command is lost, then a row group 30 us later |
| `top_sched_lost_register` | top | a register write with a bad CRC after a row group, then two row groups whose scan commands leave the bridge 5 us after their first page frames, as a bridge short of VC 0 credit sends them |
| `top_sched_lost_scan_read` | top | a lost scan command whose pages are held until the next scan command has left, while the row group before runs with its last page on column 2 held |
| `top_sched_lost_scan_queue` | top | three scan commands sent while a row group runs with its last page on column 2 held, the middle one lost |
| `top_sched_lost_register_outage` | top | `top_sched_lost_register` with the forwarded clock stopped for 10 us between the second row group's first page frame and its scan command, the second row group allowed to fail with status 1, 2 or 8 and any row count, the third sent after its status frame |
| `top_recovery_lost_descriptor` | top | three row groups of 600 rows on four columns of 2 to 4 stored and deflate pages, sent back to back, the first one's last page on column 4 held until the link is back; eight bad CRCs follow the third one's column 2 page 1 on VC 4, its page 0 descriptor on VC 3 leaves during the outage and the rest of that page after it, then a RECOVERIES read and a row group sent after the third status frame, which must pass |
| `top_recovery_lost_descriptor_retrain`, `top_recovery_lost_descriptor_stop`, `top_recovery_lost_descriptor_stop_long` | top | `top_recovery_lost_descriptor` with a CONTROL retrain write in place of the bad CRCs, or with the forwarded clock stopped for 10 us or 500 us as the descriptor leaves |
| `top_sched_lost_scan_descriptor` | top | row group 0 of 200 rows on one INT32 column whose scan command and one-frame page 0 have bad CRCs, page 1 whole on VC 2, then row group 1 on the same column 30 us later, which must pass |
| `top_sched_lost_scan_descriptor_page2` | top | `top_sched_lost_scan_descriptor` with three pages, page 2 whole on VC 1 behind the gap of page 0 |
| `top_sched_lost_scan_descriptor_split` | top | `top_sched_lost_scan_descriptor` with a page 0 of 80 rows in two frames, the second one whole |
| `top_sched_lost_scan_whole` | top | a good row group 0, then row group 1 whose scan command and the one frame of its only page (48 hybrid rows on column 1) have bad CRCs in one burst, then row group 2 on column 1 30 us later |
| `top_sched_lost_scan_burst4`, `top_sched_lost_scan_burst3` | top | a good row group 0, then four or three row groups of 50 to 200 rows on random columns, one to three stored pages a column, whose scan commands go back to back with bad CRCs and whose pages all follow in row group order, then two row groups on four columns, the first 30 us after the last lost page frame |
| `top_sched_lost_scan_random_1` to `_4` | top | seeded draws of the same pattern with three or four lost scan commands |
| `top_sched_lost_scan_last` | top | a good row group 0 of 228 rows on column 1, then right after its status frame the scan command of row group 1 (29 rows, one stored hybrid page of width 8 in one frame), the scan command of row group 2 with no active column and row group 1's page frame, the two scan commands with bad CRCs in one burst, then only idle frames |
| `top_sched_lost_scan_last_page` | top | `top_sched_lost_scan_last` with a bad CRC on the page frame too |
| `top_sched_lost_scan_last_register` | top | `top_sched_lost_scan_last` without row group 2, and a good ID read between the lost scan command and the page frame |
| `top_sched_lost_scan_last_random_1` to `_4` | top | seeded draws of `top_sched_lost_scan_last`: 20 to 80 rows on a random column, bit-packed or hybrid of width 4 to 15, the page frame good or lost, with or without the scan command of no active column |
| `top_sched_lost_scan_after_reset` | top | a good row group 0 on column 1, a CONTROL dec reset once its status frame has arrived, then 20 us later the scan command of row group 1 (29 rows, one stored hybrid page of width 8 in one frame) with a bad CRC, its page frame good, then only idle frames |
| `top_sched_lost_scan_after_reset_flush` | top | the two row groups and dec reset of `top_vc0_reset_behind_scan` as row groups 0 and 1, then row group 2 as row group 1 of `top_sched_lost_scan_after_reset` |
| `top_sched_short_scan` | top | a good row group 0, then the scan command of row group 1 with only 28 payload words and its one-frame page of 40 stored hybrid rows of width 10, then a good row group 2, all back to back |
| `top_sched_drain_release` | top | a row group of 1,200 INT32 rows on column 1, then a row group of three stored bit-packed pages of width 13 on column 1 (14 rows in two frames on VC 1, the first holding only the descriptor, 485 rows in four frames on VC 2 whose descriptor frame is lost and whose other frames go first, 27 rows in one frame on VC 1), then a row group of three one-frame deflate pages of hybrid width-24 values whose scan command follows right behind and whose pages follow 6 us later |
| `top_sched_drain_release_mirror` | top | a row group of three stored hybrid pages of 32-bit values on column 1 (20 rows on VC 1, 160 rows in four frames on VC 2, the first holding only the descriptor, 153 rows in three frames on VC 1 whose descriptor frame is lost and whose other frames go ahead of page 1's), then a row group of two stored pages whose scan command waits for the first status frame and whose pages follow 100 us later |
| `lane_bitpacked` | lane | the width-3 BIT_PACKED example of the Parquet specification, then widths 1 to 32 in both bit orders |
| `lane_hybrid` | lane | widths 1 to 32, 8-value bit-packed runs alternating with odd-length RLE runs, 1 to 5-byte headers, single-value runs |
| `lane_dictionary` | lane | on-chip dictionaries of 2,048, 1, 5 and 300 entries, padded run headers |
| `lane_dict_sram` | lane | a 4,096-entry SRAM dictionary |
| `lane_dict_limit` | lane | a 131,072-entry SRAM dictionary, large |
| `lane_errors` | lane | first-row gap, page index gap, overlapping page, foreign row group, index out of range, truncated body, failed page, chunk abort, missing dictionary, wrong index width, surplus rows, empty pages, an oversized on-chip dictionary |
| `inflate_modes` | inflate | page bodies, text, incompressible bytes, one byte and INT32 values in every zlib mode, and streams of two dynamic and two Huffman-only blocks |
| `inflate_distances` | inflate | copies at distances 1 to 12 with lengths 3 to 258, repeated INT32 values |
| `inflate_malformed` | inflate | a truncated stream, a reserved block type, LEN and NLEN that disagree, a distance before the page, over-subscribed and incomplete codes, a missing final block, unused length and distance codes, each followed by a good stream, and a stream with input after its final block |

Note that zlib picks block types by cost, so a mode names the strategy asked for, not the block type produced. Incompressible input gives stored blocks in every mode, and a one-byte input gives a fixed block in every mode but `stored`. The model's inflater records the block types and copies of every stream, and the tests check that each block type and every distance from 1 to 12 occur.

## File formats

Every file is read with `$readmemh`. The first line is a comment naming the generator command. The next entry is the number of records, and then each line holds one record of one or more entries. Entries are hexadecimal without a prefix. Values narrower than the memory are zero-extended.

### Top level

| File | Entry width | Record |
|---|---|---|
| `rx_words.hex` | 64 | one receive word, in link order |
| `rx_frames.hex` | 32 | one frame on the link: start word, word count, info |
| `tx_expected.hex` | 32 | one expected transmit record of variable length |
| `tb_script.hex` | 32 | one testbench action: action, condition, argument, value (optional file) |

The receive words include the filler words between frames and one idle frame at the end, and the `rx_frames.hex` info entry is `vc | type << 4 | seq << 8 | first << 16 | last << 17 | bad_crc << 18 | abandon << 19`. Dropped frames are absent from both files but took a sequence number. Each control frame on VC 0 holds one message with the first and last flags clear, and its tag is the id of the last scan command numbered before or with it (65,535 before the first). Idle frames carry the same id in bits 31:16 of payload word 1. A frame with the abandon bit belongs to a row group that the script may abandon.

A transmit record is `type vc count`, then `count` payload words, without header, sequence number, credit or CRC.

| Type | Record |
|---|---|
| `0` | result frame, compared exactly |
| `2` | status frame of a good row group, compared exactly |
| `12` | status frame of a failed row group. `count` mask words follow the payload, then one word of allowed status codes. A received word is compared where its mask is 1, and the received row group status must be a code whose bit is set in the allowed word. |
| `1e` | the next row group (payload word 0) failed: discard its result frames, whenever they arrive |
| `2e` | the row group of payload word 0 ends without a status frame (a card reset): discard its result frames |
| `4e` | the next row group (payload word 0) is failed by the bridge at the transmit sequence gap of a tx reset: discard its result frames, and its status frame if one arrives after the gap |
| `32` | status frame of a failed row group as for `12`, followed by one more word of columns: the received failed mask must be a non-empty part of it |
| `5e` | the next row group (payload word 0) may pass or fail: word 1 holds the allowed status codes and word 2 the columns. Its result and status records follow as for a good row group, and they hold if it passes. If it fails, its status frame is checked as for a `32` record on row group id and row count, and its result frames are not compared |
| `3` | register reply, payload word 0 the address and word 1 the data, compared exactly |
| `13` | register reply compared under `count` mask words, with one unused word after them |
| `23` | counter reply: word 1 must lie between the testbench's own counts of that stream when the last SNAPSHOT write before the read left the bridge and when the first reply after it arrived |

Register replies are listed after the status frames, in the order of their reads. They are checked in that order and apart from the status frames, because the specification leaves the order between the two free.

The script's actions and the conditions that start them are listed in the top-level testbench's description. A held frame holds every later frame of its VC, and `build` holds the first frame on each VC of a row group that has `hold` set.

Result frames are given 248 bytes at a time, with each buffer's frames in offset order and buffers interleaved in the order that rows complete them. The specification lets the packer split and interleave differently, so a testbench should check each buffer's bytes against their offsets and the frame count only where the packer fills every frame.

The model makes these choices where the specification leaves them open:

* Sequence numbers start at 0 on every VC, so an idle frame sent before any data frame on a VC reports 255 for it.
* A row that is failed on any active column is never selected, and its values are not written.
* A failed row group's result frames are not predicted, because how many rows a failing page delivers depends on timing. A case can fix every row's outcome instead (rows that no page holds, a page whose first row fails, a page cut after its first run's header, or rows that a failing page delivered when another column's predicate never selects them), and such a row group's result and status frames are compared as a good one's are. Otherwise its status frame is compared on row group id, failed column mask and row count, with the status taken from the allowed set. A lost descriptor frame allows status 1 or 8, any other lost frame status 1.
* The credit field of every receive header alternates between transmit VC 0 and 1 and carries 0. A testbench that returns transmit credits must rewrite the field and the CRC (`crc32_byte` in `sambar_pkg`).
* A row group that a fault hits has its status predicted from the specification's reset table and link recovery rules: a dec reset gives status 9 with failed mask 15, an inf or sram reset status 9 on a non-empty part of the columns that can hold pages on engines or in the SRAM, and a link recovery status 1, 2 or 8. Its result frames are not predicted.
* A lost scan command leaves no scan to predict, so `build` refuses one. The scheduler cases spoil the CRC of a scan command after the build, and the lost row group (`Expect` mode `lost`) gets the exact status frame of the scan that the control channel offers in its place: status 1, failed mask 15, row count 1, no selected row and no bytes, with no result frame, in id order ahead of the next scan command's row group. The bridge numbers its scan commands consecutively from 0 after a card reset, and the cases that lose a scan command follow that numbering, because the control channel finds a lost row group only from the ids that scan commands, VC 0 tags and idle frames carry.
* A row group that the specification lets pass or fail (`Expect` mode `either`) gets the `5e` record ahead of the records of a good row group, so `build` refuses one that the model does not see pass.
* Register values that the specification leaves open are compared under a mask of 0: LAST_STATUS before any row group, CRC_ERRORS after a link recovery, and STATUS bit 4 where a read can meet the start or end of a scan.
* After a CONTROL reset, the next row group's frames wait until 20 us after the CONTROL write has left, because a dec reset can take up to 17 us and loses every VC 0 message behind it. A reset row group's unsent frames are withdrawn after a dec reset (in `top_reset_dec_gaps` they are lost as sequence gaps instead).
* Frames of different VCs are merged by the rows they carry, so that the columns advance together. A testbench that holds frames for receive credits (6 slots on VCs 1 to 8, 16 on VC 0) may send another VC's frames first, but must then build its own idle frames, because an idle frame reports the last sequence numbers sent.

### Decode lane

| File | Entry width | Record |
|---|---|---|
| `lane_scan.hex` | 32 | one row group: row count, row group id, expected `lane_status`, SRAM dictionary base |
| `lane_pages.hex` | 256 | one page stream beat: `desc`, `data`, ctrl |
| `lane_rows.hex` | 36 | one row: value in bits 31 to 0, expectation in bits 33 to 32 |
| `lane_sram.hex` | 32 | SRAM dictionary words from the `@` address on, no record count |

The ctrl entry is `bytes | first << 5 | last << 6 | status << 7`. Row groups follow one another in every file. A row's expectation is 0 for a good row, 1 for a failed row (value 0, not compared) and 2 for a row that the lane may deliver either way, because its page failed after the row's bytes had arrived. The model puts SRAM dictionary pages in the lane's page stream too, so that the lane sees the page index 0. Beats carry 1 to 16 bytes, except the single beat of an empty page and the closing beat of a failed page, which carry none.

### Inflate engine

| File | Entry width | Record |
|---|---|---|
| `inflate_in.hex` | 36 | one input beat: `data` in bits 31 to 0, `bytes` in 34 to 32, `last` in 35 |
| `inflate_expect.hex` | 32 | one page: `status`, `size`, `crc`, compare flag |
| `inflate_bytes.hex` | 8 | the expected bytes of all good pages in order, 16 a line, preceded by the byte count instead of a record count |

The compare flag is 0 for a malformed stream (status 3), whose output bytes, size and CRC are not compared.

## Tests

```
python3 -m pytest model/tests -q
```

The tests decode the Parquet specification's examples, check bit packing at widths 1 to 32 in both orders against a bit-by-bit reference, have pyarrow decode Parquet files assembled from the model's pages, inflate the unit cases' streams and the pages of the fault-free top-level cases with zlib (the unit cases also with the model's inflater), reassemble the top-level pages from the receive words alone, compare a bitmap with one computed in numpy, and check the link, lane and scan rules on small cases. `test_cases.py` regenerates every committed case and fails when a committed file is missing or differs.

The Parquet files are written by `parquet_file.py` with one INT32 column. Deflate pages become GZIP pages, with the gzip trailer built from the descriptor's CRC-32 and ISIZE, so pyarrow checks those fields as well. pyarrow reads PLAIN and dictionary pages only, so the hybrid is checked through index pages of identity dictionaries. Above width 20 the indices stay below 2^20, because a larger dictionary takes too long to write, and the upper bits of those widths are checked only by the round trip and the reference unpacker. The MSB-first order of BIT_PACKED is checked against the specification's example and the reference unpacker, not against pyarrow, which reads BIT_PACKED levels least significant bit first. pyarrow also returns no rows when a column chunk begins with an empty data page, so the pyarrow test puts its empty pages after a full one.
