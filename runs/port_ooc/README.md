# Port out of context

One `hv_port` instance is synthesized with `synth_ecp5` (its default ABC9
mapping). It is then placed and routed alone with `nextpnr-ecp5 --85k --package
CABGA381 --speed 8 --out-of-context --ignore-rel-clk --placer static`. The
targets are 166 MHz on `rx_clk` and `gtx_clk` and 125 MHz on `core_clk`. The
clocks are set in a pre-pack script, because an LPF makes nextpnr treat every
top-level port as a package pin. You can repeat the run with `make port-ooc`
(add `PORT_SEED=2` for the second seed) or with `make port-ooc-seeds`, which
passes when seed 1 and one other seed meet every clock. `make port-modules`
writes the module table in `synth_modules.txt`.

This run takes LUTs out of the port without changing what it does. The placed
port shrinks from 5,233 to 4,686 TRELLIS_COMB, 2,188 for the four ports.
Seeds 1 and 2 meet every clock, `make port-test` passes with its one listed
miss, and `make port-lint` is clean.

## Cause and fix

The receive event reader builds the 208-bit event record from up to seven
words of the record RAM. The bytes of a word were written through part
selects indexed by the word number, and Yosys built each of them as a shifter
across the whole record. Each word position now has its own decode, which
takes 263 LUT4 out of `hv_rx_queues`. The parser's payload word was written
the same way by byte lane, and its own decode saves 81 LUT4.

The parser's constant bounds (IPv4 total length 44 to 1,500, UDP length at
least 24, and the MSS spare at most 1,455) each became a carry chain. A
bitwise compare function maps them to plain LUTs and removes 25 CCU2C.

The port counters kept the last gray count of twelve counters in flip-flops
with a 12-to-1 read mux. These baselines now sit in a 16 x 4 LUT RAM that the
clearing pass after a device reset zeroes.

The frame writer masked the unused 16-bit lanes of a header word in front of
its lane adder. The lanes are now zeroed as the word is loaded into the adder
register, where the load mux absorbs the mask.

```
seed 1: Max frequency for clock   'rx_clk': 171.85 MHz (PASS at 166.00 MHz)
seed 1: Max frequency for clock  'gtx_clk': 195.50 MHz (PASS at 166.00 MHz)
seed 1: Max frequency for clock 'core_clk': 134.77 MHz (PASS at 125.00 MHz)
DP16KD:      13/    208     6%
TRELLIS_COMB:    4686/  83640     5%
```

## Before and after

The LUT-equivalents count a CCU2C as two LUTs and a DPR16X4 as six, from a
hierarchical synthesis of the same sources.

| Unit | Before | After |
|---|---|---|
| event reader and FIFOs (`hv_rx_queues`) | 558 | 283 |
| parser (`hv_rx_parse`) | 1,121 | 968 |
| port counters (`hv_port_counters`) | 481 | 379 |
| frame writer (`hv_frame_writer`) | 1,364 | 1,341 |
| whole port, hierarchical | 5,230 | 4,677 |

| Flat synthesis and placement, seed 1 | Before | After |
|---|---|---|
| LUT4 | 3,595 | 3,134 |
| CCU2C | 566 | 532 |
| TRELLIS_DPR16X4 | 16 | 17 |
| TRELLIS_FF | 3,397 | 3,354 |
| DP16KD | 13 | 13 |
| placed TRELLIS_COMB | 5,233 | 4,686 |

| Clock | Target | Before, seed 1 | After, seeds 1/2 |
|---|---|---|---|
| `core_clk` | 125 MHz | 137.9 | 134.8 / 135.8 |
| `rx_clk` | 166 MHz | 187.0 | 171.9 / 182.5 |
| `gtx_clk` | 166 MHz | 197.1 | 195.5 / 195.2 |

The worst `rx_clk` path of seed 1 now runs through the parser's event-write
decision (`put_we`), with 3.5% to spare.

| Test | Before | After |
|---|---|---|
| `make port-test` | 49 passed, 1 failed, 1 listed miss | 49 passed, 1 failed, 1 listed miss |

## Failed or not checked

Seed 3 was not placed. `rst_rx_link_loss` still fails, on its handle check
only. After the drain both FIFO pointers are reset together (specification,
Loss of a PHY), so the first frame after the release is taken at handle 0,
while the bench expects the frame at the end of the frames drained before
the reset.

- LINK_LOSS is not checked by the bench.
- The counters and the link status use `rx_por_rst` as a device reset. A
  port whose PHY never starts RXC keeps them in reset, its transmit counters
  included.
- A frame that commits in the two `rx_clk` cycles after a core reset is
  asserted, before the refusal arrives, counts in RX_FRAMES but is lost to
  the pointer clear.
- TX_DISCARD counts the headers and the cut frame of the discard stage. A
  frame that the writer loses to a transmit reset after the builder has
  finished it is not counted. TX_CONTROL_ENTRIES still counts entries when
  their frame is written, not when it is sent.
- Hold timing and the routed delays of the clock crossings were not examined.

`placement.png` was drawn with `scripts/placement_png.py` from the seed 1
routing.
