# Port counter and port release fixes

Two port defects were fixed at their cause, and the port was placed and
routed out of context again (`make port-ooc`, seeds 1 and 2, nextpnr-ecp5
0.11.1) on the RTL before and after the fixes.

## TX_CONTROL_ENTRIES

TX_CONTROL_ENTRIES was summed in `core_clk` from the control builder's
end-of-frame strobe, so a frame that the frame writer dropped while it was
held in transmit reset still counted its entries. TX_CONTROL_FRAMES counts
only frames that the MAC sends. The MAC now reads the entry count from byte 45
of every control frame it sends and reports it with `sent_ctrl`. A 7-bit total
in `gtx_clk` crosses to the counters as a gray pointer that steps once a
cycle (`hv_gray_chase`), as RX_ACK_ENTRIES does. The builder's strobe had no
other reader and was removed.

`rst_tx_ctrl_entries` in the port bench asserts `tx_port_rst` 0 to 1.9 µs
after each of 16 batches of one to four entries.

```
[88.385 us] TX_CONTROL_FRAMES changed by 4, TX_CONTROL_ENTRIES by 42
error at 88.385 us: TX_CONTROL_FRAMES and TX_CONTROL_ENTRIES changed by 4 and 42 for 4 frames with 7 entries on the wire
```

| Seed | Before the fix | After the fix |
|---|---|---|
| 1 | FAIL, 42 entries counted for 7 on the wire | PASS, 7 for 7 |
| 3 | FAIL, 43 entries counted for 4 on the wire | PASS, 3 frames and 5 entries counted, one of them cut in its FCS |
| `make port-test` | | 50 passed, 1 failed (`rst_rx_link_loss`, listed) |

A control frame cut by the reset within its last FCS bytes is counted in both
counters, because the MAC reports the frame as it issues the last FCS byte.
The test accepts that frame in both counters or in neither.

## Port release

`hv_clocks` released `rx_rst[p]` and `tx_port_rst[p]` two edges after link
up, RXC activity and PORT_ENABLE, without the 1,024 `rx_clk` cycles of link
up and without waiting for the core's clear. A count in each `rx_clk[p]` now
runs while the in-band link is up and is cleared asynchronously by a loss of
RXC. A count in `core_clk` waits 2,048 cycles after `core_rst`, the clear of
the schedulers, which is the longest clear in the core. A loss of link still
asserts both resets at once through the direct link status.

The clocks tests (`tests/prims/tb_clocks.v`, `make prims-test`) were changed
to the rule, and the bounce of the defect report was added.

```
clocks: port 2 released 8290.0 ns after RXC returned
clocks: port 1 released 8260.0 ns after its link returned
35 passed, 0 failed
```

The clocks tests were run before the fix alone, against the unchanged
`hv_clocks`. `make prims-test` was run after it.

| Test | Before the fix | After the fix |
|---|---|---|
| `clocks_ports_wait_clear` | FAIL, ports out of reset 2,000 cycles after `core_rst` | PASS |
| `clocks_rxc_recovery` | FAIL, released 50 ns after RXC returned | PASS, 8,290 ns |
| `clocks_link_bounce` | FAIL, released during the 3 µs bounce | PASS |
| `clocks_link_recovery` | FAIL, released 50 ns after the link returned | PASS, 8,260 ns |
| `clocks_port_hold`, `clocks_port_enable` | PASS | PASS |
| clocks tests | 11 of 15 | 15 of 15 |

## Timing

| Seed | Build | `rx_clk` | `gtx_clk` | `core_clk` | TRELLIS_COMB |
|---|---|---|---|---|---|
| 1 | before | 171.85 MHz | 195.50 MHz | 134.77 MHz | 4,686 |
| 1 | after | 169.89 MHz | 195.47 MHz | 127.15 MHz | 4,729 |
| 2 | before | 182.45 MHz | 195.24 MHz | 135.78 MHz | 4,686 |
| 2 | after | 169.03 MHz | 193.65 MHz | 131.16 MHz | 4,729 |

Every clock meets its target (166, 166 and 125 MHz). The `core_clk` margin
of seed 1 fell from 7.8% to 1.7%, and the path behind it was not examined.
`hv_clocks` is outside the port and was not placed here.

## Not checked

The top-level bench, whose cases bring ports up and take links down, was not
run against the new release rule, and neither was the whole-design synthesis.
Seed 3 of the port was not run. The release after a RESET.CORE still waits
only for PORT_ENABLE, which the register block accepts after its own
512-cycle clear, while the schedulers clear for 2,048 cycles.
