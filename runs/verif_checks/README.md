# Top-level coverage, netlist smoke test and four-state run

These are the three release checks of the top level that the short testbench
does not give by itself. Coverage and the netlist smoke test were run on
commit 6066f25 (`make tb-top-coverage TB_TOP_JOBS=4`, `make netlist-smoke`),
and the four-state run on commit 1941f26 (`make fourstate`). Their outputs
are in `coverage.txt`, `netlist_smoke.txt` and `fourstate.txt`.

## Results

| Check | Target | Result |
|---|---|---|
| line coverage of the RTL by the short top-level cases | 90% | 6,304 of 6,585 lines, 95.7% |
| netlist smoke test on the synthesized netlist | every step passes | 8 of 8 steps pass |
| four-state run in Icarus, 40 µs after reset | no unknown output | 40,000 samples, none unknown |

The lowest files are `hl_crc40.v` (10 of 36) and `hv_lookup_hash.v` (10 of
32), whose missed lines sit in functions that only compute constants at
elaboration, and `hv_sched.v` (369 of 444), whose missed lines are reachable
list paths that no short case drives. No line was excluded. Four files hold
only instances and assignments and carry no line points.

The netlist smoke test writes the `synth_ecp5` netlist with Yosys, simulates
it in Verilator with Yosys's own ECP5 cell models, read at build time, and a
block RAM model of the project's own (`tb/netlist/DP16KD.v`, checked against
its reference in five modes before every build). The harness trains the host
link, reads and writes registers and sends one 3,000-byte message each way on
every port. The build took 1,680 s and the run 141 s.

## What these checks do not show

Line coverage counts a line once any instance runs it, and many pipeline
lines are unconditional, so 95.7% overstates how much logic the short cases
exercise. The netlist run has no delays and carries one message each way on a
clean network. The four-state run never locks the host link and carries no
traffic, so `rgmii_tx_ctl` never toggled, and it forces the port enables on
because a plain Verilog bench cannot write CONTROL over the host link. Each
check was seen to fail once on a planted fault (a coverage target above the
figure, two swapped bits of one LUT-RAM cell in the netlist, a register
without reset in `hv_mac_tx`).
