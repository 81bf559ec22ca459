# Core units out of context at 125 MHz

The RPC lookup, the timer wheel and the scheduler were each synthesized with
Yosys `synth_ecp5` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 125 --placer static --seed 1`.
You can repeat the run with `make lookup-ooc timer-ooc sched-ooc`. A place and
route that misses 125 MHz makes its target fail. The tool figures are in
`pnr_figures.txt` (after routing) and `synth_cells.txt` (Yosys cell counts).

Only the timer wheel meets 125 MHz. The lookup and both scheduler instances
fail timing, and all three of those are over their LUT budget. No second seed
was run, and no placement picture was drawn, because no placement plotting
script exists in the repository yet.

## Results

| Instance | TRELLIS_COMB | FF | EBR | Fmax (MHz) | Budget (LUT, EBR) |
|---|---|---|---|---|---|
| lookup, inbound (done table) | 3,673 | 2,175 | 19 | 105.6 (fail) | 1,500, 12 plus done table |
| lookup, outbound | 2,545 | 1,478 | 12 | 105.3 (fail) | 1,500, 12 |
| timer wheel | 1,743 (96 RAM slices) | 281 | 4 | 134.7 (pass) | 1,500, 4 |
| scheduler, grant mode | 5,771 | 1,361 | 2 | 48.6 (fail) | 3,500, 2 |
| scheduler, transmit mode | 6,345 | 1,365 | 2 | 51.1 (fail) | 3,500, 2 |

The inbound lookup uses 12 EBR for its bucket tables and free list, and 7 EBR
for the done table.

## Timer wheel

The first routed run gave 106.8 MHz. The worst path ran from the scan control
through the read address mux of the bucket-head RAM and on into the entry
memory's write data:

    clk-to-q  0.40  0.40 Source exp_ready_..._TRELLIS_FF_DI.Q
    logic     0.18  3.75 Source head_raddr_LUT4_Z_3.F

The fix gives arms and the bucket walk their own read ports on the head RAM,
so the arm decision no longer steers a read address. Yosys duplicates the
distributed RAM for this, which is why the wheel holds 96 RAM slices.

| Timer wheel | Fmax (MHz) |
|---|---|
| one shared head read port | 106.8 |
| separate arm and walk read ports | 134.7 |

## Lookup

Both lookup instances now meet 125 MHz out of context on all four seeds that
were tried. They were synthesized with `synth_ecp5 -abc9`, as in the
whole-design flow, and placed and routed with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 125 --placer static`.
You can repeat the runs with `make lookup-ooc` (seed 1), `make lookup-ooc-seeds`
(seeds 1 to 4 side by side) and `make lookup-png`. The tool figures are in
`lookup_pnr.txt` and `lookup_synth.txt`, and `lookup_placement.png` shows the
inbound instance as placed. The lookup rows of the Results table,
`pnr_figures.txt` and `synth_cells.txt` are from the earlier run and are the
"before" column below.

### Cause and fix

The stage 5 decision drove the bucket RAM write enables and the stash clock
enables directly, so the one-cycle loop through the write record of the
operation one ahead also carried several hundred loads. The decision now only
loads a write record, and the RAMs, the stash and the free-slot FIFO are
written from that record a cycle later. A bucket is then read four cycles
before its own operation writes it, so a third record was added, and stage 4
patches the writes of the three older records by bucket and way.

The critical path then moved to stage 4, from the key compares through the slot
and done-count selects (8.7 ns). Those selects were moved into stage 5, off the
decision loop, and stage 4 now registers the match bits and three partial ORs.
ABC mapped the wide key compares and the CRC trees into wide LUTs at nearly
twice the size, so the two-bit compares and the four-input XOR groups are kept
(`hv_lookup_equal.v`, `hv_lookup_hash.v`). A live way holds 23 hash bits
instead of the RPC id (5 EBR a table instead of 6), and the free-slot count is a
counter instead of a sum of FIFO levels.

The same run added the second done table (16 EBR in all) and took the stash
from 8 to 16 entries, as `runs/model_fill` asks. The larger stash costs about
350 LUTs in each instance. The inbound instance stays above its budget of
1,500 LUTs, mostly for the two done tables, and the outbound instance now
exceeds it by about 240.

```
inbound  seed 1: Max frequency for clock 'clk': 141.34 MHz (PASS at 125.00 MHz)
inbound  seed 1: 1.82 ns logic, 5.26 ns routing, s5_same1 -> rec1_lwe (stage 5 loop)
outbound seed 1: Max frequency for clock 'clk': 147.17 MHz (PASS at 125.00 MHz)
outbound seed 1: 2.29 ns logic, 4.50 ns routing, s4_peer -> s5_lany (stash compare)
```

| Instance | Figure | before | after |
|---|---|---|---|
| inbound | Fmax, seed 1 (MHz) | 105.6 | 141.3 |
| inbound | Fmax, seeds 2 to 4 (MHz) | not run | 140.5, 133.8, 136.4 |
| inbound | TRELLIS_COMB | 3,673 | 2,841 |
| inbound | TRELLIS_FF | 2,175 | 3,416 |
| inbound | DP16KD | 19 | 28 |
| outbound | Fmax, seed 1 (MHz) | 109.1 | 147.2 |
| outbound | Fmax, seeds 2 to 4 (MHz) | not run | 129.2, 138.3, 142.5 |
| outbound | TRELLIS_COMB | 2,545 | 1,742 |
| outbound | TRELLIS_FF | 1,478 | 2,150 |
| outbound | DP16KD | 12 | 12 |

The "before" figures come from the committed RTL, synthesized with plain
`synth_ecp5`. The Results table gives 105.3 MHz for the outbound instance, and
a run of the same RTL for this record gave 109.1 MHz.

The steps in between, seed 1:

| Step | inbound MHz | inbound COMB | outbound MHz | outbound COMB |
|---|---|---|---|---|
| write stage after the decision, third record, two done tables | 115.3 | 3,311 | 115.2 | 3,079 |
| two-bit compares kept | 116.4 | 3,112 | 124.9 | 1,912 |
| slot select in stage 5 | 115.4 | 3,010 | 139.1 | 1,508 |
| done-count select in stage 5 | 137.4 | 2,563 | not run | not run |
| hash groups kept, free-slot counter | 117.9 (fail) | 2,486 | 140.2 | 1,409 |
| hit OR split into three registered parts | 146.2 | 2,482 | 164.2 | 1,359 |
| 16-entry stash | 141.3 | 2,841 | 147.2 | 1,742 |

The kept hash groups failed at first. The inbound instance missed 125 MHz on
four seeds (107.4 to 123.2 MHz) on a path from the compares through a 16-input
OR of the match bits, and it passed after that OR was split.

### Not checked

No unit testbench exists yet, and none was written for this record. The RTL
was compared cycle by cycle with a sequential C++ model of the lookup under
Verilator, for both instances, in a private run that is not in the repository.
That run covered random operations on keys chosen to share buckets, with a full
stash, replacements in the done table, LINGER from 1 to 8,191 and a tick on
every cycle. It agrees with the model except in one case that it showed. A
slot returned by a delete is handed out again only from the fourth operation
after the delete, so an insert in between finds no slot when every other slot
is taken. The whole-design flow, hold timing and the 4-state reset run were not
run for the lookup.

`make lookup-ooc-seeds` was seen to fail with a 200 MHz target and with
nextpnr replaced by `false` (no frequency line), and `make lookup-lint` failed
on a planted width error in `slot_next`. Each passed again once restored.

## Scheduler

The scheduler fails badly. The worst path runs from `found_port` through the
4-to-1 working-set mux, the 8-way insert comparison, the shift and the eviction
choice, and ends on the slot-record RAM write data:

    clk-to-q  0.40  0.40 Source found_port_TRELLIS_FF_Q.Q
    setup     0.18 19.59 Source rec_mem.0.1.DIA5

The working-set mux and the per-port shift muxes also account for most of the
LUTs. The next step is to register the working set before the comparison
and to compute the insert position one cycle before the shift. That was not
done in this run.

## Not checked

No simulation of any of the three units was run, so none of them is known to
work. The lint targets pass for every parameter setting, and the timer lint
was seen to fail on a planted width error and pass again after the file was
restored.

## Scheduler and timer wheel, second versions

Both units were rewritten and timed again out of context with the command
above (`--freq 125 --placer static`, seed 1 unless a table says otherwise).
A FREQUENCY line in an LPF file was tried first, but nextpnr then wants a
location for every port, which only the forbidden allow-unconstrained option
waives, so `--freq 125` carries the constraint. You can repeat the runs with
`make timer-ooc sched-ooc`. The figures are in `sched_timer_pnr.txt` and
`sched_timer_cells.txt`, and both lint targets pass.

### Timer wheel

The first wheel shared 2,048 entries between live and stale arms, and an arm
that found it full was dropped, although re-arming at every packet can need
3,565 entries (the specification's Timer wheels section). The new wheel gives
every slot exactly one entry (deadline, generation, armed, linked, next; 34
bits in 4 EBR). An arm of a linked slot rewrites its entry in place, so an arm
can never be refused, and the overflow counter is gone.

The rewrite first routed at 61.3 MHz. The walk start waited on the scan-lag
subtraction, which then steered the head read address and the head write
enable. Later runs moved the limit to the head read feeding the table write
data, and then to the forwarding of recent writes into the walk decision:

    clk-to-q  0.40  0.40 Source walk_cur_TRELLIS_FF_Q_2.Q
    setup     0.00 10.74 Source heads.0.32$DPRAM_COMB3.WAD1

The fixes register the scan lag, read each bucket head a cycle before its use
(with the write of that cycle applied at the use), register the address
matches of the last two table writes, and take the walk decision from a
settled registered copy of the entry.

| Timer wheel | TRELLIS_COMB | Fmax (MHz) |
|---|---|---|
| first version (2,048 shared entries) | 1,743 | 134.7 |
| one entry per slot, first route | 1,325 | 61.3 |
| lag registered, head read a cycle ahead | 1,527 | 78.0 |
| write matches registered | not kept | 116.1 |
| walk decided on a settled copy | 1,355 | 134.0 (seed 2: 140.0) |

### Scheduler

The new scheduler stores the remaining count of every slot in EBR, so a
promoted RPC enters its set with its exact count. The record takes four EBR
columns of 2,048 x 9: the low next-pointer bits, a column with the high
next-pointer bits and the link flag, list port and list class, and two
columns of remaining count. The two-EBR estimate assumed 18 bits per slot,
and the 16-bit count is what doubles it. An update goes through one working
copy of its port's set in two stages: stage A compares the key with all eight
entries and registers the choice of every new entry, and stage B shifts and
writes back. Updates issue every two cycles from a 16-entry queue, and the
next op is chosen one cycle ahead.

The first route of the rewrite gave 98.0 MHz (grant) and 91.0 MHz (transmit).
The limits were, in turn, the working-copy load after the issue decision, the
EBR output (4.26 ns clock-to-out) feeding the hold decision, and the refill
picker. The last failing path ran through the slot match and the shift into
the entry choice:

    clk-to-q  0.40  0.40 Source a_slot_TRELLIS_FF_Q_7.Q
    setup     0.00  8.42 Source b_same_raw_TRELLIS_FF_Q_1.M

Stage A now prepares the entry choices for both values of the shift, and
stage B picks one. The link flag from the EBR only gates stage B, a cancelled
issue replaces a hold test in stage A, and the list-end tests and the
per-port list summary are registered a cycle ahead. Two variable part-selects
on the slot rows had synthesized to barrel shifters, and plain multiplexers
replaced them.

| Scheduler | TRELLIS_COMB (grant / transmit) | Fmax grant (MHz) | Fmax transmit (MHz) |
|---|---|---|---|
| first version | 5,771 / 6,345 | 48.6 | 51.1 |
| rewrite, first route | not kept | 98.0 | 91.0 |
| choice registered, issue chosen ahead | 3,744 / 4,113 | 128.1 | 127.7 |
| list summary registered (seeds 1, 2) | not kept | 127.9, 124.7 | 123.3, 125.8 |
| both shift choices prepared | 4,095 / 3,958 | 131.3 | 132.3 |

Seeds 2 and 3 gave 130.5 and 122.3 MHz (grant) and 129.0 and 132.7 MHz
(transmit). The grant seed-3 failure runs from `c_list` through the next
value of the list flags, so the margin is thin and seed-dependent. The
scheduler stays over its 3,500-LUT budget by about 460 to 600 LUTs. The
working-copy load and the shift multiplexers (28 bits by 8 entries) take most
of them.

### Not checked

No unit testbench was written. Private simulations outside the repository
compared the scheduler's sets and lists, after random update batches and
single grant-mode serves, with a Python model of the policy written in the
module (about 500 runs, all port moves, walks, refills and stale pops
exercised). They did not compare the transmit-mode serve output or serves that
overlap updates in flight. The timer simulation checked that every expiry
fires at its deadline tick and that no live arm goes missing, but not the
order of expiries within one tick. No placement picture was drawn.

## Timer wheel at full load

The wheel walked one entry every four cycles, about 16.6 visits in a tick of
94 cycles. With 2,048 live RPCs at an RTO of 40 ticks it must visit 51 a tick,
so the walk fell about 90 ticks behind and every timeout stretched by that
much (design review S13).

The entries are now split by slot parity into two banks, each with its own
memory (2 EBR) and its own 256 bucket heads. Each bank runs a pipeline of
issue, read, decide and write stages. The walk reads the next entry of a list
in the decide stage of the previous one, and the banks take turns, so the walk
visits one entry a cycle. Arms wait in a four-entry queue of their bank for a
cycle that the walk leaves free, and a full queue takes a cycle from the walk,
so `arm_ready` still drops only during the reset sweep. The expiries of a tick
now leave with the even and odd lists in turn, and the model's `TimerWheel`
follows that order. The port list is unchanged.

Three changes were needed to reach 125 MHz. The due flags now come from a
registered count of the ticks that the scan is behind, instead of three
chained adders. The decide stage reads the bucket head but the entry is
written a stage later, which keeps the head RAM out of the memory's write
data. The third change is a home bit in each entry, set when the entry is written if
its deadline is the next visit of its bucket. The walk then picks the head
address from the memory output without a 13-bit compare. The worst paths are
now the memory output into the last-entry compare and the registered head
into the scan advance:

    clk-to-q  4.26  4.26 Source half[1].table_mem.0.1.DOB11
    setup     0.00  7.45 Source half[1].s2_last_TRELLIS_FF_Q.DI

| Figure | before | after |
|---|---|---|
| highest lag, 900 live, timeout 40 | 39 ticks | 2 ticks |
| highest lag, 2,048 live, timeout 40 | 91 ticks | 2 ticks |
| highest lag, 2,048 live, timeout 60 | 90 ticks | 2 ticks |
| highest lag, 2,048 all due at once | 109 ticks, no catch-up | 22 ticks, caught up after 23 |
| latest expiry after its tick began, 2,048 live, timeout 40 | 8,493 cycles | 161 cycles |
| Fmax, seeds 1 and 2 (MHz) | 134.0, 140.0 | 134.3, 133.6 |
| TRELLIS_COMB | 1,355 | 2,677 |
| TRELLIS_FF | 380 | 944 |
| DP16KD | 4 | 4 |

The "before" lags come from the committed wheel run under the new check. That
check re-arms 6 slots a tick through the arm port, where the old one re-armed
only in idle cycles and reported 38, 87 and 86 ticks. The lag counts the tick
being walked, so 2 means that a walk ran into the next tick. That happens only
in the first lap, when one arm a cycle puts 94 entries into each of 22
buckets and every one of them fires. The expiry port passes one a cycle, so no
design can finish such a tick within it. You can repeat the runs with
`make cmodel-rtl-check timer-catchup timer-ooc timer-lint`. The figures are
in `timer_pnr.txt`, `timer_cells.txt` and `timer_load.txt`, and
`timer_placement.png` shows seed 1 as placed.

### Checks

The wheel check now also audits every expiry in the load rows. An expiry must
match an arm of its slot, may not repeat or come early, and may not fire when
a later arm came well before its tick. Each arm must fire unless a later arm
came before its tick's walk ended. The order rows cancel listed, already
cancelled entries while the walk reaches them, so that visits are read again.
Quiet ticks at the end walk every bucket before the linked counts are compared.
The RTL also stops when a home entry turns out not to be due where it is
visited. Each new part was seen to fail on a planted fault and pass again:

| Planted fault | Result |
|---|---|
| the walk ignores an arm's write to the entry it reads | the 2,048-live load row stops on the home assertion |
| arms ignore the writes still in flight | linked counts differ in the order rows, and both rows stop on the home assertion |
| the next visit of the other bank is not dropped after a read again | 135 of 7,740 order ticks fail |
| model walks the odd list first | 2,681 of 7,740 order ticks fail |
| catch-up limit 21 ticks | `timer-catchup` fails |
| place and route at 200 MHz | `timer-ooc` fails on both seeds |

### Not done or not checked

The wheel is over its budget of 1,500 LUTs by about 1,180 TRELLIS_COMB. The
second bank's heads and decide logic, the forwarding of three writes, the
write stage and the queues take most of them. `make cmodel-test` now fails
`wheel_newest_push_first`, whose expected order is the old single-list one
(the new rule gives {4, 5, 2, 3, 1} and then fires {2, 3, 1}). The model guide
and the class comment in `model/hv_model.hpp` still describe the old order and
the failing load rows. The rule that hands the turn to a bank whose visit is read
again is not reached by any check, because it needs the other bank to skip its
cycle just before. The replay path is reached only a few times a run by the
load rows. No unit testbench was written, and the wheel was not run in the
whole design.
