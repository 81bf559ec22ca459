# Port out of context

One `hv_port` instance was synthesized with `synth_ecp5` (its default ABC9
mapping) and placed and routed alone with `nextpnr-ecp5 --85k --package CABGA381
--speed 8 --out-of-context --ignore-rel-clk --placer static`, seeds 1 to 3. The
targets are 166 MHz on `rx_clk` and `gtx_clk` and 125 MHz on `core_clk`. The
clocks are set in a pre-pack script because an LPF makes nextpnr treat every
top-level port as a package pin. You can repeat the run with
`make port-ooc-seeds`. It fails unless seed 1 (the committed seed) and one
other seed meet every clock, so it fails today.

`core_clk` and `gtx_clk` now meet their targets on all three seeds. `rx_clk`
still misses 166 MHz on every seed, by 2.5% at best, although it runs well
above its working rate of 125 MHz.

## Cause and fix

The first routed runs failed on EBR outputs that were used without a register,
on long compare chains and on adders placed one behind another. Each fix below
either adds a register or removes a stage from a path:
- The control store's EBR output is registered, and entries are read ahead.
  The peers are compared a cycle after the head entry's key is taken, and the
  matches are counted in the next cycle. The release decision is made for each
  frame, from the head entry's peer.
- The event-record EBR output in the receive queues is registered again before
  the record is assembled.
- The writer registers its header word before the lane adder, and it also
  registers the transmit-memory write. The ring wrap is formed beside the plain
  address instead of after it.
- The parser decodes header positions from a one-hot shift register. Its field
  checks each set their own flag, and the entry grid is prepared a byte ahead.
  Event writes are decided one cycle and formed the next.
- The transmit MAC registers the line byte before the CRC step.
- The port counters take their read-modify-write a cycle after the scan.

Slot-table updates use one-hot vectors, and the control builder was rewritten
around them. Together these changes removed about a fifth of the port's LUTs.

```
seed 1: Max frequency for clock  'gtx_clk': 186.53 MHz (PASS at 166.00 MHz)
seed 1: Max frequency for clock   'rx_clk': 156.59 MHz (FAIL at 166.00 MHz)
seed 1: Max frequency for clock 'core_clk': 129.80 MHz (PASS at 125.00 MHz)
TRELLIS_COMB:    5336/  83640     6%
```

The remaining `rx_clk` path (6.18 ns on seed 2) runs from the event FIFO's
committed pointer through three carry chains in series: the speculative write
pointer, its distance to the synchronized read pointer, and the full compare.
Keeping the write pointer in a register of its own would remove one chain.
This has not been done or timed yet.

## Before and after

| Clock | Target | Before, seeds 1/2/3 | After, seeds 1/2/3 |
|---|---|---|---|
| `core_clk` | 125 MHz | 50.9 / 49.1 / 47.8 | 129.8 / 128.4 / 129.3 |
| `rx_clk` | 166 MHz | 96.5 / 89.9 / 101.9 | 156.6 / 161.9 / 150.9 |
| `gtx_clk` | 166 MHz | 147.7 / 130.2 / 151.0 | 186.5 / 186.4 / 189.5 |

The LUT-equivalents below count a CCU2C as two LUTs and a DPR16X4 as six
(`synth_modules.txt` has the module split).

| Unit | Budget | Before | After |
|---|---|---|---|
| parser (`hv_rx_parse`) | | 1,093 | 941 |
| frame writer (`hv_frame_writer`) | | 2,002 | 1,419 |
| control builder (`hv_ctrl_build`) | | 2,008 | 1,126 |
| data builder (`hv_data_build`) | | 53 | 53 |
| parser and builders | 1,600 | 5,156 | 3,539 |
| MAC, FIFOs, counters and glue | 2,000 | 1,714 | 1,793 |

The parser and builders are still more than twice their budget. The writer's
header multiplexer and lane adder, and the control builder's 32-way peer
compare with its staging register, are the largest remaining parts.

Synthesis with `-nowidelut` was also tried. It saved 63 LUT4 but lowered
`rx_clk` to 146.4, 152.2 and 155.1 MHz, so it is not used.

## Control frames and the shared writer

Data frames and control frames still share one writer. The payload path offers
a data frame only when its whole payload is buffered, so once a data frame has
started its beats arrive back to back. A control frame that is released just
after a data frame started waits for the rest of that frame. For a 1,518-byte
frame that is 182 payload beats plus 22 cycles of flush, header and checksum
steps, which is 204 core cycles (2.2 µs). Entries are accepted into the control
queue independently of the writer, so this wait does not count against the
93-cycle response limit. The writer starts a released control frame ahead of
any data frame that has not started, and the MAC sends a written control frame
ahead of the next data frame. Separate writers were therefore not needed.

## Not checked

Hold timing and the routed delays of the clock crossings were not examined.
Function was checked only by a loopback simulation outside the repository. It
covered data frames of 20, 21 and 1,456 payload bytes, control frames with and
without bitmaps, the hold rule with eight merged entries, a control entry
queued behind a full data frame, and wrap of both transmit rings. Every frame
on the wire was checked for its FCS and its IPv4 and UDP checksums by an
independent script. It did not cover resets, PHY-loss drain, bad or filtered
frames, or FIFO overflow. `placement.png` was drawn with
`scripts/placement_png.py` from the seed 1 routing.
