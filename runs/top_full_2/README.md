# Full-length top-level runs after the send-path and timer changes

The five full-length cases of the top-level testbench were run again on commit e9baec0, which holds the bounded send lead with its departure re-arm, the probe rule of the receiver and sender timers, the owed read tags, the receive-buffer hand-over, the training limits and the bench peer that lets data follow each control frame. The queue engines' fetch order (8fdd6cc) came later and was not in this build. The binary was run as `Vhavelock_top --full --jobs 5 --known tb/top/known_misses.txt` on five cores. The lines per test are in `figures.txt`. The earlier runs are in `runs/top_full`.

## Results

| Test | Before (`runs/top_full`) | Now | Wall |
|---|---|---|---|
| `line_rate_64` | transmit 76.2 to 76.9%, completions stop at 2.3 ms, drain timed out | transmit 95.03 to 96.30%, receive 100%, every message completes, IN_NO_BUFFER 428, worst ack 38 cycles | 578 s |
| `line_rate_1518` | transmit 95.7 to 97.8% | transmit 97.76 to 98.19%, receive 100%, OUT_TIMEOUT 1,974 | 2,021 s |
| `r3_short_backlog` | IN_ABORT 70, transmit 86.2 to 97.8% | no RX_ERR, transmit 98.15% on port 0 and 99.82 to 99.93% on ports 1 to 3 | 749 s |
| `r3_dead_port` | IN_ABORT 65 | passes: line rate on ports 1 to 3, all 2,575 submissions for the dead port end once with TX_ERR | 712 s |
| `r8_r11_small_rpcs` | transmit 75.1 to 76.5%, drain timed out | transmit 95.40 to 96.48%, every message completes, no timer fires on the NIC, IN_NO_BUFFER 495 and 120 to 133 resends in a port | 640 s |

Four of the five fail. Every failing test reports a transmit wire below the 99% bound, and the scoreboard differs from the RTL in every failing test.

## What is left

At 64 bytes the transmit wires lose 3.5 to 5% in gaps of up to 317 byte times, and IN_NO_BUFFER counts 428 and 495 inbound RPCs refused for want of a receive buffer, whose peers then resend. The host model posts its receive buffers every 4 µs. Whether the gaps come from the NIC's descriptor fetch (the fetch order fix was not in this build) or from the host model was not traced.

At 1,518 bytes with 1% loss, reordering and duplicates the wires lose about 2% in 71 to 91 gaps a port of up to 1,401 byte times. The engine counted 1,974 timeouts. These runs have four peers a port in both directions, so an acknowledgment can wait behind full-size frames at both ends (`tb/top/README.md`, Peers), and the gaps were not traced to a cause.

`r3_short_backlog` has no receiver abort, which was its failure before, and port 0, the one loaded with one-packet messages, reaches 98.15%.

The scoreboard gives TX_ERR for RPCs that the RTL completes with TX_DONE in `line_rate_1518` and `r3_short_backlog`, and it leaves model sends and acknowledgment entries unmatched in all four failing runs. Most descriptors were admitted to the model at the 100-cycle limit (440 to 526 of them), so the model chose its own sends and its timers then differ from the RTL's. This is the known limit of the scoreboard under a backlog, and it was not traced further.

## Second set, with the fetch order

The five cases were run again on the RTL of commit 8fdd6cc, which adds the queue engines' fetch order. `r3_dead_port` passed again. `line_rate_64` left one outbound message of peer 4 unsent for good and timed out in its drain: a shared limit of the queue engines freed while the queue was being looked at, before its wait for that limit was marked, and nothing woke it once the traffic stopped. Commit 7faaa82 keeps such a queue in the order, and `line_rate_64` alone on that RTL completed every message again.

| Test | RTL | Transmit wires | Other |
|---|---|---|---|
| `line_rate_64` | 8fdd6cc | 95.17 to 96.04% | one message never completed, drain timed out |
| `line_rate_64` | 7faaa82 | 95.10 to 96.09% | every message completes, IN_NO_BUFFER 425 |
| `line_rate_1518` | 8fdd6cc | 97.31 to 98.58% | OUT_TIMEOUT 1,962 |
| `r3_short_backlog` | 8fdd6cc | 98.63% on port 0, 99.81 to 99.97% on ports 1 to 3 | no receiver abort |
| `r3_dead_port` | 8fdd6cc | passes | |
| `r8_r11_small_rpcs` | 8fdd6cc | 95.01 to 96.04% | IN_NO_BUFFER 486 |

The fetch order did not move the full-length wires, so their gaps have another cause, which was not traced. `line_rate_1518`, `r3_short_backlog`, `r3_dead_port` and `r8_r11_small_rpcs` were not rerun on 7faaa82.

## Not checked

The runs of each set were made once each. The event-for-event match and the 93-cycle latency are still not shown for any full-length run.
