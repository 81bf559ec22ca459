# Four-state run

`fourstate_tb.v` runs the RTL of `havelock_top` under Icarus Verilog with the primitive models of `tb/prims/`, so that an unknown value can reach a pin. Verilator has only two states and cannot show this. The bench drives the pins that the board drives, releases the board reset and watches every output of the top.

| Input | Drive |
|---|---|
| `clk25_pin` | 25 MHz |
| `rst_n_pin` | low for 2 µs, then high |
| `rgmii_rxc` | 125 MHz, each port with its own phase |
| `rgmii_rx_ctl`, `rgmii_rxd` | idle with in-band status 1101 (link up, 1000 Mb/s, full duplex) |
| `hl_rxc` | 300 MHz |
| `hl_rxd` | pseudo-random bits on every clock edge |

`phy_mdio` has a pull-up, as on the board, so it reads 1 while the NIC leaves it released. An X on that pin means that the MDIO enable or data is unknown.

From the release of the board reset, every 1 ns for 40 µs, the bench checks the outputs below. The run fails if any bit is X or Z at a sample, and it also fails if a transmit clock or a link LED never moved, because then the outputs were not exercised.

| Output | Width |
|---|---|
| `rgmii_txc`, `rgmii_tx_ctl` | 4 each |
| `rgmii_txd` | 16 |
| `phy_mdc`, `phy_mdio` | 1 each |
| `phy_rst_n`, `led_link_n` | 4 each |
| `hl_txc` | 1 |
| `hl_txd` | 10 |

The bench has no host-link transmitter, so it cannot write CONTROL. Instead, 10 µs after the reset is released, it forces `dut.core.cfg_port_enable` to 1111, which brings the ports out of reset as a CONTROL write would. Without the force, the port transmit paths stay in reset for the whole run and a fault in them cannot show. The host link trains against noise and never locks, so its data path beyond training, and every path that needs traffic, are not exercised.

## Running

| Command | What it does |
|---|---|
| `make fourstate` | compiles with `iverilog -g2005` into `build/verif/fourstate/` and runs with `vvp` |
| `make fourstate FS_RTL_ROOT=dir` | the same on a copy of `rtl/` in `dir`, used to plant a fault |

The run prints its progress every 5 µs, names the first 20 unknown bits with their times, and ends with a PASS or FAIL line. It takes about a minute.

To see the check fail, copy `rtl/` to a scratch folder, delete the line `tx_rise <= 5'd0;` from the reset branch of `port/hv_mac_tx.v` there and run `make fourstate FS_RTL_ROOT=<folder>`. The TX_CTL and TXD pins of every port are then X from the release of the board reset until the ports leave reset, and the run fails.
