# Part models

`sram_part.sv` is the board's SRAM as seen at its pins: 512K words of 36 bits (four bytes, each with its parity bit `sram_dq[32 + j]`), pipelined, with single-cycle deselect. It connects by name to the SRAM pins of `sambar_top` and runs under Verilator with `--timing` and under Icarus Verilog.

## Behaviour

A clock with `sram_adsc_n` low starts an access at `sram_addr` when `sram_ce_n` is low and deselects the part when it is high. A clock with `sram_adsc_n` high repeats the last access at the same address while the part is selected, so an idle cycle after a read keeps the part reading unless it is a deselect. An access is a write when `sram_bwe_n` is low and at least one `sram_bw_n` bit is low, and it takes the data on `sram_dq` at the same clock. Otherwise it is a read. The read data is loaded into the output register at the next clock and driven while `sram_oe_n` is low, so the controller samples it at the second clock after the address.

The timing figures are parameters, all assumed (a 200 MHz speed grade run at 150 MHz):

| Parameter | Value | Meaning |
|---|---|---|
| `T_CYCLE_MIN`, `T_HIGH_MIN` | 5.0, 2.0 ns | clock period, high and low time |
| `T_SETUP`, `T_HOLD` | 1.4, 0.4 ns | every sampled input, write data included |
| `T_CO`, `T_OH` | 3.0, 1.3 ns | read data valid after its clock, held after the next |
| `T_CLZ`, `T_CHZ` | 1.3, 3.0 ns | output driven and released after a clock |
| `T_OEV`, `T_OELZ`, `T_OEHZ` | 3.0, 0, 3.0 ns | the same from `sram_oe_n` |

Outside the window in which read data is valid, the driven bus carries the inverted word, whose every byte then fails its parity check. With the clock centred in the controller's cycle, a read followed by a write needs two deselect cycles between them, and a write can be followed by a read at once.

## Checks

Every check prints a line beginning `ERROR` and counts into `errors`. The simulation stops with `$fatal` at `ERROR_LIMIT` errors (default 1), and a testbench that sets a higher limit must fail when `errors` is not 0 at its end. Checks start at the second clock with known control pins.

| Check | Failure when |
|---|---|
| contention | a write while the part drives the bus or released it less than `T_SETUP` ago, the part driving inside a write's hold time, or the bus reading other than what the part drives |
| unwritten read | a read of a word with any byte never written |
| setup and hold | a sampled pin changing inside the window of a clock: `sram_adsc_n`, `sram_adv_n` and `sram_bwe_n` at every clock, `sram_ce_n` and `sram_addr` when `sram_adsc_n` is low, `sram_bw_n` when `sram_bwe_n` is low, `sram_dq` at a write |
| clock | a period below `T_CYCLE_MIN`, or a high or low time below `T_HIGH_MIN`, at a clock that strobes the part or finds it selected (a short pulse while the part is deselected and sees no strobe does nothing) |
| pins | `sram_adv_n` not high, `sram_zz` not low, an unknown control, address or write data |

Under Verilator, a second driver on the bus is seen only on bits where it drives 1 and the part drives 0, because Verilator resolves the two drivers by OR. Under Icarus Verilog every overlap reads as X and is caught.

## Parity errors

`+sram_flip_parity=ADDR` (hexadecimal word address) with `+sram_flip_lane=N` (0 to 3, default 0) inverts that parity bit after every write to the word. The task `flip_parity(address, lane)` inverts a stored bit once.

## Self-test

```
python3 tests/models/run.py
```

builds `sram_part_tb.sv` under both simulators and runs a controller that writes, reads and turns the bus around correctly, and then one fault at a time, each of which must be reported: a single deselect cycle between a read and a write, idle cycles without a deselect, a second driver, an unwritten read, late setup, the clock aligned with the controller's outputs (hold) and a burst advance.
