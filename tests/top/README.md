# Top-level testbench

`top_tb.sv` plays the bridge device at the pins of `sambar_top`. It runs the whole engine, with the behavioural ECP5 primitives of `sim/ecp5/`, under Verilator with timing. One build serves every case, and the case folder is given by plusarg. The cases come from the reference model (`model/README.md` describes the files) and are committed in `tests/cases/top_*/`.

```
python3 tests/top/run.py            # CI cases and the Icarus run
python3 tests/top/run.py --full     # adds drift, long-stall and large cases
python3 tests/top/run.py --only top_basic top_values
python3 tests/top/run.py --rate --wall 2400   # full-length rate runs
```

The runner builds into `build/top/obj/` when a source has changed, runs three cases at a time, prints one line per case with its simulated and wall time, and ends with `N passed, N failed`. It exits non-zero when a case has failed. Each case leaves its log and the transmit frames it received in `build/top/`.

## Receive link

The oscillator runs at 25 MHz and the bridge reset is released at 200 ns. The forwarded clock runs at 300 MHz from its own timeline, so the rx domain is plesiochronous with the core clocks. Its half period follows a triangle wave of `wander_ppm` around an offset of `offset_ppm`, with a period of `wander_us`. Every pair changes its data half a bit before the clock edge that centres it, delayed by a fixed skew of its own. Pair `p` gets `((p * skew_step) mod 16) * skew_ps / 15`, so the sixteen skews are distinct and the largest is 0.6 UI by default.

The bridge sends the training pattern until a link-up frame arrives, finishes the pattern byte and then sends frames. A training request frame takes it back to the pattern.

Frames are taken from `rx_words.hex` as `rx_frames.hex` lists them, with the filler words that followed each one in the file. Every frame is held in its own VC queue, and the bridge always sends the earliest frame in file order whose VC has credit (16 slots on VC 0, 6 on VCs 1 to 8), so a VC without credit never holds up the others. A dropped frame is rebuilt from the sequence gap it leaves, or from the next idle frame when no later frame of its VC shows the gap. It takes a credit and a sequence number like a sent frame but puts nothing on the pins. Idle frames of the file are replaced in place by idle frames that report the last sequence numbers actually sent. When no frame can go, an idle frame is sent after `idle_gap` words of filler.

The bridge numbers its frames itself, one sequence number a frame per VC from 0, so that it can start again after a card reset. Without a reset the numbers are those of the case files.

The bridge also keeps the id of the last scan command that it has sent (opcode 3 in bits 7:0 of payload word 0, the id in bits 31:16), which is 65,535 from power-up and again after every card reset. A scan command sent with a bad CRC counts, and a withdrawn frame does not. Every VC 0 data frame leaves with that id in header bits 47:32, a scan command with its own id, and every idle frame carries it in bits 31:16 of payload word 1. The bridge cannot know the content of a VC 0 frame rebuilt from a gap, so a case file with a VC 0 sequence gap, or a script that drops a VC 0 frame, stops the testbench with a fatal error.

The header credit field of every frame carries the bridge's own cumulative count of freed transmit frames, alternating between transmit VC 0 and 1, and the CRC is recomputed. A frame that the case marks with a bad CRC keeps exactly the same error in its new CRC. A transmit frame is freed `tx_credit_delay_ns` after it arrives, which lets the transmit credits run out and stalls the packer and lanes behind them.

## Transmit link

Every edge of `tx_clk` starts a bit time, and the pins are sampled a quarter bit later. Word alignment is found on three repeats of the training pattern at one phase and is taken again if the pattern later appears at another phase. Between a card reset and the next link-up frame a single repeat is enough, because the engine's transmit gearing restarts at a new phase and may send the pattern only briefly. The framing follows the specification's "Transmit frames" section.

| Check | Failure when |
|---|---|
| framing | a word outside a frame that is neither filler nor training pattern, after link-up |
| CRC | the trailer is not the CRC-32 of header and payload |
| header | bit 31 or bits 63 to 48 set, a length above 64, a reserved type, a frame type on the wrong VC |
| sequence | a result, status or register reply frame out of sequence on its VC, or an idle frame whose last sequence numbers disagree with the frames received, except for the gaps of a tx reset |
| receive credit | a freed count that runs backwards or beyond the frames sent on its VC, or names a VC above 8 |
| link-up | a second link-up frame without a training request between, status pins 0 and 1 not both high at the link-up frame, a link-up frame while the forwarded clock is stopped, or a freed count in its payload that the receive credit check refuses |
| link pin | status pin 1 high for more than 1 us at a time between a training request on a link that has been up and the next link-up frame |
| idle spacing | an idle frame that starts fewer than 64 words after the trailer of an idle frame |
| results | a byte that differs from the expected buffer at its offset, a byte beyond the expected buffer or sent twice, a frame that does not continue its buffer where the previous one ended, a result frame of a row group other than the one whose status frame is due |
| status | a word that differs from the expected status frame (under its mask for a failed row group), a row group status outside the allowed codes, a status frame that arrives before all of its row group's buffer bytes, more status frames of a row group id than the case expects for it (a second status frame) |
| pass or fail | for a row group that may pass or fail, a status of 0 after a result byte that the results check refuses, or a failed status whose row group id, row count, code or failed mask is not allowed |
| completion | an expected status frame or register reply missing, an unsent frame left in a VC queue, a frame after the last expected status frame, a script action that never ran |
| register replies | a reply that differs from its record (under its mask), a reply with no read waiting, a counter outside the testbench's own counts around its SNAPSHOT |
| recovery | a training request after link-up with no fault, retrain or reset to cause it, a fault not followed by a link-up frame, a link-up more than `recovery_limit_us` after the fault ends |
| SRAM | any error of the SRAM part model (`tests/models/README.md`) |

The link pin may rise as the link-up frame leaves the engine, some words before the frame has reached the testbench, which the 1 us allowance covers. The idle spacing check fails a case once, at the first idle frame that comes too early, and the end of the case prints how many did.

A CONTROL write with the tx reset bit opens a window that ends at the first transmit frame showing a sequence gap. In that window a frame cut short (four filler words in a row inside it, or a bad CRC) is noted and dropped, and a gap is the bridge's: the missing frames count as received for the transmit credits, and every row group whose scan command has left the bridge and whose status frame has not arrived is failed. Such a row group must have the model's `4e` record, and its later result and status frames are discarded. A `4e` row group whose status frame arrives before any gap fails the case.

A row group with the model's `5e` record may pass or fail, where the specification leaves both open. Its result frames are checked as they arrive, but a fault they show is held until the status frame. A status of 0 then fails the case on the first such fault, and the status frame is compared exactly. A failed status is compared as for a `32` record, on the row group id, the row count, the allowed codes and a failed mask within the allowed columns, and the held faults are dropped.

Result frames of a failed row group are discarded whenever they arrive, as the model's `1e` and `2e` records ask, because the status frame of a dec reset comes from the ctl domain and can overtake result frames that wait for VC 1 credit. Register replies are checked in the order of their reads and apart from status frames. The testbench has two conventions where the specification is open. The first idle frame of the transmit link sets the sequence number that each transmit VC starts from, and the last sequence numbers in the payload of a link-up frame are not checked.

A case ends with `RESULT PASS` or `RESULT FAIL` once every expected status frame has arrived and the bridge queues are empty, after a further `drain_us` in which no unexpected frame may arrive. It fails with a time-out at `timeout_us`, when no link-up frame has arrived by `linkup_us`, or when neither a transmit data frame nor a receive frame has moved for `stall_us`.

## Script

A case may have a `tb_script.hex` of actions, each started once its condition holds. The script is polled every 20 ns, and a held frame is tested whenever the bridge picks its next frame.

| Action | Value | What it does |
|---|---|---|
| 1 hold frame | frame number | the frame, and every later frame of its VC, waits for the condition |
| 2 stop clock | ns | the forwarded clock and the data pins stand still for that time, and the bridge with them. With condition 0 the clock is stopped from power-up |
| 3 bad CRCs | count | the next frames sent, idle frames included, get bad CRCs |
| 4 hold credit | transmit VC | the bridge returns no credit of that VC from the start until the condition |
| 5 card reset | ns | `bridge_rst_n` low for that time; the bridge drops every unsent frame ahead of a held one and restarts its sequence numbers, credits and link state |
| 6 abandon | | unsent frames with the abandon bit are withdrawn: never sent and never numbered |
| 7 no recovery | | names the failure of a training request after link-up as a fault on a healthy link |
| 9 drop | | unsent frames with the abandon bit become sequence gaps, taking their numbers and credits as frames lost on the link do |
| 10 bad CRCs, then quiet | count | as action 3, and after the last bad frame the bridge sends only filler words, no frame and no idle frame, until the engine's next training request |

| Condition | Argument | Holds when |
|---|---|---|
| 0 | | at once |
| 1 | n | n status frames have arrived |
| 2 | ns | simulated time has reached it |
| 3 | `s + 256 n` | stream `s` has moved n beats |
| 4 | n | the SRAM part has served n reads |
| 5 | n | n register replies have arrived |
| 6 | n | n result frames have arrived |
| 7 | n | n link-up frames have arrived |
| 8 | frame number | the bridge has started to send that frame |
| 9 | `frame + 65536 us` | us microseconds have passed since the bridge started to send that frame |
| 10 | `action + 65536 us` | us microseconds have passed since that script action ran (actions count from 0 in file order) |
| 11 | n | status pin 1 (link up) has fallen n times since the first link-up frame, each time at a link-down that the engine has detected |

A stopped clock, a run of bad CRCs, a CONTROL write with the retrain bit and a card reset each open a fault. The next link-up frame after a training request (or after the card reset) closes it, and its time from the end of the fault is printed and compared with `recovery_limit_us`, so a 500 us clock stop is measured from the clock's return. The first good row group after that is printed with its time from the start of the fault. A CONTROL write with a reset bit is printed when it leaves the bridge.

## Streams, counters and resets

When `rtl/top/sambar_top.sv` declares `stream_valid`, the runner defines `SAMBAR_STREAMS`, and the testbench counts valid, ready, handshake and last of the 27 streams by hierarchical reference to `dut.stream_valid`, `dut.stream_ready` and `dut.stream_last`, each on the clock that the interface description gives it (`dut.clk_rx` for stream 0, `dut.clk_inf` for 1 to 12, `dut.clk_dec` for 13 to 25, `dut.clk_tx` for 26). A card reset clears these counts. Each SNAPSHOT write that leaves the bridge copies the counts as a lower bound, and the first counter reply after it (a counter read waits for the new shadows) copies them as an upper bound, so a quiet stream's counter is compared exactly. A VALID or READY counter may leave out the cycles in which its domain's root was high, because a wire held high there (stream 0's ready is tied high) is not a port that accepts anything. Without the define a counter read or a stream condition fails the case.

When the top level also declares `root_rx`, `root_dec`, `root_inf` and `root_tx`, the runner defines `SAMBAR_ROOTS`, and the testbench applies the specification's rule for readies around a reset: a unit's ready is low from the second cycle of its reset copy, which follows the root by one cycle, through the first cycle after the copy falls. A beat that moves on one of the domain's streams in a cycle whose root was high two cycles earlier fails the case. After each release the testbench prints the first beat of the domain's streams and how many cycles after the root fell it moved, which shows that the access waiting at the end of the reset went through.

## SRAM

The SRAM part model of `tests/models/` sits on the SRAM pins. When the top level declares `sram_dq_drive` (36 bits, 1 where the FPGA drives `sram_dq`), the runner defines `SAMBAR_SRAM_BOARD`, and the board model of the SRAM unit test (`tests/unit/sram/sram_board.sv`) goes between the pins and the part with the assumed pad and trace delays of the SRAM unit's timing budget. The testbench then also fails a case in which the part's read data reaches the FPGA's pads while the FPGA drives any of them. Without that declaration the part is wired to the pins with no delay.

## Plusargs

| Plusarg | Default | Meaning |
|---|---|---|
| `case` | | case folder, required |
| `record` | none | file that receives every good transmit frame: time, type, VC, seq, length, payload |
| `tx_credit_delay_ns` | 0 | delay before the bridge frees a transmit frame |
| `offset_ppm`, `wander_ppm`, `wander_us` | 0, 200, 40 | forwarded clock offset and triangle wander |
| `skew_ps`, `skew_step` | 1000, 11 | largest pair skew and the odd step that spreads it over the pairs |
| `rx_phase_ps` | 1234 | phase of the forwarded clock against the oscillator |
| `idle_gap` | 64 | filler words before the bridge sends an idle frame of its own |
| `timeout_us`, `linkup_us`, `stall_us`, `drain_us` | 2000, 400, 150, 5 | watchdogs |
| `recovery_limit_us` | 1000 | longest time from the end of a fault to its link-up frame |
| `min_rate_mbps` | 0 (off) | lowest page body rate of a row group, from its scan command to its status frame |
| `sram_flip_parity`, `sram_flip_lane` | none, 0 | parity flip of the SRAM part model |
| `monitor_us` | off | print the top-level stream handshakes and credit counts at this interval (diagnostic build) |
| `link_up_pulse`, `control_first` | off | diagnostic patches (diagnostic build), see below |

The diagnostic build is made with `DIAGNOSE` defined, in `build/top/diagnose/`, and only it refers to signals inside `sambar_top`, so a change of the top level's internal names never breaks the CI build. Its two patches change what the design sees, so a run with either of them is never a verdict. `link_up_pulse` forces the link-up request of `link_tx` to a one-cycle pulse where the top level drives a level, and `control_first` sets the first flag in the header of every VC 0 frame. `run.py --diagnose` makes this build and sets both, to see how far the rest of the engine gets, and always exits non-zero.

## Cases

| Case | Folder | Options | Listed miss |
|---|---|---|---|
| `top_basic` | `top_basic` | | |
| `top_short_frames` | `top_short_frames` | `tx_credit_delay_ns=3000` | |
| `top_crc_data` | `top_crc_data` | | |
| `top_crc_descriptor` | `top_crc_descriptor` | | |
| `top_crc_idle` | `top_crc_idle` | | |
| `top_drop_last` | `top_drop_last` | | |
| `top_empty` | `top_empty` | | |
| `top_values` | `top_values` | | |
| `top_values_stall` | `top_values` | `tx_credit_delay_ns=20000` | |
| `top_offchip` | `top_offchip` | | |
| `top_deflate4` | `top_deflate4` | | |
| `top_registers` | `top_registers` | | |
| `top_reset_dec` | `top_reset_dec` | | |
| `top_reset_dec_gaps` | `top_reset_dec_gaps` | | |
| `top_reset_inf`, `top_reset_sram`, `top_reset_rx` | same | | |
| `top_parity` | `top_parity` | `sram_flip_parity=10fa0`, `sram_flip_lane=2` | |
| `top_reset_tx` | `top_reset_tx` | | |
| `top_reset_ctl` | `top_reset_ctl` | | |
| `top_clock_stop`, `top_bad_crcs`, `top_recovery_deflate` | same | | |
| `top_vc0_bypass` | `top_vc0_bypass` | `tx_credit_delay_ns=2000` | |
| `top_dict_reuse`, `top_late_lookups` | same | | |
| `top_drift` | `top_drift` | -250 ppm offset, 250 ppm wander over 30 us, `skew_step=7` | |
| `top_runs` | `top_runs` | | |
| `top_lookup_plain_hybrid`, `top_lookup_plain_packed` | same | | |
| `top_surplus_empty`, `top_surplus_empty_dict` | same | | |
| `top_gap_rows` | `top_gap_rows` | | |
| `top_parity_rows` | `top_parity_rows` | `sram_flip_parity=10fa0`, `sram_flip_lane=2` | |
| `top_bad_crcs_quiet` | `top_bad_crcs_quiet` | `timeout_us=600` | |
| `top_idle_stop` | `top_idle_stop` | | |
| `top_reset_ctl_stopped` | `top_reset_ctl_stopped` | | |
| `top_reset_ctl_powerup` | `top_reset_ctl_powerup` | `+verilator+rand+reset+2`, `+verilator+seed+5` | |
| `top_inf_reset_index`, `top_bad_deflate_values`, `top_bad_deflate_table` | same | | |
| `top_bad_deflate_rows`, `top_bad_deflate_rows_hybrid`, `top_bad_deflate_rows_packed` | same | | |
| `top_stage_head_wait` | `top_stage_head_wait` | `stall_us=400`, `min_rate_mbps=450` | |
| `top_sched_drain_gap` | `top_sched_drain_gap` | `stall_us=400` | |
| `top_sched_stolen_page` | `top_sched_stolen_page` | | |
| `top_sched_lookahead_chunk` | `top_sched_lookahead_chunk` | | |
| `top_sched_lookahead_abort` | `top_sched_lookahead_abort` | | |
| `top_vc0_reset_behind_scan` | `top_vc0_reset_behind_scan` | | |
| `top_vc0_read_behind_scan` | `top_vc0_read_behind_scan` | | |
| `top_sched_lost_scan` | `top_sched_lost_scan` | | |
| `top_sched_lost_scan_late` | `top_sched_lost_scan_late` | | |
| `top_sched_lost_scan_ids` | `top_sched_lost_scan_ids` | | |
| `top_sched_lost_scan_pair` | `top_sched_lost_scan_pair` | | |
| `top_sched_lost_scan_link` | `top_sched_lost_scan_link` | `idle_gap=2000` | |
| `top_sched_lost_scan_drain` | `top_sched_lost_scan_drain` | | |
| `top_sched_lost_register` | `top_sched_lost_register` | | |
| `top_sched_lost_register_outage` | `top_sched_lost_register_outage` | | |
| `top_sched_lost_scan_read` | `top_sched_lost_scan_read` | | |
| `top_sched_lost_scan_queue` | `top_sched_lost_scan_queue` | | |
| `top_recovery_lost_descriptor`, `top_recovery_lost_descriptor_retrain`, `top_recovery_lost_descriptor_stop` | same | `stall_us=400` | |
| `top_sched_lost_scan_descriptor` | `top_sched_lost_scan_descriptor` | | |
| `top_sched_lost_scan_descriptor_page2` | `top_sched_lost_scan_descriptor_page2` | | |
| `top_sched_lost_scan_descriptor_split` | `top_sched_lost_scan_descriptor_split` | | |
| `top_sched_lost_scan_whole` | `top_sched_lost_scan_whole` | | |
| `top_sched_lost_scan_burst4` | `top_sched_lost_scan_burst4` | | |
| `top_sched_lost_scan_burst3` | `top_sched_lost_scan_burst3` | | |
| `top_sched_lost_scan_random_1` | `top_sched_lost_scan_random_1` | | |
| `top_sched_lost_scan_random_2` | `top_sched_lost_scan_random_2` | | |
| `top_sched_lost_scan_random_3` | `top_sched_lost_scan_random_3` | | |
| `top_sched_lost_scan_random_4` | `top_sched_lost_scan_random_4` | | |
| `top_sched_lost_scan_last`, `top_sched_lost_scan_last_page`, `top_sched_lost_scan_last_register` | same | | |
| `top_sched_lost_scan_last_random_1`, `top_sched_lost_scan_last_random_2` | same | | |
| `top_sched_lost_scan_after_reset`, `top_sched_lost_scan_after_reset_flush` | same | | |
| `top_sched_short_scan` | `top_sched_short_scan` | | |
| `top_sched_drain_release` | `top_sched_drain_release` | | |
| `top_sched_drain_release_mirror` | `top_sched_drain_release_mirror` | | |
| `top_basic_drift` (full) | `top_basic` | 150 ppm offset, 8 us wander, `skew_step=5` | |
| `top_basic_stall` (full) | `top_basic` | `tx_credit_delay_ns=20000` | |
| `top_values_drift` (full) | `top_values` | -200 ppm offset, 0.36 UI skew, `tx_credit_delay_ns=15000` | |
| `top_dict_limit` (full) | generated in `build/top/cases/` | | |
| `top_clock_stop_long` (full) | `top_clock_stop_long` | | |
| `top_drift_long` (full) | `top_drift_long` | 250 ppm offset, 250 ppm wander over 200 us, `stall_us=600` | |
| `top_dict_reuse_limit` (full) | generated in `build/top/cases/` | | |
| `top_recovery_lost_descriptor_stop_long` (full) | `top_recovery_lost_descriptor_stop_long` | `timeout_us=4000`, `stall_us=400` | |
| `top_sched_lost_scan_last_random_3`, `top_sched_lost_scan_last_random_4` (full) | same | | |

`top_reset_tx` writes CONTROL bit 4 once eight result frames of a values-mode row group have arrived, so the packer is writing result frames and the link is sending them when tx is reset. When the top level declares `tx_in_dec`, the runner defines `SAMBAR_TX_PEER`, and the reset window above also applies to the packer's port into the transmit queue (stream 25) with `tx_in_dec` as its root, which shows the result frame beat that waited through the reset. A transfer offered in the first cycle after a reset moves in the second cycle or later, as the specification states, so the reset cases check the window above, the register read and the row group that follow the reset.

`top_gap_rows` and `top_parity_rows` fail a known set of rows, rows 16 to 31 of 64 that no page holds and every row of the page whose first lookup fails parity. Their row groups carry the model's ordinary result and status records, with the status code and failed mask in the status frame, so the selection, the values and the selected count are compared exactly although the row group fails.

`top_bad_crcs_quiet` sends eight bad CRCs on an idle link and then only filler words, so that no good frame can reach the engine between the eighth bad frame and its training request, which makes the moment of the recovery fixed. `top_idle_stop` leaves the link idle for 33 us after link-up and stops the forwarded clock for 10 us after its first row group. `top_reset_ctl_stopped` stops the forwarded clock once a row group has completed, pulls the bridge reset pin low for 2 us 10 us later and starts the clock again 250 us after that. `top_reset_ctl_powerup` keeps the clock stopped from power-up through a card reset at 20 us, and Verilator starts every register at a random value (seed 5), because a register that no reset reaches holds whatever it powered up with. With zero initial values that case cannot tell a register that missed the card reset from one that took it.

The `top_recovery_lost_descriptor` cases hold the first row group's last page on column 4 until the link is back, in place of slow deflate pages, so that it still runs while the third row group's frames leave. The third row group's column 2 page 0 descriptor goes out on VC 3 once the link-up pin has fallen, after the eight bad CRCs or the retrain write, so it reaches an engine whose receive writer is stopped. With the clock stop, the clock stops as that frame starts, which cuts it. The rest of the page waits for the new link-up frame, and nothing else is sent on VC 3 until the third row group's status frame has arrived. The row group after them waits for that status frame and must pass. These cases and `top_sched_drain_gap` run with `stall_us=400`, because the engine fails a row group whose descriptor was lost only after the scheduler's loss bound of 170 to 182 us, and nothing moves on the link meanwhile.

The lost scan cases number their row groups consecutively, as the bridge must, and a case whose first scan command is lost gives it id 0, the first id after the card reset. The engine finds a lost scan command from the VC 0 frames lost since the last id that it knows and the next id that it sees, in a scan command, in the tag of any other VC 0 frame or in an idle frame. Each lost row group must end with exactly one status frame (status 1, failed mask 15, row count 1) ahead of the status frame of the next scan command's row group. In `top_sched_lost_scan_whole` the scan command of row group 1 and the single frame of its only page are one burst of two bad CRCs, so nothing of row group 1 reaches the engine. In the burst cases the lost scan commands wait for the first row group's status frame and their pages wait until the last of them has started, so that the bad CRCs form one burst of three or four frames. The lost pages take at most the six slots of each VC, because they stay in the receive buffer until the lost scans have been found.

In the `top_sched_lost_scan_last` cases the last scan commands of the case are lost and the bridge has nothing to send after them but idle frames, so no later scan command can show the loss. Row group 1's scan command waits for the status frame of row group 0, and its page frame waits until the last VC 0 frame of the case has started (the scan command of no active column of row group 2, or the ID read). The first idle frame, or the ID read's tag, must bring the lost row groups' status frames, in id order. With the page frame lost too, the same idle frame also shows the gap on the page's VC.

`top_sched_lost_scan_after_reset` writes the dec reset once row group 0 has passed, so the reset meets no row group and sends no status frame. Row group 1's scan command and its page frame wait until 20 us after the CONTROL write has left, and the scan command has a bad CRC. `top_sched_lost_scan_after_reset_flush` plays the reset of `top_vc0_reset_behind_scan` on row groups 0 and 1 and then row group 2 in the same way, so row group 0 ends with the reset's status frame, row group 1 with none and row group 2 as a lost row group. In both the reset sets the last id to the CONTROL write's tag, and the first idle frame after the lost scan command must bring its status frame. `top_sched_short_scan` sends row group 1's scan command with 28 payload words, its opcode and id intact, between two good row groups and with every frame back to back. The control channel cannot read it and counts it as a lost frame of its own, so row group 1 ends as a lost row group.

`top_sched_drain_release` and its mirror make a chunk abort start in the cycle in which the column's other VC asks to release a first frame that holds only the descriptor, so the release still waits for its grant when the drain looks at that VC. The gap marker of the lost descriptor is sent ahead of the head page's frames, so it waits at the head of its VC. Its turn comes in the cycle in which the head page may start, which is one cycle before the other VC enters the page body and asks for the release, and the abort raised at the turn starts a cycle later. The alignment therefore follows from the order of the frames rather than from link timing. In the first case the frame behind the released one is 3 words long, and the drain's peek reads past its end into what the slot held before, so a row group of 600-row INT32 pages first fills the slots of VC 1 with data that names no row group in flight.

`top_inf_reset_index` and `top_bad_deflate_values` cut a page after the header of a 40-row RLE run, so that its value never arrives. Their pages are stored deflate blocks, which the engine passes through byte for byte. In `top_inf_reset_index` the rest of an index page is held back at the bridge until 5 us after the CONTROL write with the inf reset bit has left, and in `top_bad_deflate_values` the stream itself ends there, once in an index page and once in the second page of a hybrid column. That hybrid page is cut after its first run's header, so every row of it fails and its row group is compared exactly, as those of `top_gap_rows` are.

`top_bad_deflate_table` sends a one-page row group whose dynamic deflate page has a literal code of 160 codes of length 1. Its code space at length 10 is 0x14000, which carries out of 16 bits, so the engine fails the page with status 3 before any byte, and its limit pass stops with a next code of 0x10000. The next row group's page of the same column is the column's head page and takes the same home engine, so its header step meets what the failed page left. Both row groups are compared exactly, the first with every row failed.

`top_bad_deflate_rows` and its `_hybrid` and `_packed` variants end page 1 of a column with a fixed block of literals followed by literal/length code 287, so the engine delivers a known number of bytes and then status 3. The page starts or stops inside a row beat that holds rows which stay good or were delivered: rows 102 to 359 at width 9 with no byte delivered, rows 85 to 143 at width 11 with 56 values delivered, and rows 9 to 173 at width 8 with 94 values delivered. Every row past the delivered values must come back failed. The delivered rows may come back either way, so the predicate of column 2 never selects them, and it selects every other row. A row past the delivered bytes that is not failed therefore shows in the bitmap, the values buffers and the selected count. Each case has one row group in bitmap mode and one in values mode, both compared exactly.

`top_stage_head_wait` is a row group of 12,000 rows on four columns of 32-bit values below 256, four dynamic deflate pages a column of unequal sizes (a quarter of those of `top_rate_deflate_uneven`), a staging area of 240,000 words at word 200,000 and no transmit credit delay. Column 2's head page runs on engine 6 and was staged while it was a look-ahead page, while engines 2, 4 and 5 deliver into their rings and would keep the write port busy if it took the lowest engine first. The case fails when the row group's page bodies arrive at less than 450 MB/s from its scan command to its status frame. With the lowest-first write port it ran at 393.0 MB/s in 489 us (commit 0620901), with no lane receiving a page beat for about 100 us. With the staging rules of commit eca6511 it runs at 533.9 MB/s in 360 us, against 560.7 MB/s for the same pages with no staging area (commit 0620901).

`top_short_frames` produces only two transmit frames, fewer than the engine's transmit credits, so its delayed credits never stall the engine. Its stalls are on the receive side, where six-word frames run the VC partitions out of credit. `top_values_stall` is the case in which the transmit credits run out. A listed miss is run like any other case and printed as `MISS` with its reason, but it is not counted in the final line. A listed miss that passes is counted as passed and printed with a note to take it off the list.

## Rate runs

`run.py --rate` generates its cases into `build/top/cases/` and runs them with `min_rate_mbps`. At each status frame the testbench prints the time from the row group's scan command and the bytes of page frames sent meanwhile, on the link and as page bodies after inflation (the uncompressed size of each page's descriptor), and fails a row group whose body rate is below `min_rate_mbps`.

| Case | Contents | Rate asked |
|---|---|---|
| `top_rate_stored` | four stored columns, bit-packed at widths 6, 8, 12 and 16, pages of 20,000 values | 1,000 MB/s |
| `top_rate_deflate` | four columns of Huffman-only deflate pages of random 20-bit INT32 values, literals only | 450 MB/s |
| `top_rate_deflate_typical` | four INT32 columns of dynamic deflate pages: values below 100,000, repeated values, rising values, 24-bit values | 450 MB/s |
| `top_rate_deflate_uneven` | 48,000 rows on four INT32 columns of values below 256 (0.3 chance of repeating the previous one), four dynamic deflate pages a column of 776 to 29,642 values, staging area of 240,000 words at word 200,000 | 450 MB/s |

`top_rate_stored` reaches 1,094.7 MB/s in 3.7 ms of simulated time at ebfa4c5 (run record 2026-12-23-rate-runs) and again at 1a738cf (109 s of wall time). At eca6511, with a staging area that fits the scan command's field, `top_rate_deflate` runs at 342.7 MB/s in 11.7 ms (318 s) and `top_rate_deflate_typical` at 327.9 MB/s in 12.1 ms (315 s), both listed misses, and `top_rate_deflate_uneven` at 531.2 MB/s in 1.53 ms (41 s). The rate includes the link's own limit. The bridge sends one filler word after each frame, so a full frame of 32 payload words takes 35 word times and the link carries at most 1,097 MB/s of page frames.

## Four-state run

`smoke_tb.sv` runs `sambar_top` for 20 us under Icarus Verilog (`iverilog -g2012`) with the training pattern on the receive pins. It fails when the status pins, the transmit pins or any SRAM control pin is X or Z after 5 us, which is past the power-on reset sequence. The runner counts it as a listed miss while Icarus cannot compile the RTL and prints the compiler's messages. A compile error in the testbench itself counts as a failure.
