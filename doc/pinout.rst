================================
Pinout, clocks and the I/O ring
================================

The NIC uses 104 of the 205 pins of the LFE5U-85F-8BG381C. The four RGMII
PHYs sit on the two top banks at 2.5 V, the host link transmit pairs on the
right banks 2 and 3 and the receive pairs on the left bank 6, the only edges
with LVDS drivers and X2 gearing. Bank 7 carries the board reset and the link
LEDs, and bank 8 is left to the configuration flash. The pinout is frozen in
``constraints/havelock.lpf``. Every pin, pair, bank and pin function below was
read from the Trellis database for the device (``scripts/pinplan.py
inventory``), and ``scripts/pinplan.py check`` tests the LPF against it.

Two modules hold every I/O cell and every clock of the design.
``rtl/top/hv_io_ring.v`` contains the DDR registers, delay cells and the
management pins. ``rtl/top/hv_clocks.v`` contains both PLLs, the edge clocks,
the dividers and the reset controller. The top level must name their instances
``clocks`` and ``io_ring``, because the clock constraints in the LPF refer to
nets such as ``clocks.core_clk``.

Banks
=====

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 12 62

   * - Bank
     - Side
     - VCCIO
     - Pins used
     - Use
   * - 0
     - top
     - 2.5 V
     - 25 of 27
     - RGMII ports 0 and 1, 25 MHz oscillator on ULC_GPLL1T_IN (A6)
   * - 1
     - top
     - 2.5 V
     - 30 of 33
     - RGMII ports 2 and 3, MDC, MDIO, four PHY resets
   * - 2
     - right
     - 2.5 V
     - 10 of 34
     - host link transmit, lanes 0 to 4
   * - 3
     - right
     - 2.5 V
     - 12 of 33
     - host link transmit, lanes 5 to 9 and the forwarded clock
   * - 6
     - left
     - 2.5 V
     - 22 of 33
     - host link receive, ten lanes and the forwarded clock
   * - 7
     - left
     - 2.5 V
     - 5 of 32
     - board reset, four link LEDs
   * - 8
     - bottom
     - 3.3 V
     - 0 of 13
     - configuration SPI flash only

Bank 1 has room for the management pins, so no PHY signal overflows to bank 7.
Banks 2 and 3 hold 17 bonded A/B pairs, which alone have true LVDS drivers, and
the transmit side needs 11 of them. The pins in use avoid every VREF pin and
every dedicated PLL input except A6, so those stay free for later use. The spare A/B pairs are C18/D17, D18/E17, F17/G18 and
H18/H17 in bank 2, and N17/P16 and U18/U17 in bank 3.

Pins
====

RGMII signals use LVCMOS25. Outputs are set to the fast slew rate.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 20 10 10 30

   * - Port
     - RXC
     - RX_CTL
     - RXD[3:0]
     - TXC
     - TX_CTL
     - TXD[3:0]
   * - 0
     - B11
     - C11
     - B9 C10 A9 B10
     - E8
     - D8
     - A8 A7 B8 C8
   * - 1
     - A10
     - A11
     - E9 C9 D10 E10
     - E6
     - D6
     - C7 C6 D7 E7
   * - 2
     - B12
     - C12
     - A13 A12 E12 D12
     - A14
     - C14
     - B15 A15 E14 D14
   * - 3
     - D11
     - E11
     - E13 D13 C13 B13
     - C15
     - D15
     - C16 B16 A16 E15

RXD and TXD are listed from bit 3 down to bit 0 of the port. Port *p* uses
bits 4 *p* + 3 to 4 *p* of ``rgmii_rxd`` and ``rgmii_txd``. Each RXC sits on
the clock pin that the plan fixes for it (PCLKT0_0, PCLKT0_1, PCLKT1_0 and
PCLKT1_1).

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Port
     - Pin
     - Notes
   * - ``clk25_pin``
     - A6
     - ULC_GPLL1T_IN, LVCMOS25
   * - ``rst_n_pin``
     - B5
     - bank 7, LVCMOS25, pull-up
   * - ``phy_mdc``
     - D16
     - bank 1
   * - ``phy_mdio``
     - B17
     - bank 1, pull-up
   * - ``phy_rst_n[0..3]``
     - C17 A17 B18 A18
     - bank 1
   * - ``led_link_n[0..3]``
     - C5 B4 A3 B3
     - bank 7, low lights the LED

The host link uses LVDS. Each port is declared once, on the true pin, and the
complement follows from the pair. Receive pairs have the on-die 100 ohm
termination switched on (DIFFRESISTOR=100), so the board needs no resistor.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 8 46

   * - Port
     - True
     - Complement
     - Bank
     - Notes
   * - ``hl_txd[0]``
     - K16
     - K17
     - 2
     -
   * - ``hl_txd[1]``
     - C20
     - D19
     - 2
     -
   * - ``hl_txd[2]``
     - E20
     - F19
     - 2
     -
   * - ``hl_txd[3]``
     - G19
     - H20
     - 2
     -
   * - ``hl_txd[4]``
     - J19
     - K19
     - 2
     -
   * - ``hl_txc``
     - L20
     - M20
     - 3
     - forwarded clock, middle of the lanes
   * - ``hl_txd[5]``
     - L16
     - L17
     - 3
     -
   * - ``hl_txd[6]``
     - N16
     - M17
     - 3
     -
   * - ``hl_txd[7]``
     - N19
     - N20
     - 3
     -
   * - ``hl_txd[8]``
     - P20
     - R20
     - 3
     -
   * - ``hl_txd[9]``
     - T19
     - R18
     - 3
     -
   * - ``hl_rxc``
     - H2
     - G1
     - 6
     - PCLKT6_0 pair, forwarded clock
   * - ``hl_rxd[0..9]``
     - G2 J4 J3 K2 H1 L4 M4 N4 N3 L3
     - F1 J5 K3 J1 K1 L5 N5 P5 M3 L2
     - 6
     -

Clocks
======

Two PLLs are fed by the 25 MHz oscillator. Their sites are fixed in the RTL,
because nextpnr places a PLL next to its input pin and would otherwise put
PLL_HOST in the upper left corner. The host link transmit clock would then
cross the whole device from the left edge clock bridge.

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 30

   * - Clock
     - MHz
     - Source
     - Constraint
   * - ``clk25_pin``
     - 25
     - oscillator
     - FREQUENCY PORT
   * - ``core_clk``
     - 93.75
     - PLL_CORE CLKOP, VCO / 8
     - FREQUENCY NET
   * - ``gtx_clk``
     - 125
     - PLL_CORE CLKOS, VCO / 6
     - FREQUENCY NET
   * - ``gtx_clk90``
     - 125
     - PLL_CORE CLKOS2, VCO / 6, 90 degrees after ``gtx_clk``
     - FREQUENCY NET
   * - ``rx_clk[p]``
     - 125
     - RXC pin of PHY *p*
     - FREQUENCY PORT
   * - ``hl_tx_eclk``
     - 300
     - PLL_HOST CLKOP, ECLKBRIDGECS, ECLKSYNCB
     - FREQUENCY NET
   * - ``hl_tx_clk``
     - 150
     - CLKDIVF of ``hl_tx_eclk``, DIV 2.0
     - FREQUENCY NET
   * - ``hl_rx_eclk``
     - 300
     - ``hl_rxc`` pin, ECLKSYNCB
     - FREQUENCY PORT and NET
   * - ``hl_rx_clk``
     - 150
     - CLKDIVF of ``hl_rx_eclk``, DIV 2.0
     - FREQUENCY NET

The PLL settings follow the ECP5 limits of the ECP5 and ECP5-5G Family Data
Sheet (sysCLOCK PLL timing): input 8 to 400 MHz, phase detector 3.125 to
400 MHz, VCO 400 to 800 MHz and outputs 3.125 to 400 MHz. Both PLLs use the
internal feedback path from CLKOP (INT_OP), so the output frequency is the input
frequency times CLKFB_DIV / CLKI_DIV.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 12 12 40

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - PFD
     - VCO
     - Outputs (DIV, CPHASE, FPHASE)
   * - PLL_CORE (UL)
     - 4
     - 15
     - 6.25 MHz
     - 750 MHz
     - CLKOP 8, 7, 0; CLKOS 6, 5, 0; CLKOS2 6, 6, 4
   * - PLL_HOST (UR)
     - 1
     - 12
     - 25 MHz
     - 600 MHz
     - CLKOP 2, 1, 0

CPHASE is DIV - 1 for no shift. CLKOS2 is one VCO period and four eighths later
than CLKOS, which is 1.5 × 1.333 ns = 2.0 ns, a quarter of the 8 ns period.
The analogue settings are the usual Trellis attributes (ICP_CURRENT 12,
LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1, MFG_GMCREF_SEL 2), and the
FREQUENCY_PIN attributes give nextpnr the output rates.

Edge clocks
-----------

The transmit side needs one edge clock in each of banks 2 and 3. PLL_HOST CLKOP
drives the right ECLKBRIDGECS, whose output feeds the bridge ECLKSYNCB
(BRGECLKSYNC0). nextpnr then promotes ``hl_tx_eclk`` to ECLK0 of both banks and
places the CLKDIVF on the right edge. The receive side takes the forwarded
clock from the PCLKT6_0 pin through the dedicated route into the bank 6
ECLKSYNCB and uses ECLK0 of bank 6 and a left CLKDIVF. No DQS group, DQSBUFM or
DDRDLL is used, because generic X2 gearing needs none. One edge clock of each
of banks 2, 3 and 6 and two of the four CLKDIVF stay free. The Trellis timing
data give the X2 registers a minimum ECLK pulse of 1.25 ns, which allows
400 MHz against the 300 MHz used.

An X2 gearbox only works when its divider and every IDDRX2F and ODDRX2F start
from the same ECLK edge. A small sequencer in ``clk25`` therefore holds the
CLKDIVF and the gearboxes in reset (``hl_tx_gear_rst``, ``hl_rx_gear_rst``),
stops the edge clock with the ECLKSYNCB STOP input, releases the reset while
the clock is stopped and then restarts it. The transmit side runs this once
after PLL_HOST locks. The receive side runs it whenever the forwarded clock
comes back, since the host's clock can stop during a retrain.

Resets
======

Every domain has its own reset, asserted asynchronously and released by two
flops in its own clock. The device reset is the board reset pin or the first
16 ``clk25`` cycles after configuration. A PLL counts as locked after its LOCK
output has been high for 16 ``clk25`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Reset
     - Released in
     - Asserted by
   * - ``core_rst``
     - ``core_clk``
     - device reset, PLL_CORE not locked
   * - ``gtx_rst``
     - ``gtx_clk``
     - device reset, PLL_CORE not locked
   * - ``rx_por_rst[p]``
     - ``rx_clk[p]``
     - device reset only
   * - ``rx_rst[p]``
     - ``rx_clk[p]``
     - device reset, ``port_down[p]``
   * - ``tx_port_rst[p]``
     - ``gtx_clk``
     - device reset, PLL_CORE not locked, ``port_down[p]``
   * - ``hl_tx_rst``
     - ``hl_tx_clk``
     - device reset, PLL_HOST not locked, transmit gearing not started
   * - ``hl_rx_rst``
     - ``hl_rx_clk``
     - device reset, receive gearing not yet started once

``port_down[p]`` is a ``core_clk`` flop. It is set during ``core_rst`` and
whenever RXC of port *p* is lost, the in-band status of the port reports link
down (``rx_link_up[p]`` low), or the MAC's core side asks to keep the port in
reset while it drains its receive FIFO (``rx_hold[p]``). A flop in
``rx_clk[p]`` under ``rx_por_rst[p]`` toggles every cycle (``rx_alive_toggle``),
and ``core_clk`` samples it through two flops. RXC counts as lost when no edge
has been seen for 64 ``core_clk`` cycles (683 ns). Because ``rx_por_rst[p]``
does not follow ``port_down[p]``, the toggle and the in-band status decoder keep
running and the port sees its own recovery.

A later loss of the forwarded host clock restarts the receive gearing but
leaves ``hl_rx_rst`` alone, so the link keeps its sequence state through a
retrain. The loss is reported as ``hl_rx_clock_alive`` low in ``core_clk``. It
is detected in ``clk25`` from a bit of a free-running counter in ``hl_rx_clk``
that toggles every 8 cycles, so that the sample rate never aliases with the
host's clock.

Module ports
============

``hv_clocks``
-------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk25_pin``, ``rst_n_pin``
     - in
     - 1
     - oscillator and board reset pins
   * - ``hl_rxc``
     - in
     - 1
     - forwarded clock pin of the host link
   * - ``rx_clk``
     - in
     - 4
     - RXC of each port, from ``hv_io_ring``
   * - ``rx_link_up``
     - in
     - 4
     - in-band link status, ``rx_clk[p]`` domain
   * - ``rx_hold``
     - in
     - 4
     - keep ``rx_rst[p]`` asserted, ``core_clk`` domain
   * - ``core_clk``, ``gtx_clk``, ``gtx_clk90``
     - out
     - 1
     - PLL_CORE outputs
   * - ``hl_tx_eclk``, ``hl_tx_clk``
     - out
     - 1
     - host link transmit edge clock and divided clock
   * - ``hl_rx_eclk``, ``hl_rx_clk``
     - out
     - 1
     - host link receive edge clock and divided clock
   * - ``core_rst``, ``gtx_rst``, ``hl_tx_rst``, ``hl_rx_rst``
     - out
     - 1
     - domain resets, active high
   * - ``rx_rst``, ``rx_por_rst``, ``tx_port_rst``
     - out
     - 4
     - per-port resets, active high
   * - ``hl_tx_gear_rst``, ``hl_rx_gear_rst``
     - out
     - 1
     - gearbox resets for ``hv_io_ring``
   * - ``port_down``
     - out
     - 4
     - port held in reset, ``core_clk``
   * - ``rx_clock_alive``
     - out
     - 4
     - RXC seen in the last 64 cycles, ``core_clk``
   * - ``hl_rx_clock_alive``
     - out
     - 1
     - forwarded clock running and gearing started, ``core_clk``

``hv_io_ring``
--------------

Besides the top-level pins of ``doc/interface.rst`` (all except ``clk25_pin``,
``rst_n_pin`` and ``hl_rxc``), the ring has these ports. A 5-bit RGMII field of
port *p* sits at bits 5 *p* + 4 to 5 *p* as {CTL, D[3:0]}.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rx_clk``
     - out
     - 4
     - RXC of each port
   * - ``rx_rise``, ``rx_fall``
     - out
     - 20
     - samples of the rising edge and of the falling edge after it, ``rx_clk[p]``
   * - ``tx_rise``, ``tx_fall``
     - in
     - 20
     - values sent after the rising and the falling edge of ``gtx_clk``
   * - ``gtx_clk``, ``gtx_clk90``
     - in
     - 1
     - transmit clock and TXC clock
   * - ``hl_tx_eclk``, ``hl_tx_clk``, ``hl_tx_gear_rst``
     - in
     - 1
     - transmit gearing clocks and reset
   * - ``hl_rx_eclk``, ``hl_rx_clk``, ``hl_rx_gear_rst``
     - in
     - 1
     - receive gearing clocks and reset
   * - ``hl_tx_word``
     - in
     - 40
     - link word, ``hl_tx_clk``
   * - ``hl_rx_word``
     - out
     - 40
     - link word, ``hl_rx_clk``
   * - ``hl_rx_delay_loadn``, ``hl_rx_delay_move``, ``hl_rx_delay_direction``
     - in
     - 10
     - DELAYF control per receive lane
   * - ``hl_rx_delay_cflag``
     - out
     - 10
     - DELAYF at the end of its range
   * - ``hl_rx_alignwd``
     - in
     - 10
     - a rising edge moves the lane's word boundary one bit later
   * - ``mdc``, ``mdio_out``, ``mdio_oe``
     - in
     - 1
     - management interface, ``mdio_in`` out
   * - ``phy_reset``, ``link_led``
     - in
     - 4
     - active high, inverted to ``phy_rst_n`` and ``led_link_n``

Lane *l* of a link word carries bits 4 *l* + 3 to 4 *l*, and bit 4 *l* + 3 is
first in time on the wire. The DELAYF of each receive lane starts at 0 taps
and LOADN returns it there. DIRECTION low adds delay, and each MOVE pulse moves
one tap on its falling edge.

``hv_port``
-----------

``hv_port`` is one port with a control-entry store of its own, built alone for
its testbench and its out-of-context run. ``havelock_top`` places
``hv_port_core`` four times around one shared store instead. The RGMII fields
are those of ``hv_io_ring`` ({CTL, D[3:0]}). The falling-edge CTL carries
RX_DV xor RX_ER on receive and TX_EN xor TX_ER on transmit, and the port never
asserts TX_ER. Ports without a named clock are in ``core_clk``, and the records
are those of the specification's Core records.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rx_clk``, ``gtx_clk``, ``core_clk``
     - in
     - 1
     - receive, transmit and core clocks
   * - ``rx_por_rst``, ``rx_rst``
     - in
     - 1
     - resets from ``hv_clocks``, active high, ``rx_clk``
   * - ``tx_port_rst``
     - in
     - 1
     - transmit reset from ``hv_clocks``, active high, ``gtx_clk``
   * - ``core_rst``
     - in
     - 1
     - core reset, active high
   * - ``rgmii_rx_rise``, ``rgmii_rx_fall``
     - in
     - 5
     - samples of the rising edge and of the falling edge after it, ``rx_clk``
   * - ``rgmii_tx_rise``, ``rgmii_tx_fall``
     - out
     - 5
     - values sent after the rising and the falling edge of ``gtx_clk``
   * - ``rx_alive_toggle``
     - out
     - 1
     - flips every fourth ``rx_clk`` cycle under ``rx_por_rst``. The port
       watches it for LINK_LOSS, and ``havelock_top`` leaves it open because
       the reset controller keeps its own toggle.
   * - ``cfg_local_mac``, ``cfg_local_ip``, ``cfg_subnet``, ``cfg_udp_port``
     - in
     - 48, 32, 32, 16
     - LOCAL_MAC, LOCAL_IP, SUBNET (bits 31:8 used) and UDP_PORT
   * - ``cfg_ctrl_hold``, ``cfg_ctrl_age``
     - in
     - 6, 8
     - the two fields of CTRL_HOLD
   * - ``link_up``, ``link_speed``, ``link_duplex``
     - out
     - 1, 2, 1
     - in-band status (RXD[0], RXD[2:1] and RXD[3]). ``link_speed`` is 0 for
       10, 1 for 100 and 2 for 1,000 Mb/s, and no logic uses it.
   * - ``ev_valid``, ``ev_data``, ``ev_ready``
     - out, out, in
     - 1, 216, 1
     - event records, ``ev_data`` held while ``ev_valid`` waits
   * - ``rxf_rd_addr``, ``rxf_rd_data``
     - in, out
     - 9, 72
     - receive FIFO read, data one cycle after the address
   * - ``rxf_release_valid``, ``rxf_release_words``
     - in
     - 1, 10
     - one release a DATA event, in event order, with its word count
   * - ``cq_valid``, ``cq_data``, ``cq_full``, ``cq_ready``
     - in, in, out, out
     - 1, 208, 1, 1
     - control-queue entries, pushed while ``cq_full`` is low
   * - ``peer_rd_addr``, ``peer_rd_mac``
     - out, in
     - 8, 48
     - peer MAC of a control frame. The address is set as the frame starts and
       held for it, and the MAC is taken at the ninth clock edge after the
       change at the earliest, so it must follow within eight cycles.
   * - ``dtx_hdr_valid``, ``dtx_hdr_ready``
     - in, out
     - 1
     - header of a data frame, taken when the writer is idle, no control
       frame is waiting and the whole frame fits in the data ring. During a
       transmit reset it is taken at once and the frame is dropped.
   * - ``dtx_hdr_mac``, ``dtx_hdr_peer``, ``dtx_hdr_rpc``, ``dtx_hdr_idx``,
       ``dtx_hdr_flags``, ``dtx_hdr_offset``, ``dtx_hdr_msg_bytes``,
       ``dtx_hdr_msg_pkts``, ``dtx_hdr_len``
     - in
     - 48, 8, 32, 16, 8, 24, 24, 16, 11
     - peer MAC and index, RPC id, packet index, flags byte, byte offset,
       message bytes, message packets and payload bytes of the frame
   * - ``dtx_pl_valid``, ``dtx_pl_ready``, ``dtx_pl_data``, ``dtx_pl_last``,
       ``dtx_pl_bytes``
     - in, out, in, in, in
     - 1, 1, 64, 1, 4
     - payload beats after the header, byte 0 in bits 7:0, 8 bytes each
       except the last, which carries ``dtx_pl_bytes``
   * - ``dtx_room``
     - out
     - 10
     - free words of the data ring less the frame that the writer is writing
       (specification, Sends)
   * - ``dtx_sent``
     - out
     - 1
     - high for one cycle for each data frame that the MAC has sent
   * - ``dtx_down``
     - out
     - 1
     - ``tx_port_rst`` after two ``core_clk`` flip-flops
   * - ``cnt_rd_addr``, ``cnt_rd_data``
     - in, out
     - 4, 32
     - port counter at register offset 4 × ``cnt_rd_addr``, one cycle after
       the address. The counts run from the release of ``rx_por_rst``,
       because the register block applies clears as baselines.

Timing budgets
==============

Figures marked (A) are assumed and must be confirmed on the board. The setup
and hold times of the I/O registers and the pad delays come from the Trellis
timing data for speed grade 8. nextpnr treats primary clock nets as having no
delay, so it cannot give the clock insertion delay of RXC.

RGMII receive
-------------

The PHYs are strapped for receive clock delay, so RXC arrives centred in each
data bit. RXC then travels through a DCC and the primary clock tree before it
reaches the IDDRX1F, while data comes straight from the pad. A DELAYG on every
RXD and RX_CTL pin balances the two paths.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Value
     - Source
   * - data valid before RXC at the pins, TsetupR
     - 1.0 ns
     - RGMII v2.0, PHY delay on
   * - data valid after RXC at the pins, TholdR
     - 1.0 ns
     - RGMII v2.0, PHY delay on
   * - RXC to RXD skew on the board
     - ±0.1 ns
     - (A)
   * - pad to input register, LVCMOS25, clock and data alike
     - 0.85 ns
     - Trellis
   * - RXC clock tree, pad to IDDRX1F, beyond the pad delay
     - 1.03 ns
     - (A)
   * - IDDRX1F setup, hold
     - 0.305 ns, 0.197 ns
     - Trellis
   * - DELAYG tap
     - 25 ps
     - (A)

The clock tree figure is the one implied by the delay that the Lattice tools
apply to a centred interface clocked through a PCLK pin (DEL_MODE
SCLK_CENTERED, 39 taps in the nextpnr-ecp5 packer's DEL_MODE table). With a
delay of *D*, the setup slack is 1.03 − 0.305 − (−1.0 + 0.1 + *D*) and the
hold slack is (1.0 − 0.1 + *D*) − 1.03 − 0.197. Both are equal at
*D* = 0.976 ns, which is 39 taps. The DELAYG is therefore set to
``DEL_VALUE`` 39 (``RGMII_RX_DELAY``), leaving 0.65 ns of slack on each side.
A tap 20 % off and a clock tree 25 % off, in opposite directions, still leave
0.19 ns.

RGMII transmit
--------------

TXD and TX_CTL leave ODDRX1F cells in ``gtx_clk``. TXC leaves an ODDRX1F in
``gtx_clk90`` with D0 = 1 and D1 = 0, so it rises 2.0 ns after the data changes
and the PHY's own transmit delay must be off. With ±0.15 ns between the two
clock trees (A), ±0.1 ns between output pins (A) and ±0.1 ns on the board (A),
the PHY sees at least 1.65 ns of setup and hold against the 1.0 ns that RGMII
v2.0 asks of a receiver.

Host link transmit
------------------

Data and the forwarded clock leave ODDRX2F cells on one edge clock, bridged
across banks 2 and 3. The clock lane sends 1, 0, 1, 0 and would change with the
data. A DELAYG on the clock output (``HL_TXC_DELAY``, 33 taps, 0.83 ns (A))
moves its edges to the middle of the 1.667 ns bit, a 90 degree scheme that
needs no second edge clock. The host receiver still trains each lane, so the
tap tolerance only costs it range.

Host link receive
-----------------

The forwarded clock drives the bank 6 edge clock directly and every lane is
centred by training. The DELAYF range of 128 taps, 3.2 ns (A), covers almost
two bits of 1.667 ns, so a full eye always lies inside it. ALIGNWD moves the
nibble boundary one bit per pulse, and four pulses return it to where it
started.

Checks
======

``make ioring-lint`` lints both modules and the test top with Verilator and
runs ``scripts/pinplan.py check``. The check fails when a port has no pin or no
IO_TYPE, when a pin is used twice or lies in bank 8, when a bank's VCCIO does
not suit its I/O standards, when LVDS sits off a true pin of a bonded side-bank
pair or drives from a C/D pair, when a clock input is off its clock pin or has
no FREQUENCY constraint, and when a port leaves the bank plan.

``make ioring-pnr`` runs the I/O ring test top through Yosys, nextpnr on four
seeds and ecppack (see ``runs/ioring``). ``make prims-test`` runs the tests
of the primitive models in ``tb/prims``, which the top-level simulation uses in
place of the device library, and a test of ``hv_clocks`` on those models. The
``hv_clocks`` test starts from a board reset, stops one RXC, drops one in-band
link, stops the forwarded host clock and resets the board again in mid-run, and
checks every reset and status output after each step.

Every bench is built and run under Icarus and under Verilator with
``--timing``, and the results of each simulator are counted apart. The target
fails when either simulator reports a FAIL, misses a result, or cannot build or
run a bench, because a model can be right under one scheduler and wrong under
the other. The DELAYF and DELAYG bench sends a 40-bit burst of 1.667 ns bits
(600 Mb/s) through a DELAYF at 100 taps and at 127 taps and a DELAYG at 120
taps. These delays are longer than a bit, and every edge must come out in
order and within 0.5 ps of the set delay.
