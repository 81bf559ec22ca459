# Port timing on the committed seed

At commit dc4036d the port missed `rx_clk` on seed 1 of `make port-ooc-seeds`
(163.64 MHz against 166) and met `core_clk` with 0.4% to spare (125.53 MHz
against 125), while commit 398357b had given 171.85 and 134.77 MHz on the
same seed. This run found why and shortened the paths in logic, with every
repair of that round kept (`dtx_room`, `dtx_sent`, `dtx_down`, the count of
TX_CONTROL_ENTRIES at the MAC, and the port release in `hv_clocks`). The port
now meets every clock on seeds 1 to 6, with at least 15% to spare on `rx_clk`
and 12% on `core_clk`.

Every build was synthesized with the command of `make port-synth` (Yosys
0.69) and placed and routed with the command of `make port-ooc` (nextpnr-ecp5
0.11.1, `--out-of-context --placer static`). Seeds 1 to 3 come from
`make port-ooc-seeds`. Seeds 4 to 6 were run by hand with the same command on
the same netlist. The figures of 398357b on seeds 2 and 3 come from a rerun of
that commit with the same commands, which gave seed 1 exactly as reported.
Register names below come from the netlist before Yosys's final renaming,
because the names in the nextpnr reports are made up from neighbouring nets.

## Cause

On seed 1 of dc4036d the worst `rx_clk` path ran from `eb` through the carry
chain of `eb + 1` into the parser's event-write decision (`put_kind`), for
6.11 ns. The report names its ends after `put_next` and `ev_wdata`. The worst
paths of seeds 2 and 3 ran through the same carry chain into parser
registers, for 5.98 and 5.70 ns.

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_parse.put_next_TRELLIS_FF_Q_DI_..._TRELLIS_FF_Q_1.Q
Info:    routing  0.82  1.22 Net ... (72,23) -> (74,23)
Info:      logic  0.35  1.57 Source ..._CCU2C_S0_CIN_CCU2C_COUT_S1_CCU2C_S1$CCU2_COMB0.FCO
Info:      setup  0.00  6.11 Source u_core.u_parse.ev_wdata_TRELLIS_FF_Q_24_DI_..._TRELLIS_FF_Q.M
Info: 2.13 ns logic, 3.98 ns routing
```

The RTL of that decision did not change, and every hop of the path is within
three tiles, so no net crosses the unit and no fanout grew. The mapping
changed. Yosys maps the flattened port in one ABC9 run, and at dc4036d ABC9
built the tests of `eb` (first byte, second byte, last byte of an entry) from
the sum of `eb + 1`, which puts the carry chain ahead of `put_kind`, `put_we`
and `put_grid` with five LUT levels after it. At 398357b that sum fed only
`eb`, `eb_grid`, `ent_left`, `ent_more` and `put_next`, and the decision was
not the worst path on any seed.

The decision was one of many deep paths. Both netlists held a dozen `rx_clk`
registers at six or more levels, and placement chose which one failed. After
the first mend (the entry step and the frame limit below), seed 1 missed on
the payload word enables, with one hop of 1.49 ns to the word registers, and
the build after it missed on seed 5 in the event-write decision. The table counts levels on the paths that were changed,
a LUT or a carry-chain entry as one and a PFUMX or L6MUX as a half.

| Register written | 398357b | dc4036d | After |
|---|---|---|---|
| `pl_read_bin` (receive queues) | 8.0 | 9.0 | 6.0 |
| `fr_code` | 8.0 | 6.5 | 6.0 |
| `put_kind` (now four write flags) | 7.0 | 7.0 | 5.0 |
| `put_grid` | 6.5 | 7.0 | 5.0 |
| `field_bad` | 6.5 | 6.0 | 6.5 |
| `eb_grid` | 6.1 | 6.2 | 4.5 |
| payload word enables | 5.5 | 6.0 | 3.0 |
| deepest register | 8.0 | 9.0 | 6.5 |
| registers at 6 levels or more | 13 | 11 | 6 |

On `core_clk` the worst path of dc4036d seed 1 was the control builder's
frame limit (`bytes + entry_size`, the compare with 960, then the enables of
the builder state). It is the same logic as the worst path of 398357b on
seeds 1 and 2 (7.42 and 7.36 ns), placed with 5.03 ns of routing against
4.51, for 7.97 ns. Later builds showed four more paths near 8 ns. They are the
ring wrap test of the frame writer, the start decision of the data builder
(which enabled about 300 registers across the frame writer), the writer's
`data_pending` into the control builder's hold, and the gray decode of the
new entry total in the port counters.

## Fix

Each change keeps what the port does.

| Unit | Path | Change |
|---|---|---|
| parser | next record byte of an entry | a table on `eb` instead of a decode of `eb + 1` |
| parser | first and second entry byte | flags `eb_zero` and `eb_one` kept beside `eb` |
| parser | event-write decision | one flag a write kind instead of a held `put_kind` |
| parser | payload word enables | flags for a nonzero and a last payload byte |
| parser | MAC and IPv4 address checks | compared in halves as the bytes arrive |
| parser | IPv4 total length check | made one byte after the capture, from `ip_total` |
| parser | frame verdict | checksum tests and filter result registered |
| receive queues | gray decode of the read pointers | one parity a bit, where Yosys had built a 9-LUT chain |
| control builder | frame limit | room flags for the next entry, set with `bytes` |
| frame writer | ring wrap test | word index against registered words left to the ring's end |
| frame writer | `data_pending` | registered |
| frame writer | frame start | header and starting values loaded in every idle cycle |
| port counters | RX_ACK_ENTRIES and TX_CONTROL_ENTRIES totals | gray decode registered |

The registered checksum tests and filter result are a cycle late, which is
safe because `in_end` follows the four FCS bytes and the filter fields end at
byte 42. The registered `data_pending` falls a cycle later after the MAC
drains the data ring, and its rise after a commit comes in the cycle that
the writer holds back its idle flag. The header registers of the frame writer
are read only outside the idle state.

The worst paths of seed 1 are now `grid` into `put_grid` on `rx_clk` and the
writer's state into `mem_data` on `core_clk`.

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_parse.grid_LUT4_Z_D_LUT4_Z_B_LUT4_A_1_D_LUT4_Z_C_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.20 Source u_core.u_parse.grid_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
Info: 1.65 ns logic, 3.55 ns routing
Info:   clk-to-q  0.40  0.40 Source u_core.u_writer.sum_valid_..._TRELLIS_FF_Q.Q
Info:      setup  0.00  7.11 Source u_core.u_writer.mem_data_TRELLIS_FF_Q_5.M
Info: 1.67 ns logic, 5.44 ns routing
```

## Before and after

| Clock | Target | 398357b, seeds 1/2/3 | dc4036d, seeds 1/2/3 | After, seeds 1/2/3 | After, seeds 4/5/6 |
|---|---|---|---|---|---|
| `rx_clk` | 166 MHz | 171.85 / 182.45 / 182.88 | 163.64 / 167.17 / 175.38 | 192.12 / 196.66 / 199.92 | 193.35 / 207.43 / 196.27 |
| `core_clk` | 125 MHz | 134.77 / 135.78 / 131.72 | 125.53 / 133.82 / 136.00 | 140.63 / 142.92 / 144.89 | 150.60 / 146.91 / 143.20 |
| `gtx_clk` | 166 MHz | 195.50 / 195.24 / 195.92 | 195.69 / 187.97 / 189.90 | 190.51 / 195.05 / 195.69 | 196.23 / 181.62 / 196.97 |

The dc4036d figures are those of `runs/merged_ooc`.

| Placed, seed 1 | 398357b | dc4036d | After |
|---|---|---|---|
| TRELLIS_COMB | 4,686 | 4,764 | 4,798 |
| TRELLIS_FF | 3,354 | 3,430 | 3,453 |
| DP16KD | 13 | 13 | 13 |

| Check | Result |
|---|---|
| `make port-ooc-seeds` | 3 of 3 seeds meet every clock |
| `make flow-check-port` | 245 crossing paths pass and none is unclassified, with the sent-entries total among the gray pointers. The hold check finds no violation at 8,449 endpoints |
| `make port-test` | 50 passed, 1 failed (`rst_rx_link_loss`, listed) |
| `make port-lint` | clean |
| Icarus four-state build | compiles |
| top-level cases `smoke errors control_entries_link_loss link_bounce_release link_loss_rxc link_loss_inband reset_port0` | 7 of 7 pass |

`fmax.txt` holds the nextpnr lines of seeds 1 to 6, `utilisation.txt` the
placed utilisation of seed 1, and `placement.png` its placement.

## Not checked

The whole design was not placed, so the port's paths into the rest of the
core are not timed here. The crossing and hold checks ran on seed 1 only. No
seed beyond 6 was placed, and the margins come from one placer and one Yosys
version. The module table of `make port-modules` and the port's LUT figure in
the specification's budget table (4,686 from `runs/port_ooc`) were not
remade. The full CI set (`make test`) was not run.
