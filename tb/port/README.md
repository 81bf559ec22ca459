# Port unit testbench

This testbench checks one `hv_port` (instance parameter `PORT` = 2) at its own
ports against `doc/specification.rst` and `doc/interface.rst`. It does not look
inside the unit, apart from reading the event layout macros in
`rtl/include/hv_defs.vh` once to compare them with the specification.

## Design

The bench runs `rx_clk`, `gtx_clk` and `core_clk` at 125, 125 and 93.75 MHz.
`rx_clk` drifts by +100 ppm against `gtx_clk`, or by -100 ppm in tests whose
name ends in `_slow`. The reset controller of the bench releases `core_rst`,
`rx_por_rst`, then `rx_rst` and `tx_port_rst`, and waits until the control
queue has cleared itself (`cq_full` low) before a test starts.

The reference frame generator (`hv_frame_pkg.sv`) builds Ethernet II, IPv4,
UDP and transport frames as the specification defines them. The IPv4 header
checksum covers the 20-byte header, and the UDP checksum covers the pseudo
header, the UDP header and the data up to the UDP length, so that Ethernet
padding is outside both. Every field can be spoiled on its own. The receive
driver sends each frame as RGMII rise and fall samples with a 7-byte preamble,
the SFD and a 12-byte gap that carries the in-band status. The transmit
decoder turns the transmit samples back into frames and checks the preamble,
the FCS, the gap and every rule a peer applies before it accepts a frame.

The core side of the port is modelled as follows.

| Interface | Model |
|---|---|
| event port | takes events always, never or at random, and checks that `ev_data` holds while `ev_valid` waits |
| receive FIFO | a payload mover reads each DATA payload at its handle and releases the words in order, or holds the releases back |
| control queue | pushes one entry a cycle at most, and an entry pushed while `cq_full` is high counts as refused |
| data frames | a mover offers a header and then the whole payload back to back, and can keep the port busy with a stream of frames |
| peer table | returns peer *i*'s MAC one cycle after `peer_rd_addr` |
| counters | read at `cnt_rd_addr` = register offset / 4 |

Every event is compared field by field with the event that the frame must
yield, and the DATA and ACK events are each checked in arrival order. The
handle of each DATA event must follow the last committed payload, which shows
that a dropped frame committed nothing. Every frame on the transmit pins must
match the next data frame offered or the oldest waiting entries of one peer.

Note that all inputs are loaded from registers at the `core_clk` edge and all
handshakes are sampled at the negedge. Verilator did not always update logic
behind an input that a class method wrote in mid-cycle.

## Running

You run the whole set with `make port-test`. The target builds the bench with
Verilator into `build/port_test/obj`, runs every test in parallel, and prints
each result and then `N passed, N failed`. It passes when exactly the tests in
`known_misses.txt` fail, and fails when a listed test passes or another test
fails. A build and a run take about one minute.

| Command | Purpose |
|---|---|
| `make port-test PORT_TEST_SEED=3` | another random seed |
| `make port-coverage` | a separate build with `--coverage-line`, line coverage of `rtl/port` in `build/port_test/cov_run/line_coverage.txt` |
| `build/port_test/obj/tb_port +TEST=rx_fifo_full +SEED=1` | one test, with its progress on the terminal |
| `make port-test PORT_TEST_RTL=<copy>/rtl/port PORT_TEST_DIR=build/port_test/<name>` | the same tests against a copy of the unit, for planted faults |

## Tests

| Test | Checks |
|---|---|
| `defs_layout` | event and control-queue macros against the specification's bit tables |
| `rx_data_sizes` | 64, 65, 1,518-byte and 40 random DATA frames with random `ev_ready`: one event each with every field, the payload and byte-valid masks at the handle, 4,280 words through the 512-word FIFO |
| `rx_ctrl_entries` | CONTROL frames of 1, 8, 40, 45 and 63 entries, with and without bitmaps: one ACK event per entry |
| `rx_err_fcs`, `rx_err_ip_checksum`, `rx_err_udp_checksum` | bad FCS and checksums on DATA and CONTROL frames: no event, nothing committed |
| `rx_udp_checksum_zero` | UDP checksum 0x0000 is accepted |
| `rx_err_runt`, `rx_err_oversize` | 63 and 44-byte frames, 1,519, 1,522 and 2,000-byte frames with a good FCS |
| `rx_err_dst_mac`, `rx_err_dst_ip`, `rx_err_udp_port`, `rx_err_subnet` | other, broadcast and multicast MAC, other address, port, subnet |
| `rx_err_ihl`, `rx_err_fragment`, `rx_err_protocol`, `rx_err_ip_version`, `rx_err_ethertype`, `rx_err_transport` | IHL 6 and 15, MF and offsets, TCP and ICMP, version 6, ethertypes, transport version and type |
| `rx_err_lengths`, `rx_err_data_fields`, `rx_err_ctrl_count` | UDP and IPv4 lengths, DATA offset, count and length rules, CONTROL entry counts and lengths |
| `rx_counters` | each class above against RX_FRAMES to RX_ACK_ENTRIES |
| `rx_padded_min` | 63-byte frames padded with non-zero bytes: good checksum taken, bad checksum dropped, also a bad checksum that the pad byte would repair |
| `rx_preamble` | 3-byte preamble, preamble without SFD, damaged preamble, RX_ER in a frame |
| `rx_line_rate_fast`, `rx_line_rate_slow` | 540 frames at the 12-byte gap, 63-entry CONTROL frames among them, at +100 and -100 ppm |
| `rx_fifo_full` | releases held back: frames of 182, 148 and 1 words refused whole at 148, 147 and 0 free words, then all fine after the release |
| `rx_event_fifo_depth`, `rx_ack_fifo_depth` | 63 DATA records, or a 63-entry CONTROL frame, held while the core stalls, and frames behind a full FIFO dropped whole |
| `rx_event_latency` | event offered within 8 `rx_clk` and 8 `core_clk` cycles of the last byte (the specification's budget) plus one cycle of each |
| `tx_data_frames` | 32 data frames of 1 to 1,456 bytes: every header field, checksums, padding to 64, FCS, gap, one departure (`dtx_sent`) a frame and the whole data ring free (`dtx_room` 376) once idle |
| `tx_line_rate` | 64 and 1,518-byte frames sent at 98% of line rate or better |
| `tx_ctrl_frames` | control frames with no data waiting leave within 2 us, fields, bitmaps, peers 0 and 255 |
| `tx_ctrl_ahead` | a ready control frame goes ahead of the next data frame |
| `tx_ctrl_hold_count`, `tx_ctrl_hold_age` | with data waiting a frame leaves at CTRL_HOLD entries (16, then 4) or at the age limit (8 us, then 20 us), and at once when no data waits |
| `tx_ctrl_hold_other_peer`, `tx_ctrl_merge` | another peer's entry does not release a held frame, and a frame takes every waiting entry of its head's peer in queue order |
| `tx_ctrl_frame_limit` | 960 bytes of entries a frame: 70 entries give frames of 60 and 10, and 50 entries with bitmaps frames of 30 and 20 |
| `tx_cq_accept`, `tx_cq_burst` | no entry refused while fewer than 128 wait, one a cycle when pushed back to back |
| `tx_counters` | TX_FRAMES, TX_CONTROL_FRAMES, TX_CONTROL_ENTRIES and TX_RETRANSMITS against the wire |
| `rst_rx_link_loss` | `rx_rst` in a frame: committed frames drain with their payload, the cut frame and frames in reset give no event, a frame starting in the first cycle after the release is taken (12 phases) |
| `rst_rx_stalled_core` | a short `rx_rst` while the core stalls: frames are refused until the drain ends and every frame after is taken |
| `rst_tx_port` | `tx_port_rst` in a frame: the frame is cut, nothing else leaves, headers and beats are taken within 2 us, and traffic resumes after a release in mid-payload |
| `rst_tx_port_counters` | CTRL_DROP and TX_DISCARD count what the reset dropped |
| `rst_tx_ctrl_entries` | `tx_port_rst` 0 to 1.9 µs after each of 16 batches of entries: TX_CONTROL_FRAMES and TX_CONTROL_ENTRIES count the frames on the wire and their entries, and a frame cut in its last FCS bytes counts in both or in neither |
| `rst_core` | `core_rst` with unread events and a frame on the wire: ready low in reset, unread and in-reset frames never delivered, the frame cut, first-cycle header and entry, clean traffic after |
| `rst_core_counters` | port counters unchanged by a core reset, frames in reset counted in RX_FIFO_FULL |
| `link_inband` | link down and up on `link_up` while `rx_rst` is held, speed and duplex, the activity toggle in `rx_rst` and with `rx_clk` stopped |

## Results

Against `rtl/port` as it stands, 32 tests pass and 18 fail. The failing
tests and the fault each one shows are listed with their reasons in
`known_misses.txt`. They come down to these faults.

| Fault | Tests |
|---|---|
| the transmit ring's free count is a register, so a header taken in the cycle of a frame commit overfills the ring and corrupt frames reach the wire | nine transmit tests and `rst_core` |
| the receive FIFO full flag misses a last partial word that follows one byte after the word before | `rx_fifo_full` |
| DATA offset, packet count and payload length are not checked | `rx_err_data_fields` |
| the receive write side leaves reset 6 to 7 `rx_clk` cycles after `rx_rst` | `rst_rx_link_loss` |
| a header taken in `tx_port_rst` whose payload runs past the release stops the payload path | `rst_tx_port` |
| port counter addresses differ from the interface, five counters are missing, and a core reset clears them | `rx_counters`, `tx_counters`, `rst_tx_port_counters`, `rst_core_counters` |

The tests were also run against a private copy of the unit whose transmit
free count and receive full flag are computed without the register stage.
There the ten tests held back by the ring fault and `rx_fifo_full` passed, and
the other seven failed as listed. That copy is not part of the repository.

## Coverage

`make port-coverage` gives 99.6% line coverage of `rtl/port` (1,252 of 1,257
lines, counted as Verilator counts statement lines). The five lines not
reached are a data frame without payload (two lines), a UDP checksum that
folds to 0x0000 on transmit, a non-zero reserved byte in a received CONTROL
header and one collision branch of the control-queue walk.

## Limits

The following is not checked here.

* LINK_LOSS, because the loss of RXC is detected outside the port.
* The IPv4 identification, TOS and TTL and the UDP source port of transmitted
  frames, which the specification leaves open.
* The rate of `rx_alive_toggle`. The specification has it flip every `rx_clk`
  cycle, the unit flips it every fourth cycle, and the test only checks that
  `core_clk` sees an edge at least every 64 cycles.
* Drift other than +100 and -100 ppm, and RGMII pin timing.
