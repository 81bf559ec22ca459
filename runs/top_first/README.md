# First whole-design synthesis and pack

This run took `havelock_top` with every unit through the whole-design flow for
the first time: `make synth pack-check` (Yosys 0.69 `synth_ecp5`, then
`nextpnr-ecp5 0.11.1 --85k --package CABGA381 --speed 8 --pack-only` on
`constraints/havelock.lpf`, judged by `scripts/flow_report.py`). The units were
changing while it ran, so three builds are recorded. The final one passes
`pack-check`. `make top-synth-stat` prints the cell counts against the
specification's budget (`synth_cells.txt`), and `utilisation.txt` holds the
judged pack reports of all three builds.

## Cause and fix

The first synthesis stopped in `dfflegalize`:

```
ERROR: FF havelock_top.$auto$ff.cc:337:slice$188433 (type $_DFF_PP1_) cannot be legalized: unsupported initial value and async reset value combination
```

The release synchronizer of the reset-request adapter had a power-up value of
0 and an asynchronous set. An ECP5 flip-flop loads its reset value at
configuration, so the power-up value is now 1, as in the reset controller.
`flow/synth.ys` now lets `synth_ecp5` elaborate the design, because it reads
the primitive library before its own `hierarchy` pass. The old script, which
ran `hierarchy` first, was not tried.

Twice a unit's RTL was edited while Yosys ran. The content stamp was then
rewritten before the netlist was, so `make` took the stale netlist as current
and skipped the next synthesis. The synthesis rule in `mk/flow.mk` now hashes
the sources before and after Yosys and fails when they differ. That check was
added after the last build and has not run yet.

The first build that synthesized did not fit. It needed 231 of 208 block RAMs
and 91,922 of 83,640 LUTs after packing. Later builds took the rebuilt
outbound engine, host queues and host link of their owners. In the second
build only one block RAM was too many, and two of them held the core's copy of
the peer MACs. That copy now sits in distributed RAM (256 x 48 bits, about 200
RAM slices), and the final build fits.

```
TRELLIS_COMB       80103      83640   95.8%
DP16KD               207        208   99.5%
TRELLIS_IO            82        365   22.5%
MULT18X18D             0        156    0.0%
```

| Figure | Specification's budget | First build | Second build | Final build | Device |
|---|---|---|---|---|---|
| TRELLIS_COMB after pack | | 91,922 | 76,895 | 80,103 | 83,640 |
| LUT4 + 2 CCU2C + 6 DPR16X4 (Yosys) | 56,400 | 86,899 | 73,150 | 76,166 | 83,640 |
| TRELLIS_FF | | 59,585 | 49,898 | 50,948 | 83,640 |
| DP16KD | 176 | 231 | 209 | 207 | 208 |
| TRELLIS_IO (pins) | | 82 | 82 | 82 | 365 |
| MULT18X18D | 0 | 0 | 0 | 0 | 156 |
| `pack-check` | | fail | fail | pass | |

The final build uses 95.8% of the LUTs and 207 of 208 block RAMs. That is 35%
above the LUT budget and 31 block RAMs above the specification's 176. The
ports (13 block RAMs each where the specification plans about 7), the
schedulers and the outbound engine are the largest overruns in their own
records. The core glue, synthesized module by module (`glue_cells.txt`), takes
about 5,500 LUT4, 130 CCU2C, 730 DPR16X4 and 2 block RAMs, which hold the next
pointers of the resend queues (2,048 x 11 bits). Its largest part is the peer
MAC copy in distributed RAM. The budget table has no line for the glue.

## Place and route

`make pnr SEED=1` (`--placer static --ignore-rel-clk`, no allow-fail option)
was run on the final netlist. Placement finished after about 28 minutes (static
placer, legalisation, 971 s of annealing). Routing of 373,386 arcs had started
and was stopped unfinished after a few minutes, so there is no routed netlist,
no routed Fmax, no worst path and no placement picture, which
`scripts/placement_png.py` draws from a routed JSON only. The estimate after
placement (`fmax.txt`) already misses most clocks.

| Clock | Target (MHz) | After placement (MHz) |
|---|---|---|
| `core_clk` | 93.75 | 39.92 |
| `gtx_clk` | 125 | 106.67 |
| `rgmii_rxc[0]` to `[3]` | 125 | 116.12, 103.34, 141.60, 131.04 |
| `hl_tx_clk` | 150 | 126.10 |
| `hl_rx_clk` | 150 | 87.70 |
| `clk25_pin` | 25 | 158.28 |

With 95.8% of the LUTs taken, the outbound engine already below 93.75 MHz out
of context and the schedulers near 50 MHz in their own records, a core clock
of 40 MHz before routing is no surprise. Closing it needs the units to shrink
towards their budgets first.

## Not checked

No hierarchical synthesis was run, so the split of LUTs by unit above comes
from the units' own records, not from this netlist. The Yosys log warns about
registers made for loop variables in several modules, which synthesis removes.
Routing, hold timing, the clock-crossing report and a second seed were not run.
