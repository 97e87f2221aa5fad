# Lost scan commands found from the scan ids, and a drain that read a released slot

## Lost scan commands

The scheduler found a lost scan command only from a descriptor of its row
group and kept two lost row groups in a record. A row group whose scan
command and every frame were lost in one burst therefore never got a status
frame, and three or four scan commands lost in one burst pushed the first
lost row group out of the record, so a later page of it gave it a second
status frame (top_sched_lost_scan_random_4 on the RTL before the change:
`status frame 2 of row group 4 (08010004 00000001), 1 expected`).

The bridge now numbers scan commands consecutively, from 0 after a card
reset. Gap markers carry the number of frames lost, and the control channel
counts the VC 0 frames lost since the last scan command it read. A scan
command that skips `k` ids, with `k` at least 1 and at most the frames lost,
brings a one-row scan on all four columns for each skipped id, offered in id
order ahead of it. Every column aborts such a scan with status 1 as soon as it
is taken, so each lost row group gets exactly one status frame (status 1,
failed mask 15, row count 1). A page whose row group precedes the scans and is
not theirs is drained with no status wherever it is met, so the record, the
descriptor-based finding and the hold of the scan offer are gone. A dec reset
clears the count, the pending lost scans and the last id, because with the
id kept a flushed scan command plus lost register messages made a flushed id
look lost (review finding LI-2, also found by the scan id Murphi model).

A review of the rule from the documents, after the RTL, found eight faults
(design review, "Review of the lost scan command by scan ids"). LI-2, LI-5
and LI-7 were fixed, LI-3 became a bridge rule in the interface, and LI-1,
LI-4 and LI-6 are known issues.

## Drain that read a released slot

A chunk abort that started in the cycle in which the column's other VC, in
its page body, asked to release a first frame left that VC idle and draining
while the release waited a cycle for its grant. The VC saw the slot still
there, peeked the frame being released, read the next slot's body words as a
row group id, ended the drain on a body frame, and the next row group failed
with status 7. A VC now shows no slot while its own release request is held,
as it already did while the release reached the buffer.

## Results

| Check | Before (1a8d324) | After |
|---|---|---|
| sched unit suite | random44 a listed miss, lost-scan cases of the new rule 58 failing | 136 passed (`--seeds 3`: 364 passed) |
| drain_release, _mirror (unit and top level) | next row group status 7 | pass |
| top_sched_lost_scan_whole | no status frame for the lost row group, the next fails | pass |
| top_sched_lost_scan_burst3, _burst4, _random_1 to _4 | out of id order, one second status frame | pass |
| top-level `--full` | 63 of 83 | 83 of 83 |
| page_scheduler out of context, seeds 1 to 3 | 100.65, 100.62, 103.65 MHz, 12,993 cells | 104.22, 102.15, 101.51 MHz |
| `make model` | two models | three models, scan_ids added |

The out-of-context figures are at 493967e, 12,591 cells. A first form, with
the lost flag used directly in the checks, ran at 95.67, 94.80 and 100.68 MHz,
its worst path going from the control channel's flag through the check into
the abort enable. `make test` passed 1,091 cases at be9c310, `--full` 83 of 83
and `make model` and `make -C formal/murphi planted` passed at a598cf0, and
`.ci/run` passed on a fresh clone of 9c7b18f in 13 min 38 s. The first
`.ci/run`, on 2efd02b, failed at synthesis because the new card-reset copy
made 45 reset copies where the check expected 44. After a cleanup of the
control channel with no change of behaviour, `.ci/run` passed again on a
fresh clone of 69456b8 in 11 min 14 s (1,091 cases, 98,497 cells). Rate runs
were not rerun.
