# Losses at a link outage and lost scan commands with their page 0

Two scheduler faults left a row group without a status frame, so the bridge
waited for it without end.

## Descriptor lost in an outage

The abort of a link recovery was charged with the first gap marker after the
outage on each VC of its column, so the drain released that marker with no
pending loss. When the outage had taken a descriptor that a later row group
needed, the column waited for it with its VC empty and draining, which no
rule acted on. In top_recovery_lost_descriptor the outage takes the first
frame of the third row group's column 2 page 0 on VC 3, while page 1's
descriptor on VC 4 had arrived before it. The first two row groups ended
with status 2, the third never ended, and the fourth waited behind it.

The first mend kept the charge and made the charged marker record a loss of
its own kind that waited for a bound. The top-level cases then ended the
third row group, but failed the fourth one, sent wholly after the third
one's status frame, 8.2 us after its scan command. A probe at each abort
showed why. The outage had left a marker on column 1's VC 2 too, which the
drain of the third row group's abort (raised by VC 1's marker) released as a
plain pending loss, and the fourth row group's page 1 was needed before its
descriptor had arrived. The pending-loss rule failed it at once, because an
immediate abort cannot tell a lost descriptor from one not yet sent.

There is now one kind of loss. Every gap marker that a drain releases
records a pending loss, which only a first frame reaching the head of its VC
clears, and which outlasts every abort. A row group fails on it only once
its column has needed that VC's next descriptor with the VC empty for the
loss bound, 15 to 16 steps of 1,024 dec cycles (170.7 to 182.0 us), counted
while the link is up. The charge (`vc_charged`, `charge_left`) is gone. The
interface states that the bridge delivers the next page's first frame on a
VC within 170 us of the moment its column needs it after a recovery or a
sequence gap, and what the bridge does about a row group of which nothing
reached the engine.

## Lost scan command with its page 0 descriptor

Only a descriptor that opened a chunk (index 0) and named a row group before
the scan taken or read was taken as a lost scan command. When a burst of bad
CRCs took the scan command and page 0's only frame, page 1's descriptor on
the column's other VC never got a turn between chunks, and page 2's was
drained silently inside the next chunk. Row group A got no status frame and
the gap of its page 0 failed row group B.

A descriptor of any page index now belongs to a lost scan command when its
row group has no known scan, precedes the scan taken or read, and is neither
one that the drain releases nor a recorded lost row group. The check looks
for it at a VC's turn between chunks, at the head of the page 1 VC while the
column is between chunks and holds no page, and inside a chunk, where it is
recorded without an abort and its kind 15 page follows the chunk. The drain
now keeps the column's last abort, its last two aborts with a known scan and
the recorded lost row groups, because aborts of lost row groups had pushed a
known row group out of the last two, and its page 1 was then taken for a lost
row group's (found by generated top-level cases on an earlier form of the
mend, now unit cases faults0 to faults7 and faults591).

## Cases

| Case | 0620901 | after the mends (7e37d99) |
|---|---|---|
| top_recovery_lost_descriptor | no progress for 150 us, 2 of 4 status frames | pass |
| top_recovery_lost_descriptor_retrain | 2 of 4 status frames | pass |
| top_recovery_lost_descriptor_stop (10 us clock stop) | 2 of 4 status frames | pass |
| top_recovery_lost_descriptor_stop_long (500 us, full set) | 2 of 4 status frames | pass |
| top_sched_lost_scan_descriptor | B fails with status 1, A gets no status frame | pass |
| top_sched_lost_scan_descriptor_page2 | A's status frame after B's | pass |
| top_sched_lost_scan_descriptor_split | A gets no status frame, B fails | pass |
| sched unit: the 23 loss cases of 1dd5c6e | fail | pass |
| sched unit: late_after_loss | fails at b3b8dbf | pass |

With the first mend (1dd5c6e) the three recovery cases ended the third row
group and failed the fourth with status 1. The recovery cases and
top_sched_drain_gap now run with `stall_us=400`, because a row group ended by
the loss bound leaves the link quiet for up to 182 us, longer than the
testbench's default no-progress limit of 150 us. 156 generated top-level
cases of three or four row groups with eight bad CRCs, a retraining write or
clock stops of 10 and 500 us, run at b3b8dbf and not committed, ended every
row group (0620901 hung in 2), and every row group reported good matched the
model. 36 variants of the outage case at fd056ad passed.

## Cost and what is left

| `make ooc UNIT=page_scheduler` | seed 1 | seed 2 | LUT4 | FF |
|---|---|---|---|---|
| 0620901 | 96.09 MHz | 98.15 | 10,372 | 8,636 |
| b3b8dbf (loss record and other-VC check) | 92.77 | 95.69 | 10,736 | 8,731 |
| fd056ad (one kind of loss), with the old staging ports | 96.04 | 91.52 | 10,678 | 8,715 |

Merged with the staging unit's port rules and their registered flags, the
page scheduler placed at 92.41, 93.27 and 88.75 MHz (seeds 1 to 3, 13,368
logic cells), with the worst paths in the core's abort logic (`abort_start`
and `col_keep` into `eng_output_done`, `head_ready` into the loss bound's wait
flag). An abort now reaches an engine through one gate (engine c is fixed to
column c, a shared engine's column is kept one-hot), the engines that an
abort drops are registered as it is raised, the kept engine register carries
the keep flag, and the drain's record of known aborts is written as the abort
starts. At edddf77 it places at 100.65, 100.62 and 103.65 MHz with 12,993
cells, against the 120 MHz target. `make test` (998 passed) and the CI top
set (66 passed) ran on that commit.

A plain lost descriptor now fails its row group up to 182 us after its
column needs it instead of at once. The unit suite with three seeds fails
faults0 on seed 2 (a row group's scan taken twice), on the RTL before the
mends as well, most likely the lost record's overflow of `random44`. The
Murphi messages model now has the pending-loss rule as built, with the bound
free to end at any step in which the VC is empty at its turn and the link is
up (9,584,376 states, 140 s, no error at a1a1811). A copy whose drain releases
a marker without recording a loss fails its deadlock check with a 92-step
trace. It leaves out the scan commands, so the lost scan command is not
model-checked.
