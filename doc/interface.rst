Interface description
=====================

This document gives what the bridge and the board see of the engine: the
package ports, the link messages and the registers. Frame, descriptor and
scan command formats are those of the specification, sections "Receive
frames", "Transmit frames", "Page descriptor" and "Scan command". Pins and
I/O standards are in the pin and bank plan.

Ports
-----

=================  ======  ======  ========  ===================================
Port               Dir     Width   Standard  Meaning
=================  ======  ======  ========  ===================================
osc_clk            in      1       LVCMOS25  25 MHz oscillator
rx_clk             in      1       LVDS      forwarded 300 MHz receive clock
rx_data            in      16      LVDS      receive pairs, 600 Mb/s each
tx_clk             out     1       LVDS      forwarded 300 MHz transmit clock
tx_data            out     8       LVDS      transmit pairs, 600 Mb/s each
bridge_rst_n       in      1       LVCMOS25  reset from the bridge, active low
status             out     4       LVCMOS25  0 PLLs locked, 1 link up,
                                             2 row group in progress, 3 error
sram_clk           out     1       LVCMOS25  SRAM clock, 150 MHz
sram_addr          out     19      LVCMOS25  SRAM word address
sram_dq            inout   36      LVCMOS25  32 data bits and 4 byte parity bits
sram_ce_n          out     1       LVCMOS25  chip enable
sram_adsc_n        out     1       LVCMOS25  address strobe, low in every cycle
                                             (an idle cycle is a deselect)
sram_adv_n         out     1       LVCMOS25  burst advance, held high
sram_oe_n          out     1       LVCMOS25  output enable
sram_bwe_n         out     1       LVCMOS25  byte write enable
sram_bw_n          out     4       LVCMOS25  byte write selects
sram_zz            out     1       LVCMOS25  sleep, held low
=================  ======  ======  ========  ===================================

The status pins are sampled by the board without a clock.

===  ===================  ======================================================
Bit  Status               High while
===  ===================  ======================================================
0    PLLs locked          both PLLs are locked
1    link up              the receiver has trained since the link supervisor
                          last took the link down. It falls at the detection of
                          a stopped clock or a bad-frame run, within 1.3 us of a
                          clock stop, and rises with the training that precedes
                          the next link-up frame
2    row group in         the packer holds a scan, or dec is in reset
     progress
3    error                a training has failed or a receive frame has been
                          dropped since the card reset (STATUS bit 3,
                          CRC_ERRORS), at most 2.7 us after the event
===  ===================  ======================================================

The transmit clock is forwarded edge-aligned with the data. The bridge
centres it with its own input delay, trained on the training pattern that
the engine sends from the card reset until its own receiver has trained.
The engine sends no pattern after that, so the bridge can train again only
after a card reset.

Link bring-up
-------------

After reset the engine sends the training pattern on the transmit link and
expects the training pattern on the receive link. When every receive pair
has trained, the engine sends a link-up frame (type 5), and repeats it every
1,024 tx cycles until the bridge's first good frame arrives, and the bridge
may start sending frames. The engine does the same when it sees the bridge's
training pattern while the link is up. A training request frame (type 4) from the engine asks
the bridge to send the training pattern again. Until the receive link is up
the engine takes no frame.

Register access
---------------

Register messages travel in VC 0 frames, one message a frame. Only word 0
is read, and further words of the frame are ignored.

=======  ======  ============================================================
Word     Bits    Register write (opcode 1) and read (opcode 2)
=======  ======  ============================================================
0        7:0     opcode
0        23:8    register address
0        63:32   write data (write only)
=======  ======  ============================================================

Every read returns one register reply frame (type 3, VC 0) of two payload
words, the address in bits 15 to 0 of word 0 (bits 31 to 16 zero) and the
data in word 1. Writes return no reply. Register messages are executed one
at a time in VC 0 sequence order, and a read's reply is queued before the
next register message runs, so a read after a write to the same register
returns the written value. A scan command is not a register message: it can
start while register messages sent before it still wait in the register bus,
so a host that needs a value from before a scan waits for the read's reply
before it sends the scan command. Register messages sent after a scan command
that waits for the previous row group run without waiting for it. A read of
an address not in the table returns 0, and a write to it, or to a read-only
register, is ignored.

Registers
---------

Registers are 32 bits wide.

=============  ====  ==================  =====================================
Address        Mode  Name                Meaning
=============  ====  ==================  =====================================
0x0000         ro    ID                  ``0x5346_4345``
0x0002         rw    CONTROL             bit 0 reset dec, bit 1 reset inf,
                                         bit 2 reset sram, bit 3 retrain the
                                         link, bit 4 reset tx
0x0003         ro    STATUS              bit 0 core PLL locked, bit 1 transmit
                                         PLL locked, bit 2 link up, bit 3
                                         training failed, bit 4 row group in
                                         progress, bit 5 reset time-out
0x0004         ro    CRC_ERRORS          receive frames dropped for a bad
                                         CRC or header
0x0005         ro    RECOVERIES          link recoveries
0x0006         ro    LAST_STATUS         word 0 of the last row group's
                                         status frame
0x0007         wo    SNAPSHOT            any write copies every stream
                                         counter into its shadow
0x0100 + 4s    ro    VALID(s)            cycles with valid high, stream s
0x0101 + 4s    ro    READY(s)            cycles with ready high
0x0102 + 4s    ro    HANDSHAKE(s)        beats moved
0x0103 + 4s    ro    LAST(s)             beats with last (or end) moved
=============  ====  ==================  =====================================

A CONTROL write of 1 to bit 0, 1, 2 or 4 requests that domain's reset, and a
1 in bit 3 asks the link supervisor to retrain. A 0 requests nothing, so the
bits clear themselves. Bits 0 to 2 and 4 read as 1 while that reset is
pending or running (a dec reset also shows bit 1), and bit 3 reads as 0. STATUS
bit 3 is the result of the receiver's last training and is cleared when the
next one starts, so it reads 0 whenever the link is up. STATUS bit 5
is set when a reset sequence gave up waiting for the receive writer or the
partition flush (specification, section "Resets"), and only the card reset
clears it. LAST_STATUS follows each status frame once its last beat is in
the transmit queue, and the status frame that ctl sends for a dec reset.

A register write takes effect when it runs, whether or not a scan is in
progress. A CONTROL reset during a scan fails the row group (see the table
of requests that meet), a SNAPSHOT during a scan takes the counters as they
are, and writes to the other registers change nothing. The CONTROL write
that resets dec completes. A VC 0 message queued behind it runs if the
register bus takes it from its queue before dec is held, and is lost
otherwise, with the receive partition or that queue. Every scan command that
waits for a row group is lost. The host therefore waits 17 us, the longest
that a dec reset can take (805 ctl cycles when every wait reaches its limit,
about 2 us otherwise), before it sends the next message, and can then read
CONTROL to see that the reset has ended. The bridge
sends no data frame after a CONTROL write that resets dec until the status
frame of the reset row group has arrived. It withdraws the frames of that row
group that it has not sent, and they take no sequence number, because a gap
in a VC's sequence numbers would fail the next row group on that VC.

A tx reset (bit 4) loses every transmit frame not yet sent, and the frame
being sent, but the link stays up and nothing else is reset. The first frame
after it, under 1 us after its reset sequence starts, is an idle frame that shows a
sequence gap of at least one frame on both transmit VCs, because the engine
skips one number on each. The bridge returns the credits of the missing
numbers, as for any transmit gap, and fails every row group whose scan
command it has sent and whose status frame has not arrived. It discards the
later result and status frames of those row groups and sends them again once
it has seen the gap. A register reply lost with the queue is not sent again,
so the host repeats the read.

Counters count modulo 2\ :sup:`32` from the card reset, and a reset of a
single domain does not clear them. Reads return the shadow copies made by
the last SNAPSHOT write. The counts in the shadows are taken in every
stream's own clock domain within 3 ctl cycles of one another, at most
2.7 us after the write, and a counter read that follows a SNAPSHOT write
waits until the new shadows are complete. CRC_ERRORS is not a shadow. It
counts every frame that the receive link dropped for its CRC or its header,
and lags the link by at most 2.7 us. The counts of a domain whose clock has
stopped (rx without its forwarded clock) stand still, and its shadows keep
their values at a SNAPSHOT until the clock returns.

=====  ====================================  ======
s      Stream                                Clock
=====  ====================================  ======
0      good frames received, data and idle   rx
1-6    scheduler to inflate engine 1 to 6    inf
7-12   inflate engine 1 to 6 to scheduler    inf
13-16  page stream to lane 1 to 4            dec
17-20  rows from lane 1 to 4                 dec
21-24  rows from predicate unit 1 to 4       dec
25     transmit queue                        dec
26     result, status and register reply     tx
       frames sent
=====  ====================================  ======

Stream 0 has no ready of its own, so its READY count equals its beats. Each
stream counts a frame or beat once, with its last flag on the frame's end.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A CONTROL reset bit is written during a scan
     - The domain is reset at once. Every page it holds fails with status 9 and the row group fails. A tx reset fails no page, and the bridge fails the row group at the transmit gap.
   * - A dictionary page arrives while the lane still decodes data pages of the previous chunk
     - It waits until the lane has delivered the previous row group's last row.
   * - Two scan commands arrive back to back
     - The second waits until the first row group's status frame is queued.
       Further scan commands wait behind it and start in VC 0 sequence order.
   * - Register messages follow a scan command that waits for the previous
       row group
     - They run as they arrive, in VC 0 sequence order among themselves, so a
       read is answered and a CONTROL reset runs before the scan starts. The
       VC 0 frames from the oldest scan command that waits in the receive
       partition onwards keep their slots until it starts. When they fill
       the 16 slots, the next VC 0 frame waits for credit until the row group
       in progress ends. A VC 0 frame that would take the lost scan commands
       waiting to be offered beyond 255 holds the messages behind it until
       those start to be offered.
   * - A scan command is lost on the link, with or without frames of its
       row group
     - The row group gets a status frame with status 1, failed column mask
       15, row count 1, selected 0 and bytes 0, and no result frame, once
       the next VC 0 frame, or the next idle frame, has shown the loss. It
       comes after the status frame of the row group before it (unless a dec
       reset sent that one) and before that of the next scan command. Its
       pages are drained whenever they arrive. Lost row groups get their
       status frames in id order, one each. This needs three things of the
       bridge. It numbers its scan commands consecutively, from 0 after a
       card reset and each one above the one before by one, modulo 65,536,
       scan commands with no active column included. It puts the id of the
       last scan command it has sent, lost ones included, in the tag of
       every VC 0 frame and in every idle frame (specification, "Receive
       frames" and "Scan command"). It sends an idle frame at least every
       100 us while it has no frame that it may send, also while frames wait
       for the credit of a data VC, because a lost row group's pages hold
       their slots until the loss is found. Nothing else needs to follow a
       scan command. A scan command lost on the link before a dec reset gets
       at most one status frame, and only if the engine has found the loss
       before the reset, which it can do from the tag of the CONTROL write
       that asks for the reset. The frame is the dec reset's (status 9,
       failed column mask 15, row count 1) when the lost scan has started and
       its own status frame has not been queued by the time dec is held. It
       is the lost scan's own, with status 1, when that frame was queued
       first, as it can be when the CONTROL write waits in the register bus
       behind earlier messages. The row group gets none when the reset comes
       before the lost scan has started, for example while an earlier scan
       command still waits for its row group, and the bridge fails it once
       the reset has ended.
   * - The link goes down while row groups are in flight
     - Every page in flight fails with status 2, and the frames sent during
       the outage are lost. A row group whose scan command reached the engine
       and whose descriptor was lost fails with status 1 or 8, at the latest
       once its column has needed that descriptor for 170 to 182 us with the
       link up and the descriptor's VC empty. After a recovery, and after
       any sequence gap on a data VC, the bridge must therefore deliver the
       first frame of the next page on each data VC concerned within 170 us
       of the moment its column needs it, which it does when it sends a row
       group's first frames soon after its scan command, as it normally
       does.
       A row group whose scan command the outage took gets its status frame
       as a lost scan command once the first VC 0 frame or idle frame after
       the link-up has shown the loss.
   * - Two engines complete pages of one column
     - The lane takes them in page index order. The later page's engine holds its output until then.
   * - SRAM lookups of several lanes meet staging traffic
     - The order between lanes and staging is free. Each lane's answers return in its request order.
   * - A register read and a SNAPSHOT write
     - They run in VC 0 sequence order.
   * - A lookup of a dictionary whose last words are still being written
     - The lane sends no lookup of the dictionary before its last word has
       been written. Other lanes' lookups go on.
   * - An SRAM write of a new scan and a lookup of the previous scan
     - The write waits until every lane has been idle since the scan began.
   * - A staged read of a word whose staged write is still queued
     - The read waits until the write has been made.
   * - A CONTROL reset is written while another reset is pending or running, or the link supervisor asks for an rx reset during a dec reset
     - The resets run one after the other, never overlapping. Pending resets are taken in the order rx, dec, inf, sram, tx, and a pending inf reset is served by a dec reset.
   * - A CONTROL reset is written for a domain whose reset is pending or running
     - A pending request is merged with the new one. A running reset runs once more after it ends.
   * - A dec reset closes a row group while register replies are being sent
     - The row group's status frame is sent after the reply in progress and before the next message runs.
   * - VC 0 messages follow a CONTROL write that resets dec
     - Each may run or be lost. Those that the register bus takes from its queue before dec is held run, and the rest are lost with the receive partition and that queue.
   * - Scan commands wait for their row groups when dec is reset
     - Those already read or still in the receive partition are lost, and no status frame is sent for them. Only the row group in progress, which can be a lost one, gets the status frame of the dec reset. Pages of a flushed scan command's row group that the bridge still sends are drained once the next scan command has been read. A scan command lost on the link before the reset is treated in the row of lost scan commands.
