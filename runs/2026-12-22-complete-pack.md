# Complete design packed: 114 % of the device

Run on 2026-12-22 with `make pack` (Yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5
`--pack-only`, LFE5U-85F-8 CABGA756) on main at 57256ab, the first commit with
every unit of the requirements built: SRAM path with lookups, loader and
staging, register bus and counters, link supervisor, single-domain resets,
registered reset copies and unit boundaries, and the inflate engine's second
literal a cycle. The units were also synthesized and packed alone with
`flow/unit_stat.sh` and `nextpnr-ecp5 --out-of-context --pack-only`, or placed
with `make ooc`, as the line names.

```
Info: 	              DP16KD:     199/    208    95%
Info: 	          TRELLIS_FF:   50336/  83640    60%
Info: 	        TRELLIS_COMB:   95753/  83640   114%
check_reset_copies: 44 separate copies of 44
```

| Unit | Cells each before (7b78081) | Cells each now | Budget each | Count |
|---|---|---|---|---|
| decode lane | 7,657 | 9,388 (`make ooc`, eae6879) | 6,500 | 4 |
| inflate engine | 4,338 | 5,043 (`make ooc`, d58f167) | 4,200 | 6 |
| page scheduler | 5,361 | 9,560 and 26 block RAMs (`make ooc`, dc45d51) | 3,500 | 1 |
| combiner and packer | 2,812 | 2,812 | 2,800 | 1 |
| predicate unit | 1,168 | 1,168 | 1,175 | 4 |
| receive and transmit cores, supervisor | 5,632 | 6,045 | 5,000 | 1 |
| SRAM core | - | 2,268 (`make ooc UNIT=sram_core`) | 2,600 with the lanes' pieces | 1 |
| register bus and counters | - | 1,657 | 1,800 | 1 |
| reset controller and scan tracker | about 100 | 235 | 500 | 1 |

The whole design grew from 74,961 to 95,753 logic cells. About 5,000 of the
growth is the SRAM path's lane pieces (lookup and loader, 1,257 a lane) and
core, 4,200 the scheduler's staging and registered lane FIFOs, 4,200 the
second literal in six engines, 2,000 the register bus, counters and reset
control, 1,700 the lanes' own rate and boundary changes, and the rest the
link's new functions. The tx reset alone (CONTROL bit 4, merged later) adds
58 and the inflate trims of d58f167 take off about 1,350.

The design can therefore not be placed. A `make pnr SEED=1` on this netlist
(static placer, floorplan hook) ran its analytic placement for 28 minutes,
and the logic cells' overlap stayed at about 20 % through more than 1,000
iterations and two strict legalisations, as it must with 14 % more cells than
sites:

```
Info: overlap: COMB=19.9%, FF=1.7%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 98607 cells...
```

The run was stopped there. The specification's
logic budget (72,400 for release 1.0) is missed by about 23,000 cells. Each
unit's attempts and what limits it are in the README's known issues. No
function, width, rate or depth was cut to save area, and the units were not
timed in place.
