# Top-level cases for training, read tags, receive buffers and port links

Six short cases were added to the top-level testbench, in `tb/top/cases_link.cpp`
and `tb/top/cases_queue.cpp`. Each was run on the design of commit 398357b with
`build/tb_top/Vhavelock_top <names>`, and the whole short set with
`make tb-top-short TB_TOP_JOBS=2`. The cases are described in the Tests table of
`tb/top/README.md`.

## Results on the present design

| Case | Result | What the case saw |
|---|---|---|
| `train_after_zero_lanes` | fails (34 s) | NIC receiver not locked 744.26 µs after the first TRAIN flit |
| `train_after_idle_flits` | passes (15 s) | lock 184.60 µs after the first TRAIN flit, after one restart |
| `stale_completion_four_resets` | fails (18 s) | HL_STALE_COMPLETIONS 0, 3 frames of the old message at peer 1, 13 reads of its buffer after the resets |
| `new_rpcs_one_queue` | fails (11 s) | IN_NO_BUFFER 6, 6 of 12 RX_DONE within 38 µs, no resend from the peers |
| `control_entries_link_loss` | fails (16 s) | TX_CONTROL_ENTRIES 9, TX_CONTROL_FRAMES 4, the PHY received 4 control frames with 4 entries and 2 broken frames |
| `link_bounce_release` | fails (12 s) | port 1 LED lit 0.13 µs after the link came up in the bounce, and 0.13 µs after it returned for good |

Lines from the runs:

```
[stale_completion_four_resets   287.78 us] descriptor read with tag 0x20 held, message buffer at 0x60000000
[stale_completion_four_resets   352.31 us] held completion released 64.53 us after its read
[new_rpcs_one_queue   303.31 us] round 0: last bytes within 3 ns on the four ports
[new_rpcs_one_queue   339.20 us] 6 of 12 RX_DONE in queue 0 by 38.00 us after the first round, IN_NO_BUFFER 6, 0 resends from the peers
[link_bounce_release   287.86 us] FAIL: port 1 LED lit at 287.86 us, while the port must stay in reset through the bounce
```

## Training cases

The lock bound is two training attempts at their longest, 111,616 cycles of
the receive clock or 744.26 µs, derived in `cases_link.cpp` from the steps of
the Havelock NIC specification, Training and lock.

The first version ran the host lanes with the bench's jitter of ±200 ps. Both
training cases then passed on the present design, so they did not catch the
missing limit on the marker timing. To find out why, a copy of the tree outside
the worktree printed the states of `hl_rx_train`, and the lead-in, lane skew
and jitter were varied, with a deadline of 520 µs after the first TRAIN flit.
With jitter no run reached that wait. Without jitter, zeros leave the
straddling scan on a tap where every lane reads the 0xC words and no lane
shows the marker, and the receiver waits in S_DMEAS from 293.5 µs to the end
of the run. The final cases run without
jitter.

| Lead-in, 200 µs | Jitter ±200 ps | No jitter |
|---|---|---|
| lanes at 0, bench lane skew | locked 671.40 µs after the first TRAIN flit on seed 1, 419.2 to 420.6 µs on seeds 2 to 4 | waits in S_DMEAS, never locks |
| lanes at 0, no lane skew | 133.0 to 317.0 µs on seeds 1 to 4 | waits in S_DMEAS on seeds 1 to 3 |
| IDLE flits, bench lane skew | 304.80 µs (seed 1), 304.8 and 303.8 µs (seeds 2 and 3) | 184.60 µs |
| IDLE flits, no lane skew | 232.4 to 233.0 µs on seeds 1 to 3 | 183.40 µs |

IDLE lead-ins of 60, 70, 80, 92 to 102, and 110 to 200 µs in steps of 10 µs,
without jitter or lane skew, locked 183.4 to 259.4 µs after the first TRAIN
flit, each after one restart. In each of them lanes 0 and 1 showed the marker
at the centred tap. With jitter and the bench's lane skew, lead-ins of 100 and
150 µs locked at 412.2 and 361.6 µs, and a lead-in of 60 µs had not locked by
the 520 µs deadline. It restarted twice without reaching the wait. So
`train_after_idle_flits` does not catch the defect in this bench.

Two attempts on clean TRAIN flits with the bench's lane skew and jitter failed
the marker timing because lane 3 never showed the marker, seven tries in a
row. One was in lanes at 0 on seed 1, where it made the lock 671.40 µs late,
and one in IDLE flits of 60 µs on seed 1.

## Other cases

`new_rpcs_one_queue` first required RB_CONSUMER of queue 0 to read exactly 16.
It reads 18 after bring-up, because 64 buffers are posted, so the case now
requires at least 16. `control_entries_link_loss` first ran with the
scoreboard. The scoreboard failed the case for an entry that the RTL lost
while the port was in transmit reset, which the model does not do, so the
scoreboard is off for that case. In both the counter check was unchanged.

| Case | First version | Final version |
|---|---|---|
| `train_after_zero_lanes` | passes, lock 671.40 µs after the first TRAIN flit | fails, no lock within 744.26 µs |
| `train_after_idle_flits` | passes, 304.80 µs | passes, 184.60 µs |
| `new_rpcs_one_queue` | fails on its precondition, RB_CONSUMER 18 | fails, IN_NO_BUFFER 6 |
| `control_entries_link_loss` | fails, TX_CONTROL_ENTRIES 9 against 4, and a scoreboard error | fails, TX_CONTROL_ENTRIES 9 against 4 |

## Not checked

No mended design was available, so no case has been seen to pass on one. A
mend can still fail a case for a reason of the bench: the zero-jitter lanes,
a lock bound that a correct receiver might exceed, or the scoreboard in
`new_rpcs_one_queue` if the model's buffer rule is not changed with the RTL.
The debug prints and the varied lead-ins ran in a copy outside the worktree
and are not part of the bench. Coverage was not measured.
