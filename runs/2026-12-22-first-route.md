# First place and route of the whole design

Run on 2026-12-21 and 22 with nextpnr-ecp5 on the netlist of commit e6baa9a
(75,564 logic cells, 90 % of the LFE5U-85F), using the flow that `make pnr
SEED=1` runs from commit 3ca5359: `--placer static --seed 1`, the default
router, the floorplan hook with each engine's scheduler port in the
engine's region, `--ignore-rel-clk`, every clock constrained from the LPF,
and no allow-fail or allow-unconstrained option. Placement took about 17
minutes and routing 59 (`Router1 time 3551.72s`). Routing completed, three
clocks failed, and nextpnr therefore stopped with an error after writing
its report and configuration.

![placement](2026-12-22-first-route.png)

The picture shows one tile per 4 by 4 pixels, coloured by the unit with
most cells in it: inflate engines in reds, oranges and pinks along both
edges of their three bands, lanes in blues across the middle, predicates in
green, packer in teal, scheduler in violet and link receive and transmit in
olive at the left and right. White rows are the block RAM rows.

```
Info: 	          TRELLIS_IO:      98/    365    26%
Info: 	              DP16KD:     175/    208    84%
Info: 	          TRELLIS_FF:   37311/  83640    44%
Info: 	        TRELLIS_COMB:   75564/  83640    90%
Info: Routing complete.
Info: Router1 time 3551.72s
Info: Max frequency for clock '$glbnet$clk_sram': 964.32 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock   '$glbnet$clk_tx': 193.42 MHz (PASS at 150.01 MHz)
ERROR: Max frequency for clock  '$glbnet$clk_inf': 71.49 MHz (FAIL at 75.00 MHz)
ERROR: Max frequency for clock   '$glbnet$clk_rx': 120.83 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock  '$glbnet$clk_ctl': 264.13 MHz (PASS at 50.00 MHz)
ERROR: Max frequency for clock  '$glbnet$clk_dec': 60.43 MHz (FAIL at 90.00 MHz)
```

## Utilization per unit

Logic cells and block RAMs placed for each unit, counted by
`flow/draw_placement.py` from the cell names and source files, against the
requirements' estimates. About 4,300 cells could not be given to a unit
(carry cells that nextpnr renames, and logic without a source file), so the
unit figures are slightly low.

| Unit | Logic cells | Estimate (LUTs) | Block RAMs | Estimate |
|---|---|---|---|---|
| Inflate engines (6) | 23,209 | 19,800 | 102 | 96 |
| Decode lanes (4) | 30,034 | 12,000 | 36 | 32 |
| Predicate units (4) | 4,825 | 6,000 | 0 | 4 |
| Page scheduler | 5,232 | 2,500 | 10 | 6 |
| Combiner and packer | 2,759 | 3,000 | 17 | 6 |
| Link receive and transmit | 5,225 | 4,000 | 10 | 8 |
| Not attributed | 4,280 | | | |
| SRAM path, register bus | not built | 3,800 | | 2 |

## Worst paths

Every failing clock's worst path starts at its domain's reset register. One
register drives each domain's reset, the reset gates readiness in
combinational logic, and its net crosses the device before the path's own
logic starts.

| Clock | Period | Worst path | Logic | Routing |
|---|---|---|---|---|
| dec | 11.11 ns | reset, lane 2's parser readiness, scheduler head choice, receive buffer release for VC 2 (12 LUTs) | 2.19 ns | 14.35 ns |
| inf | 13.33 ns | reset (6.86 ns from column 17 to 116), engine 5's port input valid, decoder bit buffer | 2.02 ns | 11.97 ns |
| rx | 6.67 ns | reset (3.66 ns), framer header valid, framer state | 1.12 ns | 7.16 ns |

Out of context the same units closed at 92 to 106 MHz (dec and inf units)
and 195 to 204 MHz (receive core), because there a reset is a port and the
paths between units are not timed. The dec path also shows a chain with no
register across three units: the lane's page readiness feeds the
scheduler's head choice, which feeds the receive buffer's release.

## Checks

`flow/check_crossings.py` on the routed report classified 43 crossings.
All Gray pointers, handshakes, held buses and FIFO storage are within
their bounds (worst 3.52 ns against 6.17 ns, the training-done bit into
tx). It fails on one group: the reset controller's `tx_hold`, which resets
the transmit gearing and the tx reset synchronizer, arrives 7.91 ns after
its ctl edge against a bound of 6.17 ns. `ecppack --compress` packs the
routed configuration into a 1.8 MB bitstream.

Correction, made after these runs: the line above first said that
nextpnr-ecp5 does no hold analysis. It does. After routing it prints
"N Hold/min time violations" with each failing path and an ERROR line, and
exits non-zero, but only when N is above zero, so a clean log has no hold
line at all (shown on the small case `tests/flow/hold_case.v`). The logs of
these runs were not kept and the route check of the time did not look for
those lines, so their hold result is not known. The route check now fails on
any hold line and prints the hold result of every run.

## Router attempts

router2 was tried first on this netlist (seeds 1 and 2 with this
floorplan, seed 1 with the engine ports outside the regions and seed 1 with
no floorplan) and on the 92 % netlist of commit 6463e45 (seed 2). On every
run its count of overused wires fell to a minimum of 13,000 to 23,000 after
7 to 14 iterations and then grew again, so those runs were stopped and
`make pnr` went back to the default router, which completed here. A run
with the heap placer was stopped in its fourth routing iteration.

## Netlist of the final commit

The netlist of commit 7b78081 (74,961 logic cells, 89.6 %) was routed with
the same options plus `--no-tmdriv`, which turns off timing-driven
placement, on seed 1. Routing completed in 53 minutes (`Router1 time
3178.84s`). Without timing-driven placement every clock came out slower
than in the first run except inf, and tx failed too:

```
Info: Max frequency for clock '$glbnet$clk_sram': 363.77 MHz (PASS at 150.01 MHz)
ERROR: Max frequency for clock   '$glbnet$clk_tx': 106.86 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock  '$glbnet$clk_inf': 72.71 MHz (FAIL at 75.00 MHz)
ERROR: Max frequency for clock   '$glbnet$clk_rx': 118.40 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock  '$glbnet$clk_ctl': 261.30 MHz (PASS at 50.00 MHz)
ERROR: Max frequency for clock  '$glbnet$clk_dec': 52.71 MHz (FAIL at 90.00 MHz)
```

Its dec path again starts at the dec reset register. The crossing check
gives the same result (43 crossings, `tx_hold` at 7.37 ns against 6.17 ns).

The same netlist with the `make pnr` options on seed 4 routed in 69 minutes
(`Router1 time 4124.67s`). inf now meets its clock, and dec and rx still
fail, their worst paths again starting at the dec and rx reset registers
(5.27 and 3.86 ns of route to the first load):

```
Info: Max frequency for clock '$glbnet$clk_sram': 862.81 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock   '$glbnet$clk_tx': 176.90 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock  '$glbnet$clk_inf': 75.64 MHz (PASS at 75.00 MHz)
ERROR: Max frequency for clock   '$glbnet$clk_rx': 128.19 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock  '$glbnet$clk_ctl': 267.81 MHz (PASS at 50.00 MHz)
ERROR: Max frequency for clock  '$glbnet$clk_dec': 56.68 MHz (FAIL at 90.00 MHz)
```

The crossing check again fails only on `tx_hold` (8.15 ns). Seeds 1 to 3 of
this netlist had not finished routing when this record was written.

## Next

Give each unit its own registered copy of its domain's reset, so that the
domain-wide net only reaches one register per unit, and register the lanes'
page readiness toward the scheduler. Both act on the heads of all three
failing paths. Not run to completion: seeds 2 to 4 of the first netlist,
and seeds 1 to 3 of the final commit's netlist.
