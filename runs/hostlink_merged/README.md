# Host link out of context after the training limits and the read-tag table

The training limits (`runs/hl_train_limits`) and the read-tag table (`runs/tag_buffers`) each met `hl_rx_clk` alone on seed 2, 214.82 and 199.88 MHz. Together the receive half missed 200 MHz on all three seeds of `make hostlink-ooc-seeds`.

## Cause

Every seed ended on the marker timing of `hl_rx_train`: a lane's `arrive` stamp, the compare with `arrive_first` on all ten lanes and the AND into `all_same`, in five LUT levels and 3.88 ns of routing out of 5.19 ns.

```
Info:   clk-to-q  0.40  0.40 Source train.lane[0].arrive_TRELLIS_FF_Q_1.Q
Info:    routing  0.89  1.29 Net train.lane[0].arrive[0] (66,36) -> (66,39)
...
Info:      setup  0.00  5.19 Source train.apply_LUT4_Z_C_LUT4_Z_B_TRELLIS_FF_Q.M
Info: 1.31 ns logic, 3.88 ns routing
```

## Fix

Each lane registers its own compare. The stamps settle at stamp 8 and the decision reads `all_same` at stamp 10, so the extra cycle costs nothing.

## Results

`make hostlink-ooc-seeds`, nextpnr-ecp5 0.11.1, `--placer static`:

| Seed | `hl_rx_clk` before | `hl_rx_clk` after | `core_clk` in `hl_rx` after | `hl_tx_clk` |
|---|---|---|---|---|
| 1 | 197.12 (FAIL) | 205.00 | 218.72 | 217.53 |
| 2 | 192.60 (FAIL) | 202.68 | 196.73 | 207.81 |
| 3 | 199.68 (FAIL) | 204.42 | 200.32 | 217.86 |

The receive half takes 2,954 TRELLIS_COMB and the transmit half 2,251. After the change the host-link loopback bench passes 24 of 24 (`make hostlink-loop-test`).

## Not checked

The top-level case `train_after_zero_lanes` passed with the training limits before this change and was rerun only in the CI set. The margin on seed 2 is 1.3%.
