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
| `scan_ids.m` | VC 0 messages with scan ids, short scan commands, lossy link, gap markers with counts and ids, control channel, queue of lost scans, CONTROL write and dec reset | 7,556,800 | 129 s |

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
scan commands consecutively from 0, modulo 8, and every register message
carries the id of the last scan command sent, which is 7 before the first
one. A scan command too short to be read takes the next id as any other
does. Every frame can be lost on the link, and a link outage is a run of
such losses. A lost scan command still counts as sent. When the link is
empty the bridge can send an idle frame with its last sequence number and
its last scan id. The receive buffer writes a gap marker with the number of
frames lost ahead of the data frame that revealed the gap, or on its own for
an idle frame, whose marker also carries the idle frame's scan id.

One register message is the CONTROL write that resets dec. After it the
bridge sends nothing but idle frames until the reset has ended, which it
learns from the reset's status in the step of the reset. A write lost on the
link resets nothing, and the bridge then times out. The model ends the wait
at the loss, because a bridge that waits longer only sends less.

The control channel passes register messages to the register bus in order,
and ahead of a scan command that waits at the head for the scan registers,
as the RTL does. It keeps the tag of the last message passed. The CONTROL
write asks for the reset when it is passed, and the reset comes at any later
step, so the write's own slot and the slots ahead of it may or may not have
been released by then. Any other message at the head is passed in the step
that releases it, because only the CONTROL write's tag is ever read.

Slots are released in order at the head. Every slot carries an id except a
marker written by a data frame. The control channel adds the count of every
marker that it releases to the lost count, which saturates, and then
compares the slot's id with the last id:

| Slot | `k` | Lost row groups |
|---|---|---|
| scan command | `id - last - 1` | the `k` ids before the scan command's own, offered ahead of it, when `k` is from 1 to the lost count |
| register message or idle marker | `id - last` | the `k` ids up to the slot's own, added to the queue of lost scans owed, when `k` is from 1 to the lost count |
| scan command too short to be read | `id - last` | as a register message, when `k` is from 1 to the lost count plus one |

The queue starts once the scan registers are free, that is once the scan
being offered has been taken, and a scan command waits in its slot while the
registers or the queue hold a scan. A slot whose lost scans would take the
queue past its limit is not released until the queue has started. Every slot
with an id then sets the last id and clears the lost count. The scheduler
takes one scan at a time and sends its status when the row group ends.

A dec reset sends the status of the row group in progress, flushes the
partition and the scan command held in the control channel, clears the lost
count and the lost scans owed and offered, and sets the last id to the
register tag. That tag is the bridge's last scan id, so every scan command
sent before the reset either has its status or is failed by the bridge
(interface description, "Scan commands wait for their row groups when dec is
reset"), and a scan command lost after the reset is found like any other.
The start state is the card reset, with the last id and the register tag at
7.

The `calm` flag stops losses and the bridge's messages, after which the
bridge sends only idle frames. A lost last scan command behind which the
bridge sends nothing else is found only by an idle frame's marker.

A ghost record follows every id from the bridge's point of view: sent, too
short to be read, lost on the link, found by the rule (owed or offered),
flushed by a dec reset, failed by the bridge at a dec reset, or closed by
its status. A message that a state does not expect stops the check with an
error. The checks are:

* no status for an id that was never sent, no second status for an id, and
  none for a flushed scan command, for one that the bridge has failed or for
  a lost one that was not offered (statuses);
* statuses come in id order (order);
* a lost scan is offered only for an id that was lost on the link or too
  short to be read and was not yet offered, so never for a scan command that
  was read or flushed (rule);
* every lost scan found stays owed, offered or in progress until its status
  (rule);
* the last id passes over an id without a status only if a dec reset flushed
  it or the bridge failed it at a reset (rule);
* the marker of an idle frame finds every scan command lost ahead of that
  frame (rule). This is the liveness property below for the case of a loss
  followed by idle frames, checked as a safety property. It catches a
  marker without an id in a few steps, where the liveness proof of that copy
  did not end within ten minutes;
* at a dec reset every scan command sent has its status, is flushed or was
  lost (rule);
* every accepted sequence number is in a slot or freed, and the bridge never
  holds more than its credits;
* from every state the model can reach one in which the bridge sends only
  idle frames, no reset is pending, the link and VC 0 are empty, the scan
  registers and the queue are free, every credit is back at the bridge, and
  every scan command sent has had its status, was flushed or was failed by
  the bridge at a reset (liveness). Rumur checks a liveness property as
  reachability from every state, and its deadlock check is on.

The model reaches a scan command lost after a dec reset and found by the
first slot with an id after it, a CONTROL write passed ahead of a waiting
scan command, and a CONTROL write lost on the link.

Sizes: two VC 0 credits, sequence numbers modulo 4, two frames in flight,
ids modulo 8 with at most four open at once (sent and not yet closed), which
allows a row group in progress, a lost one, one waiting in the control
channel and one in the partition. Every data frame carries an id, so at most
one marker without an id comes between two slots with an id, and `k` never
exceeds the two frames of one gap plus a short scan command's own. The lost
count saturates at 4, above every `k`. The queue's limit is 2 instead of
255, the most that one slot adds, so that a second slot can find the queue
full and wait. A flushed id stays open until a slot with a later id has been
released or a reset has set the last id past it, so the last id never falls
behind the open ids and `k` cannot alias. Losses can come at any time, and a
dec reset at any step after its CONTROL write has been passed.

The search takes about 30 s of the model's 129 s and the liveness proof,
which runs on one thread, the rest. Without short scan commands the model
has 5,853,632 states.

What it leaves out: the other VCs, the pages and descriptors of the row
groups and the drain of a lost row group's pages, the scheduler's checks,
corrupted headers, the timing of the rx and dec domains (each frame is taken
in one step, and the control channel compares a slot's id at its release,
where the RTL registers the compares while the slot is at the head) and the
transmit direction (a status reaches the bridge at once and is never lost).
The register bus and its queue are one step, the pass, and no VC 0 message
follows a CONTROL write before its reset, since the bridge sends none.
Unknown opcodes and
empty frames take their header tag as a register message does, and are not
modelled apart. A frame withdrawn before it was sent is not modelled. Idle
frames are sent only into an empty link, because an idle frame behind a
message tells the engine nothing that one sent after it would not. A dec
reset is one step, and the bridge sends no data frame while it runs, so the
stopped writer refuses nothing that the model would need. The card reset is
only the start state.

## Planted bugs

`make planted` copies each model with one protocol bug and fails unless the
verifier catches it with an error trace or a violated liveness property. Each
bug is a sed script in `planted/`, named after its model and its copy (for
example `scan_ids.merge.sed`), and a script that leaves its model unchanged
fails the target too.

| Copy | Bug | Caught by |
|---|---|---|
| messages | a dec reset flushes a partition without adding its frames to the freed count | "every accepted frame is in a slot or freed", after three steps |
| credits | the marker commit also accepts the frame behind it, one cycle before the frame's slot is committed | "every accepted frame is in a slot or freed", as soon as a marker is committed |
| gap | a gap of N frames adds N credits to the gap count instead of N - 1, counting its marker twice | "every accepted frame is in a slot or freed", as soon as a gap is seen |
| last id | a dec reset keeps the last id instead of taking the register tag | "last id is never behind the open ids", within eleven steps (scenario 11) |
| marker | a released gap marker adds nothing to the lost count | "lost scan command left without a status", within seven steps |
| bound | lost scans are offered only for `k` below the lost count, not equal to it | "short scan command left without a status", after three steps (scenario 17) |
| idle id | an idle frame's marker carries no id | "lost scan command left behind an idle frame", within seven steps (scenario 12) |
| tag | only a marker's id is taken, so register messages and short scan commands find no lost scans | "short scan command left without a status", within seven steps |
| idle count | an idle frame's marker leaves its own count out of the lost count | "lost scan command left without a status", within seven steps |
| merge | lost scans found while the queue holds some replace them instead of adding to them | "every lost scan found is owed, offered or running", within eleven steps (scenario 14) |
| early | the queue starts while the scan command read is still held | "status out of id order", within fourteen steps (scenario 15) |
| cleared | a dec reset leaves no last id, so the first slot with an id after it finds no lost scans | "short scan command left without a status", within seven steps (scenario 16) |
| release tag | the register tag is taken when a message's slot is released, not when the message is passed on | "last id is never behind the open ids", within eleven steps (scenario 11) |
| short | a short scan command does not count as a lost frame of its own | "short scan command left without a status", after three steps (scenario 17) |

The scan id copies' step counts vary between runs, because the verifier's
threads share the search. Each scan id copy fails within a second, and the
whole target takes about 40 s.

A dec reset that takes the tag of the last register message received, where
the RTL takes the last one passed on, is not a fault in this model. The
bridge sends no data frame after the CONTROL write, so the last message
received before the reset is the write itself, and a copy with that change
passes at 5,332,928 states. The release tag copy is the fault that the model
can tell apart, a CONTROL write passed and the reset ahead of its release.

Two faults cannot be planted in the scan id model. With consecutive ids,
every id between two slots with an id was lost on the link and counted, and
a dec reset sets the last id to the newest id sent, so `k` never exceeds the
lost count, plus one at a short scan command. Offering lost scans for a
larger `k` is therefore never tried, and a lost count left uncleared at a
slot with an id changes no decision (a copy with that fault passes at
20,063,552 states). The comparison with the lost count
guards against a bridge that numbers otherwise.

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
10. Loss before a dec reset. Scan command 0 is lost, and the CONTROL write
    behind it (tag 0) that resets dec reveals the gap. If the write's slot
    is released before the reset, it finds row group 0 lost, and the reset
    drops that lost scan unless the scheduler has already taken it. Row
    group 0 then gets no status frame, and the bridge fails it when the
    reset has ended. Test: drop a scan command and follow it with a CONTROL
    write that resets dec. Row group 0 gets at most one status frame, before
    the reset's, and the next scan command must pass.
11. Reset between the CONTROL write's pass and its release. Scan command 0
    is lost, and the marker ahead of the CONTROL write (tag 0) makes the
    lost count 1. The write is passed to the register bus, and the reset
    comes before its slot is released. The reset must set the last id to 0
    from the register tag. Had it kept the last id (7), or taken the tag
    only at the slot's release, the last id would stay at 7, so a scan
    command 1 lost after the reset and shown by an idle frame would give
    `k` = 2 against a lost count of 1 and never get its status frame. Test:
    drop a scan command, send a CONTROL write that resets dec, then drop
    scan command 1 and send only idle frames. Row group 1 must get a status
    frame with status 1.
12. Last scan commands lost behind idle frames. Row group 0 passes. Scan
    commands 1 and 2 (the second with no active column) are lost in one
    burst, and the bridge then sends only idle frames. The first idle frame
    reveals a gap of two frames with id 2, so row groups 1 and 2 each get a
    status frame with status 1, failed column mask 15 and row count 1, in id
    order. Test: drop the last two scan commands and send nothing but idle
    frames after them. Both status frames must arrive within microseconds.
13. Lost scan command behind a register message. Scan command 1 is lost, and
    a good register read behind it carries tag 1. The register read's slot
    finds row group 1 lost, and its status frame comes once the scan
    registers are free, with only idle frames after the register read. Test:
    drop a scan command, follow it with a register read and then idle
    frames. Row group 1 must get its status frame, and a lost register
    message alone (tag equal to the last id) must give none.
14. Lost scans found at two slots. While the queue holds row group 1, found
    by an idle frame's marker, a second marker finds row group 2. The queue
    must then hold both, and each gets a status frame, 1 before 2. Test:
    keep a scan command waiting in the scan registers, then lose two scan
    commands one at a time, each revealed by an idle frame.
15. Lost scan behind a held scan. Scan command 0 is read and held, scan
    command 1 is lost and an idle frame's marker finds it. Row group 1 must
    wait until row group 0's scan has been taken, and its status frame must
    follow row group 0's. Test: lose the scan command behind one that waits
    for the scheduler, and reveal the loss with an idle frame.
16. Scan command lost after a dec reset. The reset sets the last id to the
    CONTROL write's tag (0). Scan command 1 is lost, and the bridge sends
    only idle frames. The first idle frame's marker carries id 1 and a count
    of 1, so row group 1 gets a status frame with status 1, failed column
    mask 15 and row count 1. A short scan command in place of the lost one
    gives the same case. Test: reset dec by a CONTROL write, then drop the
    next scan command and send nothing but idle frames.
17. Short scan command. A scan command with fewer than 29 payload words and
    nothing lost ahead of it has `k` = 1 and a lost count of 0. It counts as
    a lost frame of its own, so its row group gets a status frame with
    status 1, failed column mask 15 and row count 1. Test: send a short
    scan command with the next id, then a good one. Both row groups get a
    status frame, in id order.
18. CONTROL write ahead of a waiting scan command. Scan command 1 waits at
    the head while row group 0's scan is held, and the CONTROL write behind
    it (tag 1) runs ahead and resets dec. Scan command 1 is flushed with no
    status frame, and the last id becomes 1. Scan command 2, lost after the
    reset, is found by the next idle frame. Test: keep the scan registers
    held, queue a scan command and a CONTROL write that resets dec behind
    it, then drop the next scan command and send only idle frames. Row
    group 2 must get a status frame with status 1 and row group 1 none.

Scenarios 1 to 3 come from the messages model (deadlock check), 4 and 5 from
the credit model's flush check, 6 and 7 from its slot ownership check, and 8
and 9 from its Gray code checks, the last four shown on copies of the model
with the rule removed. Scenarios 4 and 6 were found when an rx reset still
cleared the writer's stop and its read count synchronizer. The RTL keeps
both through an rx reset, and the model now does too, so they can no longer
occur; the link supervisor still holds a recovery back while a dec reset
runs. Scenarios 10, 11, 16 and 18 are the dec reset cases of the scan id
model. Scenario 11 is the trace on which the last id and release tag copies
fail, 16 that of the cleared copy and 17 that of the short and bound copies.
Scenarios 12, 14 and 15 are the cases on which the idle id, merge and early
copies fail, and 13 is the tag copy's fault on a register message. Their RTL
tests are the top-level cases top_sched_lost_scan_last (12),
top_sched_lost_scan_last_register (13), top_sched_lost_scan_after_reset (16),
top_sched_short_scan (17) and top_sched_lost_scan_after_reset_flush (18), and
the control channel plans last_two_idle, register_reveals, finds_merged,
idle_while_held, dec_reset_write_idle, dec_reset_write_flush and short_alone
of the scheduler unit suite. Scenarios 10 and 11, a reset that meets a lost
scan found at the CONTROL write itself, have no directed RTL test.
