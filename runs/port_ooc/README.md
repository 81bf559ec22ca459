# Port out of context

One `hv_port` instance was placed and routed alone with `make port-ooc`
(`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--ignore-rel-clk --placer static`, seeds 1 to 3). The targets were 166 MHz on
`rx_clk` and `gtx_clk` and 125 MHz on `core_clk`. The clocks are set in a
pre-pack script because an LPF makes nextpnr treat every top-level port as a
package pin. No clock met its target, and `rx_clk` and `core_clk` also miss
their working rates of 125 MHz and 93.75 MHz.

## Cause

The first synthesis had two frame writers, one for data frames and one for
control frames, and assembled control entries with `36*index` part-selects.
Yosys built a multiplier from one of these selects. Each writer and the control
builder came to about 2,000 LUTs. The writers were merged into one. It serves
both rings and steps a single header multiplexer through a fixed schedule, and
the control store now holds its entries in wire order. The LUT count fell by a
fifth and the multiplier went away. However, the parser and builders are still
more than three times their budget.

The worst `core_clk` path starts at the control store's EBR, which is read
without its output register (4.26 ns clock to out). It then runs through the
32-way peer comparator and its population count into the slot table. On
`rx_clk` the parser's position compares and checksum adders feed the
event-record write data in one cycle. On `gtx_clk` the transmit byte
multiplexer drives the CRC step.

```
seed 1: Max frequency for clock 'core_clk': 50.94 MHz (FAIL at 125.00 MHz)
seed 1: Max frequency for clock   'rx_clk': 96.48 MHz (FAIL at 166.00 MHz)
seed 1: Max frequency for clock  'gtx_clk': 147.71 MHz (FAIL at 166.00 MHz)
TRELLIS_COMB: 6279/83640, TRELLIS_FF: 2922/83640, DP16KD: 6/208
```

## Before and after

| Build | LUT4 | CCU2C | DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| two writers, indexed entry selects | 6,657 | 634 | 24 | 6 | 1 |
| one shared writer, wire-order store | 4,803 | 481 | 24 | 6 | 0 |

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `core_clk` | 125 MHz | 50.94 MHz | 49.11 MHz | 47.79 MHz |
| `rx_clk` | 166 MHz | 96.48 MHz | 89.94 MHz | 101.94 MHz |
| `gtx_clk` | 166 MHz | 147.71 MHz | 130.19 MHz | 150.97 MHz |

## Fix still to be made

These changes have not been made or timed yet:
- Register the control store's EBR output.
- Compare the peers one cycle after the key is taken, and count the matches
  in the next cycle.
- Register the header word before the writer's lane adder.
- Decode the parser's header positions from a one-hot shift register instead
  of compares on the byte index, and prepare the event grid one byte ahead.
- Register the transmit byte before the CRC step.

The LUT budgets need the writer's field multiplexers and the slot table's
indexed bit updates rewritten. `synth_modules.txt` has the module split.

## Not checked

Hold timing was not examined because setup fails. The routed delays of the
clock crossings were not bounded. Function was checked only by a loopback
simulation outside the repository. It sent two data frames, one control frame
with a bitmap entry and three without (one of them merging eight entries).
It covered no resets, PHY-loss drain, error frames or FIFO overflow.
`placement.png` was drawn with `scripts/placement_png.py` from the seed 1
routing.
