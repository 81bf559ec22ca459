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

This run corrects the faults that the port testbench (`tb/port`) found and
brings the port counters in line with `doc/interface.rst`. All three seeds
now meet every clock. `make port-test` passes with one listed miss, and
`make port-lint` is clean.

## Cause and fix

The transmit ring's free counts are registers, so they lag a frame commit by
one cycle. A header taken in the first idle cycle after a commit was checked
against the old count, and the 376-word data ring overfilled. The writer now
reports idle one cycle after each commit.

The receive FIFO's room flag was registered and missed the payload writes in
flight. A last partial word written one cycle after the word before could
then land in a full FIFO. The flag now comes from registered compares of the
used count against 512, 511 and 510, and it adds back the write of this
cycle and of the last one. The payload write pointer is now a register of its
own, like the event write pointer, which takes an adder off the `rx_clk`
path.

The parser did not apply the MSS rules of the specification (Transport,
Frames). It now checks that the offset is the index times 1,456, that the
packet count is ceil(bytes / 1,456), and that the last packet carries the
rest of the message while every other packet carries 1,456 bytes. One
multiply by 91 is shared between the index and the packet count and settles
before the frame verdict. A packet that breaks a rule counts in RX_MALFORMED.

The receive write side left reset 6 to 7 `rx_clk` cycles after `rx_rst`,
because the release waited for the core side to see the end of the reset.
The write side now enters reset two `rx_clk` edges after `rx_rst` and leaves
it with `rx_rst`. The drain no longer holds the parser in reset. It refuses
frames while the read side drains and clears, and it lifts the refusal once
the pointers are clear, without waiting for `rx_rst` to end. A core reset
refuses frames in the same way, so frames that arrive during it count in
RX_FIFO_FULL, and the configuration copy into `rx_clk` is kept through it.

A data header taken during `tx_port_rst` left the data builder idle, so the
rest of its payload was never taken after the release. Such a header now
sends the builder to its drop state, which takes the whole payload. The
port's copy of `tx_port_rst` in `core_clk` is now two flops in both
directions, because an asynchronous assertion let `dtx_hdr_ready` rise in
mid-cycle.

The counters now follow the interface's map. RX_BAD_CHECKSUM holds both
checksum classes, and RX_DATA, RX_ACK_ENTRIES, TX_RETRANSMITS, CTRL_DROP,
TX_DISCARD and LINK_LOSS are counted. A core reset leaves them alone. Their
reset and that of the link status is `rx_por_rst`, which only a device reset
asserts, taken into `core_clk` and `gtx_clk`. TX_RETRANSMITS reads the RETX
flag of each data frame as the MAC sends byte 43. LINK_LOSS uses the reset
controller's rule (in-band link down, or no edge of `rx_alive_toggle` for 64
`core_clk` cycles) and counts each loss once.

The first routed run after these changes missed `core_clk` on seed 1
(119.7 MHz) and `rx_clk` on seeds 2 and 3 (165.8 and 164.2 MHz). The
`rx_clk` paths ran through a parser length check that chained a subtract and
an add, now one equality against a register, and through the payload write
pointer. The `core_clk` paths ran through the control queue, first from its
full flag through the take decision into the ring count, and in the next run
(122.0 and 123.0 MHz on seeds 1 and 2) from the tail forwarding compares into
the link RAM write enable. Both now take their decision inputs from flags
computed a cycle earlier.

Two changes in the frame writer save LUTs without touching the critical
paths. The header registers hold only data-frame fields, and a control
frame's fields are formed where the header words are read. The payload and
control beat select and the payload byte mask are merged into one LUT per
bit.

```
seed 1: Max frequency for clock  'gtx_clk': 188.96 MHz (PASS at 166.00 MHz)
seed 1: Max frequency for clock   'rx_clk': 181.59 MHz (PASS at 166.00 MHz)
seed 1: Max frequency for clock 'core_clk': 135.15 MHz (PASS at 125.00 MHz)
DP16KD:      13/    208     6%
TRELLIS_COMB:    5238/  83640     6%
```

## Before and after

| Clock | Target | Before, seeds 1/2/3 | After, seeds 1/2/3 |
|---|---|---|---|
| `core_clk` | 125 MHz | 127.0 / 128.4 / 131.7 | 135.2 / 135.7 / 134.2 |
| `rx_clk` | 166 MHz | 183.9 / 163.0 / 171.1 | 181.6 / 184.4 / 181.1 |
| `gtx_clk` | 166 MHz | 193.8 / 195.9 / 186.6 | 189.0 / 187.3 / 192.4 |

The LUT-equivalents below count a CCU2C as two LUTs and a DPR16X4 as six, from
a hierarchical synthesis of the same sources. The middle column has the
faults corrected but neither the LUT savings nor the timing changes.

| Unit | Budget | Before | Faults corrected | After |
|---|---|---|---|---|
| parser (`hv_rx_parse`) | | 941 | 1,103 | 1,121 |
| frame writer (`hv_frame_writer`) | | 1,450 | 1,465 | 1,364 |
| control builder and queue (`hv_ctrl_build`) | | 873 | 873 | 873 |
| data builder (`hv_data_build`) | | 53 | 61 | 61 |
| parser and builders | 1,600 | 3,317 | 3,502 | 3,419 |
| MAC, FIFOs, counters and glue | 2,000 | 1,769 | 1,943 | 1,859 |
| whole port | | 5,086 | 5,445 | 5,278 |
| placed TRELLIS_COMB | | 5,073 | 5,403 | 5,238 |

The port is 165 TRELLIS_COMB larger than before, 660 for four ports. The
parser grows by 180 LUT-equivalents, mostly for the MSS check, and the
counters by 91. The writer changes save 101 in the writer and 63 in
`hv_port`. Parser and builders remain 1,819 over their budget.

| `make port-test` | Passed | Failed | Listed misses |
|---|---|---|---|
| before | 32 | 18 | 18 |
| after, seeds 1 to 6 | 49 | 1 | 1 |

## Failed or not checked

`rst_rx_link_loss` still fails, on its handle check only. After the drain
both FIFO pointers are reset together (specification, Loss of a PHY), so
the first frame after the release is taken at handle 0. The bench's event
check carries the handle chain from the previous check into the first group
of a new one, and it expects the frame at the end of the frames drained
before the reset. The frame itself is now taken at all twelve phases. The
reason given for this test in `tb/port/known_misses.txt` still describes the
old fault, and so does the comment above the lines that were taken off.

- LINK_LOSS is not checked by the bench. `make port-coverage` reaches 1,359
  of 1,366 lines of `rtl/port` (99.5%).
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
- The specification's Resources table still gives 5,073 TRELLIS_COMB a port.
- Hold timing and the routed delays of the clock crossings were not examined.

`placement.png` was drawn with `scripts/placement_png.py` from the seed 1
routing.
