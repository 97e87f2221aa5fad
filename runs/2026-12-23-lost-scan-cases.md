# Lost scan command cases under consecutive ids

The control channel now finds a lost scan command from the ids alone: the
bridge numbers its scan commands consecutively from 0 after a card reset,
and a lost row group ends with one status frame of status 1, failed mask 15
and row count 1, in id order ahead of the next scan command's row group. The
top-level lost scan cases followed the older rule, which let a lost row group
be found by its pages and report the columns that found it. They were
renumbered where the first scan command is lost (`top_sched_lost_scan`,
`_link` and the three `_descriptor` cases start at 0, and `_ids` loses row
groups 0 and 2, so that row group 0 is found from the id 65,535 that the card
reset leaves). Every lost row group now expects the exact status frame and
no result frame, and the `_descriptor` cases expect the row group after the
lost one to pass.

Seven cases are new. `top_sched_lost_scan_whole` loses a scan command and
the only frame of its row group in one burst of two bad CRCs. The
`_burst4`, `_burst3` and `_random_1` to `_4` cases lose three or four scan
commands back to back, with all their pages sent. `top_sched_drain_release`
and its mirror start a chunk abort in the cycle in which the other VC of the
column asks to release a first frame that holds only the descriptor. The
testbench also fails a case when a row group id gets more status frames
than the case expects for it, which caught row group 4 of
`top_sched_lost_scan_random_4` on the RTL before the change:

```
ERROR 116128626 ps: status frame 2 of row group 4 (08010004 00000001), 1 expected
```

Before is the RTL at 1a8d324 with the cases of cc1283f, after is the same
cases merged with the scheduler change d679389 (commit 723d52f). Times are
simulated time and wall time of the after run.

| Case | Before | After |
|---|---|---|
| top_sched_lost_scan | status mask 1 where 15 is expected | pass (117 us, 3.5 s) |
| top_sched_lost_scan_late | row group 192 ends before 191 | pass (91 us, 2.6 s) |
| top_sched_lost_scan_ids | masks 1 where 15 is expected | pass (150 us, 4.5 s) |
| top_sched_lost_scan_pair | row group 212 ends before 211 | pass (95 us, 3.0 s) |
| top_sched_lost_scan_link | status mask 1 where 15 is expected | pass (171 us, 5.9 s) |
| top_sched_lost_scan_drain | status mask 1 where 15 is expected | pass (121 us, 3.5 s) |
| top_sched_lost_scan_read | status mask 3 where 15 is expected | pass (94 us, 2.7 s) |
| top_sched_lost_scan_queue | status mask 3 where 15 is expected | pass (96 us, 2.7 s) |
| top_sched_lost_scan_descriptor, _page2, _split | status mask 1 where 15 is expected | pass (116 to 117 us, 3.3 to 3.9 s) |
| top_sched_lost_scan_whole | no status frame for row group 1, row group 2 fails with status 1 | pass (116 us, 4.2 s) |
| top_sched_lost_scan_burst4 | lost row groups end in the order 2, 1, 4, 3 | pass (127 us, 4.8 s) |
| top_sched_lost_scan_burst3 | lost row groups end in the order 1, 3, 2 | pass (125 us, 3.6 s) |
| top_sched_lost_scan_random_1 | lost row groups end in the order 1, 2, 4, 3 | pass (127 us, 3.6 s) |
| top_sched_lost_scan_random_2, _3 | in order, masks of the columns that found them | pass (126 and 128 us, 3.7 and 4.9 s) |
| top_sched_lost_scan_random_4 | order 1, 4, 3, 2, then a second status frame for 4 | pass (127 us, 4.0 s) |
| top_sched_drain_release | row group 2 fails with status 7, failed mask 1 | pass (99 us, 3.9 s) |
| top_sched_drain_release_mirror | row group 1 fails with status 7, failed mask 1 | pass (188 us, 5.2 s) |
| top_sched_lost_register, _outage | pass | pass (96 and 177 us, 2.8 and 5.9 s) |

With the change merged, `run.py --no-smoke` passed 75 of 75 cases in 65 s of
wall time and `run.py --full` passed 83 of 83, the Icarus run staying a listed
miss (168 s). The same runs passed again with the later control channel and
receive writer commits merged (d74901d, commit c6bf700), in 40 s and 236 s. Before it, `--full --no-smoke` passed 63 of 83, the 20 failures
being the cases above. `python3 -m pytest` in `model/` passed 336 tests. The
rate runs and the unit testbenches were not run.

In both drain cases the gap marker of the lost descriptor is sent ahead of
the head page's frames, so it waits at the head of its VC until the turn,
which comes one cycle before the other VC enters the page body and asks for
the release. The alignment needs no timing setting. A trace of the
scheduler on both RTL versions, from a probe kept outside the repository,
showed the abort starting in the cycle of the release request. Before the change the VC then read its stale head and
stopped the drain on the next body frame. After it the VC waits for the
release, and the drain goes on to the next first frame.
