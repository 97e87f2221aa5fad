Design review
=============

The architecture plan was reviewed before design work by reviewers who had
no part in it and who were given only the requirements and the plan. Each
finding below is a concrete case that fails under the plan as first written,
with the fix now in the plan and the specification and the test or run that
covers it. A second reading of the plan against the requirements added the
R2 cases. A case whose test is not yet built says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Four deflate columns. Look-ahead pages take engines as they free up.
       Column 3's head page ends first, column 4's next page takes the free
       engine, column 3's next page finds none, the other lanes stall on full
       skew FIFOs and never free their engines, and the scan hangs.
     - high
     - A look-ahead page gets an engine only while free engines outnumber
       the active columns whose head page has none.
     - Scheduler unit test grant_rule, four deflate columns with different
       page sizes, passes. Top-level case top_deflate4, one column opening
       with an SRAM dictionary, passes.
   * - DR-2
     - Lanes take pages in order, so only four of six engines drain. Literal-only
       pages on four columns give 4 x 75 = 300 MB/s against 450 MB/s.
     - high
     - Look-ahead pages stage their output in SRAM rings and drain when they
       reach the head.
     - Staging is built. Scheduler unit case rate_stage, six engines at one
       byte a cycle on four columns through a behavioural model of the
       staging ports: 458 MB/s (294 MB/s without a staging area). On the
       whole design with a staging area, the full-length rate run
       deflate_dynamic reaches 473.7 MB/s and deflate_huffman 334.6 MB/s,
       a listed miss (215.3 and 214.8 before the SRAM write head and the
       staged reads were fixed). Top-level case top_stage_head_wait and
       rate case top_rate_deflate_uneven, unequal pages whose staged head
       page must not wait behind look-ahead writes: 533.9 and 531.2 MB/s.
   * - DR-3
     - zlib closes a dynamic block every 16,383 symbols. A separate table pass
       of about 300 cycles gives 0.98 bytes a cycle on literal-only blocks.
     - medium
     - The literal table is filled while the code lengths are decoded.
       Length and distance tables keep a short sort pass.
     - Inflate unit rate cases pass: fixed 2.69, dynamic 2.63, stored 3.99
       and Huffman-only 1.23 bytes a cycle (R2-6).
   * - DR-4
     - A repeated INT32 deflates to copies at distance 4. The read of bytes
       p to p+3 is issued on the edge that writes them and returns stale
       bytes.
     - high
     - Bytes at short distances come from a register of recent output.
     - Inflate unit test, copies at distances 1 to 12 with lengths 3 to 258,
       passes. Distances 1 to 4 come from a register of the last four bytes,
       and copies at 5 to 11 wait for their bytes to reach the window.
   * - DR-5
     - The deprecated BIT_PACKED encoding is MSB first. The Parquet
       specification's width-3 example (05 39 77) decodes as 5, 0, 4 when read
       LSB first.
     - high
     - The descriptor gives the bit order and the extractor reverses bytes
       and fields for MSB-first pages.
     - Lane unit test, the example and widths 1 to 32 in both bit orders,
       passes.
   * - DR-6
     - Width 32, a bit-packed run ends two values into a cycle and the next run
       has a 5-byte header. The pointer must move 168 bits.
     - medium
     - The run parser removes headers, so the extractor moves at most 128
       bits a cycle through payload alone.
     - Lane unit test long_headers, widths 23 to 32, 8-value bit-packed runs
       between odd-length RLE runs with 1 to 5-byte headers, passes at 4.000
       values a cycle.
   * - DR-7
     - One column with a 100,000-entry dictionary, every row selected. One
       shared port returns one lookup per 90 MHz cycle, 90 M values/s
       against 100 M.
     - high
     - Per-lane request and response FIFOs, two entries wide on the dec side,
       at least 16 lookups in flight, arbitration in the sram domain.
     - SRAM unit case lane_rate: one lane with the SRAM path, 135 M values/s
       on random indices. Full-length rate run offchip_values on the whole
       design: 107.0 M values/s.
   * - DR-8
     - A frame on VC 1 fails its CRC. The bridge counted it as sent, it is
       never stored or freed, and VC 1 loses a credit for good. A dropped last
       frame of a chunk leaves its page open.
     - high
     - Sequence gaps are added to the freed count, idle frames carry the last
       sequence number of each VC, counts never restart.
     - Murphi messages model. Receive link unit test with bad CRC, gaps and
       idle frames. Top-level cases top_crc_data, top_crc_descriptor,
       top_crc_idle and top_drop_last pass.
   * - DR-9
     - Link recovery restarts credits while a lane holds unread frames. A dec
       reset rewinds read pointers but not write pointers and replays old
       VC 0 frames. An sram reset loses outstanding lookups.
     - high
     - The ctl domain stops the writers and resets both sides of each
       crossing together. Credits and sequence numbers live outside dec's
       reset. An sram reset fails pages with outstanding lookups.
     - Murphi messages model. Top-level cases top_reset_dec, top_reset_inf,
       top_reset_sram, top_reset_rx and top_reset_ctl, each a reset in
       mid-traffic followed by a passing row group, pass.
   * - DR-10
     - The descriptor frame of a page is dropped. The page is discarded
       silently, the lane is short by its rows, and the combiner pairs rows
       of different row numbers.
     - high
     - The scan command gives the row count, descriptors give first rows and
       page indices, missing rows are delivered failed, page tags are checked,
       and the row group fails whole.
     - Lane unit test (gaps, page index), scheduler unit test (gap markers,
       tag errors), top-level top_crc_descriptor, all passing. SRAM unit case
       lane_parity fails a page midway with status 6, and top-level
       top_recovery_deflate fails the pages in flight at a recovery with
       status 2, both with the lanes kept aligned.
   * - DR-11
     - Value skew FIFOs for four columns of four 32-bit values need 512 bits a
       cycle, 16 block RAMs, against 6 planned.
     - medium
     - The specification derives the skew depth and the RAM type. Up to 17
       block RAMs for combiner and packer.
     - Packer synthesis: 15 block RAMs and 14 distributed RAM cells for the
       skew FIFOs, 17 block RAMs with the frame buffer (run record of the
       third packing).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A column's pages share one VC in file order, so the next page's
       compressed bytes arrive only after the current page's last byte has
       left the receive partition. About four engines are busy on four
       columns of long deflate pages, about 300 MB/s.
     - high
     - Each column has two VCs with their own partitions and credits. Page
       ``n`` travels on the column's VC ``n mod 2``, and the scheduler
       restores page order from page indices.
     - Scheduler unit test rate_deflate, four deflate columns, passes.
       Full-length rate runs (run record of the rate runs): dynamic deflate
       pages 473.7 MB/s, met; Huffman-only pages 334.6 MB/s, a listed miss.
   * - R2-2
     - A lost descriptor frame between pages: a lost dictionary page lets the
       next row group decode with the old dictionary and good status, and a
       lost last page leaves the lane short of its row count for ever.
     - high
     - Descriptors carry a page index and a last-page flag. A gap on a
       column's VC aborts the column's chunk, so the lane delivers every
       remaining row failed. A dictionary-index page without its row group's
       dictionary fails.
     - Lane unit test (missing dictionary, chunk abort), scheduler unit
       test (gap marker between pages), top-level top_crc_descriptor and
       top_drop_last, all passing.
   * - R2-3
     - A reset flushes a receive partition holding eight frames. The freed
       count keeps its value, the frames were in sequence, so no gap returns
       their credits, and the VC never sends again.
     - high
     - Every frame flushed, discarded or arriving while the writer is
       stopped is added to its VC's freed count.
     - Murphi messages model (flush case, and a planted copy without the
       rule fails). Receive link unit test, writer stop and flush.
       Top-level top_reset_rx, top_reset_dec and top_bad_crcs pass.
   * - R2-4
     - A Gray-coded pointer from sram (6.67 ns) to dec (11.1 ns) with bits
       routed at 10 ns and 1 ns meets a bound of one destination period, yet
       a dec edge can capture a pointer value that never existed.
     - high
     - Every Gray-coded bus is bounded by the shorter of the source and
       destination periods, less clock skew, so that its bits arrive less
       than one source period apart.
     - ``flow/check_crossings.py`` applies the bound. It ran on the first
       routed run, which had no SRAM path, so this crossing has not been
       checked in routed delays.
   * - R2-5
     - The next scan's dictionary is written into SRAM that another lane is
       still reading for the previous scan, and that lane's last lookups
       return wrong values with good parity.
     - high
     - SRAM writes of a new scan wait until every lane has completed the
       lookups and staged reads of the previous scan.
     - Top-level top_late_lookups (a dictionary placed where the previous
       scan's late lookups read) and top_dict_reuse pass.
   * - R2-6
     - A Huffman-only page has blocks of 16,383 literals with headers of about
       258 code lengths. At one code a cycle the header costs about 260 cycles,
       0.984 bytes a cycle, 443 MB/s for six engines.
     - medium
     - A second literal in the same cycle when the first has the block's
       pair length a and the second a or b (see R4-1), both within 16 bits.
     - Inflate unit rate cases on 32 KB Huffman-only pages: text 1.23,
       skewed bytes 1.24, INT32 values 1.46, clustered 16-bit values 1.82
       and 1.22 bytes a cycle, floor 1.0 (0.97 to 0.99 with one code a
       cycle).

Change review
-------------

The scheduler's engine assignment was changed after the first reviews, to
save area, and the change was worked through the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Case worked through
     - Severity
     - Outcome
     - Covered by
   * - R3-1
     - Column 1's head page runs on shared engine 5 after it was taken as a
       look-ahead page. Column 1's next page needs an engine while columns
       2 to 4 hold engines 2 to 4 and engine 6.
     - none
     - Engine 1, column 1's home, is free, because only column 1 uses it and
       its page has moved to the head on engine 5. No hang.
     - Scheduler unit test, grant_rule.
   * - R3-2
     - Three columns of long deflate pages each want a look-ahead page at
       once, with two shared engines.
     - none
     - Two look-ahead pages run, the third waits. With four columns this
       was already the limit under the grant rule (six engines, four heads).
     - Scheduler unit test, rate_deflate.
   * - R3-3
     - Four deflate columns whose compressed and inflated sizes are equal
       (stored deflate blocks), through two shared feed serializers.
     - low
     - 720 MB/s of feed capacity against 450 MB/s of engine output. The
       margin fell from six serializers' 2.1 GB/s.
     - Scheduler unit test, rate_deflate (7.05 bytes a cycle with
       pass-through engines).

Review of the second literal
----------------------------

The second literal of a cycle was proposed as a second comparator bank at one
fixed offset and reviewed the same way before its RTL was written. The built
engine follows the fixes below, and R4-1's fix differs from the proposal.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - A Huffman-only page of 16-bit values with a constant high byte, so the
       bytes alternate between a random value and 0x01. Every block codes all
       256 byte values and spends about 450 cycles on its tables, 0x01 has a
       1-bit code, and a second code limited to 8 bits pairs it only with the
       few 8-bit bytes: 507 pairs on the page, 0.988 bytes a cycle.
     - high
     - Each block chooses two pair lengths, a (1 to 8 bits, the most code
       space) and b (the next most, any length). The second literal may have
       a bits, or b bits when a + b is at most 16.
     - Inflate unit rate cases rate_clustered (1.82 bytes a cycle),
       rate_clustered_high (1.81) and rate_clustered_240 (1.22), floor 1.0.
       The engine of commit a82b586 gives 0.973, 0.973 and 0.979 on them.
   * - R4-2
     - Two codes in a cycle often drop 2 bytes, and the next peek's check
       ignored the beat refilled in the same cycle, so the following cycle
       was lost: 414, 1,459 and 4,834 lost symbol cycles on 32 KB
       Huffman-only pages of skewed bytes, clustered 16-bit values and INT32
       values, and 153 on the fixed-block rate page.
     - medium
     - The bit buffer holds 10 bytes and takes a beat while it holds 6 or
       fewer, so a 2-byte drop always leaves the 3 bytes of the next peek.
     - Every inflate rate case counts symbol cycles that wait on input and
       fails above 1 % of its cycles. All nine count 0. The counts above are
       from a copy of the engine that refills at 4 bytes.
   * - R4-3
     - A second read port of the literal table with its own address makes
       Yosys build a second block RAM per engine, 181 of 208 in the design.
     - low
     - The second literal is read through the port that writes the table,
       with the write address when the table is filled.
     - ``make ooc UNIT=inflate_engine``: 17 DP16KD per engine.
   * - R4-4
     - The second literal was estimated at 550 cells, and about 660 by the
       review, on an engine of 4,338 against a budget of 4,200.
     - medium
     - None complete. The engine is listed over its budget with the
       measured figure (known issues).
     - ``make ooc UNIT=inflate_engine``: 5,043 logic cells
       (commit d58f167).

Review of the SRAM path, register bus, recovery and resets
----------------------------------------------------------

The parts built after the first routed design were reviewed the same way
before their RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - Row groups A and B have their own large dictionaries for column 1 at
       one base. Lane 1 starts B's first data page while the loader's last
       words of B's dictionary are still queued, and its lookups return A's
       entries with good parity.
     - high
     - A lane starts a data page's lookups only after the SRAM path reports
       the write of its column's last dictionary word done.
     - SRAM unit case lane_two_groups (fails with the gate removed).
       Top-level top_dict_reuse passes, and top_dict_reuse_limit with
       131,072-entry dictionaries passes in the full set.
   * - DR-13
     - An sram reset alone clears both sides of the lookup crossings while a
       lane waits for answers, and the scan hangs.
     - high
     - Every cycle of an sram reset raises answer_abort to every lane, which
       fails its waiting beats with status 9 and clears its queues.
     - SRAM unit case lane_sram_reset. Top-level top_reset_sram: lookups
       outstanding on two lanes, a lookup right after the reset and a
       passing row group.
   * - DR-14
     - The design fills 90 % of the device before the SRAM path, register
       bus, supervisor and reset control are built, and release 1.1 grows
       every lane.
     - high
     - A logic budget per unit (specification, section "Logic budget"),
       cheap counters, area taken from the units furthest over.
     - Not met. The complete design packs at 92,046 logic cells of 83,640
       (110 %), so it cannot be placed. The units and their figures are in
       the README's known issues.
   * - DR-15
     - One column with a 512 KB dictionary on deflate pages of near-random
       indices needs more SRAM accesses than the part has, and a write run
       between two read runs costs two turnarounds.
     - medium
     - The specification counts both turnarounds and records the
       contradiction between the deflate and the off-chip rate.
     - Arithmetic in the specification, section "SRAM": 78.6 M values/s in
       that case. The full-length rate run offchip_deflate measures 56.5 M
       values/s at ebfa4c5, a listed miss (38.9 M before the staging
       fixes): one column's pages use two engines, because the scheduler
       holds one look-ahead page a column where the arithmetic assumed
       three. Before the staging fixes the engines idled 40 to 48 % of the
       run for a reason not found; that share was not measured again.
   * - DR-16
     - The heartbeat changed every 512 rx cycles while the supervisor was to
       trip after 64 ctl cycles without a change, so a healthy link would
       retrain without end.
     - high
     - Heartbeat period and detection window given once in the
       specification, with margin for the slowest rx clock.
     - Top-level top_drift (0.5 ms of drift, no recovery allowed) passes in
       CI and top_drift_long (5 ms) in the full set. top_clock_stop and
       top_clock_stop_long detect stops of 10 us and 500 us.
   * - R2-5
     - A new scan puts a dictionary where the previous scan had another
       column's, while that column's last lookups are late.
     - high
     - Every SRAM write of a scan waits until every lane has been idle since
       the scan began.
     - Top-level top_late_lookups passes.

Review of the byte-addressed lane
---------------------------------

A lane that reads values by byte address from a page buffer was proposed to
save area and was reviewed before its RTL. It was not adopted, because the
corrected estimate was no smaller than the present lane.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BA-1
     - A row beat that ends a 9-value page (one run of two groups, seven
       values unused) and starts the next page spans bytes 33 to 108, 76
       bytes against one 32-byte read.
     - medium
     - Close the beat at a page end when the next page's fields are outside
       the span. The structure was not adopted.
     - Not built. The present lane's cases widths_lsb and widths_msb hold
       pages that meet inside a beat.
   * - BA-2
     - The estimate counted a 32-byte rotation that the lane order of the
       read makes unnecessary (3,419 against 2,280 LUT4 for the field stage).
     - low
     - Corrected total about 7,700 to 8,100 logic cells, above the budget of
       6,500 and above the present lane, so the present lane stays.
     - Yosys synthesis of both field stages, as sketches.
   * - BA-3
     - Present lane, width 32, hybrid pages with long bit-packed runs: 3.587
       values a cycle, because each long run stopped the parser while the
       page stream was full.
     - medium
     - Long runs are summed beside the parser's walk and runs bypass an empty
       run FIFO.
     - Lane unit cases rate_width32 (4.000 values a cycle) and
       long_packed_runs.
   * - BA-4
     - Present lane, width-6 hybrid pages of writer-planned runs: the payload
       buffer reached 15 slots against the derived bound of 14 (rows right),
       because a page's last segment can finish a partly written slot and
       spill into the next, a move of two slots.
     - medium
     - Room is registered from the write position after the segment being
       written, so at most 14 slots are ever in use.
     - Lane unit case payload_page_ends, with and without stalls; rate run
       lane_w6.

Review of the time-shared scheduler
-----------------------------------

A scheduler with one frame processor serving every VC in turn was proposed to
save area and reviewed before its RTL. The review put its saving at about 130
cells once the faults below are fixed, so it was not built.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TS-1
     - An empty page's frame, or a slot after a peek match, leaves only by a
       late release that has no event and whose one-shot request is lost
       when a last row lands in the same cycle, so the column hangs.
     - high
     - Keep the late release per VC as a level, with the phase change on the
       grant.
     - Not built. Scheduler unit cases empty, gaps and tags and top_empty
       cover the present scheduler.
   * - TS-2
     - A later frame's failed tag or length check has no event, so the frame
       reaches the lane as good.
     - high
     - Keep the abort on a failed check per VC.
     - Not built. Scheduler unit case tags.
   * - TS-3
     - One context table with one write and one read a cycle cannot take the
       tag write, the check result, the abort and the landing's read in the
       same cycle.
     - medium
     - Three tables and the flags in registers.
     - Not built.
   * - TS-4
     - VCs waiting in IDLE keep their event raised, so events wait up to 7
       cycles instead of 3.
     - low
     - Raise the IDLE event only when the VC can act.
     - Not built.

Review of the lost scan command
-------------------------------

A scan command lost on the link left its row group without a status frame,
and its pages reached the lanes with the next scan command. The design that
ends such a row group was reviewed before its RTL. It recognizes the pages
of a row group whose scan command was never read by the row group id of
their descriptors, once a later scan command has been read or a VC 0 gap
marker has been released with VC 0 empty, records the row group, aborts its
chunks and ends it with a one-row scan of its own, whose status frame has
status 1, row count 1 and no selected row. Row group ids increase by less
than 32,768 from one scan command to the next. Each case below expects the
outcome that the design states, and the fix column gives the rule that
answered it. The rule of the next section has since replaced this design.
Its cases remain, with consecutive ids, and now expect that rule's outcome
(top_sched_lost_scan_ids crosses the id wrap from 65,535 to 0 instead of
jumping from 100 to 40000).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LS-1
     - A row group's scan command is lost and its pages are delayed until
       the status frame of the row group before it, so the next scan
       command is taken first. The lost row group's kind-15 pages reach
       lanes 1 and 2 while they are in the next row group, which drops
       them as another row group's abort. The lost row group's own scan
       then waits on both lanes for a page that never comes, and the engine
       hangs.
     - high
     - A column sends the lost row group's kind-15 page only once the lost
       row group's own scan has been taken.
     - Top-level case top_sched_lost_scan_late.
   * - LS-2
     - The recorded lost row group is never cleared. Row group 100 is lost
       and reported, 20000 passes, and 40000 loses its scan command. Since
       (100 - 40000) mod 65536 = 25636 is below 32,768, 40000 counts as
       older than the record, so its pages are drained without a status
       frame. Ids that advance by 32,768 after a loss do the same.
     - high
     - Pages are matched to the last two lost row groups exactly, never by
       serial order against the record.
     - Top-level case top_sched_lost_scan_ids.
   * - LS-3
     - Two scan commands are lost in a row while a row group runs on
       column 2. The first lost row group has pages on column 2 only, and
       they wait behind the running row group. The second has pages on
       column 1 only, is checked first and becomes the record. The first
       is then older than the record, and its pages are drained without a
       status frame.
     - high
     - The exact match of LS-2. The older row group is then found lost on
       its own, because its id precedes the scan taken last.
     - Top-level case top_sched_lost_scan_pair.
   * - LS-4
     - A scan command is lost and the link goes down before any frame shows
       the VC 0 gap, while both columns hold the lost row group's first
       descriptor waiting for the decision. If the link-down abort is
       charged to that row group, its frames are drained, none is checked
       again and no status frame is sent.
     - medium
     - A descriptor that waits for the decision is not a page of the column,
       so the link-down abort is not charged to its row group and the frame
       is checked again after the drain.
     - Top-level case top_sched_lost_scan_link, a 10 us stop of the
       forwarded clock.
   * - LS-5
     - A register write is lost on VC 0 and shown by an idle frame, so VC 0
       has a released gap marker and is empty. The next row group's pages
       leave the bridge before its scan command, as they do when VC 0 is
       short of credit. Its first descriptor meets an unknown row group, a
       VC 0 loss and an empty VC 0, so a row group received whole is ended
       as lost (status 1, row count 1), and the one after it too.
     - high
     - The bridge sends a scan command at most 20 us after its row group's
       first page, and a VC 0 loss stands for a lost scan command only once
       VC 0 has stayed empty for 2,048 cycles (22.8 us).
     - Top-level case top_sched_lost_register.
   * - LS-6
     - As LS-5, with the forwarded clock stopped for 10 us just after the
       row group's first page frame. Its scan command can only follow the
       link recovery, so the bound of LS-5 cannot hold. VC 0 stays empty
       through the outage, the row group is ended as lost (row count 1),
       and when its scan command arrives after the link-up, no later row
       group ends.
     - high
     - The count of LS-5 restarts while the link is down, and a scan
       command of a row group already ended as lost is taken without
       starting a row group.
     - Top-level case top_sched_lost_register_outage.

Review of the lost scan command by scan ids
-------------------------------------------

The record of lost row groups found from their descriptors held two entries,
so three or four scan commands lost in one burst gave a row group a second
status frame, and a row group of which nothing reached the engine got none.
The rule that replaced it finds lost scan commands from the ids of the scan
commands, which the bridge numbers consecutively: the control channel counts
the VC 0 frames lost since the last scan command it read, and a scan command
that skips no more ids than that brings a one-row scan for each skipped id,
which every column aborts with status 1. The rule was reviewed from the
documents after its RTL had been written, by a reviewer with no part in it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LI-1
     - Row group 10 runs, 11 is read and 12 waits when a dec reset flushes
       both. Scan command 13 is then lost on the link and 14 arrives: 14
       skips two ids with one frame lost, so 13 gets no status frame, and
       nothing tells the bridge.
     - high
     - The CONTROL write that asks for the dec reset carries the bridge's
       last scan id (12) in its tag, and the reset sets the last id from it,
       so 14 shows that 13 was lost.
     - Top-level cases top_sched_lost_scan_after_reset and _after_reset_flush,
       control channel unit plans with a dec reset, and the scan id model.
   * - LI-2
     - As LI-1 with a register read lost as well as 13: two ids skipped and
       two frames lost, so the flushed 12 gets a status frame with status 1,
       against the interface's rule for flushed scan commands.
     - medium
     - The last id after the reset is the CONTROL write's tag, 12 or above,
       so the flushed 12 is never taken as lost.
     - Control channel unit plans with a dec reset, and the scan id model.
   * - LI-3
     - Scan command 11 is lost. Its pages wait at the check and fill the
       slots of both VCs, and a bridge that sends scan command 12 only after
       11's pages waits for credit while the engine waits for 12.
     - high
     - The bridge sends idle frames while frames wait for the credit of a
       data VC, and each carries the last scan id, so the first of them
       shows that 11 was lost (interface description).
     - Not tested as a case. The top-level testbench's bridge sends idle
       frames while frames wait for credit.
   * - LI-4
     - The last scan command and the empty one that follows it are both
       lost. No later VC 0 frame comes, so neither ever gets a status frame.
     - medium
     - Every VC 0 frame's tag and every idle frame carry the bridge's last
       scan id, and an idle frame's VC 0 gap marker holds it, so the first
       idle frame after the loss shows both row groups lost.
     - Top-level cases top_sched_lost_scan_last, _last_page, _last_register
       and _last_random_1 to _4, scheduler unit cases lost_scan_last,
       lost_scan_last_page and lost_scan_register, control channel plans,
       and the scan id model.
   * - LI-5
     - The check paragraph gave the page that opens a chunk the row group of
       the scan command read, so its pages could start while a lost scan
       was still owed, and the lost scan's abort would then remove them.
     - medium
     - The documents state what the RTL does: while a lost row group's scan
       is offered, it is the scan waiting for the checks.
     - Top-level cases top_sched_lost_scan_read and top_sched_lost_scan_queue.
   * - LI-6
     - Every column aborts a lost scan and drains both its VCs, so a gap
       marker of the next row group on a column that had nothing of the lost
       one is released as a pending loss. That row group then fails with
       status 8, or at the loss bound, instead of with status 1 at once.
     - low
     - Not built. The row group still fails. An abort of a lost scan that
       sets no drain would keep the marker.
     - README known issues.
   * - LI-7
     - A lost row group's status frame was said to follow the status frame
       of the row group before it, which a dec reset sends through the ctl
       queue in a free order.
     - low
     - The interface states the exception.
     - Document change.
   * - LI-8
     - The README and this review still described the descriptor-based
       record.
     - low
     - Documents updated.
     - Document change.

Review of the last scan id in VC 0 and idle frames
--------------------------------------------------

A lost scan command was found only when the next scan command was read, so
the last scan command and the empty one behind it, both lost, never got a
status frame (LI-4). Every VC 0 frame's tag and every idle frame now carry
the bridge's last scan id, an idle frame's VC 0 gap marker holds it, and the
control channel takes the id of every slot it releases. The rule was
reviewed from the documents after its RTL had been written, by a reviewer
with no part in it, who built the failing cases below as top-level cases and
control channel plans.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LT-1
     - Row group 0 passes, a CONTROL write resets dec, and scan command 1 is
       lost with only idle frames behind it. The first idle frame's marker is
       the first slot with an id after the reset, so it only sets the last
       id, and row group 1 never gets a status frame.
     - medium
     - The dec reset sets the last id to the tag of the last register
       message passed to the register bus, the CONTROL write that asked for
       the reset (LI-1).
     - Top-level cases top_sched_lost_scan_after_reset and
       _after_reset_flush, control channel unit plans, and the scan id
       model.
   * - LT-2
     - The interface exempted a scan command lost after a dec reset while no
       VC 0 frame had reached the engine, but idle frames are VC 0 frames,
       and an idle frame with no VC 0 gap writes no slot.
     - low
     - The exemption is gone with LT-1.
     - Document change.
   * - LT-3
     - An idle frame whose last scan id is newer than its VC 0 sequence
       number gives a row group a lost status frame and its own, and one
       whose id is older uses up the gap, so the lost row group gets none.
     - low
     - The specification takes both at one moment ("Receive frames").
     - Not tested as a case. The top-level testbench's bridge builds both
       at once.
   * - LT-4
     - A bridge that numbers scan commands as it queues them and withdraws
       13 at a dec reset: a lost 14 then skips two ids with one frame lost
       and gets no status frame.
     - low
     - A scan command takes its id when it is sent, and a withdrawn one
       takes none ("Scan command").
     - Not tested as a case. The top-level testbench's bridge withdraws no
       VC 0 frame.
   * - LT-5
     - A lost scan found before the first scan command read after a card
       reset takes dictionary bases and a staging area from scan fields
       that no scan command has loaded.
     - low
     - The card reset sets the scan fields to 0.
     - Control channel unit plans.
   * - LT-6
     - A scan command too short to be read was failed as lost only when an
       unrelated VC 0 frame had been lost too.
     - low
     - It counts as a lost frame of its own, so its row group always fails
       with status 1.
     - Top-level case top_sched_short_scan and control channel plans.
   * - LT-7
     - With more than 255 lost scans waiting while a scan is offered, the
       VC 0 frame that shows more waits, and a register write behind it
       waited 413 cycles, against the interface's rule that messages behind
       a waiting scan run as they arrive.
     - low
     - The interface states the exception.
     - Control channel unit plans.
   * - LT-8
     - README known issue 31, the specification's limits of the model check,
       its wording of when the last id is taken and the writer's limit of
       lost frames on VC 0 disagreed with the rule or the RTL.
     - low
     - Documents updated.
     - Document change.
