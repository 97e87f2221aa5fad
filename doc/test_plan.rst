Test plan
=========

Every suite is self-checking and ends with a line ``N passed, N failed``.
``make test`` runs them all through ``tests/run_all.py``, and ``make ci`` adds
lint, synthesis, nextpnr packing and the planted-fault check. A case that the
design cannot pass yet stays in its runner as a listed miss, printed with its
reason on every run.

Suites
------

=====================  ========================================================
Suite                  Contents
=====================  ========================================================
model                  ``model/tests``: the reference model against pyarrow
                       and zlib, the Parquet specification's examples, the
                       link rules and every committed case
models                 the SRAM part model's own checks, each shown catching
                       a planted controller fault
link_rx                receive pins driven bit by bit with skew and jitter,
                       training, good and bad frames, gaps, idle frames, full
                       partitions, writer stop and flush, freed counts, and
                       the count of lost frames in every VC 0 marker, after
                       a data frame, an idle frame, an empty data frame and
                       an idle frame that finds all 16 VC 0 frames lost
                       (vc0_marker_count_data, vc0_marker_count_idle,
                       vc0_marker_count_empty_frame, vc0_marker_count_sixteen),
                       an idle frame's last scan id and flag in its VC 0
                       marker, also at ids 65,535 and 0 and behind a bad
                       idle frame, and none in a data frame's marker
                       (vc0_marker_idle_own_id, vc0_marker_idle_id_ffff,
                       vc0_marker_idle_id_zero, vc0_marker_data_after_idle,
                       vc0_marker_data_fifteen)
link_tx                transmit pins deserialized, CRC, header fields,
                       rotating credits, credit stalls, idle and link-up
                       frames, an idle frame only once 64 words have passed
                       with nothing sent, so none right after a trailer,
                       training request and pattern, the ctl frame queue
                       beside the packer's, a dec reset that keeps the
                       committed frames
supervisor             stopped forwarded clock, runs of bad frames, retrain,
                       the recovery sequence and its time limit, the link-up
                       pin low while the clock is stopped and high once the
                       link is up (link_up_pin_low_in_stop,
                       link_up_pin_after_stop, link_up_pin_follows_link_down),
                       a bad-frame run that the recovery's rx reset ends with
                       no good frame (bad_run_ends_with_recovery), a retrain
                       written during a recovery, which starts one more as the
                       first ends (retrain_during_recovery), and no rx reset
                       on the acknowledge of the previous recovery's stop
                       (rx_reset_after_own_acknowledge)
inflate                zlib streams of every block type, copies at distances 1
                       to 12, malformed streams, stalls, resets, second-literal
                       pairs, rates per stream class including five
                       Huffman-only pages
lane                   the BIT_PACKED example, widths 1 to 32 in both bit
                       orders, hybrid runs with 1 to 5-byte headers, 4,000
                       runs a page, dictionaries at the limit, row rules,
                       surplus bit-packed groups dropped after the flushes of
                       later pages, also around a discarded page
                       (surplus_groups_empty_page), index and hybrid pages cut
                       at every byte of their bodies and bit-packed runs cut
                       while their length is summed, each failing row group
                       with its own page's status and the next page's rows
                       exact (rows_cut_page_status), failing pages cut at a
                       random byte, at their first byte or inside a run
                       header between two good pages, with the rows wholly
                       inside the bytes sent exact and the later rows failed
                       (rows_cut_delivered), resets, the payload buffer at
                       its stop level across page ends, rates
sched                  page order, the engine grant rule, gaps and tag errors,
                       empty pages, control frames, row groups back to back,
                       register messages behind waiting scan commands, pending
                       losses and drains across row-group boundaries
                       (drain_gap, stolen_page, stale_drain, recovery_gaps,
                       charge_other, late_after_loss), aborts meeting the next
                       row group's look-ahead page (look_ahead_abort,
                       look_ahead_gap, head_gap_look, link_look), lost scan
                       commands with consecutive ids, each lost row group
                       getting one scan of row count 1 on every column and one
                       chunk abort of status 1 a column (lost_scan,
                       lost_scan_late, lost_scan_pair, lost_scan_gap,
                       lost_scan_whole, lost_scan_burst3 to lost_scan_burst16,
                       late_scan, late_scan_outage, lost_register), the last
                       two scan commands lost with only idle frames behind them
                       and found at the idle frame's marker (lost_scan_last),
                       also with the last page lost (lost_scan_last_page), a
                       lost last scan command ahead of a scan command of no
                       column (lost_scan_closed), a lost scan command found at
                       the register read behind it (lost_scan_register), also
                       while the next row group's page waits at the check
                       (lost_scan_register_word), random row groups whose scan
                       commands and register messages are lost, with only idle
                       frames after the last (lost_idle0 to lost_idle5), a dec
                       reset with no register message since the card reset,
                       which leaves last id 65,535, so the first scan command
                       read brings no lost scan and the next ones do
                       (dec_reset_forgets_id, dec_reset_cleared), a card reset
                       whose dec reset outlasts it (card_reset_outlasted), an
                       abort that starts as the other VC requests a release
                       held in free_held, counted by the testbench
                       (drain_release, drain_release_mirror), staged pages
                       freed at an abort (staged_abort), random row groups with
                       losses, inf resets, link_down, staging with parity
                       errors and aborts, rates with and without staging, head
                       pages draining from their rings behind look-ahead writes
                       (stage_head_first), and the VC 0 reader alone. Its
                       random runs check order and progress with scan commands,
                       short scan commands and register messages lost, idle
                       frames, and dec resets each asked for by a CONTROL write
                       with nothing sent behind it. Its directed plans cover
                       lost scans found at a scan command read
                       (control_lost_one to control_count_saturates), at an
                       idle frame's marker or another slot's tag
                       (control_last_two_idle to control_register_then_lost),
                       while a scan is held, merged, and past a queue of 255
                       (control_idle_while_held to control_queue_past_255), ids
                       beyond the lost count (control_beyond_count_idle,
                       control_beyond_count_register, control_count_restarts),
                       the id wrap (control_wrap_idle, control_wrap_register),
                       a card reset, with bases of 0 in lost scans found before
                       the first scan command read
                       (control_card_reset_idle_none,
                       control_card_reset_idle_lost,
                       control_card_reset_fields_register,
                       control_card_reset_fields_short), a dec reset, whose
                       last id is the tag of the register write that asked for
                       it, so a scan command lost behind it is found and
                       flushed ones never are (control_dec_reset_first_register
                       to control_dec_reset_write_flush), and a short scan
                       command, which fails its own row group once whatever
                       else was lost (control_short_alone,
                       control_short_after_loss, control_short_after_lost_scan,
                       control_short_then_loss)
pack                   predicate edges, truth tables, bitmap and value buffers
                       at every width, padding, row counts, failed rows, which
                       are never selected in either mode (rows without a page,
                       failed lookups in another column, pages cut in two
                       columns, an abort, failed bits beyond the row count),
                       back-pressure, values rates of eight mixes
ctrl                   reset copies, the reset controller's sequences, the
                       register bus, the stream counters against their own
                       reference counts, the four units together, and a
                       four-state run of them under Icarus Verilog
sram                   the SRAM path against the part model through assumed
                       board delays, and a lane with its lookups and loader:
                       dictionary reuse at one base, index range, parity, sram
                       reset, a plain page right behind index pages, whose
                       values never enter the lookup queue
                       (lane_plain_after_lookups), index pages cut inside an
                       RLE run or holding an index out of range, each failing
                       with its own page's status (lane_failed_index_pages),
                       60 random row groups of mixed encodings, plain
                       fallbacks and cut pages against the reference model
                       (lane_mixed_pages), 131,072 entries, lookup rate
top                    the whole engine at its pins: training, four columns of
                       stored and deflate pages, off-chip dictionaries, short
                       frames, credit stalls, bad CRCs, a lost last frame,
                       empty pages, values mode, every register and counter,
                       each single-domain reset and the card reset in
                       mid-traffic, forwarded-clock stops and bad-CRC runs
                       with recovery, drift, 3,000-run pages, plain pages
                       decoded right behind SRAM lookups
                       (top_lookup_plain_hybrid, top_lookup_plain_packed),
                       surplus bit-packed groups before an empty page
                       (top_surplus_empty, top_surplus_empty_dict), the failed
                       rows of a missing page and of a parity error, never
                       selected and compared exactly (top_gap_rows,
                       top_parity_rows), a page cut inside an RLE run, held in
                       an engine at an inf reset and ended by a malformed
                       stream (top_inf_reset_index, top_bad_deflate_values),
                       a deflate page whose literal code space carries out
                       of 16 bits, then a good page on the same engine
                       (top_bad_deflate_table),
                       deflate pages that fail inside a row beat shared with
                       good or delivered rows, whose later rows are failed and
                       never selected (top_bad_deflate_rows and its _hybrid
                       and _packed variants), a
                       bad-CRC run followed by silence, recovered once
                       (top_bad_crcs_quiet), a clock stop after an idle link
                       (top_idle_stop), card resets with the forwarded clock
                       stopped, after traffic and from power-up with random
                       initial values, after which no state from before the
                       reset is read or sent (top_reset_ctl_stopped,
                       top_reset_ctl_powerup), lost descriptors and drains
                       across row groups and aborts meeting a look-ahead page
                       (top_sched_drain_gap, top_sched_stolen_page,
                       top_sched_lookahead_chunk, top_sched_lookahead_abort),
                       lost scan commands, each ended with exactly one status
                       frame of status 1, failed mask 15 and row count 1, in id
                       order, once a later scan command, VC 0 frame or idle
                       frame shows the loss (top_sched_lost_scan and its _late,
                       _ids, _pair, _link, _drain, _read and _queue variants),
                       a lost scan command whose page 0 descriptor is lost in
                       the same burst, after which the next row group passes
                       (top_sched_lost_scan_descriptor and its _page2 and
                       _split variants), a scan command lost with every frame
                       of its row group (top_sched_lost_scan_whole), three or
                       four scan commands lost in one burst with all their
                       pages sent (top_sched_lost_scan_burst4, _burst3 and
                       seeded draws _random_1 to _4), the last scan commands
                       lost with only idle frames or a register read behind
                       them, with the page frame good or lost
                       (top_sched_lost_scan_last, its _page and _register
                       variants and seeded draws _last_random_1 to _4), a
                       scan command lost after a dec reset that met no row
                       group or flushed a waiting scan command, and a scan
                       command too short to be read
                       (top_sched_lost_scan_after_reset and its _flush
                       variant, top_sched_short_scan), a
                       chunk abort that starts while the other VC of its
                       column waits for the grant of a
                       slot release (top_sched_drain_release and its _mirror
                       variant), a descriptor of a row group in flight lost in
                       a link outage after eight bad CRCs, a retrain write or a
                       clock stop, each row group ended by a status frame
                       (top_recovery_lost_descriptor and its _retrain and
                       _stop variants, and _stop_long in the full set), lost
                       register messages that must fail no row group
                       (top_sched_lost_register,
                       top_sched_lost_register_outage), a dec reset and a
                       register read behind a scan command that waits
                       (top_vc0_reset_behind_scan, top_vc0_read_behind_scan),
                       a head page staged as a look-ahead page that waits for
                       the staging write port behind other engines, with a
                       rate check of 450 MB/s (top_stage_head_wait),
                       and a four-state run under Icarus Verilog. Every case checks the idle frame
                       spacing, the link-up pin during a recovery, that no
                       link-up frame leaves while the forwarded clock is
                       stopped, and the freed counts in a link-up frame's
                       payload
flow                   the routed crossing check on a two-clock case, the
                       route log check on hold and setup failures, a routed
                       case on which nextpnr reports a hold violation, the
                       port check, and the reset copy check
=====================  ========================================================

``make rates`` runs the full-length rate runs outside CI (tests/rates), and
``tests/top/run.py --full`` adds the long top-level cases (500 us clock stop,
5 ms of drift, 131,072-entry dictionaries).

Planned cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Case
     - Waits for
   * - A reset of the tx domain alone in mid-traffic
     - a trigger for it (CONTROL has no tx bit)
   * - Four deflate columns of literal-only pages, six engines busy, at least 450 MB/s, on the whole design with staging
     - a rerun of the full-length rate run since staging was wired
