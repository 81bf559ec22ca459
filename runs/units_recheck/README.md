# Core units out of context after the bench fixes

The inbound engine, lookups and schedulers were changed to pass their listed
bench misses, and the outbound engine and timer wheel to pass theirs and to
move the bucket heads into block RAM. This run places and routes each of them
alone again on the same commit, with the targets of their own make rules:
`make -k -j4 inbound-ooc outbound-ooc lookup-ooc timer-ooc sched-ooc
hostlink-ooc` (nextpnr-ecp5 0.11.1, `--out-of-context`, static placer,
committed seeds). The figures come from each unit's JSON report and are in
`fmax.txt`.

## Results

| Unit | Target (MHz) | Before the fixes | This run | Verdict |
|---|---|---|---|---|
| inbound engine | 125 | 130.26 | 129.22 | met |
| inbound lookup | 125 | 141.34 | 138.27 | met |
| outbound lookup | 125 | 147.17 | 138.37 | met |
| outbound engine | 125 | 108.75 | 107.27 | missed |
| grant scheduler | 125 | 131.30 | 128.47 | met |
| transmit scheduler | 125 | 132.29 | 129.37 | met |
| timer wheel, seeds 1 and 2 | 125 | 134 (two-bank wheel) | 127.67, 127.40 | met |
| host link, `hl_rx_clk` (seed 2) | 200 | 207.64 | 202.14 | met |
| host link, `hl_tx_clk` (seed 2) | 200 | | 219.30 | met |

The "before" column is taken from the earlier unit records (`runs/inbound_ooc`,
`runs/core_units_ooc`, `runs/outbound_ooc`, `runs/hostlink_ooc`).

## Cause and fix

Every unit but the outbound engine still meets 125 MHz, a third above
`core_clk`, but most margins are now 2 to 4%. The inbound engine's critical
path moved between the execute-stage accept logic and the hole search while
the grant forwarding was added, and it was closed by preparing the grant,
window and hole tests a stage earlier and by giving the hole search its own
copy of the bitmap. The timer wheel lost margin when its bucket heads moved
into block RAM, read a cycle ahead with a bypass for a write on the same edge.
The outbound engine stays at 107.27 MHz on its committed seed (9,666
TRELLIS_COMB), limited by the merge path from stage S to stage F, which the
fixes did not touch.

## Not checked

Only the committed seed of each unit was run here (two seeds for the timer
wheel), so the thin margins have no second seed in this record. Hold was not
judged by these unit rules.
