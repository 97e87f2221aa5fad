# sambar-cfe engine

Production image of the sambar-cfe analytics accelerator card: a Parquet
decompress-and-filter engine on an LFE5U-85F-8 in CABGA756. Pages arrive over
a 16-pair LVDS link from the bridge device, six inflate engines decompress
deflate pages, four decode lanes unpack values and look up dictionaries, four
predicate units filter, and a combiner and packer return Arrow buffers over an
8-pair link.

| Document | Contents |
|---|---|
| doc/specification.rst | units, formats, link protocol, sizes and rates, resets |
| doc/interface.rst | ports, link messages and registers |
| doc/pins.rst | pin and bank plan, source of the LPF |
| doc/clocks.rst | clocks, resets and every clock crossing with its bound |
| doc/floorplan.rst | placement regions of the inflate engines |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/test_plan.rst | test suites and planned cases |
| formal/murphi/README.md | the three Murphi models of the link protocol |
| model/README.md | the Python reference model and its case files |
| runs/ | records of the runs that decided something |

## Build and test

The tools are Yosys (with read_slang), nextpnr-ecp5 and ecppack, Verilator,
Icarus Verilog, rumur and Python 3 with pytest, numpy and pyarrow.
`.ci/run` installs the Debian and Python packages.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, then model, unit and top-level tests, synthesis with nextpnr packing, and the planted-fault check side by side |
| `make test` | model tests, unit testbenches and the top-level testbench |
| `make synth` | Yosys synthesis of `sambar_top`, LPF generation and the port and constraint checks |
| `make pnr SEED=n` | place and route on the device, report, placement picture, crossing check and bitstream in build/pnr/seedn/ |
| `make ooc UNIT=m SEED=n` | one unit alone, placed and routed out of context at a third above its clock |
| `make release` | `make pnr` on seeds 1 to 4 side by side |
| `make model` | the three Murphi models of the link protocol (outside CI) |
| `make rates` | full-length rate runs in Verilator, figures in runs/rates/ (outside CI) |

Test command: `make ci`

`build/` holds every generated file. Stages rerun when the content of their
inputs changes, not their dates.

## Status

Figures come from commit d261e62, whose `.ci/run` passed on a fresh clone
with an empty HOME, and from the runs recorded in runs/, unless a line names
another commit or run. The RTL has not changed since b3960df. Commit 0d45d8e
changes only the interface description and the specification, and its
`.ci/run` also passed on a fresh clone with an empty HOME (11 min 14 s,
1,186 test cases, 84 top-level cases). Commit 9106cd5 changes only the
model's stream writers, and regenerating its case files changes none of
them.

### Met

- Every unit of the requirements is built at full size and runs through
  `sambar_top`'s pins under the top-level testbench: the 16-pair receive link
  with training, the page scheduler with staging of look-ahead deflate pages
  in SRAM rings, six inflate engines, four decode lanes with on-chip and
  off-chip dictionaries, four predicate units, the combiner and packer, the
  8-pair transmit link, the SRAM controller with the dictionary loader and
  per-lane lookup FIFOs, the register bus with 27 streams of valid, ready,
  handshake and last counters, the link supervisor, and the reset controller
  with a reset of each domain alone.
- The top-level testbench passes 84 cases against the reference model
  in CI: stored and deflate pages, off-chip dictionaries, credit stalls, bad
  CRCs, a lost last frame, every register and counter (counters checked
  against the testbench's own counts), a reset of each of the six domains
  alone in mid-traffic followed by a register read and a passing row group,
  forwarded-clock stops of 10 us (and 500 us in the full set) and eight bad
  CRCs recovered within the 1 ms limit, a recovery during deflate pages,
  VC 0 frames passing stalled result frames, DR-12, DR-13, R2-5, an SRAM
  parity error, drift for 0.5 ms (4.8 ms in the full set) with no recovery,
  pages of 3,000 runs, plain pages right behind SRAM lookups, surplus
  bit-packed groups before an empty page, pages cut inside an RLE run,
  failed rows never selected, a bad-CRC run followed by silence recovered
  once, card resets with the forwarded clock stopped, a dec reset and a
  register read behind a scan command that waits, lost descriptors and
  drains across row groups, aborts meeting a look-ahead page or a slot
  release that waits for its grant, lost scan commands, each ended by
  exactly one status frame of status 1 in id order, also three or four in
  one burst and when the burst took page 0's descriptor or every frame of
  the row group, the last scan commands lost with only idle frames or a
  register read behind them, also after a dec reset, and a scan command too
  short to be read, descriptors of row groups in flight lost in
  an outage after eight bad CRCs, a retraining write or a clock stop, each
  row group ended by a status frame and the next one whole, failing deflate
  pages that share a row beat with delivered rows, a deflate page whose
  literal code space carries out of 16 bits followed by a good page on the
  same engine, and a staged head page at
  450 MB/s. Every case also checks the idle frame spacing and the link-up
  pin during a recovery. The full set (`tests/top/run.py --full`) passed
  93 cases at 246e7e7; it has 94 since d261e62 and was not run again.
- `make ci` passes on a fresh clone of d261e62 with an empty HOME in
  10 min 0 s (9 min 8 s at b3960df): lint with a Yosys elaboration, 1,186 test cases passed with
  the listed misses (the lane's rate_pages and the Icarus run), synthesis, the reset copy and port checks, nextpnr packing
  (with the device overfill as a listed miss), and eight planted faults, each
  caught, with one more shown equivalent. Two of the eight, F8 and F9, are
  the same inflate decoder fault under the inflate unit run and under
  top_bad_deflate_table (run record 2026-12-26-limit-check-valid).
- Huffman-only deflate pages run at 1.23 bytes a cycle (second literal a
  cycle), fixed 2.69, dynamic 2.63 and stored 3.99 (inflate unit rate cases,
  run record 2026-12-22-inflate-second-literal).
- Full-length rate runs (`make rates` at ebfa4c5, run record
  2026-12-23-rate-runs): stored pages 1,062 to 1,092 MB/s at widths 6 to 32,
  555.6 MB/s of selected values, 110.4 M off-chip dictionary values a second
  and 473.5 MB/s on
  default-strategy deflate pages with SRAM staging, each with the transmit
  credits held for part of the run and every frame checked against the
  model.
- Top-level rate case of four columns of unequal deflate pages with a
  staging area (top_rate_deflate_uneven, `tests/top/run.py --rate`):
  531.2 MB/s against 450 at eca6511 (398.5 MB/s at 0620901), and its
  quarter-size CI case top_stage_head_wait 533.9 MB/s (run record
  2026-12-23-staging-ports).
- Every unit has its own registered copy of its domain's reset (45 copies,
  checked in the synthesized netlist), and every valid and ready between
  units starts at a flip-flop. The transmit gearing is reset beside its pads,
  and the crossing check passes it.
- The route check fails on a hold violation and prints the hold result of
  every run, shown on a routed case on which nextpnr reports one.
- `make model` runs three Murphi models: the link messages and credit
  models with the credit rules that the RTL follows (freed counts summed in
  rx and held for tx) and the scheduler's pending-loss rule as built, and
  the scan id model of the control channel's rule for lost scan commands,
  with the last scan id of VC 0 frames and idle frames, gap marker counts,
  short scan commands and dec resets behind their CONTROL writes.
  9,584,376 states in 146 s, 7,778,240 in 69 s and 7,556,800 in 138 s at
  b3960df, no error, and each of 14 planted protocol bugs caught
  (`make -C formal/murphi planted`).
- Each external interface has a timing budget in the clock plan (receive
  link, transmit link and SRAM), with the bridge's, the board's and the
  part's figures marked assumed. No ECP5 document found gives the `DELAYF`
  tap delay, so its 25 ps is assumed too.
- Every port of `sambar_top` has a pin and an I/O standard from the pin
  plan, checked against the Trellis database.

### Open

- The complete design does not fit the device: it packs at 98,572 logic
  cells of 83,640 (117 %) and 199 of 208 block RAMs (commits b3960df and d261e62),
  against the specification's logic budget of 72,400 for release 1.0 and
  75,000 for release 1.1. It can therefore not be placed or routed, and no
  clock of the complete design has been timed. Known issue 1 gives the
  units and what limits them.
- Routed timing: no routed figure exists for the current design. The last
  netlist that fits (commit 6eb04c5, 91 %) was placed on two seeds, but its
  routing had not finished after two hours (known issue 2).
- Release items not run: routed closure on four seeds, line coverage, the
  netlist smoke test, and the four-state run under Icarus Verilog (Icarus
  still cannot parse the lane, the inflate decoder's always blocks and the
  receive writer).

### Known issues

1. The design is 18 % larger than the device (98,572 logic cells of 83,640,
   commits b3960df and d261e62; 98,561 at 8c2946f, 98,497 at 69456b8, 98,951 at 125d4e8, 97,734 at 2e67488, 94,428 at 8b54802 before the defect fixes, of which the
   scheduler's loss rules took about 2,900), and release
   1.1's lane growth is not possible on it (run record
   2026-12-22-complete-pack, listed as the `device TRELLIS_COMB` miss of the
   packing check). Out-of-context cells per unit against the specification's
   budget:

   | Unit | Cells each | Budget each | What limits it |
   |---|---|---|---|
   | decode lane (4) | 9,561 with its SRAM lookup and loader (commit 8d1835e, 9,348 at 0620901; about 8,200 without) | 6,500 | four fields of any width at any bit (about 2,400), the one-header-a-cycle parser (about 2,000), the issuer's 32-bit row arithmetic (about 1,800), the payload buffer (about 1,070), the lookup and loader (about 1,250) |
   | inflate engine (6) | 5,043 | 4,200 | the second literal a cycle (818); without it 4,225, but Huffman-only pages fall below one byte a cycle |
   | page scheduler | 12,993 and 26 block RAMs (commit edddf77; 12,570 at 0620901, 9,740 at f02e8a3 before the loss and drain rules) | 3,500 | staging (about 2,700, six packers and ring pointers), six engine ports (about 1,100), per-VC frame logic, 16-bit row-group compares of the loss rules |
   | link cores and supervisor | 6,045 | 5,000 | the receive writer's per-VC arithmetic (about 430), new functions (about 380) |
   | SRAM core | 2,364 (commit f02e8a3) | 2,600 with the lanes' pieces | eleven crossing FIFOs of 16 entries; with the lanes' pieces about 7,300 |
   | register bus and counters | 1,657 | 1,800 | met |
   | reset control and scan tracker | 235 | 500 | met |

   Attempts: the lane was reworked three times before this round (13,363,
   12,472 and 7,657 cells) and a byte-addressed lane was proposed and
   reviewed at 7,700 to 8,100, so it was not built; the scheduler had four
   passes before staging, a time-shared frame processor was reviewed at
   about 130 cells saved and not built, and its lane FIFOs moved to block
   RAM (about 700 cells for 16 block RAMs); the inflate engine had three
   passes before the second literal, a full second comparator bank (6,092
   cells, 74 to 78 MHz) and four trims after it (5,268 to 5,043). Block RAMs
   (199) are above the requirements' estimate of 154.
2. Routed timing is unknown for the current design, which cannot be placed.
   The first route (netlist e6baa9a, 90 %) failed dec at 60.43 MHz, inf at
   71.49 and rx at 120.83, each worst path starting at its domain's single
   reset register (run record 2026-12-22-first-route). The reset copies and
   registered boundaries that address this were routed on the netlist of
   6eb04c5 (91 %, seeds 1 and 2), but routing had 13,271 and 33,514 arcs left
   after two hours on a loaded machine and was stopped, so no routed clock,
   worst path, hold result or crossing check exists for it; the placer
   estimated dec at 52 to 54 MHz, rx at 60 to 77, inf at 78 (run record
   2026-12-22-second-route). A link branch routed without the reset copies
   met tx at 194.1 MHz and passed every crossing, the transmit gearing reset
   at 3.44 ns against 6.17 ns. The hold result of the first route's runs is
   not known (their logs were not kept); the route check now reports it.
3. Out-of-context timing misses (`make ooc`, a third above each clock):
   decode lane 97.98 to 101.75 MHz against 120 (seeds 1 to 4, commit
   15969ba; 101.06, 94.68, 94.12 and 98.09 at c7f9740, after the per-slot
   overflow check, whose issuer row arithmetic is the worst path on seed 3), inflate engine 82.4 to 88.1 against 100 (seeds 1 to 4, commit
   d58f167), scheduler 93.53 to 108.53 against 120 (102.77, 93.53, 104.11 and 108.53 on seeds 1 to 4, commit a9ede35, run record 2026-12-25-last-scan-id, not rerun after 70ecbae, which only shares the control channel's id distance; 96.77 to 103.12 at f2276c9 on the same machine; 101.51 to 104.22 at 493967e, run record 2026-12-23-lost-scan-ids; 100.62 to 103.65 at edddf77; 96.09, 98.15 and 93.36 at 0620901, 88.75 to 93.27 with this round's loss and staging rules before their timing repair, run records 2026-12-23-staging-ports and 2026-12-23-recovery-losses; 102.8 and 104.9 before the first loss rules), SRAM core 152.8 to 162.1 against 200, receive core 190.80 on one of
   three seeds against 200 and above 200 on the other two (commit 5f509ac, not rerun after 70ecbae, which derives the
   idle marker's count from the spare count; 190.51, 199.12 and 197.32 at
   f2276c9). The
   transmit core (204.1 to 208.5), packer, predicates and ctl units meet
   theirs. The lane's worst path is the parser's header walk, the inflate
   engine's the second-literal pair loop (peek, pair range test, shift
   choice, next peek), the scheduler's the loss and abort logic of its core, the SRAM core's
   the bus choice, the receive core's the framer's CRC into the trailer
   compare, each 60 to 75 % routing.
4. Lane rate: row groups of four 2,048-row pages run at 3.959 values a cycle
   against four (listed miss `lane rate_pages`), because each page boundary
   costs the issuer 7 cycles that it does not overlap with the previous
   page's last beats. The full-length lane rate runs measured 3.944 to 3.946
   at every width. The payload buffer reached 15 of its 16 slots on width-6
   hybrid pages in the full-length rate run lane_w6 against the derived bound
   of 14; the room rule now counts the write position after the segment
   being written (lane case payload_page_ends fails without it), and lane_w6
   passes its bound check with it.
5. Deflate rate on Huffman-only pages: 337.3 MB/s on four columns with a
   staging area against 450, while default-strategy deflate pages reach
   473.5 MB/s (full-length rate runs deflate_huffman and deflate_dynamic at
   ebfa4c5, run record 2026-12-23-rate-runs; 334.6 and 473.7 at f02e8a3). A
   look-ahead engine stays with its page until the page has drained from its
   ring, so on literal-only pages the engines' 1.22 bytes a cycle cannot all
   be used. The top-level rate cases had asked for a staging area larger
   than its 19-bit field and so ran without staging (370.6 and 312.2 MB/s).
   With a staging area of 524,287 words they run at 342.7 MB/s
   (top_rate_deflate, literal-only) and 327.9 MB/s
   (top_rate_deflate_typical) with the staging port rules of eca6511, the
   engines idle about 40 % of the time, and why the typical case runs below
   deflate_dynamic was not looked into (run record
   2026-12-23-staging-ports). Pages of unequal sizes run at 531.2 MB/s
   (top_rate_deflate_uneven). One stored column alone runs at 12.0 bytes a
   cycle.
6. DR-15: one column with a 512 KB dictionary on Huffman-only deflate pages
   of near-random indices returns 56.5 M values a second against 100 M
   (full-length rate run offchip_deflate at ebfa4c5, run record
   2026-12-23-rate-runs; 38.9 M before the staging fixes). The SRAM
   section's arithmetic bounds the case at 78.6 M, and it is recorded as a
   contradiction between the deflate and the off-chip rates.
7. The SRAM read capture edge (third edge after the address, three deselect
   cycles between a read and a write) rests on assumed part, board and I/O
   delays, with 0.40 ns of setup and 0.37 ns of hold margin, a window of
   0.77 ns, and the part releases the bus 4.9 ns before a write's data
   (clock plan, SRAM interface timing). The loop delay must be measured on
   the board.
8. A registered ready that a reset clears can still be high on the first
   edge of the reset, so a beat can move on that edge. The receiving unit
   drops it with its page and the sender is reset on the same edge, so the
   rule that no port accepts a transfer while the logic behind it is in
   reset holds from the second reset cycle. The lane's `answer_ready` is the
   answer FIFO's pointer compare and is high during reset (registering it
   broke `lane_sram_reset`).
9. `async_fifo` clears its pointers in the first cycle of its reset, so a
   crossing whose two sides enter reset a cycle apart can read a stale entry.
   The SRAM path's own crossing FIFO waits until the fourth cycle and avoids
   this; the other users of `async_fifo` do not.
10. Stream counters: a count can reach 243 events between two captures
    against its 8-bit limit of 255 when rx's clock returns late. The lanes'
    lookup and answer streams and the SRAM unit's streams are not counted
    (about 330 cells more). A second dec reset that closes a row group before
    the first one's status frame has been sent replaces that frame.
11. Transmit: a packer result frame can wait behind a packer status frame
    that has no VC 0 credit. A ctl frame holds at most four words. A lost
    register reply is not sent again. A tx reset skips one sequence number on
    each VC and holds one credit a VC until the bridge sees the gap, and the
    bridge then fails every row group whose scan was sent and whose status has
    not arrived, including scans not yet started.
12. A dec reset leaves the VCs of the reset row group with pending losses if
    the bridge lets its unsent frames become sequence gaps, and the next row
    group then fails with status 1 on those VCs (top_reset_dec_gaps). The
    interface therefore has the bridge withdraw those frames unnumbered.
13. Staging: `stage_abort` fails every column with a staging engine, even one
    whose staged words were all read. Only the identity engine has run in the
    scheduler's staging rate case. While head pages keep the write port busy,
    a look-ahead engine gets one write in eight, and a head page that leaves
    its ring stalls its lane for one trip through the SRAM path. The
    registered read, answer and ring-full flags of commit 097a73f were
    compared with the expressions they replace by temporary simulation checks
    over the unit suite on three seeds, not formally, and nothing in the
    suite checks that now. The ring-full count assumes that no answer arrives
    for a ring with nothing outstanding.
14. Icarus Verilog does not run the whole design: it cannot parse the lane,
    the receive writer and parts of the inflate decoder, so the four-state
    smoke run is a listed miss of the top-level runner. The control units and
    the SRAM part model run under Icarus in their own suites.
15. The ECP5 primitive models in sim/ecp5/ follow the vendor's documented
    behaviour as read here and are not checked against hardware. Training
    assumes every pair arrives within four bit times of pair 0 after its
    delay, cannot detect an 8-bit misalignment, and takes 76 us in the
    testbench, inside the recovery budget of 1 ms.
16. The transmit clock pair is forwarded edge-aligned, so the bridge must
    centre it with its own delay.
17. The Murphi messages model takes 137 to 160 s of its 300 s limit
    (9,584,376 states), and the scan id model 129 s (7,556,800 states,
    most of it the liveness proof on one thread). The link models leave out
    VC 0, several columns and corrupted VC fields, and the scan id model
    leaves out the data VCs, the pages and drains of lost row groups, and
    register messages sent behind a CONTROL write that resets dec
    (formal/murphi/README.md).
18. The reference model checks MSB-first bit packing only against its own
    decoder (pyarrow reads BIT_PACKED least significant bit first), and its
    hybrid cross-check with pyarrow covers values below 2^20.
19. The lane's row-group close at width 32 has two cycles of margin, and value
    slots past the row count keep stale values (the specification leaves
    them undefined).
20. A deflate page that fails on a distance before its start can emit up to
    about six queued commands' worth of bytes before its last beat. Its
    status is still 3, and its rows are failed with the row group.
21. The scheduler's engine FIFOs are written inside the engine port instead
    of using `async_fifo`, and the landed row count assumes rows land two
    cycles after their grant. The dec-to-inf reset crossing sits inside the
    scheduler, the inf-to-dec one in the top level.
22. The packer writes one frame buffer word a cycle (580 MB/s in the slowest
    case that needs 500, against 611 before). The F2 planted fault line keeps
    an explicit `[5:0]` slice on a 6-bit pointer.
23. The top-level testbench refers to names inside `sambar_top` (`clk_*`,
    `root_*`, `stream_*`, `sram_dq_drive`), so renaming one drops its checks
    instead of failing the build. An access exactly in the first cycle after
    a reset cannot be placed from the pins; the testbench checks the
    specification's window and prints the first beat after each release.
24. Rows that a page delivered before it failed stay selectable, for
    example most rows of a deflate page whose CRC-32 or ISIZE mismatch
    (status 4 or 5) arrives with its last beat. The row group fails, but its
    bitmap and values can hold those rows, as the specification's page
    stream and rows of a lane state. The lane unit testbench compares them
    exactly (rows_cut_delivered, rows_cut_page_status), but at the top level
    only top_gap_rows and top_parity_rows compare a failed row group exactly,
    and the three top_bad_deflate_rows cases check only that no row past the
    delivered bytes is selected. Rows past a failing page's delivered bytes
    that come back good were looked for in those cases and about 1,500 random
    row groups and never seen, so no case shows that fault failing. The
    timing of the skew FIFO's count and end, now read from block RAM, has not
    been checked.
25. Decode lane: index pages of an on-chip dictionary page that was cut
    short decode against the partial table, and their rows come back good. A
    page whose last payload word reaches the extractor after its flush keeps
    a body status 10 over its own status. In a row group that already fails
    with status 8, a dictionary page queued behind SRAM lookups loses its
    entry count. The hold of plain pages behind lookups has no cycle of slack
    against the issuer's pipeline (the SRAM testbench's queue check guards
    it), and the extractor's 5-bit count of pending drops is bounded at about
    18 by reasoning only. A hybrid page's bytes after its value count are
    still parsed, so a malformed run header there fails the page with status
    10 where the reference model does not.
26. Link: a dec reset that starts within 64 ctl cycles of a recovery's
    release can take the writer's previous acknowledge as its own, and the
    reset controller's acknowledge synchronizer is not held by the rx peer
    reset. `status[1]` rises with the training, about 90 ns before the
    link-up frame. The error pin lags its event by up to 2.7 us and also
    counts frames dropped for a bad header. After a card reset with the
    forwarded clock stopped for good, the engine sends the training pattern
    for ever. The eye scan starts as rx leaves reset, before the bridge's
    pattern arrives, so its first taps can see filler and widen the measured
    eye by a few taps. Training runs only at a card reset and in a recovery,
    the receive gearing has no start-up sequence like the transmit side's,
    lock and training-failed status bits pass two synchronizers in series,
    and the supervisor's `recovering` output is not connected. The crossing
    check's pattern for the new rx state root has not met a routed report.
27. `top_reset_ctl_powerup` with random initial values fails on Verilator
    seed 8, where the SRAM part model sees `sram_clk` high for 1.75 ns at
    3.5 ns, before any reset takes effect. CI runs seed 5. The cause (the
    behavioural PLL model or a real runt pulse) was not looked into.
28. Testbench limits: the idle spacing check catches only an idle frame
    right behind another, the link-up pin check allows 1 us, the sequence
    numbers of the link-up payload are not checked, and after a card reset
    one pattern repeat realigns the transmit words. `top_idle_stop`'s quiet
    period is set by absolute time, and `top_inf_reset_index` depends on
    where the engine's last partial word is lost. Several scheduler cases
    use holds in place of the setups of the faults they reproduce, and their
    failed masks are checked as subsets. A link-down just after a chunk
    closed, with one of its VCs still releasing, was not reproduced and has
    no case.
29. VC 0: frames from the oldest waiting scan command on keep their slots,
    so with all 16 slots taken the next VC 0 frame waits for credit until the
    running row group ends (stated in the interface). A register message can
    wait for every scan command ahead of it to be loaded, about 37 cycles
    each. The timing of the 4-bit read offset in front of the receive
    buffer's VC 0 read has not been checked.
30. The reference model predicts a scan with no active column with the
    scan's row count and a bitmap, where the engine returns a status frame of
    0 rows and no result frame. Only a 0-row scan is tested.
31. Scheduler losses: a lost scan command is found from the last scan id
    that the next VC 0 frame, or the next idle frame, carries, and only
    because the bridge numbers scan commands consecutively (from 0 after a
    card reset), puts its last scan id in every VC 0 frame's tag and every
    idle frame, takes both of an idle frame's fields at one moment, and
    sends idle frames at least every 100 us while it has nothing it may
    send. The lost row group then gets one status frame (status 1, failed
    mask 15, row count 1) in id order. No committed case has a bridge that
    breaks these rules (design review LT-3, LT-4), and a dec reset that
    meets a lost scan found at its own CONTROL write (scan id model
    scenarios 10 and 11) has no directed RTL test, so none of the three
    outcomes that the interface description gives for it (the dec reset's
    status frame, the lost scan's own, or none) has been run on the RTL.
    The abort of a lost scan drains both VCs of every column, so a gap marker of the next row group
    on a column that had nothing of the lost one becomes a pending loss, and
    that row group fails with status 8 or at the loss bound instead of at
    once with status 1 (LI-6). A pending loss (a gap marker that a drain has
    released) fails a row group whose next descriptor on that VC reaches the
    engine more than 170 us after its column needs it, and a row group whose
    descriptor was lost fails only at that bound, up to 182 us after its
    column needs the descriptor. The link then stays quiet for longer than
    the top-level testbench's default no-progress limit of 150 us, so
    top_recovery_lost_descriptor and its _retrain, _stop and _stop_long
    variants and top_sched_drain_gap run with `stall_us=400`. Column-wide
    aborts (link-down, inf reset, staging) still fail the next row group's
    look-ahead page. Each descriptor check takes one cycle more for its
    registered compares, which no rate run has measured yet.
