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
| formal/murphi/README.md | the two Murphi models of the link protocol |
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
| `make model` | both Murphi models of the link protocol (outside CI) |

Test command: `make ci`

`build/` holds every generated file. Stages rerun when the content of their
inputs changes, not their dates.

## Status

Figures come from commit 6f73e82, whose `.ci/run` passed on a fresh clone
with an empty HOME, and from the runs recorded in runs/, unless a line names
another commit or run.

### Met

- The whole main path runs end to end at full width: 16 receive pairs driven
  bit by bit at 600 Mb/s with per-pair skew and a drifting forwarded clock,
  training, four columns mixing stored and deflate pages through six inflate
  engines and four lanes at four values a cycle, predicates, combine, packing
  and the 8-pair transmit link. The top-level testbench passes 9 cases
  against the reference model, credit stalls and bad CRCs included.
- `make ci` passes on a fresh clone of 6f73e82 with an empty HOME in
  11 min 17 s: lint, 495 test cases passed with one listed miss, synthesis,
  nextpnr packing, and six planted faults, each caught, with one more shown
  equivalent.
- The design fits the device: 74,961 logic cells of 83,640 (89.6 %), 37,309
  flip-flops and 175 of 208 block RAMs (packing of commit 7b78081, run
  record of the third packing for the per-unit figures).
- The whole design has been placed and routed once on the LFE5U-85F-8 in
  CABGA756 (netlist of commit e6baa9a, the `make pnr SEED=1` flow of commit
  3ca5359, every clock constrained, no allow-fail option): routing
  completed in 59 minutes, the ctl, sram and tx clocks meet their targets,
  43 clock crossings are classified with all but one group inside their
  bounds, and the routed configuration packs into a bitstream (run record
  2026-12-22-first-route, with the placement picture).
- `make model` runs both Murphi models of the link protocol: the messages
  model in 228 s (7,920,480 states) and the credit pipeline model in 135 s
  (8,196,032 states) on a loaded machine, each under the five-minute limit
  (commit 50f0293; the models do not read the RTL).
- Every port of `sambar_top` has a pin and an I/O standard from the pin
  plan, checked against the Trellis database.
- Out-of-context timing at a third above the clock (`make ooc`): scheduler
  122 to 129 MHz, packer 135 to 142 MHz and predicates 243 to 249 MHz
  against 120 (seeds 1 to 3, predicates 1 and 2).
- Selected values return at 580 MB/s or more in every values-mode mix that
  the lanes can feed at 500 MB/s, and keep pace with the lanes in the others
  (packer unit test, eight rate cases).

### Open

- Timing is not met on the routed design: dec 60.43 MHz against 90, inf
  71.49 MHz against 75 and rx 120.83 MHz against 150 (netlist of e6baa9a,
  seed 1), and dec 56.68 and rx 128.19 MHz with inf met at 75.64 (final
  netlist of 7b78081, seed 4); run record 2026-12-22-first-route. The hold
  result of those runs is not known: nextpnr-ecp5 reports hold only when a
  path fails, and their logs were not kept. The route check now fails on a
  hold violation (seen on `tests/flow/hold_case.v`) and prints the result.
- Not built: the SRAM controller, dictionary loader and staging, the register
  bus and stream counters, the link supervisor and link recovery, and the
  per-domain reset control. Their ports are in place.
- Release items not yet run: full-length rate runs, line coverage, the
  netlist smoke test, the four-state run under Icarus Verilog, and the
  routed run on four seeds with every clock met.

### Known issues

1. Routed timing fails on three clocks (dec 60.43, inf 71.49 and rx 120.83 MHz
   against 90, 75 and 150, netlist of commit e6baa9a). Each worst path starts
   at its domain's single reset register, whose net crosses the device (2.6 to
   6.9 ns) before the path's own logic, because resets gate readiness in
   combinational logic. The dec path then runs without a register from lane
   2's page readiness through the scheduler's head choice into the receive
   buffer's release logic, 12 LUTs and 14.35 ns of routing. Planned fix: a
   registered reset copy per unit and a registered lane readiness toward the
   scheduler; not yet built or routed. Yosys merges identical copy registers
   even when they carry `keep` (seen on a small case), so the copies must
   differ in structure or be instantiated. The crossing check fails on the
   reset controller's `tx_hold` into the transmit gearing (7.91 ns against
   6.17 ns). At 90 % of the device router2 did not converge on any of five
   runs and the default router took an hour. The final commit's netlist
   (74,961 logic cells) routed on seed 4 in 69 minutes with dec 56.68 and rx
   128.19 MHz failing and inf 75.64 MHz meeting its clock, again with the
   reset at the head of both failing paths; with timing-driven placement off
   it gave dec 52.71, inf 72.71, rx 118.40 and tx 106.86 MHz.
2. Decode lane area: 7,657 logic cells each against the requirements'
   estimate of 3,000 (commit 7b78081). Attempts: the first structure
   (13,363), a trim (12,472), skipping run headers with the extractor's bit
   pointer (prototyped larger), and the rework of both halves (7,657). The
   four fields of any width at any bit position need shift networks of about
   1,700 LUT4 alone, the one-header-a-cycle parser about 3,000 cells and the
   issuer about 1,700.
3. Inflate engine area: 4,338 logic cells each against 3,300 (commit 72fda09),
   after three passes from 7,735 (to 5,623, 4,627 and 4,338). What remains is
   mostly the comparator banks (about 980), the bit buffer and peek selector
   (about 800), the copy unit (about 600) and the CRC-32 (about 290). Reaching
   the estimate needs another structure for the decode loop.
4. Scheduler area: 5,361 logic cells against 2,500, after four passes from
   7,396 (to 6,740, 6,015, 5,561 and 5,361). A time-shared frame processor is
   not built, because the read arbiter needs every VC's request each cycle and
   one more cycle of turnaround would lower the one-column rate (12.64 bytes a
   cycle). The six engine ports take about 970 LUTs.
5. Link area: receive core 4,354 and transmit core 1,278 logic cells, 5,632
   against the estimate of 4,000 for the whole link. `make ooc` measures the
   cores, because the pin primitives cannot be packed out of context.
6. Out-of-context timing misses: decode lane 104.1 to 104.9 MHz against 120
   (commit 7b78081), inflate engine 92.2 to 95.5 MHz against 100 (commit
   72fda09), receive core 199.2 and 199.5 MHz on seeds 2 and 3 against 200
   (203.6 on seed 1), transmit core 198.1 MHz on seed 1 against 200 (209.8
   and 213.5 on seeds 2 and 3). All close above their own clocks alone, but
   out of context neither resets nor the paths between units are timed
   (known issue 1). The lane's
   worst path is the parser's header walk (position, header bytes, header
   length, next position), about 70 % routing. The inflate engine's is the
   peek through the literal comparators into the length table.
7. Huffman-only deflate pages run at 0.989 bytes a cycle against at least 1.0
   (listed miss `rate_huffman_only`). One literal a cycle cannot reach it, and
   the second-literal decode is not built.
8. Block RAMs: 175 against the estimate of 154. Inflate engines use 17 each
   (literal table), lanes 9 (run FIFO), the packer 17 (skew FIFO values) and
   the scheduler 10 (the four home engines' output FIFOs), against 16, 8, 6
   and 6 planned.
9. The freed counts cross to tx as a held snapshot, not as the two Gray counts
   that the Murphi model checked, so they stand still during a link outage,
   and a flush releases one slot per VC a cycle. The models were not rerun for
   these differences.
10. The Murphi messages model took 228 s of its 300 s limit on a loaded
    machine, so it can time out on a busier one. The models leave out VC 0,
    several columns and corrupted VC fields (formal/murphi/README.md).
11. Resets: no per-domain reset sequencing yet. A dec reset alone would break
    the transmit queue, whose tx side resets only with the tx domain, and
    would not reset the engines. Reset tests in mid-traffic wait for the reset
    control. The receive writer's registered slot position is not cleared by
    the writer's own reset, which matters only if that reset could come in
    the middle of a frame while the framer runs.
12. One transmit queue: a status frame on VC 0 waits behind a result frame
    that has no VC 1 credit.
13. Icarus Verilog does not yet run the lane: the parser has index errors,
    and the issuer stops at an enum assignment and an internal assertion on
    its queue, so the four-state smoke run is a listed miss of the top-level
    runner. The extractor's streaming concatenation that stopped it before
    is gone. The inflate decoder's rewrite for Icarus was not proven
    equivalent; its unit tests give the same results cycle for cycle.
14. The ECP5 primitive models in sim/ecp5/ follow the vendor's documented
    behaviour as read here and are not checked against hardware. Training
    assumes every pair arrives within four bit times of pair 0 after its
    delay, and the pattern cannot detect an 8-bit misalignment. Training now
    centres one pair at a time and takes 76 us in the testbench (at most
    about 90 us), inside the recovery budget of 1 ms.
15. The transmit clock pair is forwarded edge-aligned, so the bridge must
    centre it with its own delay.
16. SRAM dictionary pages and the top-level cases top_offchip and
    top_deflate4 fail with status 7 until the SRAM path is built; they are
    listed misses of the top-level runner.
17. The reference model checks MSB-first bit packing only against its own
    decoder (pyarrow reads BIT_PACKED least significant bit first), and its
    hybrid cross-check with pyarrow covers values below 2^20.
18. Each lane page costs 5 to 10 cycles of setup and flush, one more at its
    start since the parser works on page beats, and the lane takes no page
    beat for a cycle after each page's first beat. Multi-page row groups of
    2,048-value pages are estimated at about 3.9 values a cycle. No test
    measures a multi-page row group's rate.
19. The lane's readiness rule is free of deadlock only while about 55 runs
    fit its run FIFO, shown by reasoning for the earlier front end and not
    redone for the current one, and no test puts more than 41 runs in a page.
20. The lane's row-group close at width 32 has two cycles of margin: the
    issuer finds the page's end marker in the stages behind its run queue,
    and this depends on the parser running about five words ahead.
21. In a row group's last beat, value slots past the row count keep stale
    values instead of zero. The specification leaves them undefined and no
    test checks them.
22. A deflate page that fails on a distance before its start can emit up to
    about six queued commands' worth of bytes before its last beat, because
    the check now sits in the copy unit. Its status is still 3, and its rows
    are failed with the row group.
23. The scheduler's engine FIFOs are written inside the engine port instead of
    using `async_fifo`, so the pointer and fetch logic exists in two forms,
    and the home and shared engines' output FIFOs differ (block against
    distributed RAM). The landed row count is derived on the assumption that
    rows land exactly two cycles after their grant, and a tag mismatch on a
    later frame is aborted 2 to 3 cycles later than before, with the same
    status.
24. The inflate engine's copy unit takes the scheduler FIFO's ready without
    a register, on about 150 loads including the 16 window RAM enables. The
    floorplan keeps each engine's port in the engine's region for this path.
25. The packer writes one frame buffer word a cycle, so a complete piece can
    wait up to 3 cycles while four columns' words are written (580 MB/s in
    the slowest case that needs 500, against 611 before). The F2 planted
    fault line keeps an explicit `[5:0]` slice on a 6-bit pointer.
