# Whole-design floorplan

The floorplan keeps every port's MAC and parser in a band under the top-edge banks and the two host link halves in strips beside their banks. The core and its block RAM fill the rest of the device. `scripts/floorplan.py` runs as nextpnr's pre-place hook in `make pnr FLOORPLAN=1`; it is off by default until a placement with it finishes. It binds each cell to the region of its unit by hierarchical name, and it refuses to start placement when any region, or any set of regions, holds fewer sites than its cells need. The refusal ends `make pnr` with `flow: seed N floorplan regions too small`, and the region table is written to `floorplan.txt` in the seed folder.

You should read the results below as a negative result for the static placer. The regions are correct and fit, but nextpnr's static placer places cells analytically without regard to regions and then moves every displaced cell in its strict legaliser. With the regions below that step did not end within 42 minutes, where it takes about 6 minutes without them. No placement estimate with the floorplan exists yet.

## Regions

The region report of the final script on the current netlist (`floorplan.txt`):

| Region | Tiles (x, y) | Units | TRELLIS_COMB cells / sites | DP16KD cells / sites |
|---|---|---|---|---|
| port1 | 2-31, 2-27 | `port[1]`, `clocks.port[1]` | 4,674 / 5,760 (81%) | 7 / 13 |
| port0 | 32-61, 2-27 | `port[0]`, `clocks.port[0]` | 4,749 / 5,760 (82%) | 7 / 13 |
| port2 | 62-94, 2-27 | `port[2]`, `clocks.port[2]` | 5,130 / 6,336 (81%) | 7 / 14 |
| port3 | 95-124, 2-27 | `port[3]`, `clocks.port[3]` | 4,783 / 5,760 (83%) | 7 / 12 |
| host_rx | 2-15, 47-81 | `host_link.rx` | 2,766 / 3,696 (75%) | 4 / 6 |
| host_tx | 113-124, 47-81 | `host_link.tx` | 2,187 / 3,168 (69%) | 4 / 4 |

The core, `ctrl_store` and the top-level glue are left free. A first version also held them in a region (x 2-124, y 18-93) that overlapped the others. That version fitted (76.5% alone, 91.9% for all regions together), but the static legaliser was stopped after 50 minutes and the HeAP placer (`--placer heap`) failed in its first legalisation with `Unable to find legal placement for cell 'host_link.tx.crc_gen...'`.

## Sizes

The LFE5U-85F logic grid is 123 columns (x 2 to 124) by 85 rows (y 2 to 93, without rows 10, 22, 34, 46, 58, 70 and 82). Every logic tile holds 8 TRELLIS_COMB, 8 TRELLIS_FF and 1 TRELLIS_RAMW site, which gives 83,640 of each LUT and flip-flop. The 208 block RAMs lie in four full-width rows (y 22, 46, 70 and 82, 52 each from x 4 to 120), so "RAM columns" are rows on this device.

The port band covers y 2 to 27, which is 24 logic rows and the first block RAM row. A column of the band therefore holds 24 × 8 = 192 LUT sites. The band is split in proportion to each port's cells (about 4,700, or 5,130 for port 2), which gives 30 columns (5,760 sites) per port and 33 for port 2. Each port then needs 7 of its 12 to 14 block RAMs in row 22. The order (port 1, 0, 2, 3 from the left) follows the pins: the RGMII clock pins of ports 0 and 1 are at x 63 and 65 and those of ports 2 and 3 at x 69 and 71, while the transmit pins of port 1 (x 6 to 11) lie left of those of port 0 (x 13 to 18).

The host link strips span rows 47 to 81 (33 logic rows), which covers the receive pins at y 47 to 86 and the middle of the transmit pins at y 29 to 89. The receive strip is 14 columns wide (14 × 33 × 8 = 3,696 sites). The transmit strip is 12 columns wide and contains exactly the 4 block RAMs it needs at x 114 to 120 in row 70.

The script refuses a set of regions when its cells exceed 97% of its LUT or flip-flop sites or 100% of its RAM sites, and it names only the smallest such sets. Each region alone stays near 80% because the core, at 52,700 LUT cells, must still fit in the remaining 53,160 sites and in the free sites left inside the regions.

## Cell assignment

A cell is placed in a region when its name starts with the unit's prefix. The packer renames the halves of split carry cells (`$nextpnr_CCU2C_...`), so cells joined by a carry chain, a wide multiplexer, a RAM slice or a LUT-to-flip-flop path are grouped first, and a group takes the region of most of its named cells. A group of renamed cells alone would take the region of most of its neighbours. On this netlist every such group has a named member. 157 groups join two units, and a free unit that wins the vote keeps the whole group free. The script fails when a prefix matches no cell, so a renamed instance cannot silently lose its constraint.

## Limiting paths

The estimate after placement without a floorplan (seed 1, `fmax.txt`) misses every clock except `hl_tx_clk` and `rgmii_rxc[3]`. nextpnr's report has no critical paths after `--no-route`, so the paths below come from a delay estimate over the placed netlist. It used nextpnr's ECP5 placement formula for net delays and approximate cell delays. Its worst paths are 13 to 18% longer than nextpnr's on every clock that misses, and it ranks those clocks in the same order. It was a throwaway script and is not committed.

| Clock | Target (MHz) | nextpnr estimate (MHz) | Worst path | Cause |
|---|---|---|---|---|
| `core_clk` | 93.75 | 37.38 | `clocks.port[1].down` to `core.tx_send.resend.flag_mem` write enable, 29 LUT-level cells, 25.5 ns of 31.5 ns routing | combinational path between units, see below |
| `hl_rx_clk` | 150 | 89.17 | `host_link.rx.sync_lost.held` (placed at x 112) to `host_link.rx.train` lane flags (x 5), fan-out 19, 8.7 ns net | receive logic pulled to the transmit side |
| `gtx_clk` | 125 | 70.95 | `port[0].mac.u_mac_tx` counter enable, 4 cells, two nets of 6.3 and 6.8 ns between (111, 53) and (71, 16), fan-out 68 | MAC transmit logic spread over the device |
| `rgmii_rxc[2]` | 125 | 88.67 | `clocks.port[2].rx_reset_sync.reset` (x 53, y 50) to `port[2].mac.wr_rst` (fan-out 676) to LSR in `u_mac_rx`, 12.3 ns of routing | reset synchronizer placed mid-chip |
| `rgmii_rxc[0]`, `[1]`, `[3]` | 125 | 113.52, 102.03, 131.04 | the same reset path of each port | as above |

Every receive clock is limited by the reset synchronizer of its port, which sits in the clock unit (`clocks.port[p]`) and was placed 20 to 70 tiles from the port it resets. The final script therefore puts `clocks.port[p]` in the region of port p. That change was checked only up to region creation (the table above), not through placement.

## The core_clk path

This path crosses units without a register, and no out-of-context run timed it, because `port_up` and `srv_valid` are unit inputs there. Its structure is:

1. `clocks.port[1].down` drives `port_up` into `hv_core_tx_send` (fan-out 9, a 9.7 ns net from the top edge to the core).
2. `can_take` and `resend_ready` feed the round-robin take decision (`take_valid`, `take_port`, which also reads the scheduler's `srv_valid` and `choice_count`).
3. In `hv_core_resend`, `take_port` selects `head[take_port]` (fan-out 43), which addresses `flag_mem`. The 32-bit flag word, the bit select, `queued`, `append_in` and `flag_we` (fan-out 90) follow, and the path ends at the write enable of `flag_mem`.

A floorplan cannot bring this below 10.67 ns, since about 20 LUT levels remain even when all three units sit together. Two register stages are proposed. They are RTL changes and were not made here.

| File | Change | Effect of the extra cycle |
|---|---|---|
| `rtl/core/hv_core.v` | register `port_up` once in `core_clk` before `tx_send` and `outbound` use it | a link change is seen one cycle (10.7 ns) later. A packet for a port that went down is already dropped by `tx_dropped`, so nothing else changes |
| `rtl/core/hv_core_tx_send.v` | register `take_valid` and `take_port` and give the registered take to `hv_core_resend` and to the `choices` push | a retransmit reaches the engine one cycle later. To keep one push per cycle, `sched_room` must be cleared in a cycle with a take decision, and `resend_ready` must mask the port of the pending take so that it is not taken twice |

With both stages the rest of the path, from the registered take through the flag read to the flag write (about 15 of the 29 cells), lies inside `hv_core_resend`. It has not been timed on its own. If it still misses, the flag read needs a stage of its own.

## Results

| Clock | Target (MHz) | No floorplan, seed 1 | Edge regions, seed 1 |
|---|---|---|---|
| `core_clk` | 93.75 | 37.38 | not placed |
| `hl_rx_clk` | 150 | 89.17 | not placed |
| `hl_tx_clk` | 150 | 170.91 | not placed |
| `gtx_clk` | 125 | 70.95 | not placed |
| `rgmii_rxc[0]` to `[3]` | 125 | 113.52, 102.03, 88.67, 131.04 | not placed |

`placement.png` shows the placement without a floorplan (grey logic, blue RAM, orange pads).

The static placer is deterministic across thread counts here: the same seed gave the same estimate with 1 and with 3 threads.

## Not done or not checked

- No placement or routing with the floorplan finished, so there is no after figure. The next step is to rerun `make pnr SEED=1 FLOORPLAN=1` with the final script and, if the static legaliser still does not end within about 15 minutes, to widen the port band to y 2-33 (about 64% fill) before trying the HeAP placer with the same regions.
- No routed report was read. The routed runs of the same netlist without a floorplan were still in router2 (iteration 10, about 55,000 overused wires and rising) when this work stopped.
- The region check counts sites by type. It does not model the slice rule that flip-flops sharing a slice must share clock and reset, which may be why the legaliser struggles at 81% LUT fill in the port regions.
- The `make pnr` refusal was seen once on a bad input: with port 2 shrunk to x 62-70, y 2-9, the script stopped with `port2 needs 5130 TRELLIS_COMB but holds 576` and `make` printed `flow: seed 9 floorplan regions too small`. The region was then restored.
- The flow-check rules share the hook stamp, so they rebuild when `scripts/floorplan.py` changes, although they do not use it.
