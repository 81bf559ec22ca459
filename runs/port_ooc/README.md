# Port out of context

One `hv_port` instance is synthesized with `synth_ecp5` (its default ABC9
mapping). It is then placed and routed alone with `nextpnr-ecp5 --85k --package
CABGA381 --speed 8 --out-of-context --ignore-rel-clk --placer static` on seeds
1 to 3. The targets are 166 MHz on `rx_clk` and `gtx_clk` and 125 MHz on
`core_clk`. The clocks are set in a pre-pack script, because an LPF makes
nextpnr treat every top-level port as a package pin. You can repeat the run
with `make port-ooc-seeds`, which passes when seed 1 (the committed seed) and
one other seed meet every clock. `make port-modules` writes the module table
in `synth_modules.txt`.

This run replaces the control queue. Seeds 1 and 3 now meet every clock, so
the target passes. Seed 2 misses `rx_clk` by 1.8%.

## Cause and fix

The inbound engine pushes each control entry for one cycle and never waits.
The old builder held `cq_ready` low for 4 to 8 cycles while it staged an entry
into a 32-slot store, so a burst of entries to one port was dropped. Its hold
rule also released a frame when another peer's entry waited behind the head,
and it counted the age limit in 94-cycle ticks.

The new queue takes one entry every cycle and holds 128 live entries. Entries
are written into a 512-position ring in block RAM, so holes that a frame
leaves behind the head do not cost capacity. A peer table keeps the last
position of each peer, and every entry carries a link to the next entry of its
peer. A frame starts at the oldest live entry and follows the links of its
peer, in queue order, until the frame limit or the first entry queued after
the frame started. Entries of other peers wait behind it. While data waits,
the frame is held until the peer has `CTRL_HOLD` entries or the head entry
reaches the age limit.

The age field of `CTRL_HOLD` is in microseconds and is converted to
floor(value × 93.75) core cycles, which gives 750 cycles for the default of
8 µs. Stamps are kept in steps of 8 cycles, so a frame is released 0 to 9
cycles after its head entry reaches the limit, never before.

The port list keeps `cq_valid`, `cq_data` and `cq_ready`, and it gains one
output, `cq_full`.

| Port | Direction | Meaning |
|---|---|---|
| `cq_valid` | in | pushes `cq_data` in any cycle in which `cq_full` is low |
| `cq_full` | out | the queue cannot take an entry this cycle, so an entry offered now is lost and the sender counts it |
| `cq_ready` | out | the inverse of `cq_full` |

`cq_full` is high while 128 entries are live, while the ring has no free
position, under core reset, during a transmit reset and for the 512 cycles
that the link and tail tables take to clear after either reset. Before this
change entries offered during a transmit reset were taken and discarded
without being counted.

The event FIFO's write pointer in `hv_rx_queues` now has a register of its
own, so its full check is one subtraction and two constant compares. The
three carry chains on that path are gone, and `rx_clk` now fails only on parser
paths.

The first routed run missed `core_clk` on seed 1 (120.7 MHz). The path ran
from the writer's ring-room flag through the take decision into the live count
and `cq_full`. The count now drops one cycle after an entry is taken.

```
seed 1: Max frequency for clock  'gtx_clk': 193.84 MHz (PASS at 166.00 MHz)
seed 1: Max frequency for clock   'rx_clk': 183.92 MHz (PASS at 166.00 MHz)
seed 1: Max frequency for clock 'core_clk': 126.98 MHz (PASS at 125.00 MHz)
DP16KD:      13/    208     6%
TRELLIS_COMB:    5073/  83640     6%
```

## Before and after

| Clock | Target | Before, seeds 1/2/3 | After, seeds 1/2/3 |
|---|---|---|---|
| `core_clk` | 125 MHz | 129.8 / 128.4 / 129.3 | 127.0 / 128.4 / 131.7 |
| `rx_clk` | 166 MHz | 156.6 / 161.9 / 150.9 | 183.9 / 163.0 / 171.1 |
| `gtx_clk` | 166 MHz | 186.5 / 186.4 / 189.5 | 193.8 / 195.9 / 186.6 |

The LUT-equivalents below count a CCU2C as two LUTs and a DPR16X4 as six, from
a hierarchical synthesis of the same sources.

| Unit | Budget | Before | After |
|---|---|---|---|
| parser (`hv_rx_parse`) | | 941 | 941 |
| frame writer (`hv_frame_writer`) | | 1,419 | 1,450 |
| control builder and queue (`hv_ctrl_build`) | | 1,126 | 873 |
| data builder (`hv_data_build`) | | 53 | 53 |
| parser and builders | 1,600 | 3,539 | 3,317 |
| MAC, FIFOs, counters and glue | 2,000 | 1,793 | 1,769 |
| block RAMs (DP16KD) | | 6 | 13 |

The writer's source did not change, so its 31 extra LUTs come from synthesis.
The queue uses 8 block RAMs: 6 hold the entries (512 × 216), 1 holds the
links and 1 the tail table. The 208-bit entry must be written in one cycle,
which takes six 36-bit RAMs per port. The specification's FIFO table instead
counts 6 block RAMs for all four ports, as one shared RAM in four partitions,
so four ports now use 32 where it plans 6.

## Control frames and the shared writer

Data frames and control frames share one writer. The payload path offers a
data frame only when its whole payload is buffered, so a data frame's beats
arrive back to back. A control frame released just after a data frame started
waits for the rest of that frame, which is 204 core cycles (2.2 µs) for a
1,518-byte frame. Entries enter the queue independently of the writer, so this
wait does not count against the response limit. The writer starts a released
control frame ahead of any data frame that has not started, and the MAC sends
a written control frame ahead of the next data frame.

## Differences from the specification

- A frame carries at most 960 bytes of entries (60 plain or 30 with bitmaps)
  and 63 entries, because the 136-word control ring must hold the frame behind
  the writer's margin. The specification allows 1,518-byte frames.
- The entry count for the hold rule is found by following the head peer's
  links, two cycles a link. A frame whose head comes up with its count already
  reached is released up to 2 × `CTRL_HOLD` cycles later than in the model.
- An entry leaves the 128-entry count when it is read into the frame, not when
  the frame starts as in the model, so a full queue frees its space over the
  length of the frame.

## Not checked

Function was checked only by a private simulation of `hv_ctrl_build` against
a queue model, outside the repository. It ran 100,000 cycles with one to 16
peers, bursts of an entry every cycle, random ring room, a writer that is busy
for 5 to 44 cycles after each frame, and two transmit resets. It compared
every frame's entries, order and peer, checked each release against the rule,
and checked that no held frame stayed held for more than 2 × `CTRL_HOLD` + 12
cycles after the rule allowed it. It found one fault, which is fixed: a frame
that stopped at its limit marked the next entry as taken instead of the last
one sent. It did not cover the rest of the port, and the port testbench was
not run. The 512-position ring never filled with holes in that simulation.
Hold timing and the routed delays of the clock crossings were not examined.
`placement.png` was drawn with `scripts/placement_png.py` from the seed 1
routing.
