# Release checks of the top level after the mended defects

Line coverage and the netlist smoke test were run again on the RTL of commit 8fdd6cc, which is the RTL of every later commit in this round. The four-state run is part of `make test` and passed there. The earlier figures are in `runs/verif_checks`.

| Check | Command | Before (`runs/verif_checks`) | Now |
|---|---|---|---|
| line coverage of the short cases | `make tb-top-coverage` | 95.7% | 95.9% (6,589 of 6,870 lines), target 90% |
| netlist smoke test | `make netlist-smoke` | 8 of 8 steps | 8 of 8 steps, 75 s |
| four-state run | `make fourstate` | no unknown output | no unknown output |

The coverage build ran the 36 short cases with their known misses (35 passed, `stalls` failed as listed). The files below 90% are `hl_crc40.v` (27.8%), `hv_lookup_hash.v` (31.2%), the scheduler (84.2%), the resend queues (85.7%), host-link training (87.0%), the buffer table (88.8%) and the transmit event glue (89.5%).

```
total                                        6589     6870   95.9%  6077/6705
tb-top-coverage: PASS, 95.9% of RTL lines covered, target 90%
netlist-smoke: each message once with RX_DONE or TX_DONE PASS
netlist-smoke: PASS
```

## Not checked

Branch coverage is reported but not judged. The netlist smoke test runs one short message each way on each port and is not a timing check.
