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
       with an SRAM dictionary, is a listed miss until the SRAM path is
       built.
   * - DR-2
     - Lanes take pages in order, so only four of six engines drain. Literal-only
       pages on four columns give 4 x 75 = 300 MB/s against 450 MB/s.
     - high
     - Look-ahead pages stage their output in SRAM rings and drain when they
       reach the head.
     - Not built yet (SRAM staging). Full-length rate run planned.
   * - DR-3
     - zlib closes a dynamic block every 16,383 symbols. A separate table pass
       of about 300 cycles gives 0.98 bytes a cycle on literal-only blocks.
     - medium
     - The literal table is filled while the code lengths are decoded.
       Length and distance tables keep a short sort pass.
     - Inflate unit rate cases: fixed 2.63, dynamic 2.59 and stored 3.99
       bytes a cycle pass. Huffman-only at 0.989 is a listed miss (R2-6).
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
     - Not built yet (SRAM path). Rate run planned.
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
     - Murphi messages model. Top-level reset tests not built yet (reset
       control).
   * - DR-10
     - The descriptor frame of a page is dropped. The page is discarded
       silently, the lane is short by its rows, and the combiner pairs rows
       of different row numbers.
     - high
     - The scan command gives the row count, descriptors give first rows and
       page indices, missing rows are delivered failed, page tags are checked,
       and the row group fails whole.
     - Lane unit test (gaps, page index), scheduler unit test (gap markers,
       tag errors), top-level top_crc_descriptor, all passing. The parity
       and link recovery cases wait for the SRAM path and the supervisor.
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
     - Scheduler unit test rate_deflate, four deflate columns, passes. The
       full-length rate run is not built yet.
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
       rule fails). Receive link unit test, writer stop and flush. The
       top-level reset test waits for the reset control.
   * - R2-4
     - A Gray-coded pointer from sram (6.67 ns) to dec (11.1 ns) with bits
       routed at 10 ns and 1 ns meets a bound of one destination period, yet
       a dec edge can capture a pointer value that never existed.
     - high
     - Every Gray-coded bus is bounded by the shorter of the source and
       destination periods, less clock skew, so that its bits arrive less
       than one source period apart.
     - ``flow/check_crossings.py`` applies the bound. It has not run yet,
       because the design has not been routed.
   * - R2-5
     - The next scan's dictionary is written into SRAM that another lane is
       still reading for the previous scan, and that lane's last lookups
       return wrong values with good parity.
     - high
     - SRAM writes of a new scan wait until every lane has completed the
       lookups and staged reads of the previous scan.
     - Not built yet (SRAM path). Top-level test with a changed layout
       between scans planned.
   * - R2-6
     - A Huffman-only page has blocks of 16,383 literals with headers of about
       258 code lengths. At one code a cycle the header costs about 260 cycles,
       0.984 bytes a cycle, 443 MB/s for six engines.
     - medium
     - Planned: decode a second literal in the same cycle when both codes
       are short. Not built, so the case is open.
     - Inflate unit test rate_huffman_only: 0.989 bytes a cycle, a listed
       miss. At one literal a cycle the literals and end codes alone exceed
       the bytes, so only a second literal a cycle can close it.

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
