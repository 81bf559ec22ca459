# Netlist smoke test

`netlist_smoke.cpp` drives the synthesized netlist of `havelock_top` through its pins, with the harness classes of `tb/top` playing the outside world: the four RGMII PHYs, a clean network and one peer on each port, and the host with its memory, host-link model and queue software. It has no scoreboard, because the `mon_*` wires of the RTL do not exist in a netlist. The bytes are checked by the harness itself: the host queues compare every RX_DONE payload in host memory, and each peer compares every payload it receives.

## Netlist and models

`make netlist-smoke` takes `build/flow/havelock.json` from `make synth`, which is the output of `synth_ecp5`, and writes it out with `write_verilog -noattr`. The netlist is simulated with these models:

| Cells | Model |
|---|---|
| LUT4, TRELLIS_FF, CCU2C, PFUMX, L6MUX21, TRELLIS_DPR16X4 | Yosys's own, read at build time from `$(yosys-config --datdir)/ecp5/` |
| `$_TBUF_` (the MDIO tristate) | `simcells.v` of the same Yosys install |
| DP16KD | `tb/netlist/DP16KD.v` |
| EHXPLLL, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF, DELAYF, DELAYG, IDDRX1F, IDDRX2F, ODDRX1F, ODDRX2F | `tb/prims/` |

Yosys declares DP16KD as a black box with no behaviour, so the project supplies its own model. It covers the 9, 18 and 36-bit modes, both write modes used (NORMAL and READBEFOREWRITE, with WRITETHROUGH also modelled), the output register and chip select, and it stops the simulation on any other mode. The array is held as 2,048 bytes of 9 bits with the lowest byte of a wider word in its low bits, which is the layout that Yosys assumes when it joins ports of different widths. In the 36-bit mode, port A writes through DIA and DIB with ADA3 to ADA0 as byte enables, and port B reads through DOA and DOB. The output register of both halves then takes the clock, OCE and REGMODE of port B. That is an assumption about the silicon, because `rtl/hostlink/hl_ram.v` drives OCEA and OCEB alike but clocks the ports from different domains.

Before the netlist is built, `dp16kd_check.v` runs the model under Icarus in each mode that the netlist uses, against a byte array, for 20,000 random cycles with both ports busy on different words. A copy of the model with the two data buses of the 36-bit mode swapped fails it.

## Steps

| Step | Pass condition |
|---|---|
| host link trained | the host model is locked and in data mode, and the NIC has returned credits, within 1.5 ms |
| ID register read | ID reads 0x48564E31 |
| LOCAL_IP written and read back | the value written is read back |
| every port up | STATUS bits 3 to 0 are set within 300 µs of enabling the ports |
| eight completions | one 3,000-byte message each way on every port completes within 1.5 ms |
| each message once with RX_DONE or TX_DONE | each of the eight messages has exactly one completion of the right kind, and each peer saw DONE for its message and received every packet of the NIC's |
| received bytes checked | the host queues compared all 12,000 received bytes |
| no harness errors | no PHY, peer, host-link or queue error was raised |

The run prints each step as it ends and a progress note every 100 µs of simulated time, and it ends with `N passed, N failed`. The make target passes only when nothing failed and the program exited with status 0.

## Running

| Command | What it does |
|---|---|
| `make netlist-smoke` | synthesizes if needed, writes the netlist, checks the DP16KD model, builds with Verilator and runs |
| `make netlist-smoke NL_CFLAGS=-O2` | the same with another optimization level for the generated C++ (default `-O1`) |

`VERIF_JOBS` (default 3) sets the Verilator and compiler jobs. With three jobs, expect the netlist build to take about 40 minutes and 5 GB of memory, most of it in the C++ compiler, and the run about two minutes, about five times slower than the same driver on the RTL. The build is redone only when the netlist or a model changes, because Verilator skips an unchanged model and recompiles only the driver.
