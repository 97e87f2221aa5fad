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
| `scan_ids.m` | VC 0 messages with scan ids, lossy link, gap markers with counts and ids, control channel, queue of lost scans, dec reset | 830,464 | 10 s |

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
one. Every frame can be lost on the link, and a link outage is a run of such
losses. A lost scan command still counts as sent. When the link is empty the
bridge can send an idle frame with its last sequence number and its last
scan id. The receive buffer writes a gap marker with the number of frames
lost ahead of the data frame that revealed the gap, or on its own for an
idle frame, whose marker also carries the idle frame's scan id.

The control channel releases VC 0 slots in order at the head. Every slot
carries an id except a marker written by a data frame. The control channel
adds the count of every marker that it releases to the lost count, which
saturates, and then compares the slot's id with the last id:

| Slot | `k` | Lost row groups, with `k` from 1 to the lost count |
|---|---|---|
| scan command | `id - last - 1` | the `k` ids before the scan command's own, offered ahead of it |
| register message or idle marker | `id - last` | the `k` ids up to the slot's own, added to the queue of lost scans owed |

The queue starts once the scan registers are free, that is once the scan
being offered has been taken, and a scan command waits in its slot while the
registers or the queue hold a scan. A slot whose lost scans would take the
queue past its limit is not released until the queue has started. Every slot
with an id then sets the last id and clears the lost count. The scheduler
takes one scan at a time and sends its status when the row group ends. A dec
reset sends the status of the row group in progress, flushes the partition
and the scan command held in the control channel, and clears the lost count,
the lost scans owed and offered and the last id. The first slot with an id
released after it brings no lost scans and sets the last id again. The start
state is the card reset, with the last id at 7.

Register messages are released in order here, while the RTL runs them ahead
of a waiting scan command. Their slots are held until that scan command
starts either way, and the rule reads only the order in which slots are
released, which is the same.

The `calm` flag stops losses, dec resets and the bridge's messages, after
which the bridge sends only idle frames. A lost last scan command behind
which the bridge sends nothing else is found only by an idle frame's marker.

A ghost record follows every id from the bridge's point of view: sent, lost
on the link, found by the rule (owed or offered), flushed by a dec reset,
given up, or closed by its status. A message that a state does not expect
stops the check with an error. The checks are:

* no status for an id that was never sent, no second status for an id, no
  status for a flushed scan command and none for a lost one that was not
  offered (statuses);
* statuses come in id order (order);
* a lost scan is offered only for an id that was lost on the link and not yet
  offered, so never for a scan command that was received or flushed (rule);
* every lost scan found stays owed, offered or in progress until its status
  (rule);
* the last id passes over an id without a status only if a dec reset flushed
  it, it was lost on the link before a dec reset, or it was lost after a dec
  reset and before the first slot with an id released after that reset
  (rule). Every other id gets exactly one status;
* every accepted sequence number is in a slot or freed, and the bridge never
  holds more than its credits;
* from every state the model can reach one in which the bridge sends only
  idle frames, the link and VC 0 are empty, the scan registers and the queue
  are free, every credit is back at the bridge, and every scan command sent
  has had its status, was flushed or is one of the three cases above
  (liveness). Rumur checks a liveness property as reachability from every
  state, and its deadlock check is on.

The three cases that may go without a status are those of the
specification (section "Scheduler", "Lost scan command") and of the
interface description ("Requests that meet"). A scan command among them
whose id follows that of the first slot with an id released after the reset
is still found by a later slot and gets the status of a lost row group. The
model reaches that case.

Sizes: two VC 0 credits, sequence numbers modulo 4, two frames in flight,
ids modulo 8 with at most four open at once (sent and not yet closed), which
allows a row group in progress, a lost one, one waiting in the control
channel and one in the partition. Every data frame carries an id, so at most
one marker without an id comes between two slots with an id, and `k` never
exceeds the two frames of one gap. The lost count saturates at 4, above
every `k`. The queue's limit is 2 instead of 255, the most that one slot
adds, so that a second slot can find the queue full and wait. A flushed id
stays open until a slot with a later id has been released, so the last id
never falls behind the open ids and `k` cannot alias. Losses and dec resets
can come at any time, since an idle frame finds a loss that no later
message follows.

The search takes about 3 s of the model's 10 s and the liveness proof,
which runs on one thread, the rest. Copies at three credits (10,301,184
states, 149 s), with a link three frames deep (854,528 states) and with five
open ids (1,275,008 states) find no error either.

What it leaves out: the other VCs, the pages and descriptors of the row
groups and the drain of a lost row group's pages, the scheduler's checks,
corrupted headers, the timing of the rx and dec domains (each frame is taken
in one step, and the control channel compares a slot's id at its release,
where the RTL registers the compares while the slot is at the head) and the
transmit direction (a status reaches the bridge at once and is never lost).
Unknown opcodes, scan commands too short to be one and empty frames take
their header tag as a register message does, and are not modelled apart. A
frame withdrawn before it was sent is not modelled. Idle frames are sent
only into an empty link, because an idle frame behind a message tells the
engine nothing that one sent after it would not. A dec reset is one step, so
a frame that the stopped writer refuses is modelled as a frame lost on the
link, which it resembles, because it comes back as a gap after the reset.
The card reset is only the start state.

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
| last id | a dec reset keeps the last id | "scan command offered as lost that was not lost", within ten steps (scenario 11) |
| marker | a released gap marker adds nothing to the lost count | "lost scan command left without a status", within six steps |
| bound | lost scans are offered only for `k` below the lost count, not equal to it | "lost scan command left without a status", within six steps |
| idle id | an idle frame's marker carries no id | liveness, the last scan commands lost behind idle frames (scenario 12) |
| tag | only a marker's id is taken, so a register message finds no lost scans | liveness, a lost scan command behind a register message (scenario 13) |
| idle count | an idle frame's marker leaves its own count out of the lost count | "lost scan command left without a status", within six steps |
| merge | lost scans found while the queue holds some replace them instead of adding to them | "every lost scan found is owed, offered or running", within eleven steps (scenario 14) |
| early | the queue starts while the scan command read is still held | "status out of id order", within fourteen steps (scenario 15) |

The scan id copies' step counts vary between runs, because the verifier's
threads share the search. A copy fails on a liveness property with the path
to a state from which no state with every scan command closed can be
reached, and takes about a minute, since the proof runs on one thread. The
idle id copy also drops the cover of lost scans found by an idle frame,
which the bug leaves unhit and which would otherwise stop the check first.

Two faults cannot be planted in the scan id model. With consecutive ids,
every id between two slots with an id was lost on the link and counted,
unless a dec reset cleared the last id in between, so `k` never exceeds the
lost count. Offering lost scans for a larger `k` is therefore never tried,
and a lost count left uncleared at a slot with an id changes no decision (a
copy with that fault passes at 1,855,040 states). The comparison with the
lost count guards against a bridge that numbers otherwise.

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
10. Loss before a dec reset. Scan command 0 is lost, and the register
    message behind it (tag 0) reveals the gap. The control channel releases
    the marker and counts it, and a dec reset then flushes the register
    message and clears the count and the last id. Scan command 1 is the
    first slot with an id released after the reset and brings no lost scan,
    so row group 0 gets no status frame, and the bridge fails it when row
    group 1's status frame arrives. The same holds when the reset flushes
    the marker too, or when the register message was released before the
    reset, which then drops the lost scan of id 0 before the scheduler takes
    it.
11. Flushed scan command behind a lost frame. Scan command 0 waits in the
    partition and the register message behind it is lost. A dec reset
    flushes scan command 0. An idle frame then reveals the gap with id 0,
    and its marker makes the lost count 1. The marker is the first slot with
    an id released after the reset, so id 0 is not offered as lost and row
    group 0 gets no status frame. Had the reset kept the last id (7), `k`
    would be 1 and row group 0 would get a status frame with status 1. Scan
    command 1 in place of the idle frame gives the same case.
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

Scenarios 1 to 3 come from the messages model (deadlock check), 4 and 5 from
the credit model's flush check, 6 and 7 from its slot ownership check, and 8
and 9 from its Gray code checks, the last four shown on copies of the model
with the rule removed. Scenarios 4 and 6 were found when an rx reset still
cleared the writer's stop and its read count synchronizer. The RTL keeps
both through an rx reset, and the model now does too, so they can no longer
occur; the link supervisor still holds a recovery back while a dec reset
runs. Scenarios 10 and 11 are the dec reset cases of the scan id model, and
scenario 11 is the trace on which the last id copy fails. Scenarios 12 to 15
are the cases on which the idle id, tag, merge and early copies fail.
