# Release checks after the send-path, timer and timing repairs

These runs check the whole design after the outbound engine's scheduler-update
and held-packet changes (`runs/wire_sustained`, `runs/expiry_in_nic`), the
inbound bitmap without a clear (`runs/inbound_loop`), the port's shorter paths
(`runs/port_timing`), the DELAYF model (`runs/deskew_clean_train`) and the
batched queue-register writes of the full-length runs (`runs/line_rate_64`).

## Full-length runs

The five full-length cases ran side by side (`Vhavelock_top --full --jobs 5`)
from a copy of the bench built on commit 4012449, and again on commit 2e654b2,
whose scoreboard admits each descriptor at the transmit scheduler's take
(`runs/scoreboard_take`). The RTL of the two commits behaves the same, and
every wire figure below came out the same in both. The lines that each run
prints at its end are in `full_4012449.txt` and `full_2e654b2.txt`.

| Run | Transmit wires, ports 0 to 3 | Result on 2e654b2 |
|---|---|---|
| `line_rate_64` | 100.00, 100.00, 100.00, 100.00% | fails on the scoreboard only |
| `r8_r11_small_rpcs` | 100.00, 100.00, 99.97, 99.96% | fails on the scoreboard only, no timer fired |
| `line_rate_1518` | 98.33, 98.14, 98.21, 98.57% | fails on every wire and on the scoreboard |
| `r3_short_backlog` | 98.55% on port 0, 99.93, 99.89, 99.91% on ports 1 to 3 | fails on port 0 and on the scoreboard |
| `r3_dead_port` | port 0 dead, 99.95, 99.78, 99.86% | passes |

Against `runs/top_full_2` the 64-byte runs gained about 5 points (95.0 to 96.1%
before), from the batched register writes and the read-buffer room of
`runs/line_rate_64`, and IN_NO_BUFFER is 0 in both. `line_rate_1518` moved from
97.31 to 98.58% to 98.14 to 98.57% and `r3_short_backlog` from 98.63% to
98.55% on port 0, so the gaps of the full-size runs are unchanged within the
spread of one run each. They were not traced.

```
[line_rate_64  1592.01 us] port 0, 1063/1053 messages started in/out, window 969.0 us: receive 100.00% busy (1275 frames), transmit 100.00% busy (1302 frames, 0 gaps over the minimum, longest 0 byte times)
[line_rate_1518 13596.01 us] port 1, 792/580 messages started in/out, window 11889.0 us: receive 100.00% busy (1611 frames), transmit 98.14% busy (1810 frames, 83 gaps over the minimum, longest 1552 byte times)
```

On 2e654b2 every descriptor reached the model at the scheduler's take, at
most 50 cycles after `mon_sub`. The scoreboard still fails four runs. The
64-byte runs leave at least 100 RTL acknowledgment entries unmatched each,
spread over all ports, and the model of `r8_r11_small_rpcs` reports 195
entries dropped for a full control queue, which the scoreboard drains only
when the RTL sends data on the port. With the batched host writes more
entries wait in that queue than in `runs/scoreboard_take`, where 12 and 14
were left. `r3_short_backlog` leaves 23 sends of port 0 unmatched, and
`line_rate_1518` leaves sends unmatched, which were not traced. Every timed
entry met the 93-cycle bound (worst 38 cycles in the 64-byte runs, 62 in
`r3_short_backlog`).

## Other release checks

| Check | Result |
|---|---|
| `make tb-top-coverage` | 96.1% of RTL lines covered by the short cases, target 90% |
| `make netlist-smoke` | 8 of 8 steps on the synthesized netlist, 84 s |
| `make fourstate` (in `make test`) | no unknown output in 40,000 samples |
| `make test`, whole-design synthesis and pack | 78,909 of 83,640 TRELLIS_COMB (94.3%), 207 of 208 EBR |

The coverage and netlist runs used commit 4012449 with the budget table of the
specification being edited, which no check reads. The pack is of the same RTL.

## Not checked

Each full-length run was made once. No whole-design routing was tried
(`runs/top_place_3` has the placement estimates).
