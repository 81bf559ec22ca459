# Scoreboard admission at the transmit scheduler's take

These runs decided where the top-level scoreboard hands a descriptor to the reference model. Both sets ran the five full-length cases of `tb/top` on the RTL of commit 75f7119, once with the bench of that commit and once with the monitor wires and the scoreboard of this change, as `Vhavelock_top --full --known tb/top/known_misses.txt`, the first set with four jobs on four cores and the second with five on five. The short set ran as `make tb-top-short`, and the synthesis as `make synth pack-check`. The lines that the tables quote are in `figures.txt`.

## Cause

The scoreboard held each descriptor until the RTL's first send of it showed that the transmit scheduler held it, and handed it over at most 100 cycles after `mon_sub`. Under a backlog a descriptor waits in the scheduler for much longer than that, so 431 to 2,607 descriptors a run reached the model at the limit, at a point that had nothing to do with the RTL.

## Fix

`hv_core` now carries three more monitor records to `havelock_top`: the engine's take of a descriptor with its slot (`mon_slot`), the reject of a descriptor (`mon_rej`), and the transmit scheduler's take of an update from `transmit_updates` (`mon_ts`, from `~ts_empty & ts_ready` and `ts_head`). The engine checks one descriptor at a time, so each `mon_sub` is followed by one `mon_slot` or `mon_rej`, and the scoreboard checks the peer and RPC of every `mon_slot` against it. The slot's first `mon_ts` after that is the descriptor's own update, and the scoreboard checks that it comes at least 15 cycles later, with the peer's port, the message's packet count and the eligible bit, before it admits the descriptor in that cycle. A descriptor that has not been admitted 100 cycles after `mon_sub` fails the test.

Each new check was seen to fail once on a bad input, in `smoke` with a temporary build: a lead of 16 instead of 15 cycles failed all four updates, a limit of 20 cycles failed all four descriptors, and reading the RPC one bit off in `mon_slot` failed all four slot takes.

## Results

Every descriptor of every run was admitted at the scheduler's take, 15 cycles after its `mon_slot`, and none was rejected or reached the limit.

| Test | Before: admission | Before: scoreboard | After: admission (worst after `mon_sub`) | After: scoreboard | Worst entry |
|---|---|---|---|---|---|
| `line_rate_64` | 1,841 at the first send (worst 113 cycles), 444 at the limit | 14 RTL ack entries of port 3 and 1 RTL send never matched | 2,285 at the take (39 cycles) | the same 15 records | 38 cycles |
| `line_rate_1518` | 13 at the first send, 2,272 at the limit | 65 model sends and 35 RTL sends never matched (the list stops at 100) | 2,285 at the take (38 cycles) | 65 model sends and 35 RTL sends never matched, the same list apart from one RPC of peer 3 | 38 cycles |
| `r3_short_backlog` | 11 at the first send, 529 at the limit | 19 model sends and 15 RPCs with 1 or 2 RTL sends never matched | 540 at the take (28 cycles) | the same, with one RPC of peer 0 in place of one of peer 4 | 62 cycles |
| `r3_dead_port` | 11 at the first send, 2,607 at the limit | passes | 2,618 at the take (34 cycles) | passes | 60 cycles |
| `r8_r11_small_rpcs` | 1,857 at the first send (worst 114 cycles), 431 at the limit | 12 RTL ack entries of port 3 never matched | 2,288 at the take (32 cycles) | the same 12 records | 38 cycles |

The matched record counts are the same in both sets (14,828, 8,106, 7,778 and 14,760), apart from 13,508 against 13,507 in `line_rate_1518`. The remaining records therefore have other causes. In `r8_r11_small_rpcs` the model reports 12 entries dropped for a full control queue, which are the 12 unmatched entries, because the scoreboard drains the model's control queue of a port only when the RTL sends data there and port 3 has the fewest outbound messages. `line_rate_64` shows the same pattern on port 3 but does not print the model's drop count. A copy of the bench that printed the history of each RPC left with unmatched sends was run on `line_rate_64` and `r3_short_backlog`. In `line_rate_64` the model held peer 4 RPC 1048906 from cycle 30933 (engine slot 76 at 30918, `mon_sub` at 30907), but it picked another RPC at the RTL's send of it at 34705 and completed the RPC on its acknowledgment at 37104 without sending it. In `r3_short_backlog` the first four RPCs show the same pattern, for example:

```
HISTORY peer 0 rpc 1048776
  RTL send at 185409 idx 0 flags 0
  RTL departure at 187745
  RTL send at 191543 idx 0 flags 3
  ACK event at 192265 base 1 grant 1 flags 4
  model completion at 192274 kind 1
```

At 191543 the model sent packet 0 of RPC 1048765 instead, which the RTL had sent at 189090. Every message in these cases has one packet, so the pick is a tie among equal remaining counts, and the model probably breaks it differently from the RTL's scheduler, which orders ties by slot in a set of 8 and by arrival in its lists. That was not confirmed, and `line_rate_1518` (1,971 sender timeouts) was not traced.

`make tb-top-short` gave 39 passed and 1 failed, the listed miss `stalls`. The short cases admitted every descriptor 15 cycles after its `mon_slot` and 25 to 28 cycles after `mon_sub`.

## Synthesis

The monitor wires load nothing in `havelock_top`. The network that ABC maps has 213,915 AND gates against 213,916 before, with the same 61,419 inputs and 53,151 outputs, and the flip-flops and EBRs are unchanged. The mapping still differs.

| | Before | After |
|---|---|---|
| LUT4 | 56,241 | 56,488 |
| PFUMX, L6MUX21 | 6,666, 55 | 6,669, 130 |
| CCU2C | 5,181 | 5,170 |
| TRELLIS_FF | 51,844 | 51,844 |
| TRELLIS_COMB after packing | 78,710 | 78,931 |

The "before" figures come from the synthesis of the sources of commit 75f7119, which was run twice with the same result. No control run with a change that adds no wires was made, so the 221 TRELLIS_COMB are attributed to the mapper's response to a different netlist order without proof.

## Not checked

Each set was run once. The traced histories come from a copy of the bench outside the worktree. No run made an update wait in the scheduler's queue or rejected a descriptor, so those paths of the scoreboard have not run. The tie-break between the model and the RTL's scheduler was not compared.
