# Read tags across core resets and receive buffers for new RPCs

These runs decided two changes on the host side of the core: the bookkeeping
that keeps a read tag from being reused while the host still owes its
completion, and the hand-over of receive buffers from the queue engines to the
inbound events.

## Read tags

A read tag is {epoch, index}, and the epoch is a 2-bit count of core resets.
Nothing kept an index from being issued again while a read of an earlier epoch
was still outstanding at the host, so after four core resets the whole tag
repeated and a held completion was taken as the answer to the new read.

The host link now keeps an owed bit and a live bit for each of the 64 indices
(`rtl/hostlink/hl_tags.v`). A read sets both when the transmit half takes it.
The header of its completion clears both, whether the completion is delivered
or dropped. A core reset clears only the live bits, and only the reset of the
host link's receive half clears the owed bits, together with its completion
FIFO. The core's read arbiter (`hv_core_txn`) holds a read whose index is owed
and lets the other source's read pass, and the receive half delivers a
completion only when its index is live and its epoch is the current one. The
mover and the queue engines are unchanged. After a core reset their first reads
on an owed index wait for the old completion, which the host returns within its
read latency.

The loopback bench of `tb/hostlink_loop` has a new test,
`core_reset_held_reads`. The host holds eight reads for 60 µs while the fixture
makes four core resets, and the fixture then issues eight new reads on the same
indices, as the core does. Against the unchanged `rtl/hostlink` (with `rc_owed`
tied to 0 in the bench top) it fails:

```
FAIL: core fixture: cycle 33129: read completion for tag 1 with no read outstanding
8 reads abandoned, 0 stale completions counted
core_reset_held_reads FAIL core fixture: cycle 31907: rc_last 1 on word 3 of 5
```

With the change:

```
8 reads abandoned, 8 stale completions counted
core_reset_held_reads PASS (4 s)
22 passed, 0 failed
```

## Receive buffers

The core took at most two buffers a queue from the queue engines ahead of need,
one take at a time, and a new RPC could use only a buffer taken by the cycle in
which its event left the arbiter. Four new RPCs into one queue on consecutive
cycles found two buffers, and the third and fourth were refused.

The queue engines now hand each receive buffer over as its descriptor arrives
(`hv_host`), and `hv_core_rx_buffers` keeps them in 16 places a queue, which is
as many as a queue engine holds fetched and unused. Each DATA event carries a
5-bit count of the buffers handed over to every queue by its cycle, and the
take that frees a place in the queue engine is the use by a new RPC. `mon_buf`
marks the hand-over, so the scoreboard in `tb/top/scoreboard.cpp` needed no
change. The take pipeline and its 128-entry store left `hv_host`.

A probe case was added to a scratch copy of the top-level bench for these runs
and is not part of the repository. It moves peers 1 to 3 to queue 0 and sends
three rounds of four one-packet RPCs from the four ports, 5 µs apart, with the
scoreboard off:

| Run | IN_NO_BUFFER of 12 RPCs | Every RPC completed |
|---|---|---|
| before | 6 | yes, after retries |
| after | 0 | yes |

## Out of context

`make host-ooc`, seed 1, `core_clk` against 125 MHz:

| Top | Run | Fmax (MHz) | TRELLIS_COMB | FF | RAMW |
|---|---|---|---|---|---|
| `hv_host` | before | 126.41 | 7,783 | 3,205 | 333 |
| `hv_host` | after | 134.75 | 6,721 | 3,017 | 261 |
| `hv_regs` | before and after | 145.20 | 1,730 | 1,118 | 16 |

`make hostlink-ooc` halves, seed 2, `hl_rx_clk` and `hl_tx_clk` against 200
MHz, `core_clk` against 125 MHz:

| Half | Run | `hl_rx_clk` or `hl_tx_clk` | `core_clk` | TRELLIS_COMB |
|---|---|---|---|---|
| `hl_rx` | before | 202.14 | 193.61 | 2,926 |
| `hl_rx` | after | 199.88 (FAIL) | 188.22 | 2,975 |
| `hl_tx` | before | 219.30 | 236.52 | 2,240 |
| `hl_tx` | after | 207.81 | 225.94 | 2,251 |

`make hostlink-ooc` therefore fails after the change. The failing path lies in
the lane logic of `hl_rx_train` (from `train.lane[6].run_empty` back to itself
through a carry chain, 2.05 ns logic and 2.95 ns routing), which the change
does not touch, and `hl_tx.v` is unchanged yet moved by 11.5 MHz, so the shift
comes from placement of a changed netlist rather than from a new path. The same
`hl_rx` netlist on the other two seeds, run with the command of
`mk/hostlink.mk`:

| `hl_rx_clk` (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| before | 210.97 | 202.14 | 187.76 (FAIL) |
| after | 185.43 (FAIL) | 199.88 (FAIL) | 202.51 |

A first version kept the owed and live bits inside `hl_rx`. It reached 187.72
MHz on `hl_rx_clk` with seed 2, on a path through `train.lane[8].arrive_first`.
`hl_tags` alone, synthesized and placed with seed 1, takes 421 TRELLIS_COMB and
131 FF and meets `core_clk` with its ports unconstrained (622.67 MHz), so the
paths through it into `hl_rx` and `hv_core_txn` are not timed by any run.

The mover is unchanged and was not placed again.

## Top-level bench

The 25 short cases of `tb/top`, two at a time, on the unchanged design and
after the change:

| Run | Passed | Failed |
|---|---|---|
| before | 24 | `stalls` (sends diverge for RPC 3149838 of peer 2) |
| after | 23 | `stalls` (RPC 3149858 of peer 0), `drift` |

After the last edits to the RTL, which renamed a loop variable and changed
comments, `smoke`, `short_frames`, `reset_core`, `reset_host_link`, `stalls`
and `drift` were run again with the same results.

`drift` passes on the unchanged design. After the change its sends diverge at
cycle 46593 on port 1, where the RTL sends packet 6 of RPC 4198404 and the
model the RTO probe of RPC 4198428. Every send of the port matched up to that
cycle. It is the gap between the model's and the engine's expiry that `stalls`
already shows. The change of timing comes from the buffer hand-over, because an
owed index holds a read only after a core reset. `stalls` now diverges at cycle
41505, for another RPC than before. Both are listed in
`tb/top/known_misses.txt`. The engine's take cycles were not measured for
either.

## Not run

The full-length top-level runs, the whole-design synthesis and place and route,
the mover's out-of-context run, the planted-fault check (`make mutants`) and
`make test` as a whole were not run. The figures that `tb/top/known_misses.txt`
gives for the full-length runs come from the design before the change.
