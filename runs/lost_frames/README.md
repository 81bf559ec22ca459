# Frames lost in a transmit reset

These runs decided how the outbound engine learns that a port has lost frames
whose RPCs it counts as held inside the NIC. They used the top-level bench of
`tb/top/`, the outbound engine's unit bench, the reference model's tests, and
the out-of-context flow of the outbound engine and the mover.

## Cause

The engine kept, for each RPC, a count of packets sent but not yet departed,
and voided it only when its port's `port_up` fell, through a 4-bit count of
each port's link losses. RESET.GTX asserts `tx_port_rst` of every port while
the links stay up, so the mover emptied its departure queues and the frames in
each port's transmit memory were lost, but no count was voided. Every expiry of
those RPCs then found a held packet and was only re-armed. In
`gtx_reset_lost_frames` on commit 34d34a9, 4 frames were cut and the 6
one-packet RPCs whose frames were lost had not completed 300 µs after the
reset. In `link_losses_16` the 4-bit count came round after 16 losses, so the
void count read as valid again and the RPC never got its timeout resend.
Sends that `hv_core_tx_send` dropped for a port that had gone down after the
serve were counted by the engine and never reported either.

## Fix

Every frame now comes back to the engine in exactly one report. The mover
keeps every frame that it hands to a port in that port's 16-entry queue, with
a flag that the port's departure count sets on the oldest unflagged entry.
While the port's transmit path is in reset (`dtx_down`), every entry, and every
frame handed to the port meanwhile, is due at once. A flagged entry leaves as
a departure and any other as a loss (`dep_lost`, on to the engine's
`tmo_lost`). A loss takes one off the held packets and does nothing else. The
engine counts every send that gives a packet whatever its port's state, and
keeps no count of losses, so nothing can wrap. `hv_core_tx_send` no longer
drops a send for a port that went down after its serve. The packet is fetched
and handed to the port, which drops it, so its loss is reported too. The
reference model has `lose()`, its `set_link` no longer clears the held counts,
and the scoreboard passes `mon_dep_lost` on.

The first build met 125 MHz out of context on seeds 1, 5 and 6 only, where
seeds 1 to 5 met before. Seeds 2 and 3 ended on the acknowledgment's end test
in stage Z and seed 4 on the base thermometer formed after the eight-way merge
in stage S. Three changes were kept, each judged on seeds 1 to 12:

- An acknowledgment that ends its RPC updates the send state as one that does
  not, because a finished slot is read again only through its done flag. The
  end test then drives only the done flag and the outputs. The quiet-end test
  of stage W, which read the written next, mark and pointer, is made in stage
  Z from the state before the event.
- The key of an acknowledgment is compared in stage P with both sources of the
  fixed fields, and the end test reads its own copy of the new base, which its
  reset keeps apart from `z_new_base`.
- The low base bits of a merge source three or more events ahead, or of the
  RAM, are picked in stage P, where they are registers, so stage S merges 7
  bits from five sources before the thermometer.

Two further attempts were dropped. Splitting the end test at bit 7 into stage
U put the priority encoder's output through a carry chain and missed on all
six seeds. Carrying a thermometer for every merge source cost 428
TRELLIS_COMB and met on 7 of 12 seeds.

## Results

| Check | Before | After |
|---|---|---|
| `gtx_reset_lost_frames` (new) | fails: 6 RPCs open 300 µs after the reset, OUT_TIMEOUT 0 | passes: 4 frames cut, 6 timeout resends, OUT_TIMEOUT 6, all done 66.4 µs after the reset |
| `link_losses_16` (new) | fails: not complete 301.7 µs after the cut, OUT_TIMEOUT 0 | passes: 16 losses, OUT_TIMEOUT 1, done 267.8 µs after the cut |
| `make tb-top-short` | 40 passed | 42 passed, 0 failed |
| `make outbound-test` | the new tests fail on the engine of 34d34a9: `loss_keeps_timer` 31 checks, `send_while_port_down` 19, `port_falls` 42, `departures_losses_mixed` 263 | 27 passed, 0 failed |
| `make cmodel-test` | the three new tests fail on models with the old clearing or a loss that re-arms | 51 passed |
| `make test` | | passes, 12 min 24 s on 12 cores |
| whole design after packing | 78,909 TRELLIS_COMB, 207 EBR | 79,489 TRELLIS_COMB (95.0%), 207 EBR |
| outbound engine, seeds 1 to 6 | 127.05, 130.43, 138.50, 125.28, 132.40, 119.72 MHz | 135.14, 131.65, 133.44, 133.49, 135.89, 125.23 MHz |
| outbound engine, seeds 7 to 12 | not run | 127.15, 119.46, 131.46, 126.89, 125.74, 126.02 MHz |
| outbound engine, TRELLIS_COMB | 10,867 | 10,771 |
| mover, seeds 1 to 3 | 130.94 (seed 1, `runs/merged_ooc`) | 140.55, 141.56, 136.57 MHz |

`fmax.txt` has every seed of every build, and `utilisation.txt` the cell
counts. The picture is seed 1 of the committed engine.

```
Info: Max frequency for clock 'core_clk': 135.14 MHz (PASS at 125.00 MHz)    outbound, seed 1
Info: Max frequency for clock 'core_clk': 125.23 MHz (PASS at 125.00 MHz)    outbound, seed 6
ERROR: Max frequency for clock 'core_clk': 119.46 MHz (FAIL at 125.00 MHz)   outbound, seed 8
```

## Not checked

- Seed 8 misses 125 MHz, on the resend pick's priority encoder from stage V
  into `u_pick_index` with 6.74 of 8.37 ns in routing. Seeds 7 to 12 had not
  been run before this change. Seed 6 meets by 0.2%.
- The whole design grew by 580 TRELLIS_COMB after packing, although the
  outbound engine shrank by 96 and the mover's flags take 64 flip-flops and
  their logic. The difference was not traced to a unit.
- No scenario file uses `linkdown`, so the scenario runner's loss report runs
  only in the model's unit tests.
- The scoreboard gives the model a send at the engine's take, and the model
  refuses one for a port whose link is already down. A send that the RTL makes
  for a port that went down after its serve would stay unmatched. No case was
  seen to hit this.
- The full-length runs, line coverage and the netlist smoke test were not run.
