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

Both instances stop at about 105 MHz. The worst path starts at the write
record of the operation one ahead (`rec1_freed`, `s5_same_b0_1`), runs through the stage 5
decision and ends on the clock enable of the stash registers:

    clk-to-q  0.40  0.40 Source rec1_freed_TRELLIS_FF_Q.Q
    setup     0.00  9.47 Source stash_slot[3]_TRELLIS_FF_Q_5.CE

Stage 5 applies the neighbour's write and decides, then drives the bucket RAM
write enables and the stash update in the same cycle. This feedback loop is
meant to be one cycle deep. The next step is to write the RAMs and the stash one
cycle after the decision and to forward one more write record into stage 4.
That was not done in this run.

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
