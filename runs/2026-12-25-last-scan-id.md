# Lost scan commands found from the last scan id of VC 0 and idle frames

## Cause

The control channel found a lost scan command only when it read the next
scan command, whose id skipped the lost one. When the last scan command and
the scan command of no active column behind it were both lost and the bridge
then sent only idle frames, no later VC 0 frame came, and neither row group
ever got a status frame. A lost scan command with a good register read behind
it and then only idle frames had the same fault.

## Fix

Every VC 0 frame's tag and word 1 of every idle frame now carry the id of the
last scan command that the bridge has sent. The receive writer puts an idle
frame's id into the VC 0 gap marker that the frame writes (bit 23 set, id in
bits 15 to 0, the lost count moved to bits 22 to 18). The control channel
takes the id of every slot it releases: a scan command read gives its own,
any other frame its tag, an idle frame's marker the idle frame's id. Ids up
to a slot's id that are at most the frames lost since the last id are lost,
and their one-row scans are offered in id order once the scan registers are
free, ahead of any later scan command. The bridge no longer has to follow
its last scan command with an empty one.

A review of the rule from the documents (design review, "Review of the last
scan id in VC 0 and idle frames") found that a scan command lost right after
a dec reset with only idle frames behind it still got no status frame, since
a dec reset cleared the last id. The dec reset now sets the last id to the
tag of the last register message passed to the register bus, which is the
CONTROL write that asked for it, so that case and the older LI-1 are closed.
A scan command too short to be read now counts as a lost frame of its own,
and the card reset clears the scan fields that a lost scan takes. The
scheduler unit suite then found that a lost scan found at a register message
was offered while the control channel's row group held that message's word
0 bits 31 to 16, and the first cycle's registered compare drained a later
row group's waiting page (status 8). The offer now marks a page late only
from its second cycle, as it already did for a known one (a9ede35).

## Results

| Case | Before | After |
|---|---|---|
| top_sched_lost_scan_last, _last_page | no progress for 150 us, 1 of 3 status frames (f2276c9) | pass, lost status frames 1.8 to 2.1 us after the scan command |
| top_sched_lost_scan_last_register | 1 of 2 status frames (f2276c9) | pass |
| top_sched_lost_scan_last_random_1 to _4 | 1 of 2 or 1 of 3 status frames (f2276c9) | pass |
| top_sched_lost_scan_after_reset, _after_reset_flush | 1 of 2 status frames (ab36c29) | pass |
| top_sched_short_scan | row group 2's status frame where 1's was due (ab36c29) | pass |
| sched lost_scan_last, _last_page, lost_scan_register | time-out (f2276c9) | pass |
| sched lost_idle1, lost_scan_register_word | a later row group aborted with status 8 (1620d93) | pass |

Out of context, page_scheduler at 120 MHz and rx_core at 200 MHz, seeds 1
to 4 (page_scheduler) and 1 to 3 (rx_core), all on this machine:

| Unit | f2276c9 | This change |
|---|---|---|
| page_scheduler | 96.77, 103.12, 101.61, 100.87 MHz, 9,965 LUT4 and 8,931 flip-flops | 102.77, 93.53, 104.11, 108.53 MHz, 10,080 LUT4 and 8,984 flip-flops at a9ede35 |
| rx_core, rx_clk | 190.51, 199.12, 197.32 MHz | above 200, 190.80, above 200 MHz at 5f509ac |

The first form of the receive writer ran rx_core at 183.99 MHz on seed 1,
its worst path from the plan's idle flag through the marker's id mux into
the meta word. The marker word is now built as the idle payload arrives.
page_scheduler's worst paths at a9ede35 start at the control channel's offer
(`scan_held`, `offer_seen`) on seeds 1 and 2 and run through the release
choice into the engine abort, as they did before the change, and in the
staging unit on seeds 3 and 4. The unit stays below its 120 MHz target
(README known issue 3).

`.ci/run` passed on a fresh clone of 8c2946f with an empty HOME in 8 min
10 s: 1,184 test cases (83 top-level cases in CI), 98,561 logic cells (117 %,
98,497 at 69456b8) and 199 block RAMs, 45 reset copies, every planted fault
caught. The full top-level set passed 93 of 93 and the scheduler unit suite
with `--seeds 3` 429 of 429 at 246e7e7. At 8c2946f `make model` passed with
9,584,376 states in 137 s, 7,778,240 in 67 s and 7,556,800 in 129 s (the
scan id model had 1,249,728 before, without register tags, idle markers or
short scan commands), and `make -C formal/murphi planted` caught all 14
planted protocol bugs, five of them of the last scan id rule and three of
the dec reset and short scan rules.

After a last read of the change, 70ecbae takes the idle marker's count from
the writer's spare count and shares the control channel's id distance, and
b3960df makes the model's offer loop one procedure, with no change of
behaviour. `.ci/run` passed on a fresh clone of b3960df in 9 min 8 s
(1,184 cases, 98,572 logic cells), `make model` gave the same state counts
(146 s, 69 s and 138 s) and every planted copy was caught. The out-of-context
runs were not repeated after 70ecbae.

The existing lost-scan cases keep their expectations and pass, but most of
them now find their lost row group at the first idle frame after the loss,
2 to 5 us after the scan command, instead of at the next scan command 30 us
later. top_sched_lost_scan_link would have found its loss before the clock
stop, so its closing idle frame now waits for the link-up.

The bridge's side of the rule (tags, idle ids taken with the sequence
numbers, ids given at sending, idle frames at least every 100 us) is checked
only through the testbench's own bridge, which follows it. Design review
findings LT-3 and LT-4, a bridge that breaks it, have no case.

Not run: rate runs (`make rates`, `--rate`), the Icarus run (still a listed
miss) and place and route, because the design does not fit the device.
