# Crossing and hold checks after place and route

The whole-design flow now judges every routed seed on three counts: each
clock against its LPF target, every path between clocks, and hold on every
same-clock path. nextpnr runs `scripts/crossings.py` as its post-route hook,
which writes the routed timing graph (cells, nets and the routed delay of every
net arc from `ctx.getNetinfoRouteDelay`). After nextpnr exits, the same script
reads that graph together with nextpnr's SDF (`--sdf`, cell delays and setup
and hold figures) and its JSON report (clock targets) and writes
`crossings.txt` and `hold.txt`. `scripts/flow_report.py pnr` judges the exit
status, the log and the clocks.

You can repeat the small-design proof with `make flow-check-test` (about one
minute) and the port proof with `make flow-check-port` (about two minutes).
`make full` runs synthesis, seeds 1 to 4 side by side, all checks, a placement
picture per seed, and the summary table in `build/flow/summary.md`.

## How a crossing is judged

A crossing path starts at a register or RAM output of one clock and ends at a
register or RAM input of another. Clocks are traced back through DCCA, the
edge-clock cells and LUTs to their root (pad, PLL output or CLKDIVF output),
so a clock taken through logic keeps the name and period of its root. The
delay of a path is clock-to-out, routing and logic, each as nextpnr gives
them. Every path must be shorter than the destination period, and the bits of
a gray pointer must differ by less than the source period. The table has one
row per destination input and source clock, and it names the source cell of
the longest path.

| Class | Structure recognised |
|---|---|
| synchronizer | flip-flop fed from a register of the other clock (directly or through a one-input LUT), whose output feeds only flip-flops of its own clock |
| gray pointer | the same, on a bus with a `gray` name on either side; bits are grouped by the destination register |
| handshake data | flip-flop whose clock enable is driven, through at most six LUT levels, by a synchronizer's second stage |
| reset synchronizer | asynchronous reset of a flip-flop whose data input is a constant or the previous stage of the same reset |
| gearing reset | reset of a DDR I/O cell from the clock of the register that stops its edge clock at the ECLKSYNCB |
| fifo ram read | path from a distributed-RAM read port written in the other clock |
| unclassified | anything else, which fails the check |

Block RAMs with two clocks cross inside the block, so they are listed without
a path.

The hold check covers every register and RAM input against paths from its own
clock root. Its slack is the earliest data arrival (source clock delay,
clock-to-out, routing and logic, all at their minimum) less the latest
destination clock delay and the hold figure at its maximum. No common clock
path is credited back, so a clock taken through logic is judged
pessimistically.

## Results

| Run | Crossing paths | Unclassified | Worst gray skew | Hold endpoints | Hold violations | Verdict |
|---|---|---|---|---|---|---|
| test top, clean build | 29 | 0 | 0.44 ns (bound 10.0) | 204 | 0 | pass |
| test top, planted build | 30 | 1 | 0.30 ns (bound 10.0) | 207 | 4 (worst -2.61 ns) | fail, as intended |
| port out of context, seed 1 | 235 | 0 | 0.28 ns (bound 6.02) | 8,409 | 0 | pass |
| I/O ring test top, seed 1 | 79 | 0 | none | 949 | 0 | pass |

The planted build of `tests/cases/cdc_check_top.v` adds a register of
`clk_a` that feeds `flag_out` in `clk_b` through a LUT, and it clocks
`chain_out` through a LUT. The crossing check names exactly that path:

```
clk_a_pin$TRELLIS_IO_IN  clk_b_pin$TRELLIS_IO_IN  level_a_TRELLIS_FF_Q  flag_out_TRELLIS_FF_Q.M  unclassified  2.20  10.00  FAIL unclassified
```

nextpnr reports the same four hold violations, with -1.63 ns for the worst
path where this check gives -2.61 ns. The check counts the 0.88 ns route from
the clock pad to the LUT against the 0.25 ns from the pad to the DCCA, and it
counts the LUT's 0.18 ns as clock delay. nextpnr's path report leaves out the
pad routes and adds the LUT delay with the opposite sign.

The port (`hv_port`, 8,662 cells, targets 166, 166 and 125 MHz) gives every
crossing in the specification's table a class: ten gray pointers with 7 to 28
bits, the 120-bit configuration copy as handshake data, eight single bits and
two reset stages. Its five dual-clock block RAMs are the receive payload,
event and transmit memories.

The I/O ring test top (`flow/ioring/hv_ioring_top.v` with `hv_clocks`, on the
full LPF) traces every clock to its root with the periods of the
specification's clock table: 40.0, 10.67, 8.0 (`gtx_clk` and each RXC) and
6.67 ns (both host-link clocks). Its first run gave 21 unclassified paths from
the gearing start sequence in `clk25` to the reset of every host-link DDR cell.
That sequence stops the edge clock at the ECLKSYNCB before it releases the
reset, so such a path is now accepted as a gearing reset when the register
that drives STOP runs on the same clock as the reset. The specification's
crossing table does not list this crossing.

## Findings

nextpnr 0.11.1's Python API gives nets, users and routed net delays, but it has
no binding for `getCellDelay`, `getPortTimingClass` or
`getPortClockingInfo`, and `ctx.timing_result.clock_fmax` cannot be iterated.
So the hook cannot read cell delays, setup and hold figures or clock targets.
The nearest sound source is nextpnr's own SDF and report of the same run,
which it writes after the hook. The check therefore runs in two steps, and it
fails when either file is missing. A Python exception in a post-route hook
makes nextpnr stop before it writes the routed JSON, so the hook records its
error in the graph file instead of raising.

nextpnr 0.11.1 does check hold. It printed `4 Hold/min time violations` for
the planted build, counted them as errors and exited with status 1.
`flow_report.py pnr` now fails on that count as well as on the exit status.

A missed clock or a hold violation makes nextpnr exit with status 1 after
writing all its outputs. The old `pnr` rule then kept nothing. It now records
the status in `pnr.rc`, keeps the netlist, report, SDF and log, and lets
`flow_report.py` give the verdict. `bitstream` refuses a seed that fails it.
The rules were run on the planted test top in place of the whole design
(`FLOW_DIR` and `LPF` set on the command line). `make pnr` kept the routed
netlist and failed on the exit status and on nextpnr's hold count, the
per-seed checks ran on seeds 1 and 2, and the summary ended with `Release
rule: not met`.

| Item | Before | After |
|---|---|---|
| `make pnr` after a timing failure | routed JSON discarded | kept, status in `pnr.rc`, judged |
| crossing paths | not reported (`--ignore-rel-clk`) | listed with class, routed delay and bound |
| hold | not judged | own check plus nextpnr's count |
| `make full` | named in `make help` only | four seeds, checks, PNGs, summary |

## Full size

Seeds 1 and 2 of the whole design (`havelock_top`, 80,622 of 83,640
TRELLIS_COMB after packing) were started with the hook on an earlier
whole-design netlist. On the shared machine, seed 1 needed about 45 minutes to
place (1,410 s of annealing), and its estimate after placement misses most
clocks (`core_clk` 38.40 MHz against 93.76). After 40 minutes of routing,
277,951 of its 375,933 arcs were still unrouted:

```
Info:     179000 |    32537     146417 |  387   613 |    277951|      96.13    2391.79|
```

Seed 2 was stopped during routing to free a core, and seed 1 was stopped at
that point, so there is no full-size crossing table, hold table or summary.

## Not checked

The gray code itself is taken from the names, and the check does not prove
that one bit changes at a time. A clock enable built into a LUT instead of the
flip-flop's CE pin leaves a handshake unclassified, which fails safe. The
write-to-read time inside a distributed or block RAM is not in nextpnr's
database, so a `fifo ram read` path is timed from the RAM output only. Out of
context the clock nets have no routed delay, so the port's hold figures carry
no clock skew. The tightened-target run that showed the delay and skew bounds
failing was made on a copy of the clean build's report and is not kept.
