# Units out of context after the merged changes

The send path, the timer rules, the training limits, the read-tag table, the port fixes and the fetch order were each timed alone in their own run records. This record times the units that more than one of them touched, on the merged RTL of commit 15e5028, with the project's targets (`core_clk` 125 MHz, `rx_clk` and `gtx_clk` 166 MHz). Each run is `nextpnr-ecp5 --out-of-context --placer static` as in the unit's make target.

## Results

| Unit | Clock | Seed 1 | Seed 2 | Seed 3 | Target | Made by |
|---|---|---|---|---|---|---|
| outbound engine | `core_clk` | 121.01 (FAIL) | 132.00 | 127.63 | 125 | nextpnr by hand, as `make outbound-ooc` |
| port | `core_clk` | 125.53 | 133.82 | 136.00 | 125 | `make port-ooc-seeds` |
| port | `rx_clk` | 163.64 (FAIL) | 167.17 | 175.38 | 166 | `make port-ooc-seeds` |
| port | `gtx_clk` | 195.69 | 187.97 | 189.90 | 166 | `make port-ooc-seeds` |
| mover | `core_clk` | 141.48 | | | 125 | `make mover-ooc` |

The outbound engine takes 10,618 TRELLIS_COMB, the port 4,764 and the mover 5,854 with 4 DP16KD. The inbound engine is in `runs/inbound_timing` (no seed of 1 to 6 meets 125 MHz), the host link in `runs/hostlink_merged`, and the queue engines in `runs/desc_order`.

## Failing paths

The outbound engine's seed 1 ends on a wire from `z_new_base` across 37 columns, (57,45) to (94,45), with 6.05 ns of routing out of 8.27 ns. Seeds 2 and 3 meet with 2.1% and 5.6% to spare.

```
Info:   clk-to-q  0.40  0.40 Source z_new_base_TRELLIS_FF_Q.Q
Info:    routing  1.97  2.36 Net z_new_base[0] (57,45) -> (94,45)
Info: 2.22 ns logic, 6.05 ns routing
```

The port's seed 1 misses `rx_clk` in the parser, whose RTL did not change: `put_next` through five LUT levels into the enable of `ev_wdata`, 6.11 ns against 6.02 ns, 3.98 ns of it routing. The same netlist meets on seeds 2 and 3, and the committed seed of `make port-ooc-seeds` is seed 1, so that target fails.

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_parse.put_next_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_D_Z_...
Info:      setup  0.00  6.11 Source u_core.u_parse.ev_wdata_TRELLIS_FF_Q_24_DI_LUT4_Z_C_TRELLIS_FF_Q_CE_...
Info: 2.13 ns logic, 3.98 ns routing
```

## A copy of the merged base

A copy of `z_new_base` for the end and mark tests of stage Z, kept apart from the original in `hv_outbound_copy`, was placed on the same three seeds. Seed 1 then met and seed 3 missed on another path (`s_ram` through `d_from_ptr` into `d_empty`, 6.10 ns of routing), so the change was not kept. `make outbound-test` passed 23 of 23 with it.

| Build | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| as committed | 121.01 | 132.00 | 127.63 |
| with the copy | 125.91 | 132.71 | 120.79 |

## Mover with one liveness check module

The request and frame liveness checks of `hv_mover_tx` became two instances of `hv_mover_check`, with the same behaviour. `make mover-ooc` then gave 130.94 MHz on seed 1 (141.48 before), and the top-level short set gave the same result as before (35 of 36, `stalls` with the same RPC).

## Not checked

Neither failing path was changed, and no seed other than 1 to 3 was run. The mover was placed on seed 1 only. The port's `core_clk` margin on seed 1 is 0.4%.
