# Outbound engine out of context

The outbound engine (`rtl/outbound/`) was synthesized with Yosys 0.69
`synth_ecp5` and placed and routed alone with nextpnr-ecp5 0.11.1
(`--85k --package CABGA381 --speed 8 --out-of-context --placer static`). The
target is 125 MHz on `core_clk`, a third above the 93.75 MHz it runs at in the
device. The clock is given as an SDC `create_clock` of 8.0 ns, because an LPF
out of context leaves every port an unconstrained IO. `make outbound-synth
outbound-ooc` repeats the final run on seed 1.

**125 MHz is met on seeds 1 and 2, not on seed 3.** The r5 netlist reaches
126.18 MHz on the committed seed 1, 127.93 MHz on seed 2 and 122.99 MHz on
seed 3. It has 9,395 LUT4 against the unit's budget of 6,500. The sections
up to Results describe runs r1 to r4, and r5 has its own section below.

## Cause

The earlier netlist closed the merge of an acknowledgment in one stage and
then carried the resend and requested regions as 128-bit vectors, with
forwarding corrections in every later stage. Its worst path (11.65 ns, 9.01
ns of it routing) ran from the forwarded base through the 16-bit serial
compare to the window thermometer, and about 1,100 endpoints failed. Most
stages had 9 to 11 LUT levels, and the 36 DP16KD in one row spread the logic
that reads them across the die.

## Fix

The pipeline was rebuilt around three rules.

* A send, an expiry or a submission waits while an older event of its slot
  has not been written. These events read final state from the RAM, so only
  acknowledgments are forwarded, and the resend pick is made from the RAM
  word in parallel with the merge.
* The one-cycle loop in stage X only selects. The event one ahead ends on
  zero, on its own base or on its source, and that choice is known a stage
  earlier, so the serial compares are made in stage S from registers. Stage F
  builds the keep masks of both sides from the registered result, and every
  group of 16 bitmap bits gets its own copy of the controls
  (`hv_outbound_copy`, kept apart from synthesis merging).
* Pending resends are no longer carried. They are the unacknowledged packets
  in [max(pointer, base), mark), found again from the written state after
  stage W. The RAM word is registered beside the RAM (stage P) and once more
  near the merge (stage S).

The fixed fields of an acknowledgment behind its own submission come from a
register that holds the last submission, so submissions are spaced 12 cycles
apart. This, and decoding the base thermometer after the stage S multiplexer
instead of carrying it through, removed 1,360 LUTs (r1 to r2).

## Results

Worst path of the final netlist, seed 1 (`make outbound-ooc`):

```
Info:   clk-to-q  0.40  0.40 Source x_hit1_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.19 Source merge_group[5].controls.q_TRELLIS_FF_Q_2.M
Info: 2.53 ns logic, 6.66 ns routing
ERROR: Max frequency for clock 'core_clk': 108.75 MHz (FAIL at 125.00 MHz)
```

It runs from the output of the loop through the serial compare in stage S to
the copied controls. On seed 2 the worst path (9.25 ns) is the accept logic,
from the slot of a stage through the in-flight compares and `sub_ready` to
the submission spacing counter.

| Run | Change | Seed | Fmax MHz | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|---|---|
| earlier final | carried resend vectors | 1, 2 | 85.8, 85.4 | 10,346 | 331 | 5,564 | 36 |
| r1 | new pipeline, merge compare in F | 1 | 86.2 | 10,137 | 318 | 9,222 | 36 |
| r2 | fixed fields from the last submission | 1 | 100.0 | 8,777 | 318 | 8,821 | 36 |
| r3 | merge compare in S, copied controls | 1 | 103.3 | 8,772 | 332 | 8,893 | 36 |
| r4 (final) | output path over two stages | 1, 2 | 108.8, 108.1 | 8,682 | 332 | 9,498 | 36 |

In r1 the worst path was the relation in stage F, whose controls fanned out
to 256 mask bits with two hops of about 2 ns. In r2 it was the output path
from the written pointer through the start compare to the empty test. The
placement of the final run is `placement.png` (grey logic, blue RAM). The
tool figures are in `fmax.txt` and `utilisation.txt`.

## Not met and not checked

* 125 MHz out of context is met on seeds 1 and 2 only (see r5).
* The LUT count of r4 was 1.34 times the budget, and r5 is 1.45 times. The largest parts are the
  merge-state multiplexer of stage S (eight sources), the three 256-bit
  encoders (about 1,500 LUTs) and the two pending-resend paths.
* Hold timing is not reported out of context. Only seeds 1 and 2 of the
  r4 netlist were routed.
* The functional check was a private random simulation against a sequential
  reference of the sender rules (2 to 16 slots, ports up or down, sends for
  the wrong port). It is not part of the repository, so the unit testbench
  remains to be written. It never ran with one slot, where the reference
  offers sends for a finished slot often enough to starve submissions.

## r5: compares out of the loops

Before r5 the netlist reached 107.27, 114.35 and 107.27 MHz on seeds 1 to 3.
On seeds 1 and 2 the worst path ran from the merge pick of stage S through
the eight-way state multiplexer and the serial compare to the copied merge
controls. On seed 3 it ran through the send decision of stage Z, the 16-bit
first-send compare and the next-packet multiplexer to the forwarded send
state.

```
seed 1  Source s_merge_pick_TRELLIS_FF_Q_1.Q  ->  merge_group[4].controls.q_TRELLIS_FF_Q_5.M   9.32 ns
seed 3  Source z_send_port_TRELLIS_FF_Q.Q     ->  w_sc_TRELLIS_FF_Q_24.M                        9.32 ns
```

Three changes cut these paths, and no latency changed (the unit testbench
still measures 14 cycles from the take to the outputs).

* Br is compared in stage P with every base that the events ahead can leave
  by the next cycle (16 serial compares from registers), and the 4-bit
  results are registered. Stage S only selects among them, so no multiplexer
  sits in front of a subtraction.
* Stage Z makes its compares and increments of the send state for both the
  forwarded state and the selected state, and picks the results with the
  forwarding bit. The event kind, the port check of a send and the test of
  the picked resend against the grant are registered in stage U, and the
  merged grant is clamped in stage V.
* Stage A registers the take of each source and its slot apart, so the
  accept decision drives four flip-flops. The slot multiplexer is placed
  after them in front of the RAM address. The last-submission register and
  the spacing count are loaded from stage A, and the count starts at 10 with
  the take in stage A blocking the cycle between, so submissions stay 12
  cycles apart.

| Run | Change | Seeds 1, 2, 3 (MHz) | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|---|
| r4 at 6066f25 | before r5 | 107.27, 114.35, 107.27 | 8,810 | 335 | 9,511 | 36 |
| r5a | compares in S from registers, accept split | 100.70, 98.95, 106.21 | 9,123 | 399 | 9,545 | 36 |
| r5c | compares in P, stage Z tests doubled | 124.30, 116.46, 116.51 | 9,201 | 467 | 9,597 | 36 |
| r5d | message-end test moved into U | 111.68, 105.06, 100.78 | 9,227 | 467 | 9,617 | 36 |
| r5 (final) | message-end test back in Z | 126.18, 127.93, 122.99 | 9,395 | 467 | 9,617 | 36 |

Two attempts failed and were taken out. In r5d the message-end test sat
behind the first-zero encoder in stage U and became the worst path on every
seed. A later run started the search for the lowest pending resend in stage
F instead of X (97.44, 116.18 and 105.74 MHz), and the placer then pulled
the resend span logic of stage S apart (10.26 ns from `s_ram` to `f_empty`).

The worst path of the final netlist on seed 3 is a route across the die.
The resend pick encoder is placed beside the stage F logic that feeds it,
and its index register beside stage U, which uses it.

```
Info:   clk-to-q  0.40  0.40 Source pick_first.group_any_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  8.13 Source u_pick_index_TRELLIS_FF_Q.M
Info: 1.68 ns logic, 6.45 ns routing
ERROR: Max frequency for clock 'core_clk': 122.99 MHz (FAIL at 125.00 MHz)
```

On seed 1 the worst path (7.93 ns, 6.24 ns of it routing) runs from a
written record through the merge-state multiplexer of stage S to `f_ms`.
Both are mostly wire, so the margin depends on placement more than on logic
depth. The placement of seed 1 is `placement.png`.

### Not checked in r5

* Seed 3 misses 125 MHz by 0.13 ns, and seed 1 passes by 0.9%.
* `make outbound-test` passed 21 of 21, and the top-level cases `smoke`,
  `drift`, `reset_gtx`, `link_loss_rxc`, `scenario_ack_merge_stale_bits`,
  `scenario_ack_merge_swapped` and `scenario_rto_probe_at_grant_limit`
  passed 7 of 7. The rest of the top-level suite was not run.
* With `rel_v` loaded from the wrong compare (`pre_v` instead of
  `pre_x_out`) in a private copy, the unit testbench failed 7 of 21 tests.
  No other planted fault was tried on the new compares.
* Hold timing is not reported out of context.
