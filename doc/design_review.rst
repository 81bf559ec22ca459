==========================
Havelock NIC design review
==========================

The plan was reviewed against the requirements alone, by working concrete cases
through it step by step and recomputing its budgets. Each row below is a fault
shown with its failing case. Rows R1 to R14 were found in the plan
(Havelock NIC architecture) before any design work. Rows S1 to S35 were found
later, in the plan as fixed and in the units as they were built and integrated.
No row was settled by easing a requirement.

The last column gives the state of the covering test: planned, failing, passes,
or partly covered with the reason. Scenario files are in ``tests/cases/``, and
the Murphi models are in ``formal/`` and run with ``make model``.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Merging acknowledgments by OR and the larger base. Packet 8 is lost, and
       ack(8, {9..16}) then ack(17, {}) leave ring bits 9 to 16 set. They now
       stand for packets 137 to 144, so a real loss of 140 is never requested
       and the RPC never completes. A reordered older ack does the same.
     - critical
     - B = max(Bs, Br) and S' = (S and ring(B, Bs+128)) or (R and ring(B,
       Br+128)), with masks from thermometer codes.
     - ``ack_merge_stale_bits.scn``, ``ack_merge_swapped.scn``,
       ``formal/transport.m``, ``make full`` at 1% loss
     - test exists: ``formal/transport.m``, ``ack_merge_stale_bits.scn`` and
       ``ack_merge_swapped.scn`` on the model, no RTL test
   * - R2
     - Forwarding the execute output before normalization. Two events of one
       slot a cycle apart both find the message complete, giving two
       completions and two final acknowledgments.
     - critical
     - The normalize stage takes the done flag and the last acknowledged and
       granted points from the next older normalized output of the slot, and
       issues a completion only when done changes.
     - ``formal/inbound_pipe.m``, ``same_slot_back_to_back.scn``
     - test exists: ``inbound-test`` (``same_slot_back_to_back``),
       ``formal/inbound_pipe.m``
   * - R3
     - One shared 32-entry shortest-first set. Short RPCs to one busy or dead
       port fill it, and long RPCs to the other three ports wait for
       milliseconds. Grants have the same fault.
     - critical
     - Both schedulers split by port, each with an 8-entry sorted set and
       size-class lists, served round-robin among ports with room.
     - ``make full``, with a port-0 backlog of short RPCs and a dead-port
       variant
     - test exists: ``sched-test`` (``round_robin``, ``serve_under_updates``),
       scheduler alone
   * - R4
     - Finished RPCs kept their slots for the linger time. At 5.95 million
       one-packet RPCs a second any linger over 344 µs leaves no slot free,
       so 2,048 live RPCs cannot be reached.
     - critical
     - Slot and lookup entry are freed at completion, and the key, final count
       and outcome move to a done table sized from peak rate times linger.
     - ``runs/model_fill``, ``done_table_reack.scn``, ``make full``
     - test exists: ``runs/model_fill``, ``done_table_reack.scn``,
       ``lookup-test`` (``slot_exhaustion``, ``done_outcomes``)
   * - R5
     - A PHY loss flushed the receive FIFO although the events of its committed
       frames had already been acted on. Their payload was lost, or stale
       handles read new frames after link-up.
     - critical
     - The core drains committed frames and drops only the uncommitted tail.
       The write side stays in reset until the read side is empty, then both
       pointers reset together.
     - ``port_recovery.scn``, ``make full``
     - planned
   * - R6
     - A completion overtook its last payload write, because events run
       microseconds ahead of payload.
     - critical
     - A completion carries the mover sequence of its last placement and is
       released only after that sequence has gone to the host link.
     - ``completion_after_payload.scn``
     - planned (``inbound-test`` checks only the sequence field)
   * - R7
     - Acknowledgments built by the data-frame builder waited behind one
       1,518-byte frame (2 µs) or four of them (8.6 µs).
     - critical
     - A separate control builder per port fed by a control queue that the
       engine writes directly. The MAC sends a ready control frame before the
       next data frame.
     - ``make full``, four ports sending 1,518-byte frames with the 1 µs
       assertion
     - planned
   * - R8
     - One 78-byte acknowledgment frame per one-packet message needs 117% of
       the return wire at 64 bytes, and separate grant frames take 27% at long
       messages.
     - critical
     - Grants ride in acknowledgments, entries for one peer are merged into one
       frame, and line rate is wire occupancy with goodput from the model.
     - ``make full`` with 2-byte RPCs both ways, ``runs/model_goodput``
     - test exists: ``runs/model_goodput`` on the model
   * - R9
     - The per-slot state did not fit. Outbound needed about 312 bits against
       252 in 28 EBR, inbound about 304 against 288 in 32 EBR, and timer-driven
       acknowledgments had no RPC id.
     - major
     - Field tables per RAM with a 16-bit buffer handle. Both engines take
       36 EBR of state.
     - ``make test`` (synthesis EBR count per unit)
     - test exists: ``make test`` (``inbound-synth``, ``outbound-synth``)
   * - R10
     - A lookup of 2,048 RPCs in 8 EBR is a full table, and at 1,900 keys half
       of all inserts fail. Two inserts to one bucket on consecutive cycles
       could take the same way.
     - critical
     - Two 512-bucket 4-way tables (4,096 entries, half load), an 8-entry
       stash, and forwarding of inserts.
     - ``runs/model_fill``, ``same_bucket_inserts.scn``
     - test exists: ``runs/model_fill``, ``lookup-test`` (``shared_buckets``,
       ``same_bucket_consecutive``, ``fill_churn_random``),
       ``same_bucket_inserts.scn``
   * - R11
     - At one-packet 64-byte RPCs the host link needs about 95 million words a
       second from NIC to host against 84.4 million.
     - major
     - Descriptors fetched and completions written 8 at a time, and payloads of
       up to 16 bytes inline in the completion.
     - ``make full`` at 64 bytes both ways, reporting host-link occupancy
     - planned
   * - R12
     - The register read response was listed as travelling host to NIC.
     - minor
     - It travels NIC to host in its own credit class RR.
     - ``register_read.scn``
     - test exists: ``hostlink-loop-test`` (``register_access``)
   * - R13
     - After a core reset alone, read completions for old tags matched reissued
       tags, and a half-sent write stayed in the host-link FIFO.
     - major
     - Core reset fences the link at a transaction boundary and advances a tag
       epoch, and stale completions are dropped.
     - ``core_reset_reads.scn``, ``formal/hostlink.m``
     - test exists: ``hostlink-loop-test`` (``core_reset``)
   * - R14
     - A 63-byte frame padded to 64 bytes had its UDP checksum summed to the
       frame end, padding included.
     - minor
     - The IPv4 and UDP lengths bound checksums and payload, and padding is
       ignored.
     - ``padded_min_frame.scn`` with non-zero padding, good and bad checksum
     - planned
   * - S1
     - An inbound RPC timed out (link lost mid-message) and was aborted. A late
       packet was then acknowledged from the done table as fully delivered, and
       its sender reported success.
     - critical
     - The done entry stores the outcome. A hit on a failed entry is answered
       with DONE and ABORT, which ends the sender's RPC with TX_ERR.
     - ``done_table_abort.scn``
     - test exists: ``done_table_abort.scn``, ``inbound-test`` (``timers``,
       ``done_hit_no_slot``)
   * - S2
     - A lost acknowledgment was never repeated for a live RPC, because
       duplicates change no state and entries were sent only on a change. The
       sender ran out of retries although the data had arrived.
     - critical
     - The change test applies to completions only. A duplicate, an ACK_REQ
       packet or a receiver timer expiry always queues an entry with the
       current base, bitmap and grant.
     - ``duplicate_reacks.scn``, ``formal/transport.m``
     - test exists: ``duplicate_reacks.scn``, ``formal/transport.m``,
       ``inbound-test`` (``acks``)
   * - S3
     - Eight blocked RPCs (peer crashed, window or grant exhausted) filled a
       port's 8-entry sorted set and stopped all other scheduled traffic on
       that port.
     - critical
     - An RPC that cannot proceed leaves the sorted set and the next one is
       promoted. It returns when an acknowledgment or data packet lets it
       proceed.
     - ``sched_blocked_rpcs.scn``
     - test exists: ``sched_blocked_rpcs.scn``, ``sched-test``
       (``ineligible_leaves``)
   * - S4
     - A port that failed in mid-frame blocked the single transmit payload path
       for the other three ports.
     - critical
     - A discard stage in ``core_clk`` ahead of each transmit FIFO accepts and
       drops the rest of the frame and the port's outstanding read completions
       while the port is in reset.
     - ``port_loss_tx_discard.scn``
     - planned
   * - S5
     - The link-loss reset also held the in-band status decoder and the
       clock-activity toggle, so the port could never see its PHY recover.
     - critical
     - Both sit on a separate ``rx_clk`` reset that only the device reset
       asserts.
     - ``port_recovery.scn``
     - planned
   * - S6
     - Acknowledgments took about 59% of the return wire at 64-byte one-packet
       messages, not 20%, because a waiting control frame went ahead of every
       data frame and carried only 2.4 entries.
     - major
     - While data frames wait, a control frame is held until it has CTRL_HOLD
       entries, its oldest entry reaches the age limit, or another peer's entry
       waits behind it. Entries are still queued within 1 µs.
     - ``runs/model_goodput``, ``make full``
     - test exists: ``runs/model_goodput`` on the model
   * - S7
     - A single-hash done table at 87% load at the peak completion rate. It
       replaces 31% of its entries within the 240 µs retry span, a retried
       packet of such an RPC then opens a new RPC, and the message is
       delivered twice.
     - critical
     - A two-choice done table of 4,096 entries (two tables of 512 × 4). An
       entry goes to the less loaded bucket, and the oldest entry is replaced
       only when both buckets are full.
     - ``runs/model_fill``, ``done_table_reack.scn``
     - failing: ``make cmodel-fill`` (done-table rows, 0.011% early evictions)
   * - S8
     - One-packet 64-byte messages both ways with 16 peers on a port. An entry
       for another peer is nearly always behind the head, which released every
       control frame at once with about one entry. Such a frame takes 98 byte
       times for one 84-byte data frame, and a ready control frame goes first,
       so one direction of each port sent only control frames. The model showed
       0.0 Mb/s that way, a full control queue and 30,830 timeouts.
     - critical
     - The frame takes every waiting entry of the head entry's peer, and
       another peer's entry no longer releases it. While data waits it is held
       for CTRL_HOLD entries or the age limit. Both directions then carry
       12.2 to 12.5 Mb/s.
     - ``runs/model_goodput`` (16 peers a port), ``make full`` with 16 peers a
       port
     - test exists: ``runs/model_goodput`` on the model
   * - S9
     - 2,048 live RPCs with churn and inserts into the less-loaded bucket. The
       8-entry stash filled, and 37 to 64 of 10 million inserts were dropped.
       An outbound drop ends the descriptor with TX_ERR.
     - major
     - A 16-entry stash, which dropped none with a high-water mark of 14.
     - ``runs/model_fill``
     - test exists: ``runs/model_fill``, ``lookup-test`` (``fill_churn_random``,
       ``fill_churn_counted``)
   * - S10
     - Every granted packet is acknowledged and the ack that raises the grant
       is lost. The RTO resend of packet B lies at the grant, and a receiver
       that did raise it takes the packet as new data, so its next ack runs
       ahead of the packets sent.
     - critical
     - At the grant the RTO resend is packet B − 1, which the receiver answers
       as a duplicate with its current base and grant.
     - ``rto_probe_at_grant_limit.scn``, ``formal/transport.m``
     - test exists: ``rto_probe_at_grant_limit.scn`` and ``formal/transport.m``
       on the model
   * - S11
     - One-packet 64-byte messages, 64 in flight per port and direction. With
       every expiry counted, RPCs that were only waiting for the wire, with
       nothing sent yet or a resend queued, ran out of retries and ended with
       TX_ERR.
     - critical
     - On a live port an expiry is not counted while the RPC has sent nothing
       or a resend still waits for the wire.
     - ``runs/model_goodput`` (one-packet messages)
     - test exists: ``runs/model_goodput`` on the model
   * - S12
     - Three 200-packet messages a port from the NIC. With the RPC chosen
       shortest first and its resend sent only when it was chosen, a started
       message got no packet for 240 µs and its receiver aborted it.
     - critical
     - Resends of any RPC of the port go ahead of new data, so the RTO resend
       of a waiting message reaches its receiver every RTO.
     - ``runs/model_goodput`` (200-packet messages)
     - test exists: ``runs/model_goodput`` on the model
   * - S13
     - 2,048 live outbound RPCs at the default RTO of 40 ticks. The wheel walk
       visits every armed entry once per timeout, 51 entries a tick, but it
       visits one entry every four cycles and reached about 16.6 in the 94
       cycles of a tick. In the check against the RTL the walk fell 83 ticks
       behind, every RTO stretched to about 123 ticks, and the retry span of
       about 740 µs outlived LINGER, so a late retry could open a new RPC and
       deliver its message twice. The inbound wheel at 60 ticks fell 63 ticks
       behind.
     - critical
     - The entries are split by slot parity into two banks with their own
       bucket heads. Each bank reads its next entry while it decides the
       previous one, and the banks take turns, so the walk visits one entry a
       cycle. Arms use the cycles that the walk leaves free in their bank. The
       expiries of a tick leave with the even and odd lists in turn (Timers
       and constants), and the model follows that order. The lag stays at 2 at
       full load and peaks at 22 when all 2,048 entries are due at once
       (Sizes and margins, Timer wheels).
     - ``make cmodel-rtl-check`` (wheel-order and wheel-load rows),
       ``make timer-catchup``
     - test exists: ``make cmodel-rtl-check`` passes its wheel-load rows on
       the two-bank wheel
   * - S14
     - One transmit scheduler instance, as built, with the outbound engine
       choosing a resend over new data only for the RPC that the scheduler
       serves. A started message with an RTO resend still waits behind shorter
       RPCs that have new data. With the model reduced to that rule, the
       200-packet goodput runs of seed 1 failed with and without impairments,
       as receivers gave up on started messages and their senders ended with
       TX_ERR.
     - critical
     - A resend queue per port in front of the transmit scheduler. An RPC with
       a resend pending is queued once, the queue is served ahead of the set,
       and each send takes one packet of one RPC in turn (Scheduling).
     - ``cmodel-test`` (``resend_queue_takes_rpcs_in_turn``),
       ``runs/model_goodput`` (200-packet messages)
     - test exists: ``cmodel-test`` (``resend_queue_takes_rpcs_in_turn``) and
       ``runs/model_goodput`` on the model, no RTL resend queue
   * - S15
     - A GRANT event whose raise leaves the RPC ineligible sends no update to
       the grant scheduler. Scheduling asks for an update after every event
       that can change the key or the eligibility, while the list of inbound
       updates there and the decisions of the inbound pipeline leave GRANT
       events out, as the engine does.
     - minor
     - A GRANT event that raises the grant sends a scheduler update (Inbound
       pipeline, decisions).
     - ``inbound-test`` (``grant_raise_update``)
     - passes: ``inbound-test`` (``grant_raise_update``)
   * - S16
     - A DATA event up to 4 cycles behind a GRANT event of its slot is tested
       against the old grant and dropped as beyond. Packet base + 127 on the
       cycle after the base advanced and the grant was raised is dropped in
       the same way. The interface guide (Concurrent requests) asks for the
       result of one event after the other, while the Inbound pipeline section
       accepts the difference because no peer can send at the new grant before
       the entry that carries it arrives.
     - minor
     - The interface row stands. The execute stage takes base, bitmap and an
       exact grant from the youngest normalized record of the slot, and the
       grant, window and hole tests are prepared a stage earlier (Inbound
       pipeline). The Murphi pipeline model does not cover this forwarding.
     - ``inbound-test`` (``grant_then_data``, ``window_edge_consecutive``)
     - passes: ``inbound-test`` (``grant_then_data``,
       ``window_edge_consecutive``)
   * - S17
     - With 8 or more ticks during the clearing after reset (a tick every 64
       cycles or faster), the inbound lookup's forced sweep takes the first
       cycle after the clearing, so ``req_ready`` rises after 513 cycles
       against the 512 of Clocks and resets.
     - minor
     - Ticks during the clearing no longer count toward the forced sweep.
     - ``lookup-test`` (``in.clear_time``)
     - passes: ``lookup-test`` (``in.clear_time``)
   * - S18
     - Four grant-scheduler updates on consecutive cycles, one for each port,
       are served 9, 14, 19 and 22 cycles after they enter, because updates
       issue every second cycle and take turns with serves. The latency budget
       gives the grant scheduler 16 cycles. Without other delays the grant
       entry is still queued after 683 ns.
     - major
     - The scheduler holds the issue only for a port with listed slots, never
       picks a port with a serve in flight, and raises ``srv_valid`` a stage
       earlier. Four updates are served after 8, 11, 14 and 15 cycles.
     - ``sched-test`` (``grant.latency``)
     - passes: ``sched-test`` (``grant.latency``)
   * - S19
     - A 64-byte DATA frame follows a control frame of 16 plain entries on one
       port. The port keeps DATA and ACK records in one event FIFO and reads
       them one at a time, an ACK record in 7 cycles, so the DATA event
       reaches the inbound engine about 460 ns later than the latency budget
       assumes, and its grant entry is queued after about 1,140 ns. Behind 60
       entries it is 3.7 µs late. The case is derived from the RTL of
       ``hv_rx_queues`` and has not been run.
     - critical
     - None in the RTL. The FIFO plan (Sizes and margins, FIFO depths) keeps
       DATA and ACK records in separate FIFOs so that entries never delay a
       DATA event.
     - a port testbench case with a control frame ahead of a DATA frame,
       ``make full`` with the 1 µs assertion
     - planned
   * - S20
     - Each port's control queue takes 8 EBR (six for the 208-bit entry written
       in one cycle, one for the links, one for the peer table) where the plan
       shares 6 among the four ports, so the ports take 52 EBR against 30. With
       the lookups (40), the host queue engines (40) and the other units as
       built, the design needs 229 EBR against the device's 208.
     - critical
     - The four ports share one 12-EBR control-queue store and take 2 EBR
       each of their own, the peer MAC copy, placement queue, mover commands
       and timer bucket heads sit in block RAM, and the host queues share one
       16-EBR buffer table (Sizes and margins, Resources).
     - whole-design synthesis and pack (``make synth pack-check``, in CI)
     - passes: 205 of 208 EBR (``runs/top_route``)
   * - S21
     - The units as built take 88,227 LUTs, each placed alone, against the
       device's 83,640 and the budget of 56,400, before the core integration
       is added. The host queue engines take 23,700 against 8,000, the ports
       20,292 against 14,400, the outbound engine 9,528 against 6,500, and the
       register block and mover 7,167 against 1,500.
     - critical
     - The host queues share one job engine (7,727 LUTs), and the ports,
       register block, receive buffers and event arbiter were slimmed. The
       units take 71,901 LUTs and the whole design packed at 74,432
       TRELLIS_COMB (Sizes and margins, Resources).
     - the unit run records, whole-design synthesis and pack
     - failing: 26% over the LUT budget, and no seed of the whole design
       routes (``runs/top_route``)
   * - S22
     - Placed alone at 125 MHz, a third above ``core_clk``, the outbound
       engine reaches 108.8 MHz (seed 1) and 108.1 MHz (seed 2), and the eight
       host queue engines with their arbiter reach 106.5 MHz.
     - major
     - The host queues now share one job engine and meet 125 MHz (139.6 and
       143.6 MHz on seeds 1 and 2). The outbound engine compares the
       acknowledgment's base with every base ahead of it a stage earlier and
       registers each source's take before the slot multiplexer (r5).
     - ``make outbound-ooc``, ``make host-ooc``
     - passes: ``make outbound-ooc`` (126.18 MHz on seed 1, 127.93 on seed 2,
       but 122.99 on seed 3, ``runs/outbound_ooc``) and ``make host-ooc``
   * - S23
     - The host queues hold waiting completions in one pool of 64 records. In
       a host-link stall of more than about 3 µs while completions keep
       arriving, the pool overflows and a completion is lost, so its RPC
       never completes at the host.
     - critical
     - The pool pushes back instead of dropping. Once 8 records wait in the
       core's completion queue of a direction, that direction's event
       sources hold (DATA events and receiver expiries inbound, ACK events
       and retransmit expiries outbound), and the 64-record queues take the
       records already in flight (Host queues, Completion backpressure).
     - a simulation stop on a record that meets a full queue; ``stalls`` and
       ``short_frames`` with the pool refusing writes for half of every
       350 µs, run outside the repository
     - partly covered: no committed test fills the pool, and the bounds of 28
       and 33 records after a hold are counted from the RTL, not proved
   * - S24
     - An RPC that waits for grants behind shorter RPCs of its port has
       nothing new to send, so its sender's timeout probe is packet B − 1,
       a duplicate at the receiver. The duplicate did not re-arm the
       receiver timer, and its answer did not clear the sender's retry
       count. The receiver aborted the RPC at its fourth expiry and the
       sender gave up after six probes, although both ends were healthy
       (70 and 65 RX_ERR in ``r3_short_backlog`` and ``r3_dead_port``).
       Peers that started an aborted message again made some RPCs complete
       twice.
     - major
     - A packet with ACK_REQ re-arms the receiver timer and clears its
       expiry count, also as a duplicate, and an entry whose base equals
       the sender's base clears the retry count without re-arming the
       timer (Transport, Receiver and Sender). A dead peer's RPCs still end
       after 4 × RX_INACTIVITY at the receiver and after RETRY_LIMIT + 1
       unanswered expiries at the sender. The expiries of a waiting RPC stay
       counted, because a dead peer's RPC would otherwise live while its port
       stays busy. A return path that holds every answer for 240 µs still
       ends the RPC with TX_ERR, as a dead one does.
     - ``inbound-test`` (``grant_wait_probes``), ``outbound-test``
       (``timeout_answer_at_grant``), ``cmodel-test``, ``formal/transport.m``
       with ``PROBE_NO_REARM`` and ``ANSWER_NO_CLEAR`` planted
     - passes: ``grant_wait_backlog`` and the unit and model tests
       (``runs/grant_wait``); ``r3_dead_port`` passes and
       ``r3_short_backlog`` aborts no RPC (``runs/top_full_2``)
   * - S25
     - RESET.HOST_LINK reset both host-link halves, which cleared the NIC's
       sequence numbers, credits and replay buffer while the host kept its
       own. Every flit after the reset was a sequence gap, and with no
       register-read credit no response could be sent.
     - critical
     - RESET.HOST_LINK asserts only ``hl_rx_train_rst``. The receiver trains
       again from a full delay scan, and both directions replay from where
       they stopped (Training and lock, Reset requests).
     - top-level ``reset_host_link``
     - passes: ``reset_host_link``
   * - S26
     - The top-level scenario front end sends each scripted frame through a
       port's wire, so two scenario lines one cycle apart on one port land a
       frame time (about 1,150 core cycles) apart. ``same_bucket_inserts``
       and ``same_slot_back_to_back`` then do not exercise the one-cycle
       hazards at the pins.
     - minor
     - None. The hazards are covered where events can be driven cycle by
       cycle.
     - ``lookup-test``, ``inbound-test``, ``formal/inbound_pipe.m``
     - covered at unit level only
   * - S27
     - The marker timing of host-link training waited for a first marker and
       for a quiet gap without a limit. A scan that centred on a tap where
       every lane read training nibbles but no marker held the receiver
       there until a device reset (lanes at 0 for 200 µs after reset, then
       TRAIN flits).
     - major
     - Each wait fails the measurement after 64 cycles, and the eighth
       failed measurement restarts the scan (Training and lock).
     - top-level ``train_after_zero_lanes``
     - passes: ``train_after_zero_lanes`` (``runs/hl_train_limits``)
   * - S28
     - The tag epoch is 2 bits, so after four core resets a read completion
       held by the host across them matched a new read with the same tag,
       and a message submitted before the resets was sent.
     - major
     - A tag index stays owed from its read to its completion across core
       resets, and no read is issued on an owed index (Tag epoch).
     - top-level ``stale_completion_four_resets``, loopback
       ``core_reset_held_reads``
     - passes (``runs/tag_buffers``)
   * - S29
     - Four new RPCs into one queue on consecutive cycles found at most two
       announced receive buffers, so two of them were refused although the
       queue held fetched buffers (IN_NO_BUFFER 6 of 12).
     - major
     - Each receive buffer is handed to the core as its descriptor arrives,
       and a new RPC is refused only when every fetched buffer of its queue
       is used (Receive buffers).
     - top-level ``new_rpcs_one_queue``
     - passes (``runs/tag_buffers``)
   * - S30
     - Sends were decided up to six frames ahead of the wire and the
       retransmit timer was armed at the decision, so probes came while the
       packet was still inside the NIC, and a send decided before TX_DONE or
       TX_ERR was still read from the host and sent after it.
     - major
     - A port's sends are bounded in words of its data ring, the timer is
       re-armed when a frame leaves the wire, and a send or fetched frame of
       an ended RPC is dropped (Sender, Sends).
     - top-level ``sends_after_done``, ``sends_after_abort``,
       ``probe_after_departure``; ``outbound-test`` (``departure_rearms``)
     - passes (``runs/send_lead``)
   * - S31
     - At a 2 µs host round trip the transmit wires stayed below line rate:
       four frames a port between fetch and stream, every port closed while
       the request queue held more than four, frames that waited for a full
       transmit memory holding the completion buffer, and submission reads
       issued small and in an order that favoured queue 0.
     - major
     - Room by words (S30), stale serves dropped before the engine, and
       submission reads taken whole and in turn (Sends, Host queues).
     - top-level ``wire_at_round_trip``
     - passes (``runs/send_lead``, ``runs/desc_order``); the full-length
       runs still miss (``runs/top_full_2``)
   * - S32
     - TX_CONTROL_ENTRIES counted the entries of control frames that the
       frame writer dropped in transmit reset.
     - minor
     - The MAC counts the entries of each control frame it sends.
     - ``port-test`` (``rst_tx_ctrl_entries``), top-level
       ``control_entries_link_loss``
     - passes (``runs/port_fixes``)
   * - S33
     - A port left reset about 0.1 µs after its in-band link came up, also
       inside a 3 µs bounce.
     - minor
     - The release waits for 1,024 ``rx_clk`` cycles of link and for the
       core's clear (Clocks and resets).
     - ``prims-test`` (clocks tests), top-level ``link_bounce_release``
     - passes (``runs/port_fixes``)
   * - S34
     - An expiry of the arm made at a send counted while the packet still
       waited inside the NIC, behind other frames of its port or for its
       payload read. At RTO 12, 120 answered one-packet RPCs gave OUT_TIMEOUT
       156 and 75 probes, and at RTO 40 a host-link relock in the middle of
       48 such RPCs gave OUT_TIMEOUT 4.
     - major
     - The engine counts each RPC's packets between send and departure, and
       no expiry counts while one is held on a port whose link is up. A frame
       that its port loses is reported to the engine as a loss (Sender, S35).
     - top-level ``short_rto_departure``, ``slow_read_short_rto``,
       ``short_rto_relock``; ``outbound-test`` (``departure_rearms``);
       ``cmodel-test`` (``expiry_waits_for_departure``)
     - passes (``runs/expiry_in_nic``)
   * - S35
     - RESET.GTX in mid-traffic lost the frames in every port's transmit
       memory without a link loss, and the held counts were voided only by a
       loss of link, so each lost packet stayed held and every expiry of its
       RPC was only re-armed. Of 12 one-packet RPCs, the 6 whose frames were
       lost never completed. With 16 losses of link within one RTO, the
       4-bit count of a port's losses came round and a void count read as
       valid again, with the same result.
     - critical
     - Every frame that a port loses in a reset of its transmit path, or
       drops because it was handed over during one, is reported to the
       outbound engine as a loss, which only takes it off the held packets.
       Every send that gives a packet is counted, and the engine keeps no
       count of a port's losses (Sender, Sends).
     - top-level ``gtx_reset_lost_frames``, ``link_losses_16``;
       ``outbound-test`` (``loss_keeps_timer``, ``send_while_port_down``,
       ``port_falls``, ``departures_losses_mixed``); ``cmodel-test``
       (``loss_leaves_the_timer``, ``link_losses_leave_held_packets``,
       ``send_as_link_drops_is_held_until_lost``)
     - passes (``runs/lost_frames``)
