# Full-length rate runs

These runs measure the rates of the requirements on cases of at least 4 MB of page data, so that start-up is well under 1 % of a run. They run outside CI.

```
python3 tests/rates/run.py                     # every case, about 40 minutes on four cores
python3 tests/rates/run.py --only stored_w6 lane_w32
```

`cases.py` builds each case with the reference model (`model/sambar`) and the runner writes it into `build/rates/cases/`, where it is kept until the model or `cases.py` changes. The runner prints one line per case with its verdict, then the measured figures, and writes them to `runs/rates/<case>.txt`. A case passes when its testbench passes, every floor is met and at least 4 MB of page data were counted. A listed miss is run like any other case and printed as `MISS` with its reason.

## Top level

Top-level cases run `tests/top/top_tb.sv` with `rate_probe.sv` bound into `sambar_top`. The testbench checks every transmitted frame against the model, as in CI. The probe counts handshakes and cycles of the design itself: page bytes and beats into each lane, row beats out of each lane, inflated bytes and busy cycles of each engine, and result bytes into the transmit queue. Its rates are taken from the first page beat to the last row group's end beat.

The bridge holds the transmit credits for 800 us of every top-level case (from 1 ms, or from 5 ms where a 512 KB dictionary loads first), so that the packer, the lanes and the receive link stall in the middle of the run. Cycles inside the hold are left out of the rates. A case fails when the transmit queue never refused a beat, because the stall did not reach the design.

The top-level testbench sizes its arrays for CI cases and returns credits after a fixed delay only, so the runner builds a copy of it in `build/rates/` with larger arrays and the credit hold (plusargs `tx_hold_from_us` and `tx_hold_us`). The runner stops if the lines it changes are no longer found.

## Lane

The lane cases run the decode lane's unit testbench (`tests/unit/lane/lane_tb.sv`) on one column of about 4 MB, with 16-byte page beats and no stalls. At the top level the link carries 1.13 GB/s, so four lanes at four values a cycle can only be fed at 6 bits. The lane's own rate at 8 bits and up is therefore measured below the top level. The figure of each row group is its rows divided by the cycles from its first row beat to its last.

## Cases

| Case | Level | Contents | Floor |
|---|---|---|---|
| `stored_w6` to `stored_w32` | top | four stored columns at widths 6, 8, 13, 17 and 32 (1 and 3 bit-packed, 3 most significant bit first, 2 and 4 hybrid), four row groups of 2,048-row pages, bitmap mode | 1,000 MB/s of page data |
| `lane_w6` to `lane_w32` | lane | one column at the same widths and at 24 and 28, a row group each of bit-packed pages in both bit orders, of hybrid pages with 0.3 and 0.6 chance of repeats and of hybrid pages in bit-packed runs of 128 values | 4.0 values a cycle |
| `values_w32` | top | two stored columns at width 32, every row selected, 32-bit values | 500 MB/s of results |
| `deflate_huffman`, `deflate_dynamic` | top | four PLAIN INT32 deflate columns of equal size, Huffman-only or zlib default, values mode | 450 MB/s inflated, 1.0 byte per unstalled engine cycle |
| `offchip_values` | top | 17-bit indices into a 131,072-entry SRAM dictionary, every row returned | 400 MB/s of results (100 M values a second) |
| `offchip_deflate` | top | the same with indices spread exponentially, dictionary and index pages Huffman-only (the case of DR-15) | 400 MB/s of results |
