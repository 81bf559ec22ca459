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
