Sambar CFE engine specification
===============================

The engine is the production image of the sambar-cfe accelerator card. It
runs on an LFE5U-85F-8 in the CABGA756 package. Parquet data pages arrive from
the bridge device over a 16-pair LVDS link, are decompressed where needed,
decoded into values, filtered by four per-column predicates, combined into one
row selection and packed into Arrow buffers, which return to the bridge over
an 8-pair LVDS link. There is no CPU. The bridge drives every transfer,
including register accesses, through link frames.

Units and clocks
----------------

============================================  ==========  ===================
Unit                                          Clock       RTL
============================================  ==========  ===================
Link receive (PHY, training, framing, CRC)    rx 150 MHz  ``rtl/link``
Receive buffer read side, credit return       dec 90 MHz  ``rtl/link``
Page scheduler and reorder                    dec 90 MHz  ``rtl/sched``
Inflate engine (6)                            inf 75 MHz  ``rtl/inflate``
Decode lane (4)                               dec 90 MHz  ``rtl/lane``
Predicate unit (4)                            dec 90 MHz  ``rtl/pred``
Combiner and Arrow packer                     dec 90 MHz  ``rtl/pack``
Link transmit                                 tx 150 MHz  ``rtl/link``
SRAM controller and dictionary loader         sram 150    ``rtl/sram``
Register bus, counters, reset control         ctl 50 MHz  ``rtl/ctrl``
Link supervisor                               ctl 50 MHz  ``rtl/link``
============================================  ==========  ===================

Every unit has one clock and one synchronous, active-high reset from the
reset synchronizer of its domain. Crossings between domains use the
asynchronous FIFO and synchronizers of ``rtl/common``.

Virtual channels
----------------

Each column uses two virtual channels, so that the bridge can send the next
page of a column while the engine is still reading the current one. Page
``n`` of column ``c`` (counting from 0, the dictionary page included) travels
on VC ``2c - 1 + (n mod 2)``.

====  ===================================================
VC    Traffic
====  ===================================================
0     control: register accesses and scan commands
1, 2  column 1, even and odd page indices
3, 4  column 2
5, 6  column 3
7, 8  column 4
====  ===================================================

Transmit frames use VC 0 for register replies and row group status, and
VC 1 for result buffers.

Receive frames
--------------

The receive link carries one 64-bit word per rx cycle. Pair ``p`` carries
bit ``16k + p`` of the word in bit time ``k`` (0 to 3, earliest first), so a
word is sent as four 16-bit slices, low slice first. Bytes within a word are
little-endian: byte 0 is bits 7 to 0. Between frames the bridge sends the
filler word ``0xBCBC_BCBC_BCBC_BCBC``.

A frame is a header word, 0 to 32 payload words and a trailer word.

=========  =====  ============================================================
Field      Bits   Meaning
=========  =====  ============================================================
sof        7:0    start of frame, ``0xA7``
type       11:8   0 data, 1 idle, others reserved (frame dropped and counted)
vc         15:12  virtual channel, 0 to 8
seq        23:16  sequence number, per VC, increments by one per data frame
length     29:24  payload words, 0 to 32
first      30     the payload begins with a page descriptor
last       31     the frame holds the last byte of the page
tag        47:32  page tag, the same in every frame of a page
credit_vc  51:48  transmit VC whose count follows
credit     63:52  cumulative freed transmit frames of credit_vc, modulo 4096
=========  =====  ============================================================

The trailer word holds the CRC-32 in bits 31 to 0 and ``0x0000_0000`` in
bits 63 to 32. The CRC is the one of IEEE 802.3 and zlib (reflected,
polynomial ``0x04C11DB7``, initial value and final XOR ``0xFFFFFFFF``),
computed over the header and payload bytes in link order. A frame whose
CRC, sof, type, vc or length is wrong is dropped and counted. After a header
whose length is above 32 the framer looks for the next header word by word,
and a run of words that are neither filler nor a header counts once, so such
a frame counts once in CRC_ERRORS, or more often when words inside it look
like a header or equal the filler word.

Idle frames (type 1, VC 0, length 2) carry the last sequence number sent on
each VC and the id of the last scan command sent, all taken at one moment, so
that the scan id is that of the last scan command among the VC 0 frames that
the VC 0 sequence number covers. Idle frames have no sequence number of their
own:

=======  ======================================================
Word     Contents
=======  ======================================================
0        last seq of VC ``k`` in bits ``8k + 7`` to ``8k``, VC 0 to 7
1        last seq of VC 8 in bits 7 to 0, last scan id in bits 31 to 16,
         other bits zero
=======  ======================================================

A training pattern replaces frames while the receiver trains. Every pair
sends the 8-bit sequence ``0b0001_0111`` repeatedly, least significant bit
first, so that the nibbles of a bit-aligned pair alternate between ``0x7``
and ``0x1``.

Transmit frames
---------------

The transmit link carries one 32-bit word per tx cycle. Pair ``p`` carries
bit ``8k + p`` in bit time ``k``. The filler word is ``0xBCBC_BCBC`` and the
training pattern is the one of the receive link.

A frame is two header words, 0 to 64 payload words and a trailer word with
the CRC-32 over header and payload.

=========  =====  ===========================================================
Field      Bits   Meaning
=========  =====  ===========================================================
sof        7:0    ``0xA7``
type       11:8   0 result, 1 idle, 2 status, 3 register reply,
                  4 training request, 5 link up
vc         15:12  0 or 1
seq        23:16  per VC, result, status and register reply frames only
length     30:24  payload words, 0 to 64
credit_vc  35:32  receive VC whose count follows (second header word)
credit     47:36  cumulative freed receive frames of credit_vc, modulo 4096
=========  =====  ===========================================================

Bits 31 and 63 to 48 are zero. Transmit idle frames (type 1, VC 0, length 4)
carry the freed counts of all nine receive VCs, 12 bits each, VC ``k`` in bits
``12k + 11`` to ``12k`` of the 128-bit payload, and the last sequence numbers
sent on transmit VCs 0 and 1 in bits 115 to 108 and 123 to 116. The bridge
applies the same gap rule to transmit frames as the engine does to receive
frames. The engine sends at most 8 frames on each transmit VC beyond the
bridge's freed count, so the bridge holds 8 frames a VC.

A result frame (type 0, VC 1) begins with two payload words, then up to 62
words (248 bytes) of buffer data:

=====  =======  ===========================================================
Word   Bits     Meaning
=====  =======  ===========================================================
0      15:0     row group id
0      19:16    buffer: 0 selection bitmap, 1 to 4 values of column 1 to 4
0      31:20    zero
1      31:0     byte offset of the first data byte in the buffer
=====  =======  ===========================================================

Page descriptor
---------------

The first frame of every page begins with a 4-word descriptor. The page body
follows it at payload byte 32 and continues in the next frames of the page
on the same VC.

======  ======  ==============================================================
Word    Bits    Field
======  ======  ==============================================================
0       3:0     kind: 0 data page, 1 dictionary page
0       7:4     encoding: 0 bit-packed, 1 RLE/bit-packed hybrid,
                2 dictionary indices
0       8       bit order: 0 least significant bit first, 1 most significant
0       9       codec: 0 stored, 1 deflate
0       10      last page of the column chunk
0       11      dictionary in SRAM (dictionary pages and pages that use it)
0       17:12   bit width, 1 to 32
0       31:18   zero
0       47:32   page tag
0       63:48   page index in the column chunk, dictionary page 0
1       31:0    value count
1       63:32   first row, counted from the row group's first row
2       31:0    body bytes on the link
2       63:32   uncompressed body bytes (ISIZE for deflate)
3       31:0    CRC-32 of the uncompressed body (deflate only)
3       47:32   row group id
3       63:48   zero
======  ======  ==============================================================

Page bodies are those of the Parquet format after decompression:

* bit-packed: ``value count`` values of ``width`` bits, packed in the given
  bit order. PLAIN INT32 values are bit-packed at width 32, LSB first.
* hybrid: the RLE/bit-packed hybrid of the Parquet format without its length
  prefix. An RLE run header is ``count << 1`` and is followed by the value in
  ``ceil(width / 8)`` bytes. A bit-packed run header is ``groups << 1 | 1``
  and is followed by ``8 * groups`` values packed LSB first. Headers are
  ULEB128, one to five bytes.
* dictionary indices: one byte giving the index width (0 to 32), then the
  hybrid. The index width must equal the descriptor's bit width.
* dictionary page: ``value count`` entries, bit-packed at ``width`` bits,
  LSB first (normally PLAIN INT32).

Values are zero-extended to 32 bits. A data page of a dictionary column
decodes to the dictionary entries that its indices select. An index at or
above the dictionary's entry count fails the page. The hybrid decoder stops
after ``value count`` values and ignores the rest of its bit-packed run,
whole groups included.

Scan command
------------

A scan covers one row group of up to four columns and begins with a scan
command on VC 0. Control frames on VC 0 carry one message each, starting at
payload word 0, with the opcode in bits 7 to 0 of word 0: 1 register write,
2 register read, 3 scan command. VC 0 frames carry first and last as 0, and
the engine ignores them. Their tag is the last scan id, the row group id of
the last scan command sent up to and including the frame, so a scan command's
tag is its own id. After a card reset the last scan id is 65,535 until the
first scan command. A scan command takes its id when it is sent, one above
the last scan id modulo 65,536, so one that the bridge withdraws unsent takes
none. The register messages are given in the interface
description.

======  ======  ==============================================================
Word    Bits    Field
======  ======  ==============================================================
0       7:0     opcode 3
0       11:8    active column mask
0       15:12   output column mask (values mode)
0       31:16   row group id
0       63:32   row count
1       0       output mode: 0 selection bitmap, 1 selected values
1       2:1     output value width: 0 8 bits, 1 16 bits, 2 32 bits
1       31:16   combine truth table
1       63:32   zero
2..25   \       predicates, six words for column ``c`` at ``2 + 6(c-1)``
26      18:0    SRAM dictionary base of column 1, in words
26      50:32   SRAM dictionary base of column 2
27      18:0    SRAM dictionary base of column 3
27      50:32   SRAM dictionary base of column 4
28      18:0    staging area base, in words
28      50:32   staging area size, in words
======  ======  ==============================================================

A column's predicate words:

======  ======  ==============================================================
Word    Bits    Field
======  ======  ==============================================================
0       31:0    lower bound
0       63:32   upper bound
1       0       signed comparison
1       1       lower bound enabled
1       2       upper bound enabled
1       3       set enabled
1       7:4     set size, 1 to 8
2..5    \       set constants, two per word, low half first
======  ======  ==============================================================

The predicate bit of a value ``v`` is ``range && set``, where ``range`` is
``(!lower_enabled || v >= lower) && (!upper_enabled || v <= upper)`` with
signed or unsigned 32-bit comparison, and ``set`` is 1 when the set is
disabled, else whether ``v`` equals one of the first ``set size`` constants.
Row ``r`` is selected when bit ``{b4, b3, b2, b1}`` of the truth table is 1,
where ``bc`` is the predicate bit of column ``c`` in row ``r`` and 0 for an
inactive column.

Results
-------

The packer writes the Arrow buffers of the row group. In bitmap mode there
is one buffer, the selection bitmap, bit ``r mod 8`` of byte ``r / 8`` for
row ``r``. In values mode there is one buffer per output column, holding the
selected rows' values in row order, each truncated to the output width and
stored little-endian. Every buffer is padded with zero bytes to a multiple of
64 bytes. Result frames carry consecutive byte ranges of each buffer, at most
248 bytes per frame. A row group ends with one status frame.

======  ======  ==============================================================
Word    Bits    Status frame payload (type 2, VC 0, 4 words)
======  ======  ==============================================================
0       15:0    row group id
0       23:16   row group status: 0 good, else the first page status seen
0       27:24   failed column mask
1       31:0    row count
2       31:0    selected row count
3       31:0    bytes of buffer data sent, padding included, all buffers
======  ======  ==============================================================

Page status codes:

====  =======================================================================
Code  Meaning
====  =======================================================================
0     good
1     frame lost on the page's VC (sequence gap)
2     link recovery while the page was in flight
3     malformed deflate stream
4     CRC-32 mismatch of the inflated body
5     ISIZE mismatch of the inflated body
6     SRAM parity error
7     descriptor error (width, encoding, tag or body length)
8     missing page (gap in page index or first row)
9     reset of a domain holding the page
10    malformed page body (run header, index width, dictionary index)
====  =======================================================================

Internal interfaces
-------------------

All streams use ``valid`` and ``ready``. A beat moves on a rising edge where
both are high. ``valid`` never waits for ``ready``, and a source holds its
beat until it moves.

Page stream (scheduler to decode lane and dictionary loader, dec domain):

===========  ======  ========================================================
Signal       Width   Meaning
===========  ======  ========================================================
desc         256     descriptor of the page, valid from the first beat on
data         128     body bytes, byte 0 in bits 7 to 0
bytes        5       valid bytes in data, 0 to 16, from byte 0 upward
first        1       first beat of the page
last         1       last beat of the page
status       4       page status, meaningful on the last beat
===========  ======  ========================================================

An empty page is one beat with ``bytes`` 0 and both ``first`` and ``last``.
A page that fails ends early with its last beat carrying the status. Rows
that the page delivered before its last beat stay as delivered, and its
remaining rows are failed.

Inflate input (scheduler to engine, through the engine's input FIFO, inf
domain): ``data`` 32 bits, ``bytes`` 3 bits (1 to 4), ``last``. Inflate
output (engine to scheduler, through an output FIFO, dec domain): ``data``
32 bits, ``bytes`` 3 bits (0 to 4), ``last``, and on the last beat
``status`` 4 bits, ``crc`` 32 bits and ``size`` 32 bits of the inflated
body. The scheduler compares ``crc`` and ``size`` with the descriptor.

Row stream (lane to predicate unit, predicate unit to combiner, dec domain):
rows ``4k`` to ``4k + 3`` of the row group in one beat, ``count`` of them
valid (4, except in the row group's last beat), ``value`` 4 x 32 bits,
``failed`` 4 bits, ``end`` on the row group's last beat, and from the
predicate unit ``match`` 4 bits. A row group of 0 rows is one beat with
``count`` 0 and ``end``.

Receive buffer
--------------

The receive buffer is 1,024 rows of 128 bits, split into slots of 16 rows
(256 bytes), one frame a slot. VC 0 has 16 slots and VCs 1 to 8 have 6 slots
each (1.5 KB). Payload word ``2i`` of a frame is stored in bits 63 to 0 of
row ``i`` of its slot and word ``2i + 1`` in bits 127 to 64. The descriptor
of a first frame fills rows 0 and 1, and the page body starts at row 2.

A frame becomes visible to the dec domain only after its trailer has passed
the CRC check. A sequence gap on a VC writes a gap marker into the next slot
of that VC ahead of the frame that revealed it, or on its own when an idle
frame revealed it. A gap of ``N`` frames adds ``N - 1`` to the VC's freed
count at once and the marker adds one more when it is released, so the
bridge gets back exactly the credits of the lost frames. The bridge held a
credit for every lost frame, so the marker always finds a free slot. A
marker holds the number of frames lost, 1 to 16, in bits 22 to 18 of its
``rxb_head`` word. A marker that an idle frame wrote also holds the idle
frame's last scan id in bits 15 to 0 and sets bit 23. One idle frame writes
the same marker word on every VC it finds a gap on, so the count and the id
are meaningful only in a VC 0 marker.

Read side ports (dec domain, ``link_rx``):

=================  ======  ======  ============================================
Port               Dir     Width   Meaning
=================  ======  ======  ============================================
rxb_slots          out     9 x 5   committed slots waiting on each VC
rxb_head           out     9 x 25  head slot of each VC: gap (24), words
                                   (23:18), first (17), last (16), tag (15:0)
                                   or, in a gap marker, the idle frame's last
                                   scan id flag (23), the number of frames
                                   lost (22:18) and that id (15:0)
rxb_rd_valid       in      1       read one row of a VC's head slot
rxb_rd_vc          in      4       VC of the read
rxb_rd_row         in      4       row within the slot
rxb_rd_data        out     128     the row, two cycles after the read
rxb_free_valid     in      1       release the head slot of rxb_free_vc
rxb_free_vc        in      4       VC whose head slot is released
rxb_skip           in      4       slot offset of VC 0's reads and of its
                                   ``rxb_head``
=================  ======  ======  ============================================

Transmit queue
--------------

Frames for the transmitter are written into the transmit queue in the dec
domain (``link_tx``), payload words only, two words a beat, because one
32-bit word per 90 MHz cycle would carry only 360 MB/s. The transmitter adds
the header, sequence number, credits and CRC. A frame is sent only after its
last word has been written, so a frame is never stretched by a stall.

=================  ======  ======  ============================================
Port               Dir     Width   Meaning
=================  ======  ======  ============================================
txq_valid          in      1       payload beat valid
txq_ready          out     1       queue can take the beat
txq_data           in      64      payload word ``2i`` in bits 31 to 0 and word
                                   ``2i + 1`` in bits 63 to 32
txq_half           in      1       only bits 31 to 0 are valid, last beat only
txq_first          in      1       first beat of a frame
txq_last           in      1       last beat of a frame
txq_type           in      4       frame type, on the first beat
txq_vc             in      1       transmit VC, on the first beat
=================  ======  ======  ============================================

Frames from the ctl domain (register replies and the status frame of a dec
reset) have a queue of their own, so they never wait behind a result frame
that has no VC 1 credit. The packer's status frames keep their order behind
its result frames, so a result frame can wait behind a packer status frame
that has no VC 0 credit.

Sequence numbers
----------------

On a receive VC the bridge numbers its first data frame 0. On a transmit VC
the engine numbers its first data frame 1, and an idle frame gives 0 for a
transmit VC on which nothing has been sent. Idle, training request and
link-up frames carry sequence number 0. A training request frame has length
0. A link-up frame has length 4 and the payload of an idle frame. Frames may
follow each other with no filler, and the transmitter sends an idle frame
after 64 tx cycles with nothing queued.

Scan handshake
--------------

Each unit takes the scan command on a cycle where ``scan_valid`` and its own
``scan_ready`` are both high. ``scan_valid`` reaches the units only while
every one of them is ready, so all take the same command in the same cycle.
Inactive lanes take no scan. The status frame gives the rows the combiner
received, the first non-good lane status among the active columns (the
lowest column on a tie) and, as the failed mask, every active column with a
non-good status or a failed row. A row that has failed in any active column
is never selected. Its bitmap bit is 0, and it is left out of the values
buffers and of the selected row count. A scan with no active column returns
a status frame of 0 rows and 0 selected rows, and no result frame.

Module ports
------------

``inflate_engine`` (inf domain) inflates one raw deflate stream (RFC 1951)
per page. The page ends with the input beat that has ``in_last``. Input left
after the final block is discarded. Status 3 (malformed) follows zlib's
rules: a stream that ends early, a reserved block type, a stored block whose
LEN and NLEN disagree, an over-subscribed code, an incomplete code other than
a literal/length or distance code of exactly one 1-bit code, a distance code
with no codes that a block then uses, more than 286 literal/length or 30
distance codes, a code-length repeat with no previous length or past the
declared count, a block without an end-of-block code, a code with no symbol
(literal/length 286 and 287, distance 30 and 31), or a distance reaching
before the start of the page. After an error the engine discards input up to
``in_last`` before the last output beat. ``in_ready`` stays low from the beat
with ``in_last`` until the page's last output beat has been taken.

``in_ready`` and ``out_valid`` are registers. The engine takes its input
through a skid buffer of two beats and offers its output from another, so the
copy unit advances on a registered flag rather than on ``out_ready``. The
reset clears ``in_ready``, which can therefore still be high on the first
edge of a reset. A beat taken on that edge is dropped with its page, whose
sender is reset on the same edge.

The engine resolves one Huffman code a cycle with canonical first-code
comparators on a bit-reversed 16-bit peek of the input, and two literals in
one cycle where the block's code lengths allow it. The literal table is a
block RAM filled as the code lengths are decoded, two code lengths to a
region filling from either end. Length and distance tables are in
distributed RAM, filled by a short pass of one cycle per used symbol. The
32 KB window is four byte-interleaved banks of 8 KB, so copies and stored
blocks move up to four bytes a cycle. The RAM output is registered, so a
read issued at most 11 bytes behind the write position would return old
data. Copies at distances 1 to 4 therefore come from a register that holds
the last byte written to each bank, and copies at distances 5 to 11 wait
until the bytes they read have reached the window. An engine uses 17 block
RAMs.

Each block chooses two pair lengths during its literal limit pass: ``a``,
the literal length of 1 to 8 bits whose literals hold the most code space
(count times 2 to the power of minus the length), and ``b``, the literal
length of any size that holds the next most, the shorter length on a tie. A
cycle that decodes a literal of ``a`` bits also takes the next code when it
is a literal of ``a`` bits, or of ``b`` bits when ``a + b`` is at most 16.
Both tests are ranges of the peek against bounds that the limit passes
align, and the step then shifts by ``2a`` or ``a + b``, so two codes never
take more than the 16-bit peek. The second literal is read through the
literal table's second port. Any other pair of codes takes one code a cycle.

The bit buffer holds 10 bytes and takes an input beat while it holds 6 or
fewer, so a step that drops 2 bytes still leaves the 3 that the next peek
needs. Bytes leave the buffer in the cycle after the step that consumed
them.

=============  ====  =====  ==================================================
Port           Dir   Width  Meaning
=============  ====  =====  ==================================================
clk, rst       in    1      inf clock and reset
in_valid       in    1      input beat
in_ready       out   1
in_data        in    32     compressed bytes, first byte in bits 7 to 0
in_bytes       in    3      valid bytes, 1 to 4
in_last        in    1      last beat of the page
out_valid      out   1      output beat
out_ready      in    1
out_data       out   32     inflated bytes, first byte in bits 7 to 0
out_bytes      out   3      valid bytes, 0 to 4
out_last       out   1      last beat of the page
out_status     out   4      page status on the last beat (0 or 3)
out_crc        out   32     CRC-32 of the inflated bytes, on the last beat
out_size       out   32     inflated bytes modulo 2^32, on the last beat
=============  ====  =====  ==================================================

``decode_lane`` (dec domain) decodes the pages of one column chunk into rows.
A scan handshake starts a row group with its row count and id. The lane
takes only pages of that row group, in page index order, and delivers
exactly ``row count`` rows on its row stream, ending with ``end``.

=================  ====  =======  ============================================
Port               Dir   Width    Meaning
=================  ====  =======  ============================================
clk, rst           in    1        dec clock and reset
scan_valid         in    1        start a row group
scan_ready         out   1        the previous row group has ended
scan_rows          in    32       row count
scan_group         in    16       row group id
scan_dict_base     in    19       SRAM dictionary base of the column, words
pg_*               in             page stream (desc, data, bytes, first,
                                  last, status), ``pg_ready`` out
row_*              out            row stream (value, count, failed, end),
                                  ``row_ready`` in
lane_status        out   4        first non-good page status of the row group
lookup_valid       out   1        SRAM dictionary lookups, two per beat
lookup_ready       in    1
lookup_addr        out   2 x 19   word addresses
lookup_mask        out   2        which addresses are valid
answer_valid       in    1        lookup answers, in request order
answer_ready       out   1
answer_data        in    2 x 32
answer_error       in    2        parity error of each answer
answer_abort       in    1        every outstanding lookup is lost
dict_valid         out   1        SRAM dictionary writes, one word per beat
dict_ready         in    1
dict_addr          out   19       word address
dict_data          out   32       dictionary entry
dict_last          out   1        last word of the dictionary page
dict_written       in    1        the write marked last is in the SRAM
lane_idle          out   1        no lookup outstanding and the row group's
                                  last row has left the lane
=================  ====  =======  ============================================

A dictionary page with ``dictionary in SRAM`` set is decoded like an on-chip
one, and the loader writes its entries from ``scan_dict_base`` up, one word
a beat. A data page of that dictionary sends its indices as lookups, two a
beat, and puts the answers, which come in request order, in place of the
indices. No lookup leaves before ``dict_written`` has answered the write of
the dictionary's last word (DR-12). ``answer_abort`` fails the page with
status 9 (DR-13), an answer with ``answer_error`` set fails it with status
6. ``lane_idle`` is high while ``scan_ready`` is and no lookup is
outstanding. The lookup stage and the loader switch to a page once the
issuer has taken it and the previous page's flush has reached the
extractor, so the previous page's last beats pass them first.

The lane's ``scan_ready``, ``pg_ready``, ``row_valid``, ``lookup_valid``
and ``dict_valid`` are flip-flops, and so are the row fields.
``answer_ready`` is the room of the answer FIFO, a compare of its two
pointer registers, which is high during a reset.
A beat is taken from ``pg_*`` into a two-entry skid buffer whose ready is
registered. It includes the room of the two-entry descriptor queue in the
next cycle, so a first beat is only taken when its descriptor has a place.
``scan_ready`` rises one cycle after the lane has drained its row group and
falls on the handshake. Row beats pass from the 16-entry row FIFO through an
output register.

``rst`` acts on the first rising edge where it is high. From that edge on,
every ready and valid output is low until the first edge after ``rst`` has
fallen. A beat that moves on the first edge of a reset is lost with the
lane's state, as is its source's, which is reset on the same edge.

Rows of a lane:

* Rows that no page of the chunk covers are delivered failed with status 8.
  They lie in a gap before a data page whose ``first row`` is above the
  lane's next row, or after the chunk's last page.
* A page whose index is not the next one expected (0 for the dictionary
  page, then 1, 2 and so on, or 0, 1, 2 for a chunk without a dictionary)
  sets status 8. A dictionary-index page of a row group whose dictionary
  page was not received fails with status 8.
* A page whose ``first row`` is below the next row, or whose descriptor is
  otherwise invalid, is discarded whole with status 7. A page of another
  row group never reaches the lane from the link, because the scheduler
  checks the row group of every descriptor, and the chunk that misses a
  page fails with status 8 (see "Scheduler"). Two cases are discarded without a status: a chunk abort for
  a row group that is not the lane's, and a page of a 0-row row group, which
  ends at once and so sees its pages arrive during the next row group.
* A page with a non-good status delivers its rows failed. Rows it delivered
  before the failure are delivered as they were. The row group fails whole,
  so the host trusts none of them.
* A row whose value lies beyond the last byte that its page delivered,
  including every row of an RLE run whose value is missing, is failed, and
  so is every row of a page from a dictionary index out of range on. The
  row group takes status 10 for them only if the page's own status is good,
  because the bytes that a failing page delivers before its last beat can
  hold anything. The exception is a page whose last payload word reaches
  the extractor after the page's flush (its value count ends early, as with
  surplus bit-packed groups), for which status 10 stands.
* A page with kind 15 (chunk abort, sent by the scheduler) fails with the
  abort's status every row from the lane's next row to the row count, rows
  of earlier pages included.
* Rows beyond ``row count`` are discarded. The next row stops at the row
  count, so a data page that starts past it fails with status 8.
* A row group of more than 0 rows ends after a page with the last-page flag,
  or an abort, has been taken. ``lane_status`` is final when the end beat is
  offered, and ``scan_ready`` returns after the end beat has moved. An abort
  with status 0 fails the remaining rows with status 8.
* A dictionary page in SRAM of more than 131,072 entries fails with status
  7. A dictionary-index page whose ``dictionary in SRAM`` bit differs from
  the row group's dictionary fails with status 8 when the row group has no
  dictionary and with status 7 otherwise.
* Row ``4k + j`` of a beat is in bits ``32j + 31`` to ``32j`` of
  ``row_value`` and in bit ``j`` of ``row_failed``.

Dictionary pages with ``dictionary in SRAM`` clear go into the lane's two
on-chip copies, 2,048 entries of 32 bits. A larger on-chip dictionary fails
the page with status 7.

The lane's run parser works on the page beats as they arrive, with the
current beat and the next one as its window. It decodes one ULEB128 run
header a cycle and copies the payload between headers, up to 16 bytes a
cycle, into a buffer of 16 slots of 16 byte lanes, so that the extractor
sees bit-packed payload alone and RLE values once. A header that runs over
the end of a beat of fewer than 16 bytes is read a byte a cycle. The header
length at each byte of the window comes from the continuation bits alone,
and the window's room only decides whether the header is taken.

A bit-packed run's payload length is its group count times the width. For up
to four groups the parser adds it in the cycle after the header. A longer run
with a header of one or two bytes, or with a longer header once the parser
has read it a byte at a time, is summed by shift and add beside the walk
when it holds at least 160 payload bytes (the walk passes at most 16 bytes a
cycle for at most eight cycles of summing, with 32 bytes of window ahead).
Until the sum is added, the next header counts as far and whole beats are
copied. A shorter long run stops the walk for the shift and add, one cycle
per bit of the width, which costs nothing at widths where the page stream is
not full.

The run descriptors wait in a block RAM FIFO of 512 entries. An entry
written while the block RAM holds none goes straight to the FIFO's two head
registers, which brings a run to the issuer two cycles sooner. The issuer
applies the row rules, cuts each run into pieces of at most eight beats and
lays up to three pieces onto each beat of four rows. It checks the next
page's descriptor while the previous page's flush travels to the extractor.
The extractor takes four fields
a cycle from a 288-bit window. One stage selects five 32-bit words at the bit
pointer and moves each field by whole words, and the next shifts each field
by its remaining 0 to 31 bits, with bytes and fields reversed for MSB-first
pages. Each lane uses 9 block RAMs.

The issuer starts a page once six words of payload are ahead of the
extractor's pointer or the page's last word is in the payload buffer, and
issues a beat only while four beats at the page's largest advance (512 bits
at width 32) are ahead or the last word is in. The parser stops when the
payload buffer holds 12 slots or the run FIFO 500 entries. The buffer's room
is registered from the write position that follows the segment being
written, so a segment is sent with at most 11 slots in use and one earlier
segment still on its way to the writer. A segment moves the position by at
most one slot, except a page's last segment, which can finish a partly
written slot, spill into the next and close it, a move of two. It leaves the
writer at the start of an empty slot, so two segments in a row move the
position by at most three slots and at most 14 slots are in use. The writer
fills the slot at its position and the next one, so it never writes the slot
being read, and the testbench checks the bound of 14. Room taken from the
position before the segment being written would let a third segment through
and reach 15 slots at such a page end.
Neither rule can hold the lane for any number of runs in a page:

* Every run entry carries at least one payload byte of its own (an RLE
  value is at least one byte, and a bit-packed run is whole bytes). An entry
  still in the run FIFO has not been issued, so its bytes are in the parser's
  segment stage, the payload buffer or the extractor's two-word window, at
  most 19 slots or 304 bytes. The FIFO also holds at most three end markers
  (the issuer's page and the two queued descriptors) and the entry of the
  header whose payload is being copied. It therefore never holds more than
  308 entries, and the parser never waits for run space.
* When the parser waits for the payload buffer, at least 10 slots are ahead
  of the extractor's read position, 1,280 bits, which covers both the
  six-word start and the four-beat issue rule. When it waits for page beats,
  the next beat or the page's last beat, and with it the page's end, arrives
  from the scheduler without any action of the lane.

The lane's testbench fails a case whose run FIFO ever holds more than 308
entries. Pages of 4,000 runs at widths 1, 6 and 32 (RLE runs of one value,
and RLE runs of one to three values alternating with 8-value bit-packed
runs) reach 214 entries with stalls on both streams.

``page_scheduler`` (dec domain) issues each scan command it reads from VC 0,
and the scan of a row group whose scan command was lost, once every lane and
the combiner are ready for it (``scan_valid``, ``scan``, ``scan_ready``), and
hands each column's pages to its lane in page index order.

VC 0 is read in sequence order. Register messages go to the register bus as
they are read. A scan command is loaded into the scan registers and its slot
is released, and the registers hold it until the units take it. A scan
command that finds them still held stays in its slot, and the scheduler
reads on past it, ``rxb_skip`` slots after the head. Slots are released
only at the head, and every message in front of the oldest waiting command
has run, so that command is always at the head. Once it has been loaded,
the scheduler reads VC 0 again from the head up to the next waiting
command, releasing the messages that have already run.

Sizes and rates
---------------

Figures marked *assumed* are not yet confirmed by the bridge design or a
board measurement.

Receive link. Sixteen pairs at 600 Mb/s give one 64-bit word per 150 MHz
cycle, 1.2 GB/s. A full frame is 34 words, of which 32 carry payload, so the
link carries at most 1.2 x 32 / 34 = 1.129 GB/s of page data. The 32-byte
descriptor costs one frame's payload in eight for a page of one frame and
nothing worth counting for pages of many frames.

Receive partitions. A VC partition of 6 slots holds 1.5 KB. The credit round
trip, from a frame leaving the bridge to its freed count arriving back, is
taken as 1.8 us (*assumed*). One VC alone can therefore carry
1,536 B / 1.8 us = 853 MB/s. The requirement is 1.0 GB/s across four
columns, 250 MB/s a column, which needs 450 bytes in flight, well inside one
partition. The two VCs of a column together hold 3 KB. VC 0 has 16 slots, so
a burst of register messages and a scan command never wait for credit,
unless earlier scan commands wait and the messages behind them keep their
slots.

Stored pages. A lane emits four values a cycle at 90 MHz, 360 M values a
second. At 6 bits that is 270 MB/s of page data a lane and 1.08 GB/s for
four lanes, which meets 1.0 GB/s at 6 bits and up when the columns share the
link evenly. At 32 bits a lane needs 16 bytes a cycle, the width of the page
stream. The receive buffer is read 16 bytes a cycle at 90 MHz, 1.44 GB/s,
above the link's 1.129 GB/s.

A hybrid page at 32 bits whose RLE runs leave it just under 16 bytes per
four values fills the page stream, so every cycle that the parser loses at a
run boundary is lost to the row stream too. The lane's rate case of 2,048
values that repeat the previous one with a chance of 0.6 (11 runs, six of
them bit-packed runs of 17 to 97 groups, 8,000 bytes, 500 cycles of page
stream) runs at four values a cycle because long runs are summed beside the
walk and runs bypass the empty run FIFO.

Page boundaries. The issuer flushes the extractor after each page's last
beat and issues the next page's first beat 7 cycles later. The descriptor
is taken in the flush's last cycle and checked while the flush travels to
the extractor, and the page's first run then needs five cycles through the
splitter. A row group of 2,048-row pages therefore runs at 2,048 values in
519 cycles, 3.95 values a cycle, below the four values a cycle of the
requirements. The lane case ``rate_pages`` measures 3.959 over four pages
and is a listed miss.

Deflate pages. Each engine resolves one code a cycle at 75 MHz and copies up
to four bytes a cycle, so an engine delivers at least 75 MB/s on any page
that is not stalled, 450 MB/s for six. Literal-only pages need the second
literal of a cycle. zlib's Huffman-only strategy closes a dynamic block after
16,383 literals, and the block's end code and the next header's table work
(about 170 cycles for text, about 450 for a block that codes every byte
value) come on top, so one code a cycle gives 0.97 to 0.99 bytes a cycle. A
block therefore needs pairs in about 1 % of its literals for text and 2.8 %
for full alphabets. The unit test's 32 KB Huffman-only pages reach
1.23 bytes a cycle on text, 1.24 on skewed bytes, 1.46 on INT32 values, 1.82
on 16-bit values with a constant high byte and 1.22 on the same values with
240 low bytes. An engine's input FIFO is one block
RAM of 512 words of 4 bytes, 2 KB. Its output FIFO holds 16 beats, in a block
RAM for the four home engines and in distributed RAM for the two shared ones.
With the lane FIFOs the scheduler uses 26 block RAMs. With two VCs per column, the next page of
a column can start on a second engine while the first still runs, so all
six engines can be busy on four columns. The output of a look-ahead page
is staged in the SRAM (see "Staging" below), so a look-ahead engine runs on
instead of waiting for its lane.

Engine assignment. Column ``c`` has a home engine, engine ``c``, and the
columns share engines 5 and 6. A page takes the column's home engine when it
is free, else a shared engine, and a look-ahead page takes an engine only
while free engines outnumber the active columns whose head page has none.
A head page always finds its home engine free, because the page before it
has left that engine or is on a shared one. Two feed serializers, one for the
odd and one for the even engines, move 16 bytes every four dec cycles each,
720 MB/s of compressed input in all, above the 450 MB/s that the engines can
emit even on stored deflate blocks.

Scheduler boundaries. Every port of the scheduler is registered on its own
side. Each lane is fed from a FIFO of 16 beats in four block RAMs, whose read
register drives the page stream, and the lane's ``pg_ready`` reaches only
that FIFO's read side. A beat is 139 bits (data, bytes, first, last and
status), so the four FIFOs take 16 DP16KD against about 1,100 logic cells
in distributed RAM. Body reads for a lane stop once 12 beats are held, and at most three
more rows are then in flight, so a row never meets a full FIFO. A slot
release reaches the receive buffer a cycle after it is decided, and the
scheduler treats the released VC as empty for that cycle, which costs one
cycle a frame on a single busy VC (12.0 bytes a cycle for one column of
full frames, against 12.6 with a combinational release). The engine ports'
``in_valid`` and ``out_ready`` are registers of the port.

Results. The transmit link carries one 32-bit word per 150 MHz cycle,
600 MB/s. A full result frame is 67 words (two header words, 64 payload
words and the trailer), of which two payload words are the result header,
so it carries 248 bytes of buffer data in 268 bytes, 555 MB/s. This is above
the required 500 MB/s of selected values. Above that rate the transmit
credits stall the packer, the lanes stall, the receive partitions fill and
the receive credits stop the bridge. Nothing is dropped.

Skew FIFOs. The combiner takes one beat of four rows from every active lane in
the same cycle, and a lane delivers at most one beat a cycle, so a lane that
falls behind never catches up. Each column's skew FIFO only lets the other
lanes keep running through one lane's gap, so that gaps in different lanes
overlap instead of adding up. A lane's gap at a page boundary is 8 to 10
cycles, so 16 beats (64 rows) a column are enough. A gap longer than 16 cycles
costs throughput by its excess. An entry is 140 bits (four values, count, end,
four match bits and a good flag a row, for a valid row that has not failed),
and a lane can write one every cycle. A DP16KD takes 36 bits a cycle, so the
values, count and end (132 bits) fill four DP16KD a column, each to 3 % of its
depth. The match bits and good flags (8 bits) are in two distributed RAM cells
of 16 x 4 bits, because the row selection reads them directly and a block RAM
adds 4.3 ns of clock-to-output delay in front of that logic. Column 4 keeps
only 108 bits in three DP16KD and the other 32 in eight distributed RAM cells.
The four FIFOs therefore take 15 DP16KD and 14 distributed RAM cells.

Packer buffer. The packer collects each output column's bytes into 64-bit
words and writes one complete word a cycle into a frame buffer of 64 words
a column, 256 words in two DP16KD. Together with the skew FIFOs that is 17
block RAMs. One write a cycle is 720 MB/s at 90 MHz, above the 555 MB/s that
the transmit link carries, and the buffer is read one word a cycle while a
frame is sent. A column stalls the combiner once 61 of its words are
unsent. The stall acts two cycles later, so at most 63 words are held.

Off-chip lookups. The SRAM section derives them.

Logic budget
------------

The LFE5U-85F has 83,640 logic cells. The first routed design used 90 % of
them and took about an hour to route, while router2 diverged at that fill.
Release 1.1 adds definition-level decoding and may grow each lane by a
tenth on the same device and pins, so the complete release 1.1 design is
held to 90 % (75,300 cells) and release 1.0 with every unit built to about
87 % (72,700 cells). A lane of 6,500 cells grows by 650, 2,600 for four lanes.
The budget below is counted in packed logic cells of each unit placed and
routed alone, and the whole design's packing report is checked against the
total.

==========================================  =====  ========  =========
Unit                                        Count  Each      Total
==========================================  =====  ========  =========
decode lane                                 4      6,500     26,000
inflate engine                              6      4,200     25,200
page scheduler, reorder and staging         1      3,500     3,500
combiner and packer                         1      2,800     2,800
predicate unit                              4      1,175     4,700
link receive and transmit, supervisor       1      5,000     5,000
SRAM path, loader, lane lookup pieces       1      2,600     2,600
register bus and stream counters            1      1,800     1,800
reset control and reset copies              1      500       500
top-level synchronizers                     1      300       300
release 1.0                                                  72,400
lane growth in release 1.1                  4      650       2,600
release 1.1                                                  75,000
==========================================  =====  ========  =========

Area is taken from the units furthest above the requirements' estimates
(lanes, scheduler, link and inflate engines). No function, width, rate or
depth is cut to meet the budget.

The design as built is above this budget and above the device. Its packing
gives 94,428 logic cells and 199 block RAMs, against 72,400 and the device's
83,640. Out of context, a lane takes 9,316 cells with its SRAM lookup and
loader, an inflate engine 5,043, the scheduler with staging 9,740, the link
cores and supervisor 6,045, the SRAM core 2,364, the register bus and
counters 1,657 and the reset control 235, while the packer and the predicate
units are within their lines.

Link protocol
-------------

The receive link carries no replay. Every data frame that the bridge sends
holds one credit of its VC until the engine returns it in the cumulative freed
count, whether the frame was stored, lost, dropped or flushed. Sequence
numbers, freed counts and the bridge's credits are never restarted, not even
by a link recovery or a dec reset. The rules below are checked with the
Murphi models in ``formal/murphi``, whose limits are listed at the end of
this section.

Receive counters
~~~~~~~~~~~~~~~~

Each VC keeps the following counters. None of them is cleared by the link
recovery reset of rx or by a dec reset. They are cleared only by the card
reset.

==================  ======  ==================================================
Counter             Domain  Meaning
==================  ======  ==================================================
expected            rx      next sequence number accepted, 8 bits
write count         rx      slots committed, gap markers included
gap count           rx      credits freed without a slot
read count          dec     slots released, gap markers included
freed count         rx      synchronized read count plus gap count, modulo
                            4096, held for tx
==================  ======  ==================================================

The write and read counts cross their domains as Gray code, so each of them
moves by at most one per cycle of its own clock. They are free-running
counters of a power-of-two modulus of at least twice the partition's slots,
and the slot index is kept beside them, because a ring of 6 slots does not
wrap a Gray code. The gap count never crosses. The rx domain adds it to the
synchronized read count, and the sum crosses to tx as a held value with a
toggle handshake, a new copy each time tx has taken the last one. tx
therefore sees the freed counts only while the rx clock runs, and they stand
still during a link outage. Every accepted sequence number is in a slot or
freed::

    expected = write count + gap count

Writer
~~~~~~

The writer takes a frame's header, writes its payload and commits the slot
at the trailer once the CRC has passed. For a data frame the gap ``N`` is its
sequence number less ``expected``. For an idle frame it is, for each VC, the
last sequence number plus one less ``expected``. A frame with a good CRC
whose gap reaches the partition's slots (16 on VC 0, 6 on the others) for a
data frame, or exceeds them for an idle frame, is a protocol error, and the
frame is dropped and counted.

==============================  =============================================
Event                           Action
==============================  =============================================
data frame, ``N`` = 0           commit the frame, ``expected`` + 1
data frame, ``N`` > 0           commit a gap marker, ``expected`` + ``N``,
                                gap count + ``N`` - 1, then on the next rx
                                cycle commit the frame, ``expected`` + 1
idle frame, ``N`` > 0 on a VC   commit a gap marker, ``expected`` + ``N``,
                                gap count + ``N`` - 1
frame dropped                   nothing, it returns later as a gap
==============================  =============================================

A frame is dropped at its header when the writer sees the ctl stop request,
or when the writer's own view of the partition (write count less the
synchronized read count) has fewer free slots than the frame needs (two with
a gap, else one). The payload goes only into slots that this view shows
free, because a frame whose header is corrupted is written before its CRC
fails, and it would otherwise overwrite the head slot that the reader is
reading. An idle frame's gap that finds no free slot in this view is left
for the next idle frame.

The marker and its frame are committed on consecutive cycles so that the
write count moves by one a cycle. Frames that arrive while the writer is stopped
are not accepted either. They are returned through a gap marker once the
writer restarts, so that the scheduler learns of them. Freeing them at once
without a marker would let a lost descriptor go unseen.

An rx reset restarts the framer and training only. The frame being received
is lost, and the writer, its synchronizers, its stop request and the freed
counts keep running, so a frame waiting behind its marker is still
committed. The writer acknowledges a stop request once no frame is half committed (no
header in progress and no frame waiting behind its marker), and holds the
acknowledge until the request drops.

Reader and flush
~~~~~~~~~~~~~~~~

The reader releases at most one slot a dec cycle, gap markers included, and
every release adds one to the read count. A flush walks the read count of
every VC up to its synchronized write count at once, one slot per VC a dec
cycle, so that every flushed frame is counted as freed and each Gray code
stays valid. The VCs share no count. The read and write counts and their
synchronizers are outside the dec reset (``link_rx`` takes the card reset
synchronized into dec).

The ctl domain runs one reset sequence at a time. A dec reset runs as
follows:

#. ctl asserts the stop request and waits for the writer's acknowledge.
#. ctl asserts the flush request, which crosses two dec flops, so that the
   synchronized write count is final when the walk starts.
#. ctl waits for flush done, then drops both requests.
#. ctl waits until both acknowledges are low before the next sequence.

The writer's stop request is the OR of two requests, the reset controller's
for a dec reset and the link supervisor's for a link recovery, and both read
its one acknowledge. A recovery does not start during a dec reset, but a dec
reset can run during a recovery (see "Link recovery"). The return to zero is
needed because a second dec reset would otherwise take the late acknowledge
of the first and flush while the writer is still running.

Training and link up
~~~~~~~~~~~~~~~~~~~~

==================================  ==========================================
Event                               Action
==================================  ==========================================
engine link down                    rx reset, training requests sent until the
                                    pattern is seen, every frame received in
                                    reset or in training is lost
engine sees the pattern, training   link up sent when training completes and
                                    every 1,024 tx cycles until a good frame
                                    arrives
engine sees the pattern, up         eight pattern words in a row, link up sent
                                    again until a good frame arrives
bridge takes a training request     pattern sent, repeats ignored
bridge takes link up                frames resume, repeats ignored
==================================  ==========================================

The transmitter sends the training pattern from its own reset until the
receiver first trains, and frames after that, so a link recovery asks for
the pattern with training request frames. The engine answers the pattern with link up even while up, because a
training request delayed past the link up otherwise sends the bridge back to
the pattern with nothing to end it. Frames lost during the outage are found
as gaps by the first data or idle frame after link up. Neither side changes
a sequence number, a freed count or a credit during recovery.

Scheduler
~~~~~~~~~

The scheduler keeps two flags per VC. A drain releases every slot at the
head of the VC until a first frame of a row group other than the column's
last aborted one and the two aborted before it, which ends the drain and
stays. The earlier aborts count because one VC can still hold their frames
when the other VC's loss aborts the next row group. A pending loss records a gap marker
released by a drain, whose lost frames may include the descriptor that the
column needs next. That descriptor may also not have been sent yet, so the
loss waits for the loss bound before it fails a row group. A VC's turn comes
when its column needs the VC's next descriptor.

================================================  ===========================
Head of the VC                                    Action
================================================  ===========================
gap marker inside the page in progress            page fails (status 1),
                                                  drain
gap marker at the VC's turn                       chunk abort (status 1)
gap marker while draining                         release, pending loss
descriptor of the expected page                   page starts
other descriptor                                  chunk abort (status 8), the
                                                  frame is left for the drain
frame whose tag or length does not fit its page   page fails (status 7), chunk
                                                  abort
frame of no page, or a first frame inside a page  chunk abort (status 7)
descriptor needed, VC empty with a pending loss   chunk abort (status 1),
                                                  once the VC has stayed so
                                                  for the loss bound
================================================  ===========================

The expected page inside a chunk has the column's next page index and the
chunk's row group (descriptor word 3). A page that opens a chunk has index 0
and the row group of the scan taken last, as long as the column is active in
that scan and has not had its chunk, and otherwise of the scan command read
and waiting to be taken. A descriptor of another row group where the scan in
progress still needs the column's chunk aborts that chunk with status 8,
before anything else is done with the descriptor, unless its row group is an
earlier one. A descriptor that opens a chunk of a later row group than those
two scans waits at the check until its scan command is read. A page left out
of a chunk is found when the next descriptor arrives on its VC. A page of an
earlier row group than the chunk's, or between chunks of an earlier row
group than the scan taken last or the one waiting, other than those scans'
own, is left over from an abort or a lost scan command, and is drained
without a status. A gap marker outside a page waits at the head of its VC
until the VC's turn.

A chunk abort is the kind 15 page of the specification. It fails the rest of
its row group and sets the drain on both VCs of the column. The row group is
the one of the page that raised the abort: the chunk in progress, the row
group of a descriptor that opens a chunk, or, for a gap or a stray frame
between chunks, the scan taken last if the column has not had its chunk yet.
Without such a scan the abort waits for the next one. An abort raised for a
later row group than the head page's waits until the head page has left the
scheduler, so that page ends whole. An abort raised on the head page's own
VC while that page is the last of its chunk leaves the next row group's
look-ahead page, its VC and its engine running, and that page becomes the
head page once the abort's kind 15 page has been sent. Any other abort
removes the look-ahead page and sends a second kind 15 page, with the same
status, for its row group. The lane discards a kind 15 page of a row group
that is not its own, so an abort for a row group that has already ended has
no effect.

A pending loss is cleared only by a first frame that reaches the head of its
VC after the marker, because the lost frames came before that frame's page.
It outlasts every chunk abort, the one that it raises included, so a marker
that stands for the descriptors of two row groups fails both. Every marker
that a drain releases records one, the marker that raised the abort and the
one that the first frame after a link outage brings included. An abort at
once would not tell a lost descriptor from one not yet sent, and would fail
a row group sent wholly after the loss whenever its column needed its
descriptor before it had arrived.

The loss bound is 15 to 16 steps of 1,024 dec cycles (15,361 to 16,384
cycles, 170.7 to 182.0 us at 90 MHz). It counts only while ``link_down`` is
low, and starts again whenever the VC is not empty at its turn. A recovery
takes 97 us (see "Link recovery"), so a row group whose descriptor an outage
took, and whose column needs that descriptor at the link-up, gets its status
frame within about 285 us of the detection, inside the 1 ms that the
requirements allow. The bound leaves the bridge 170 us to send the first
frame of a page after its column needs it (interface description, "Requests
that meet").

When ``link_down`` rises, every column whose chunk is open, or whose VCs are
inside a page, starts a chunk abort with status 2 for the row group of its
oldest page, which fails its pages in flight and drains both its VCs. A
descriptor that waits at the check to open a chunk is not a page in flight.
An inf reset, seen as ``inf_peer_rst``, resets the dec side of every engine
FIFO and aborts every column with a page on an engine with status 9, and a
staging failure aborts its column with status 6 or 9, each for the column's
oldest page. A dec reset clears the scheduler's flags and flushes every
partition, and the ctl domain sends the status frame of the row group in
progress.

A gap marker is never released without recording a pending loss, because a marker swallowed by a drain hid a lost descriptor, and the
scheduler waited for it while the host waited for the row group's status.

Lost scan command. The bridge numbers scan commands consecutively, from 0
after a card reset, and every other VC 0 frame and every idle frame carries
the last scan id (see "Scan command" and "Receive frames"). The control
channel takes the id of each slot as it releases it, keeps the last one, and
counts the VC 0 frames lost since then from the markers it releases. Every
slot carries an id, except a gap marker that a data frame wrote:

====================================  ========================================
Slot                                  Id
====================================  ========================================
scan command read                     its row group id
any other frame                       its tag
gap marker written by an idle frame   the idle frame's last scan id
====================================  ========================================

A scan command read whose id is ``k`` above the last id plus one, with ``k``
at least 1 and at most the frames lost, shows that the ``k`` row groups
between are lost. Any other slot whose id is ``k`` above the last id, with
the same bounds on ``k``, shows that the ``k`` row groups up to and including
its id are lost, and the count includes the marker's own frames. A scan
command too short to be read (fewer than 29 words) counts as one lost frame
of its own, so its row group always fails. After every slot with an id, its
id becomes the last id and the count starts again from 0. The control channel
offers a scan for each lost row group, in id order:

===============  ==========================================================
Field            Value
===============  ==========================================================
row group id     the lost row group
row count        1
active columns   all four
output           values mode, no output column, truth table 0
predicates       those of the last scan command read
other fields     those of the last scan command read, 0 after a card reset
                 until the first
===============  ==========================================================

The scans that a scan command brings are offered ahead of it. Those that
another slot brings wait until the scan offered at that moment, if any, has
been taken, and a scan command read meanwhile waits in its slot as it does
behind a scan that is offered. The lost scans of several such slots queue
in id order, and a slot whose scans would take the queue beyond 255 is
released, and the VC 0 frames behind it are read, only once the queue has
started.

Every column aborts such a scan with status 1 as soon as it is taken, ahead
of any check of the column. The abort drains both VCs of the column as any
chunk abort does, and each lane fails its one row with the kind 15 page, so
the packer sends one status frame with status 1, failed column mask 15,
row count 1, selected 0 and bytes 0, and no result frame. Such a scan is not
a known one for the checks, so the lost row group's pages are drained as
left over, before or after its status frame.

While a lost row group's scan is offered, it is the scan waiting to be
taken for the checks, so the pages of the scan command read wait at the
check until every lost scan before it has been taken. A column has had the
chunk of a lost row group once it has aborted it.

With ``k`` above the frames lost, the ids between are not taken as lost,
because such a gap can only come from a bridge that numbers otherwise. The
card reset sets the last id to 65,535. A dec reset clears the lost count and
the lost scans not yet taken, and sets the last id to the tag of the last
register message that the control channel passed to the register bus. Every
dec reset is asked for by a CONTROL write, and the bridge sends nothing after
that write until the reset has ended, so that tag is the bridge's last scan
id at the reset. Scan commands up to it that the reset flushed are never
failed as lost. One lost on the link before the reset gets a status frame
only if its lost scan was taken before the reset (interface description,
"Requests that meet"), and a scan command lost after the reset is found as
any other.

Transmit queues
~~~~~~~~~~~~~~~

The transmitter takes frames from two queues, and each waits only for the
credit of its own frame's VC. The packer queue (``txq_*``, dec domain) holds
result frames and the packer's status frames in the order written, so a
status frame leaves only after every result frame written before it. The
ctl queue carries register replies and the status frames that ctl builds
itself, always on VC 0. It holds one frame on the ctl side and one on the tx
side, so a reply never waits behind a result frame that has no VC 1 credit.
When both queues have a frame and its credit, the ctl queue goes first. A
result frame can still wait behind a packer status frame that has no VC 0
credit.

=================  ======  ======  ============================================
Port               Dir     Width   Meaning
=================  ======  ======  ============================================
ctl_frame_valid    in      1       payload beat valid
ctl_frame_ready    out     1       queue can take the beat
ctl_frame_data     in      64      two payload words, as on ``txq_data``
ctl_frame_half     in      1       only bits 31 to 0 are valid, last beat only
ctl_frame_first    in      1       first beat of a frame
ctl_frame_last     in      1       last beat of a frame
ctl_frame_type     in      4       frame type, on the first beat
=================  ======  ======  ============================================

A ctl frame has at most four payload words. Beats after the second are
taken and not stored. Both ready outputs are registers and are low while
their side is in reset.

A dec reset alone keeps every packer frame whose last beat was written
before the reset and drops the frame being written. The queue's pointers
restart only with the tx domain, through tx's hold synchronized into dec
(``dec_peer_rst``), and the ctl side of the ctl queue restarts with
``tx_hold``.

Limits of the check
~~~~~~~~~~~~~~~~~~~

The models run at two slots per VC, pages of two frames, two pages a chunk
and counts modulo 4. The messages model has two VCs of one column, and the
credit model has one VC, so it checks the flush walk of each VC alone. They
leave out VC 0 and its scan commands, several columns, a corrupted VC field
and the synchronizers of the ctl handshake. The host is assumed to keep at
most one row group ahead of the scheduler on a column. The scan id model
checks VC 0 alone: scan commands, register messages and idle frames on a
lossy link, gap markers with their counts and ids, the control channel's
rule for lost scan commands and dec resets. It leaves out the data VCs, the
pages and the drains.

The credit model takes the freed count's toggle handshake as one flag. rx
makes a new copy once tx has taken the last one, and tx takes it at any
later step, which covers every delay of the handshake. A copy torn by the
crossing is left out, because the held value does not change while tx
samples it (clock and reset plan). The messages model gives the bridge the
engine's current count at any moment, which covers the older copies that
the held count delivers and its standstill during an outage. In the credit
model a link recovery loses the frame being received and restarts training
while the writer keeps running, as in the RTL.

At these sizes a gap frees at most one credit ahead of its marker. A marker
can also cover the descriptors of only one row group. With 6 slots and
short pages one marker can cover two, and the pending loss then fails the
second row group as well. The model has no time, so its scheduler can give
up on a pending loss at any step in which the column needs the VC's next
descriptor, the VC is empty and the link is up, which includes every moment
at which the loss bound can end.

SRAM
----

The SRAM is an 18 Mbit pipelined synchronous SRAM of 512K words, each of 32
data bits and four parity bits. It holds the off-chip dictionaries of a scan
at the bases that the scan command gives, and the staging area holds the
output of look-ahead pages. The SRAM path (``sram_path``) runs its
controller and arbiter in the sram domain and meets the lanes and the
scheduler through crossing FIFOs whose other side is in the dec domain. The
lane side of the path is ``lane_lookup`` and ``lane_loader`` in each decode
lane.

Words and parity
~~~~~~~~~~~~~~~~

==========  ==========  ===================================================
Pins        Bits        Contents
==========  ==========  ===================================================
dq 31:0     data        the value, byte ``j`` in bits ``8j + 7`` to ``8j``
dq 35:32    parity      bit ``32 + j`` is the XOR of byte ``j`` (even parity)
==========  ==========  ===================================================

Every write stores the parity of its word, and every read checks it. A
lookup answer with a parity error carries ``answer_error`` for its slot, and
the lane fails the page with status 6 from the beat that made the read. A
staged read with a parity error carries ``stage_ans_error``.

Accesses
~~~~~~~~

The controller issues one access a sram cycle, a single read or write
started by ``sram_adsc_n``. A cycle without an access is a deselect
(``sram_ce_n`` high with the strobe low), because a cycle without the strobe
would repeat the last access. Bursts and sleep are not used. A write drives
its address, byte write enables and data on the same edge, as a standard
pipelined SRAM takes a write started by ``ADSC`` (*assumed*, with the part's
other figures in the clock and reset plan). A late-write part, which takes
the data a cycle after the address, is not supported. The read data
of an address launched on one edge is captured on the third edge after it,
as the interface timing budget in the clock and reset plan derives, and
checked a cycle later.

Reads follow one another with no gap. A write after a read waits for three
deselect cycles, so that the part has released the bus before the engine
drives it, and a read after a write waits for one cycle, in which the
arbiter turns the bus. A run of writes between two runs of reads therefore
costs four idle cycles.

Arbitration
~~~~~~~~~~~

The read sources are the lookups of each lane and the staged reads. They
take turns round robin, one access at a time, except that the two lookups of
one request are read back to back. A source is served only while its answer
FIFO has room for the answer, counting the reads already in the pipeline, so
an answer never waits in the controller. Writes (dictionary and staging)
share one FIFO and yield to reads: a write waits while up to 16 reads are
made, then the bus turns and up to 16 writes follow while reads are waiting,
or all of them while none are. A staged read waits until every staged write
taken before it has been made, so the scheduler may read a ring word in the
cycle after it wrote it. Lookups need no such rule, because a lane sends no
lookup of a dictionary before its last word has been written.

Lookups
~~~~~~~

Each lane sends up to two lookups a dec cycle as one request
(``lookup_addr``, ``lookup_mask``) and takes the answers as one pair, in
request order. A request FIFO and an answer FIFO of 16 pairs each join the
lane to the sram domain, so a lane can have up to 64 lookups between its
request register and its answer queue. Every beat that arrives while a
beat waits for answers is queued behind it in a block RAM of 512 entries,
so the queue never fills. The lane holds its issuer when 8 beats are queued
or 6 beats wait to be sent, which leaves room for the beats already in its
pipeline, and the lookup stage's output is registered, one cycle more for
every beat. The off-chip path uses one block RAM a lane.

A beat of a dictionary-index page with ``dictionary in SRAM`` set is looked
up in the SRAM. Its address is the scan's dictionary base of the column plus
the index. An index at or above the dictionary's entry count fails the page
with status 10 and is not looked up. Beats of other pages pass the lookup
stage at once, except that the issuer is held at a page without lookups
until every queued beat has left, so that no beat overtakes another. The
hold starts in the cycle after the issuer takes such a page, before its
first beat can be issued. A queued beat keeps its row fields but not its
values and leaves with the answers in its slots, so only beats without
values of their own (padding, flushes, notes and failed beats) are queued
behind lookups. The lane's SRAM testbench fails a case in which a beat of
values that are not looked up enters the queue.

Dictionary loading
~~~~~~~~~~~~~~~~~~

A dictionary page with ``dictionary in SRAM`` set, stored or deflate, is
decoded like an on-chip dictionary page, two entries a beat, and the loader
writes each entry ``i`` to the scan's dictionary base of the column plus
``i``, one word a dec cycle. The write of the last entry carries
``dict_last``, and the SRAM path answers it with a ``dict_written`` pulse
once it has been made. A page of up to 131,072 entries (512 KB) is taken.
On-chip dictionaries of up to 2,048 entries are not written to the SRAM.

=========  =================================================================
State      Lookups of the row group's data pages
=========  =================================================================
none       no SRAM dictionary was taken, the beats fail with status 8
loading    the beats wait, with their lookups queued but not sent
ready      sent; the state is entered on the ``dict_written`` of the last word
broken     the beats fail at once: status 7 for a page above 131,072
           entries, 10 for a page that ended short, 9 when an sram reset
           came while the dictionary was being written
=========  =================================================================

``dict_written`` pulses of an earlier dictionary that arrive while a new one
is loading are counted off, so only the pulse of the new dictionary's last
word makes it ready.

Scan write hold
~~~~~~~~~~~~~~~

A new scan may place its dictionaries and staging slots where the previous
scan had another column's dictionary. The SRAM path therefore takes no
write after a scan's ``scan_valid`` until every lane has shown ``lane_idle``
at or after that cycle. A lane is idle when its issuer waits for a scan and
no lookup is queued or outstanding. The write FIFO's ready outputs stay low
meanwhile.

Staging ports
~~~~~~~~~~~~~

The scheduler writes and reads staging words through ports of its own
(``stage_wr_*``, ``stage_rd_*``, ``stage_ans_*``), 19-bit word addresses
and 32-bit words. Staged reads are answered in request order from a FIFO of
16 words. The SRAM path does not check that a staging address lies inside
the scan's staging area.

Staging
~~~~~~~

The staging area of a scan is cut into six rings, one per engine, of
``floor(staging size / 6)`` words each, ring ``e`` starting at the staging
base plus ``e`` times the ring size. The scheduler divides the size after the
scan handshake, and a ring still used by a page of the previous scan keeps
its old place until every ring is idle. A ring of fewer than 4 words turns
staging off.

An engine whose page is not its column's head page, and whose page belongs to
the row group of the last scan taken, sends its output into its ring instead
of waiting. Its bytes are packed into whole words and written one word a
write. When the page reaches the head, its lane is fed with the ring's words
in order, four bytes a beat, while the engine still writes behind them. Once
every written word has been read, the packer takes no more output. A word it
has already finished is still written and read, and its last zero to three
bytes are held. When the last answer is in, those bytes go to the lane as one
beat, and the lane then takes the engine's output directly.
The engine's output FIFO holds what the engine emits meanwhile, about ten
cycles. A page whose last byte was staged ends with its last word, which may
be short. A full ring stops only its own engine, through that engine's output
FIFO.

A staged read is issued only after the write of its word has been accepted,
and only while the beats held in its lane FIFO, the answers due for the lane
and the answer on its way into the FIFO number 13 or fewer. That sum is
registered and the read is picked a cycle after it, so up to three reads can
follow it, and the 16 beats of the lane FIFO are never exceeded. A lane that
the FIFO drains at once can therefore have 13 reads outstanding, enough to
cover the round trip through the SRAM path of about 20 dec cycles. The SRAM unit must answer staged
reads in request order, with the data of every staged write accepted before
the read. Once a page is staged, its remainder passes through the ring until
the reads catch up with the writes, so the read port must carry close to one
word a cycle: when a read also waited for the latest write of its ring to be
accepted, the rings did not catch up and the rate case below fell to
427 MB/s.

Both ports are picked a cycle ahead into registers. The write port serves
the rings that drain to a lane (those of head pages) first, in turn, and the
rings of look-ahead pages when no draining ring has a word. A look-ahead word
that has waited while seven draining words were picked is picked next, so a
look-ahead engine is never held for good. While its ring has room, a head
page's finished word is therefore passed over by at most eight writes: the
word before it, the word already picked, one word of each other head page,
one look-ahead word and one more for the cycle in which the page reaches the
head. The read port serves the draining rings in turn, because the combiner
needs a beat from every head page's lane in the same cycle.

==================  ===  =====  ===============================================
Port                Dir  Width  Meaning
==================  ===  =====  ===============================================
stage_wr_valid      out  1      staged word to write
stage_wr_ready      in   1
stage_wr_addr       out  19     word address inside the staging area
stage_wr_data       out  32     four bytes, the first in bits 7 to 0
stage_rd_valid      out  1      staged word to read
stage_rd_ready      in   1
stage_rd_addr       out  19
stage_ans_valid     in   1      answer to the oldest read
stage_ans_ready     out  1      high in every cycle out of reset, answers
                                are acted on a cycle later
stage_ans_data      in   32
stage_ans_error     in   1      parity error, the page fails with status 6
stage_abort         in   1      pulse: the SRAM unit was reset, outstanding
                                reads are lost
==================  ===  =====  ===============================================

A parity error on a staged word, or ``stage_abort`` while an engine's page
has staged words, starts a chunk abort of that page's column with status 6 or
9. Answers still due for an aborted page are discarded.

Ring size. Six engines at 75 MB/s on four columns put two engines on
look-ahead pages on average, so 150 MB/s is written and 150 MB/s read back
(75 M of the SRAM's 150 M accesses a second). An engine never stops on a full
ring while its ring holds the page's whole uncompressed size, so a staging
area of ``6 x P`` bytes holds the rate for pages of up to ``P`` bytes: 2 MB
(the largest area, 524,287 words) gives rings of 87,381 words, 341 KB. Larger
pages are still correct, and their engines run at the pace of their lanes
once the ring fills. The unit testbench runs six engines at exactly one byte
a 75 MHz cycle on four columns of 12,000-byte pages with 43,690-byte rings,
and measures 458 MB/s into the lanes between a fifth and four fifths of the
bytes, against 294 MB/s with no staging area. On four columns of uneven page
splits, with engines that offer more words than the write port takes, it
measures 700 MB/s, and every lane stops at once for at most 16 cycles
(4 measured).

Resets
~~~~~~

Both sides of every crossing FIFO of the SRAM path are reset when the dec or
the sram domain is. The two sides' resets can start a cycle of either clock
apart, so each side stops at once and clears its pointer only in the fourth
cycle of its own reset, when the other side has stopped too. Every reset of
either domain lasts longer than that. An sram reset alone clears the dec
side too, and for
every cycle of that reset the path raises ``answer_abort`` to every lane and
``stage_abort`` to the scheduler. A lane then fails every queued beat that
waits for answers with status 9, clears its request and answer queues, and
goes on with the next beat. Its later beats of the same page fail with it. A
dictionary being written at the reset becomes broken with status 9, while a
dictionary already written stays ready, because the part keeps its contents.
Writes taken before the reset may be lost.

Rates
~~~~~

The part takes 150 M accesses a second. A lane sends up to 180 M lookups a
second through its two-wide request FIFO, so one column alone can use every
access, and several off-chip columns share them. A row needs one lookup for
each off-chip column, so the values returned per second equal the lookups
per second whatever the number of such columns, and stay above the required
100 M values a second. Measured in the unit testbench: one lane alone at
150 M lookups a second through the SRAM path, and one decode lane with its
SRAM path at 1.445 values a dec cycle (130 M values a second) on random
indices into a 16,384-entry dictionary.

With writes present, let ``L`` be the lookups a second and ``W`` the
staging writes and ``R`` the staged reads a second. A run of writes follows
every 16 reads and costs 4 idle cycles, so the part is busy for::

    L + R + W + 4 (L + R) / 16 = 1.25 (L + R) + W

cycles a second, which must stay below 150 M.

Deflate pages of one column of random 17-bit indices into a 512 KB
dictionary need 2.125 bytes of index data a value. The column's home engine
delivers 75 MB/s directly, and the rest comes from look-ahead engines
through staging, ``S = 2.125 L - 75`` MB/s, so ``W = R = S / 4`` words a
second. Then 1.25 (1.53125 L - 18.75 M) + 0.53125 L - 18.75 M <= 150 M gives
``L`` <= 78.6 M values a second. The required 100 M values a second with an
off-chip dictionary and the 450 MB/s of six engines on deflate pages
therefore contradict each other for such a column, and the specification
keeps both figures. The 78.6 M is only the bound of this arithmetic. The
full-length rate run offchip_deflate measured 56.5 M values a second on
Huffman-only index pages, a listed miss. The 100 M holds on stored pages
and on deflate pages whose index data compresses, so that the home engine's
copies carry it.

Two look-ahead engines staging 150 MB/s (37.5 M writes and 37.5 M reads a
second) leave up to 52.5 M lookups a second. When off-chip dictionaries
fill the SRAM, as four 512 KB dictionaries do, the staging area is empty,
look-ahead pages cannot start, and a four-column deflate scan runs on its
four home engines at 300 MB/s on literal-only pages instead of 450 MB/s.

Ports
~~~~~

``sram_path`` (dec and sram domains), ``n`` = 0 to 3 for the lanes:

==========================  ====  ===========  ======================================
Port                        Dir   Width        Meaning
==========================  ====  ===========  ======================================
sram_clk, sram_rst          in    1            sram clock, unit reset
dec_clk, dec_rst            in    1            dec clock, reset of the dec side
scan_valid                  in    1            one cycle at each scan handshake
scan                        in    scan_t       the scan command (bases), not used yet
lanes_idle                  in    4            ``lane_idle`` of each lane
lookup_valid, lookup_ready  in,   n            lookup request of lane ``n``
                            out
lookup_addr, lookup_mask    in    n x 2 x 19,  two word addresses and which are valid
                                  n x 2
answer_valid, answer_ready  out,  n            answer pair of lane ``n``
                            in
answer_data, answer_error   out   n x 2 x 32,  words and parity errors
                                  n x 2
answer_abort                out   n            the lane's outstanding lookups are gone
dict_valid, dict_ready      in,   n            dictionary write of lane ``n``
                            out
dict_addr, dict_data        in    n x 19,      word address and entry
                                  n x 32
dict_last                   in    n            last entry of the dictionary page
dict_written                out   n            pulse: the write marked last was made
stage_wr_*                  in    19, 32       staging write (``ready`` out)
stage_rd_*                  in    19           staging read (``ready`` out)
stage_ans_*                 out   32, 1        staged word and parity error
                                               (``ready`` in)
stage_abort                 out   1            every staged read outstanding is lost
sram_*                      pins               as in the interface description
==========================  ====  ===========  ======================================

Every ready output is a register or a function of the FIFO pointers alone.
The dec side of the path is reset with the dec domain and with an sram
reset, the sram side with the sram domain and with a dec reset.

Implementation status
~~~~~~~~~~~~~~~~~~~~~

The SRAM path, the lookup stage and the loader are built and tested in the
unit testbench of ``tests/unit/sram`` against the SRAM part model behind the
board delays of the timing budget, with SRAM dictionaries of 4,096 to
131,072 entries.

Register bus and stream counters
--------------------------------

The register bus (``reg_bus``, ctl domain) takes word 0 of every register
message from the scheduler through an asynchronous FIFO of 16 entries, runs
the messages one at a time and sends read replies and the status frames of
dec resets through the transmit link's ctl frame port. Both sides of its
FIFO are reset with dec.

The stream counters (``stream_counters``) keep 109 counts of 32 bits in
block RAM, four for each of the 27 streams of the interface description and
one of dropped receive frames, each with its shadow. Each count starts in
its stream's own domain (``stream_tally``) as a shift register with xnor
feedback, one logic cell a count instead of a carry chain, 9 bits long in rx
and tx and 8 bits in inf and dec. The stream wires are registered first.
The ctl domain folds the counts into the RAM in rounds:

#. A request toggle goes to every domain. Each domain copies its shift
   registers into held registers and returns the toggle.
#. ctl waits for the domains, at most 16 cycles.
#. ctl walks the held states, one a cycle. It looks up each state's position
   in the sequence from zero (a table in block RAM), takes the distance from
   the position it saw at the previous walk, modulo 511 or 255, and adds it
   to the count. The last position is kept beside the count.
#. Four cycles drain the pipeline.

A domain whose clock has stopped does not answer. It keeps its request, is
left out of the walk, and is walked on its own before the next round once
its answer has come. A round in which every domain answers takes at most
1 + 8 + 109 + 4 = 122 ctl cycles, and one in which rx does not answer at
most 1 + 16 + 104 + 4 = 125, followed by 10 cycles of rx's own walk. Two
captures of a domain are therefore at most 135 ctl cycles (2.7 us) apart, in
which it counts at most 243 events at 90 MHz, 203 at 75 MHz and 405 at
150 MHz, below the 255 and 511 states of the 8-bit and 9-bit registers.

A SNAPSHOT write marks the next round, which writes every count it walks
into its shadow as well. Its captures in the four domains follow one request
toggle, so they lie within 3 ctl cycles of one another. The shadows are a
block RAM of their own with a read port for the register bus, so a counter
read waits only while a SNAPSHOT is pending or its round runs.

The counters take 1,325 logic cells, 2,081 flip-flops and 4 block RAMs out
of context (two for the counts with their last positions, one for the
shadows and one for the position table), and the register bus 316 logic
cells, 1,641 in all. The shift registers take about 165 cells. Most of the
rest is the multiplexer over the 109 held states (a multiplexer of 64 inputs
of 8 bits alone takes 441 cells). Restarting each shift register at its
capture instead of keeping the last position saves the fourth block RAM but
costs about 155 logic cells.

Resets
------

Each domain has its own reset. The ctl domain sequences every reset of
another domain: it stops the writers into the domain, resets both sides of
each crossing FIFO of that domain together, and then releases the domain. A
port into a domain in reset is not ready.

Reset tree
~~~~~~~~~~

The reset controller (``reset_ctrl``, ctl domain) drives one asynchronous
hold per domain (``sram_hold``, ``dec_hold``, ``inf_hold``, ``tx_hold``,
``rx_hold``). In each domain one ``reset_sync`` of three stages takes the
hold, asserts at once and releases on the domain's clock. Its last stage is
the domain's root register. The root drives nothing but reset copies
(``reset_copy``), one registered copy for every unit instance, and each unit
takes its reset from its own copy only. A copy is an ``FD1S3AY`` primitive,
because Yosys merges identical inferred registers even when they carry
``keep``. The root's net then spans the domain once, with a whole clock
period to reach the copies, and each unit's reset net stays inside the unit.

=====  ==========================  =========================================
Depth  Register                    Clock edges after the hold
=====  ==========================  =========================================
1-3    ``reset_sync`` stages       asserted at once, released on the third
                                   edge after the hold falls
3      root register               last stage of ``reset_sync``
4      copy (``reset_copy``)       one edge after the root
5      the unit's own registers    take the copy on the next edge
=====  ==========================  =========================================

A unit therefore leaves reset on the fifth edge of its clock after the hold
falls, or the sixth when the hold falls close to an edge. Because the copy
is synchronous, a unit enters reset only on an edge of its own clock. A
domain whose clock is stopped (rx while the forwarded clock is missing)
enters and leaves reset when the clock returns, and its copies are then
high for at least three edges.

A crossing FIFO has a reset input on each side, and both sides are reset
when either domain is reset. The side in domain A takes a copy whose input
is A's root or B's hold, synchronized into A by a ``reset_sync`` of its own:
``reset_copy (clk_A, root_A | peer_B_in_A)``. The receive buffer's counts,
the transmit sequence numbers and credit counts, the freed counts, the
transmitter's training state and the stream counters are not reset by a
single domain. They take the card reset, which is the ctl domain's, through a
second root per domain (the state root), with copies of their own. So does
the control channel's last scan id, which only the card reset sets to
65,535.

rx's state root is set by the card reset at once but, with the forwarded
clock stopped, its copies take the reset only when the clock returns. Every
unit that reads rx state from another domain therefore also takes rx's state
root, synchronized into its own domain by a ``reset_sync`` (a peer, as for a
crossing FIFO):

======  =================================================================
Domain  Units held until rx has taken the card reset
======  =================================================================
dec     read side of the receive buffer (commit counts)
tx      transmitter state (trained flag, bridge credits, sequence numbers)
        and the freed counts
ctl     link supervisor, stream counters, the status crossing (training
        failed, PLL locks) and the error pin
======  =================================================================

No commit count, freed count, trained flag or error from before the card
reset is therefore read, sent or shown, however long the clock stays stopped.

``flow/check_reset_copies.py`` reads the synthesized netlist and fails
unless every copy (a net with the ``reset_copy`` attribute) is driven by a
flip-flop of its own. Given the expected number of copies, it also fails
when the count differs.

Sequences
~~~~~~~~~

After the card reset the controller releases the domains in order: sram,
dec and inf together 32 ctl cycles after ctl, tx 32 ctl cycles after the
transmit PLL has locked, and rx 32 ctl cycles after tx. A single-domain
reset is then requested by a CONTROL write (dec, inf, sram, tx) or by the
link supervisor (rx), each as a one-cycle pulse, and runs as a sequence of ctl
cycles:

=====================  =======================================================
Step                   Action
=====================  =======================================================
stop (dec only)        The receive writer is asked to stop, and the sequence
                       waits for its acknowledge, at most 256 cycles.
hold                   The domain's hold is asserted for 16 cycles (dec also
                       asserts inf's hold), so that its copies and the
                       synchronizers of its hold in other domains are set.
flush (dec only)       The row group in progress is closed (see below). The
                       receive partitions are flushed while dec is held, and
                       the sequence waits for flush done, at most 256 cycles.
settle                 The holds are released, and the sequence waits 16
                       cycles, by which every copy of the domain has fallen.
restart (dec only)     The writer's stop request is dropped, and the
                       sequence waits until both acknowledges are low, at
                       most 256 cycles.
=====================  =======================================================

The writers into inf and sram are in dec, and they stop through the peer
synchronizers of the hold. The writers into tx stop the same way: the
packer through tx's hold synchronized into dec, which resets the dec side of
the transmit queue and holds its ready low, and the register bus through the
ctl side of the ctl queue, which resets with ``tx_hold`` itself. A tx
sequence therefore has only the hold and settle steps. The dec side of each crossing FIFO is reset with
the hold, and the scheduler and the lanes fail their pages in flight with
status 9. A wait that reaches its limit goes on to the next step and sets
the sticky time-out bit of STATUS. The writer's acknowledge is missing only
when the rx clock has stopped, and the writer cannot write then either.

The controller runs one sequence at a time, so the rx reset of a link recovery
never overlaps a dec flush. Requests are kept as pending flags and served in
the order rx, dec, inf, sram, tx. A dec sequence also clears a pending inf
request, since it resets inf. A request for the domain whose sequence is
running stays pending and runs once more afterwards. The CONTROL bits of dec,
inf, sram and tx read as 1 while their reset is pending or running.

A unit's ready outputs are registers that its reset clears. A ready is
therefore low from the second cycle in which the unit's copy is high through
the first cycle after the copy falls. In the first cycle of the copy a ready
can still be high, but the edge that ends that cycle is a reset edge for the
unit and for every source in its domain, whose copies come from the same
root, so the beat moves nowhere. Between domains every port is a crossing
FIFO whose two sides are reset together. A beat offered in the first cycle
after a reset is held by its source, as every beat is, and moves in the
second cycle or later.

Outcomes
~~~~~~~~

======  ======================================================================
Domain  Outcome of a reset of this domain alone
======  ======================================================================
ctl     A full reset: every other domain is reset and released again in
        order. Counters and credit counts restart, so the bridge must also
        restart its link state. With the rx clock stopped, the engine sends
        the training pattern until the clock returns and the receiver has
        trained, and then a link-up frame with every count at 0.
rx      The link is recovered (see below). Frames already in the receive
        buffer stay. A frame being received is lost and is seen later as a
        sequence gap. With the rx clock stopped, the rx units take the
        reset when the clock returns.
dec     Every page in the scheduler, lanes, predicates and packer fails,
        and inf is reset with dec. The receive partitions are flushed, and
        every flushed frame is added to its VC's freed count. Credit counts
        and sequence numbers keep their values. Frames already committed to
        the transmit queue are sent, and a frame half written is dropped.
        The row group in progress ends with a status frame from ctl.
inf     Every page held by an engine fails with status 9, and with it its
        row group.
sram    Every page with lookups or staged bytes outstanding fails with
        status 9.
tx      Every frame in both transmit queues and the frame on the pins are
        lost. Sequence numbers, transmit credit counts and the freed counts
        keep their values, and one sequence number is skipped on each VC,
        so the bridge sees a gap on both VCs and fails every row group
        whose status frame has not arrived. The link stays up (see below).
======  ======================================================================

Row group at a dec reset
~~~~~~~~~~~~~~~~~~~~~~~~

The ctl domain keeps the row group id and row count of every scan that
starts, and a row group is in progress from its scan until its status frame
has been committed to the transmit queue. At the end of the hold step of a
dec reset the packer has been in reset for at least 14 ctl cycles, so this
state is final. If a row group is in progress, ctl closes it and sends its
status frame through the transmit link's ctl frame port:

======  ======  ===============================================
Word    Bits    Status frame of a dec reset
======  ======  ===============================================
0       15:0    row group id of the scan
0       23:16   9
0       27:24   15
1       31:0    row count of the scan
2       31:0    0
3       31:0    0
======  ======  ===============================================

The frame is queued on VC 0 without waiting for the release of dec, and the
release does not wait for it. Result frames of the failed row group that
were committed before the reset may therefore be sent after its status
frame, and the order between this frame and the next row group's status
frame is free when the ctl frame port is blocked for the length of a scan.
The bridge matches status frames by row group id. The controller holds one
such frame at a time, so a second dec reset that closes another row group
before the first frame has been taken replaces it.

Transmit link at a tx reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tx reset alone (CONTROL bit 4) holds ``tx_hold`` for 16 ctl cycles and
waits 16 more. The transmit gearing does not take ``tx_hold``. It has its
own hold (``gearing_hold``), which the controller asserts only from the card
reset until the transmit PLL has locked, so the edge clocks, the tx clock and
the forwarded clock pair run on through a tx reset, and the bridge keeps its
bit and word alignment.

==========================  ==================================================
Item                        At a tx reset alone
==========================  ==================================================
packer queue, dec side      Pointers restart and ``txq_ready`` is low while
                            tx's hold is synchronized into dec. The packer is
                            not reset, so the queue takes and drops the rest
                            of the frame it was writing, up to the next first
                            beat.
packer queue, tx side       Every committed frame is lost.
ctl queue                   The frame held on either side is lost. The ctl
                            side drops beats up to the next first beat, so a
                            status frame cut between its two beats is lost
                            whole. A beat that the register bus still offers
                            waits and is taken after the release.
frame on the pins           Cut. Filler words follow from the second tx cycle
                            of the reset.
sequence numbers            Kept, on the state root. At the end of the reset
                            the transmitter counts one frame as sent on each
                            VC without sending it, so the next number on each
                            VC is one higher.
transmit credit counts      Kept, on the state root. The skipped frame takes
                            a credit, which the bridge returns by its gap
                            rule.
freed counts of receive     Kept, on the state root, so the counts that tx
VCs                         reports never run backwards.
training state              Kept, on the state root. No training pattern and
                            no link-up frame follow a tx reset. A training
                            request or link-up frame not yet sent is lost and
                            repeats on its own timer.
first frame after it        An idle frame, which carries the last sequence
                            number of both VCs and so shows both gaps at once.
==========================  ==================================================

Nothing outside tx is reset. The engine goes on with the row groups in
progress and sends their later result and status frames. LAST_STATUS and
STATUS bit 4 follow the packer's frames as they enter the queue, so a status
frame lost by a tx reset still shows there.

The bridge sees a gap on each transmit VC at the idle frame, at least one
frame and more when numbered frames were cut or lost on the link. It adds the
missing frames to its freed count and fails every row group whose scan
command it has sent and whose status frame has not arrived. Later result and
status frames of those row groups are discarded, and the host sends them
again after the gap. A register reply lost with the queue is not repeated,
so a read is sent again.

Link recovery
-------------

The link supervisor (``link_supervisor``, ctl domain) takes the link down
when eight frames in a row fail their checks, when the forwarded clock
stops, or when CONTROL bit 3 is written. A frame with a good CRC ends a run
of bad ones, and so does the rx reset of the recovery, so one run starts one
recovery. The receive clock toggles a heartbeat every 64 rx cycles
(427 ns at 150 MHz), and the supervisor declares the clock stopped after
64 ctl cycles (1.28 us) without a change. Allowing three ctl cycles for the
synchronizer, a running rx clock above 53 MHz never trips it, so drift
cannot.

=============================================  ==========================
Step                                           Time
=============================================  ==========================
detection, stopped clock                       1.3 us
stop the receive writer, raise ``link_down``   up to 1.3 us
reset the rx domain                            1.3 us
training request frame to the bridge           2 us (*assumed* bridge reply)
eye scan, 128 delay taps of 73 rx cycles each  62 us
centring, one pair at a time, up to 127 taps   27 us
bit and word alignment, 112 rx cycles          0.75 us
link-up frame with the kept credit counts      1 us
Total                                          97 us, of 1 ms
=============================================  ==========================

Training works in rx cycles of 6.67 ns. At each tap of the eye scan the
delays settle for 8 cycles, every pair is sampled for 32, the sixteen pairs'
runs of clean taps are recorded in 32 (two cycles a pair), and one cycle
steps the delays. Centring loads tap 0 into every delay and then moves one
pair at a time to the middle of its widest run, two cycles a tap. Alignment
tries each of the eight slips for 8 cycles, selects every pair's slip in 16
and checks the aligned words for 32. The eye scan starts as rx leaves its
reset, without waiting for the pattern, so the training request and the
bridge's reply overlap its first taps, and the total above is an upper
bound.

The supervisor raises ``link_down`` and the writer's stop request at once.
It waits for the writer's acknowledge, or goes on when the clock is
stopped, because a stopped writer takes nothing, and after 64 ctl cycles at
the latest. It then asks the reset controller for an rx reset
(``request_rx``) and waits 64 ctl cycles. A training request frame goes out
at once and again every 1,024 ctl cycles (20.5 us) until the receiver has
trained, which counts only once the training done flag has been seen low
after the detection and after the reset, because a stopped rx clock holds the
flag high. ``train_fresh`` gives the same to the link-up status pin. The
link-up frame follows every completed training and carries the freed
counts, which the recovery keeps, as it keeps the credit counts and
sequence numbers. The supervisor then drops the stop request and
``link_down``, and watches the link again once the writer's acknowledge has
fallen (at most 64 ctl cycles, or at once when the clock is lost), so that a
recovery that starts right away does not take the old acknowledge as its
own. No configuration is reloaded.

If training fails, or has not finished 16,384 ctl cycles (328 us) after the
reset, the rx reset and the training repeat. RECOVERIES counts the times the
link went down, not these repeats. After a ctl reset the supervisor waits
for the first training without training requests, because the transmitter
sends the pattern until then, and ``link_down`` is high until that training
completes. A recovery does not start while a dec, inf or sram reset is
pending or runs (``sequence_busy``). A run of bad frames that a good frame
ends meanwhile starts no recovery. A dec reset sequence can run during a
recovery. It then finds the writer stopped by the supervisor's request, and
its restart step does not wait for the acknowledge to fall while that
request stands.

``link_down`` is synchronized into dec, where the scheduler fails every
page in flight with status 2 when it rises.

=================  ====  =======  ==============================================
Port               Dir   Domain   Meaning
=================  ====  =======  ==============================================
frame_good         in    rx       pulse, a frame passed its checks
frame_bad          in    rx       pulse, a frame failed its CRC or header check
train_done         in    rx       receiver trained
train_failed       in    rx       training found no eye or no word alignment
writer_stopped     in    rx       the receive writer acknowledges the stop
retrain            in    ctl      pulse, CONTROL bit 3
sequence_busy      in    ctl      a dec, inf or sram reset is pending or runs
writer_stop        out   ctl      stop request to the receive writer
request_rx         out   ctl      pulse, rx reset request to the reset controller
train_request      out   ctl      pulse, one training request frame
link_down          out   ctl      level, from detection to the end of recovery
recovering         out   ctl      from detection until the writer's acknowledge
                                  has fallen after the release
train_fresh        out   ctl      ``train_done`` seen low since the last
                                  detection and rx reset, low in reset
recoveries         out   ctl      16-bit count of link-down events
=================  ====  =======  ==============================================
