# Second route: registered reset copies and unit boundaries

Run on 2026-12-22 with `make pnr SEED=1` and `SEED=2` side by side (static
placer, default router, floorplan hook, every clock constrained, no
allow-fail option) on the netlist of commit 6eb04c5: the design of the first
route with one registered reset copy per unit instance (26 copies, checked in
the netlist), registered valid and ready on the lane, scheduler and inflate
boundaries, and the transmit gearing reset beside its pads. The SRAM path,
register bus, counters, supervisor and reset control were not yet in it. The
machine was shared with eight other jobs for most of the run.

```
Info: 	              DP16KD:     175/    208    84%
Info: 	          TRELLIS_FF:   39371/  83640    47%
Info: 	        TRELLIS_COMB:   76356/  83640    91%
```

Placement took 18 and 20 minutes (simulated annealing 1,096 and 1,204 s). The
placer's timing estimates, which the first route's final figures exceeded by
about a seventh:

| Clock | Target | Seed 1 estimate | Seed 2 estimate | First route, routed (e6baa9a, seed 1) |
|---|---|---|---|---|
| dec | 90 | 52.02 | 53.77 | 60.43 |
| inf | 75 | 78.28 | 77.83 | 71.49 |
| rx | 150 | 77.14 | 60.19 | 120.83 |
| sram | 150 | 196.73 | 137.42 | pass |
| tx | 150 | 179.05 | 187.37 | pass |
| ctl | 50 | 228.15 | 215.05 | pass |

Routing did not finish. After two hours of routing, seed 2 still had 13,271
arcs to route and seed 1 33,514, falling by about 2,000 arcs every 15 minutes
on seed 2, against the first route's 59 minutes at 90 % on an idle machine:

```
Info:     811000 |   285389     520581 |  556   444 |     13271|      45.86    7162.05|
Info:     756000 |   250202     500887 |  547   453 |     33514|      22.71    7030.75|
```

The runs were stopped at the end of the session, so this route gives no
routed clock figures, no worst paths, no hold result and no crossing check,
and the reset and boundary changes are not shown to have lifted dec or rx.
The placer's estimates are no better than the first route's. A separate
`make pnr SEED=1` on a link branch of the same day (75,325 cells, without the
reset copies) routed with tx at 194.1 MHz, rx 114.4, dec 65.8 and inf 72.8
failing, and the crossing check passing all 48 crossings with the transmit
gearing reset at 3.44 ns against its bound of 6.17 ns (was 7.91 ns); its
worst paths were not read.

The complete design packs at 112 to 114 % of the device (run record
2026-12-22-complete-pack), so no later netlist can be placed until its area
comes down.
