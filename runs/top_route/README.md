# Whole design, place and route attempts

The whole design was placed and routed on three netlists as the units shrank:
`make synth`, then nextpnr-ecp5 0.11.1 with `--85k --package CABGA381 --speed
8` on `constraints/havelock.lpf`, `--placer static --ignore-rel-clk`, and no
allow-fail or allow-unconstrained option. **No seed routed to completion**, so
there is no routed Fmax, no worst path from a routed design, no crossing or
hold table from the routed design and no placement picture of a routed
design. The paths that limit each clock after placement are named in
`runs/floorplan`, whose `placement.png` shows the placed netlist of 1885107.

## Cause

Routing does not converge. router1 left 278,000 of 376,000 arcs unrouted
after 2,408 s of routing on the first netlist and was stopped. router2, now
the flow's router, brings the number of overused wires down from about
115,000 to a minimum in six to eight iterations and then lets it climb again,
on every netlist tried:

| Netlist (commit) | TRELLIS_COMB | Seed | Fewest overused wires (iteration) | Last iteration read | Overused then |
|---|---|---|---|---|---|
| 3cef10a | 80,622 (96%) | 3 | 50,718 (6) | 9 | 58,851 |
| 1885107 | 77,340 (92%) | 1 | 46,516 (5) | 10 | 55,142 |
| 1885107 | 77,340 (92%) | 2 | 34,564 (8) | 14 | 48,746 |
| 7e75f20 | 74,432 (89%) | 1 | 23,563 (9) | 13 | 27,069 |
| 7e75f20 | 74,432 (89%) | 3 | 38,766 (6) | 9 | 42,427 |

The lines behind this table are in `router2.txt`. About 1.5 million wires are
in use, and the overuse stays in the tens of thousands, far from the few
hundred that a router clears in its last iterations. The device holds 205 of
208 block RAMs and 89% of its LUTs at the last netlist, and the static placer
packs the logic densely around the four block RAM rows, so the fill is the
first suspect. Each netlist in the table was about 3,000 LUTs smaller than
the one before, and the best seed improved from 50,718 to 34,564 and then
23,563 overused wires.

The placement estimates (`placement_fmax.txt`) miss `core_clk`, `hl_rx_clk`
and at least three of the four `rgmii_rxc` clocks on every netlist and seed,
and `gtx_clk` on all but seed 1 of the last netlist. `core_clk`
stays between 37.4 and 43.1 MHz against 93.75, because its worst path runs
across units that the out-of-context runs never timed (`runs/floorplan`).

## Placement estimates of the last netlist

| Clock | Target (MHz) | Seed 1 | Seed 3 |
|---|---|---|---|
| `core_clk` | 93.75 | 43.07 | 37.40 |
| `gtx_clk` | 125 | 128.73 | 103.20 |
| `hl_rx_clk` | 150 | 82.68 | 82.26 |
| `hl_tx_clk` | 150 | 173.61 | 149.61 |
| `rgmii_rxc[0]` to `[3]` | 125 | 100.88, 105.56, 119.66, 120.55 | 100.94, 112.87, 96.65, 117.91 |

## Fix and what comes next

The fill was cut from 80,622 to 74,432 TRELLIS_COMB in this series (shared
control-queue store, block RAM for the peer MACs, placement queue, mover
commands and timer bucket heads, counters in LUT RAM). Routing still needs
more room, and `core_clk` needs register stages on the cross-unit paths named
in `runs/floorplan` before any seed can meet it. The floorplan hook
(`make pnr FLOORPLAN=1`) did not get through the static placer's legaliser.

## Not checked

No routed timing, crossing report, hold report or bitstream exists for the
whole design. `utilisation.txt` is the packer's table of the last netlist.
