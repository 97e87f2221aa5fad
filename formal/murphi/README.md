# Link protocol models

Three Murphi models check the receive link protocol and the control
channel's rule for lost scan commands. They are checked with rumur, and
`make model` runs all three (`make -C formal/murphi` from the top). A model
fails the target when the verifier reports an error, does not print its
verdict, or runs past 300 seconds. The generated C and the logs go to
`build/murphi/`.

| Model | Scope | States | Time |
|---|---|---|---|
| `link_messages.m` | bridge, lossy link both ways, training and link up, receive buffer, scheduler | 9,584,376 | 160 s |
| `link_credits.m` | one VC cycle by cycle in the rx, dec, tx and ctl domains | 7,778,240 | 83 s |
| `scan_ids.m` | VC 0 messages, lossy link, gap marker counts, control channel, dec reset | 1,249,728 | 11 s |

Times are with four verifier threads on 15 cores and no other load. Most of the messages model's time goes to the deadlock check, which
runs on one thread, so its margin to the limit shrinks when the machine is
busy.

## Messages model

The bridge sends one column chunk after another on VC 1 and 2, page `n` on
VC `1 + (n mod 2)`. Each frame of the link to the engine can be lost, the
engine can drop the link at any time (a run of bad frames or a stopped
forwarded clock), and the ctl domain can reset dec at any time. The engine
asks for training, the bridge answers with the pattern, and the engine reports
link up. Training requests and link up travel on a lossy transmit link.
Credit counts reach the bridge as the engine's current count at any moment,
which covers every delay and loss of a cumulative count.

The scheduler drains a VC after a chunk abort or a failed page, up to the
first frame of a row group that has not been aborted. Every gap marker that
the scheduler releases, in a page or in a drain, records a pending loss on
its VC. Only a first frame that reaches the head of the VC clears it, and it
outlasts every chunk abort. A marker at the head of a VC that is not
draining waits there until the VC's turn and then aborts the chunk. The
model has no time, so a pending loss fails the row group at any step in
which its column needs the VC's next descriptor, the VC is empty and the
link is up, which covers every length of the specification's loss bound. A
dec reset aborts the chunk, flushes both partitions and clears the pending
losses.

A message that a state does not expect stops the check with an error. The
checks are:

* every accepted sequence number is in a slot or in the freed count, the
  bridge never holds more than its credits and the freed count never passes
  the frames sent (ownership, no slot freed twice, no slot leaked);
* a page delivered good has every one of its frames, in order (data);
* pages reach the lane in page index order within the row group, each one
  good, failed or covered by a chunk abort (order);
* once losses, faults and resets stop, the link can always return to a clean
  start of a row group with every credit back at the bridge (deadlock; the
  `calm` flag switches the disturbances off for this check).

Sizes: two VCs, two slots each, pages of two frames, two pages a chunk,
sequence numbers and counts modulo 4, two frames in flight each way. Row
groups are held relative to the scheduler's, so their ids never alias.

What it leaves out: VC 0 and the scan commands (the scheduler starts a row
group only after the bridge has begun it), more than one column, corrupted
headers (a bad frame is lost whole), the rx and dec timing (each frame is
taken in one step), and the transmit direction's own credits. Idle and
pattern frames are sent only into an empty link. The host is assumed to keep
at most one row group ahead of the scheduler on a column, and a dec reset is
not modelled while the bridge is behind the scheduler.

## Credit pipeline model

One VC is followed cycle by cycle. Each clock domain is one rule, fired in any
order, so any ratio of the rx, dec, tx and ctl clocks is covered. Every
Gray-coded crossing is a two-flop synchronizer, which gives a latency of two
to three destination cycles. The rx writer takes a header, then a trailer,
commits a gap marker and its frame on consecutive cycles, and adds a gap's
spare credits to the gap count at once. The dec reader releases at most one
slot a cycle. The rx domain adds the synchronized read count and the gap
count into the freed count and holds a copy until tx has taken it, as the
RTL's toggle handshake does; the handshake is one flag, since the clock rules
already give it every delay. ctl runs the dec reset sequence (stop, flush,
release). An rx reset models link recovery: the frame being received is
lost and training restarts, while the writer and its synchronizers keep
running, as in the RTL. A frame's CRC can fail and its header then carries
any sequence number.

The checks are those of the messages model, plus: no committed slot and no
payload write lands in a slot the reader still owns, the write and read
counts move at most one step per source cycle (they cross as Gray code), a
flush leaves the partition empty, and the reader sees no frame missing
without a marker ahead of it.

Sizes: two slots, counts modulo 4, two frames in flight, training shortened
to two rx cycles. What it leaves out: more than one VC, a corrupted VC field,
the synchronizers of the ctl handshake (ctl reads the acknowledges directly),
slot rings whose size is not a power of two, and a copy of the freed count
torn by its crossing. The RTL walks every VC's read count at once in a
flush, one slot per VC a cycle; the model's one VC checks that walk for each
VC alone, and the VCs share no count. At two slots a gap frees at most one
credit ahead of its marker.

## Scan id model

The bridge sends scan commands and register messages on VC 0, each with the
next VC 0 sequence number and only while it holds a credit. It numbers the
scan commands consecutively from 0, modulo 8. Every frame can be lost on the
link, and a link outage is a run of such losses. The bridge sends an idle
frame with its last sequence number when the link is empty, and it can always
send one more scan command, so that the loss of the last one is found. The
receive buffer writes a gap marker with the number of frames lost ahead of
the frame that revealed the gap, or on its own for an idle frame.

The control channel reads VC 0 in order. It adds the count of every marker
that it releases to the lost count, which saturates. On reading a scan
command whose id is `k` above the last one read plus one, with `k` from 1 to
the lost count, it offers a lost scan for each skipped id in id order and
then the scan command itself. It then keeps the new id and clears the count.
The scheduler takes one scan at a time and sends its status when the row
group ends. A dec reset sends the status of the row group in progress,
flushes the partition and the scan command waiting in the control channel,
and clears the lost count, the lost scans not yet taken and the last id.
The first scan command read after it brings no lost scans and sets the last
id again. The start state is the card reset, with the last id at 7.
Register messages run in order here, while the RTL runs them ahead of a
waiting scan command. Their slots are held until that scan command starts
either way, and the rule reads only the order of markers and scan commands,
which is the same.

A ghost record follows every id from the bridge's point of view: sent, lost
on the link, flushed by a dec reset, given up by the rule, or closed by its
status. A message that a state does not expect stops the check with an
error. The checks are:

* no status for an id that was never sent, no second status for an id, and
  no status for a flushed scan command (statuses);
* statuses come in id order (order);
* a lost scan is offered only for an id that was lost on the link (rule);
* an id is passed over without a status only if a dec reset flushed it, it
  was lost on the link before a dec reset, or it was lost after a dec reset
  and before the first scan command read after that reset (rule). Every
  other id gets exactly one status;
* every accepted sequence number is in a slot or freed, and the bridge never
  holds more than its credits;
* once losses and resets stop, the link can always reach a state in which
  every scan command sent is closed and every credit is back at the bridge
  (deadlock, with the `calm` flag).

The three cases that may go without a status are those of the
specification (section "Scheduler", "Lost scan command") and of the
interface description ("Requests that meet"). A scan command among them
whose id follows that of the first one read after the reset is still found
by the next scan command read and gets the status of a lost row group. The
model reaches that case.

Sizes: two VC 0 credits, sequence numbers modulo 4, two frames in flight,
ids modulo 8 with at most four open at once (sent and not yet closed), which
allows a row group in progress, a lost one, one waiting in the control
channel and one in the partition. The lost count saturates at 3, the largest
`k` at this size. A flushed id stays open until a later scan command has
been read, so the last id read never falls behind the open ids and `k`
cannot alias. A scan command is lost, and a dec reset comes, only while the
bridge has an id left for another scan command, because only a later scan
command can find the loss.

What it leaves out: the other VCs, the pages and descriptors of the row
groups and the drain of a lost row group's pages, the scheduler's checks,
corrupted headers, the timing of the rx and dec domains (each frame is taken
in one step) and the transmit direction (a status reaches the bridge at once
and is never lost). A dec reset is one step, so a frame that the stopped
writer refuses is modelled as a frame lost on the link, which it resembles,
because it comes back as a gap after the reset. The card reset is only the
start state.

## Planted bugs

`make planted` copies each model with one protocol bug and fails unless the
verifier catches it.

| Copy | Bug | Caught by |
|---|---|---|
| messages | a dec reset flushes a partition without adding its frames to the freed count | "every accepted frame is in a slot or freed", after three steps |
| credits | the marker commit also accepts the frame behind it, one cycle before the frame's slot is committed | "every accepted frame is in a slot or freed", as soon as a marker is committed |
| gap | a gap of N frames adds N credits to the gap count instead of N - 1, counting its marker twice | "every accepted frame is in a slot or freed", as soon as a gap is seen |
| last id | a dec reset keeps the last id | "scan command offered as lost that was not lost", within twelve steps (scenario 11) |
| marker | a released VC 0 gap marker adds nothing to the lost count | "lost scan command left without a status", within twelve steps |
| bound | lost scans are offered only for `k` below the lost count, not equal to it | "lost scan command left without a status", within twelve steps |

The scan id copies' step counts vary between runs, because the verifier's
threads share the search. Offering lost scans for a `k` above the lost count
cannot be planted in the scan id model. With consecutive ids and the last id
cleared by a dec reset, every id between two scan commands read is lost on
the link and counted, so `k` never exceeds the lost count there. The
comparison guards against a bridge that numbers otherwise.

## Scenarios for RTL tests

Each counterexample that the models found is a directed test.

1. Late training request. The engine drops the link and asks for training,
   trains on pattern still on the wire from the previous recovery and reports
   link up. The bridge then takes the late request and sends the pattern
   while the engine is up and sees no frames. Test: delay a training request
   until after link up. The engine must send link up again on seeing the
   pattern, and traffic must resume.
2. Drain hides a lost descriptor. After a chunk abort both VCs drain. The
   first frame of the next row group's page 0 is lost, and its gap marker is
   released by the drain. The scheduler waits for a descriptor that will
   never come while the host waits for the row group status. Test: abort a
   chunk, then drop the first frame of the next row group. That row group
   must end with status 1 and no hang.
3. Frames freed while the writer is stopped. During a dec reset the writer
   is stopped and the first frame of the next row group arrives. If it is
   freed at once without a marker, the scheduler waits for it forever. Test:
   send a first frame while the writer is stopped. It must come back as a gap
   after the writer restarts, and the row group must fail, not hang.
4. Link recovery inside a dec reset. An rx reset during the flush step clears
   the writer's stop, and a frame is committed into a partition that is being
   flushed. Test: start a link recovery while a dec reset flushes. ctl must
   hold it until the dec reset ends, and no frame may be committed while the
   writer is stopped.
5. Late acknowledge of a dec reset. Two dec resets run back to back. The
   second flush starts on the first reset's stop acknowledge, which has not
   yet dropped, while the writer still commits frames. Test: two dec resets a
   few cycles apart under traffic. The partition must be empty at the end of
   each flush.
6. Writer right after an rx reset. The read count synchronizer restarts at
   zero, and a frame taken within two rx cycles sees free slots that the
   reader still owns. Test: reset rx with a full partition and present a
   frame with a bad header in the first cycles after reset. The head slot
   must be unchanged.
7. Bad header on a full partition. A frame whose header is corrupted and
   whose CRC fails writes its payload into the slot after the last committed
   one. Without the writer's own free-slot check that is the head slot the
   reader is reading. Test: fill a partition and send a frame with a bad CRC
   on that VC. The head slot must be unchanged.
8. Marker and frame in one cycle. A data frame that reveals a gap commits two
   slots. Test: a single lost frame followed by a good one. The write count
   must move by one a cycle, marker first.
9. Flush in one step. Moving the read count to the write count at once breaks
   its Gray code. Test: dec reset with a full partition. The read count must
   move by one a cycle and the freed count must rise by the partition's
   frames.
10. Loss before a dec reset. Scan command 0 is lost, a register message
    behind it reveals the gap, and the control channel counts the marker. A
    dec reset clears the count and the last id. Scan command 1 is the first
    one read after the reset and brings no lost scan, so row group 0 gets no
    status frame, and the bridge fails it when row group 1's status frame
    arrives. The same holds when the reset flushes the marker, or when scan
    command 1 was read before the reset, which then drops the lost scan of
    id 0 before the scheduler takes it and flushes scan command 1.
11. Flushed scan command behind a lost frame. Scan command 0 waits in the
    partition and the register message behind it is lost. A dec reset
    flushes scan command 0. Scan command 1 reveals the gap and the marker
    makes the lost count 1. Scan command 1 is the first one read after the
    reset, so id 0 is not offered as lost and row group 0 gets no status
    frame. Had the reset kept the last id, `k` would be 1 and row group 0
    would get a status frame with status 1.

Scenarios 1 to 3 come from the messages model (deadlock check), 4 and 5 from
the credit model's flush check, 6 and 7 from its slot ownership check, and 8
and 9 from its Gray code checks, the last four shown on copies of the model
with the rule removed. Scenarios 4 and 6 were found when an rx reset still
cleared the writer's stop and its read count synchronizer. The RTL keeps
both through an rx reset, and the model now does too, so they can no longer
occur; the link supervisor still holds a recovery back while a dec reset
runs. Scenarios 10 and 11 are the dec reset cases of the scan id model, and
scenario 11 is the trace on which the last id copy fails.
