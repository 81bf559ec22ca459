# Whole design, placement of the netlist of c0874d5

The whole design had not been placed since the units were reworked for timing
(`runs/port_timing`, `runs/inbound_loop`, `runs/expiry_in_nic`). The netlist of
`make synth` on commit c0874d5, which packs at 78,710 TRELLIS_COMB (94.1%) and
207 EBR, was placed on seeds 1 and 2 side by side with the flow's options
(`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf
constraints/havelock.lpf --placer static --ignore-rel-clk`) and
`--no-route --timing-allow-fail`, so the figures are the placer's estimates.
Routing was not tried, because router2 did not converge on any earlier
netlist at 89% fill and above (`runs/top_route`).

## Result

The unit changes did not move the whole-design estimates. `core_clk` is at 43.00
and 41.69 MHz against 93.75, the same as the 37.4 to 43.1 MHz of the earlier
netlists, so the limit is still the paths across units that no out-of-context
run times (`runs/floorplan`).

| Clock | Target (MHz) | Seed 1 | Seed 2 |
|---|---|---|---|
| `core_clk` | 93.75 | 43.00 | 41.69 |
| `gtx_clk` | 125 | 109.51 | 104.54 |
| `hl_rx_clk` | 150 | 84.31 | 81.08 |
| `hl_tx_clk` | 150 | 117.11 | 98.05 |
| `rgmii_rxc[0]` to `[3]` | 125 | 104.00, 110.41, 120.45, 95.90 | 90.57, 90.57, 139.16, 146.52 |

```
Info: Max frequency for clock '$glbnet$core_clk': 43.00 MHz (FAIL at 93.76 MHz)
Info: Max frequency for clock '$glbnet$hl_rx_clk': 84.31 MHz (FAIL at 150.01 MHz)
```

`placement.png` is the placement of seed 1.

## Not checked

No routing, no critical-path report (the placer prints none with
`--no-route`), no crossing or hold check. The netlist differs from the
present one by the read-buffer room change in `hv_host_queue` and the
scoreboard's monitor wires, which pack at 78,909 TRELLIS_COMB
(`runs/top_full_3`).
