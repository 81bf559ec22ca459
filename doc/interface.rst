======================
Havelock NIC interface
======================

The host sees the NIC through three things: the pins of the top level
``havelock_top``, a register space of 32-bit registers that the host reaches
over the host link, and eight queues, each with three rings in host memory. This
guide defines all three so that you can verify the NIC from its ports alone. The
transport, the host-link framing and the clock and reset plan are described in
``doc/specification.rst``, and the pin of every port is in ``doc/pinout.rst``.

Top-level ports
===============

.. list-table:: Ports of havelock_top (rtl/top/havelock_top.v)
   :header-rows: 1
   :widths: 16 8 8 40 28

   * - Port
     - Dir
     - Width
     - Function
     - Bank and standard
   * - ``clk25_pin``
     - in
     - 1
     - 25 MHz oscillator, reference of both PLLs and the reset controller
     - bank 0, ULC_GPLL1T_IN, LVCMOS25
   * - ``rst_n_pin``
     - in
     - 1
     - board reset, active low, starts a device reset
     - bank 7, LVCMOS25
   * - ``rgmii_rxc``
     - in
     - 4
     - receive clock of PHY *p*, one PCLK input each (PCLKT0_0, PCLKT0_1,
       PCLKT1_0, PCLKT1_1)
     - banks 0 and 1, LVCMOS25
   * - ``rgmii_rx_ctl``
     - in
     - 4
     - RX_CTL of port *p*
     - bank 0 (ports 0, 1), bank 1 (ports 2, 3), LVCMOS25
   * - ``rgmii_rxd``
     - in
     - 16
     - receive data, port *p* on bits 4\ *p* + 3 to 4\ *p*
     - as ``rgmii_rx_ctl``
   * - ``rgmii_txc``
     - out
     - 4
     - transmit clock, ``gtx_clk90`` through ODDRX1F
     - as ``rgmii_rx_ctl``
   * - ``rgmii_tx_ctl``
     - out
     - 4
     - TX_CTL of port *p*
     - as ``rgmii_rx_ctl``
   * - ``rgmii_txd``
     - out
     - 16
     - transmit data, port *p* on bits 4\ *p* + 3 to 4\ *p*
     - as ``rgmii_rx_ctl``
   * - ``phy_mdc``
     - out
     - 1
     - management clock, held low because the NIC has no management master
     - bank 1, LVCMOS25
   * - ``phy_mdio``
     - inout
     - 1
     - management data, never driven and pulled up
     - bank 1, LVCMOS25
   * - ``phy_rst_n``
     - out
     - 4
     - PHY resets, active low, asserted during the device reset
     - bank 1, LVCMOS25
   * - ``hl_txc``
     - out
     - 1
     - forwarded host-link transmit clock (300 MHz DDR)
     - banks 2 and 3, A/B pair, LVDS
   * - ``hl_txd``
     - out
     - 10
     - host-link transmit lanes, 600 Mb/s each
     - banks 2 and 3, A/B pairs, LVDS
   * - ``hl_rxc``
     - in
     - 1
     - forwarded host-link receive clock
     - bank 6, PCLKT6_0 pair, LVDS
   * - ``hl_rxd``
     - in
     - 10
     - host-link receive lanes
     - bank 6, LVDS
   * - ``led_link_n``
     - out
     - 4
     - port link LEDs, active low, lit while LINK_UP is set
     - bank 7, LVCMOS25

Each LVDS port is declared once, on its true side, and the complement pin
follows from the pair. Bank 8 is left to the configuration flash.

Register bus
============

REG_WRITE and REG_READ transactions from the host become requests on the
register bus in ``core_clk``. Directions below are those of the register block.

.. list-table:: Register bus
   :header-rows: 1
   :widths: 28 8 8 56

   * - Signal
     - Dir
     - Width
     - Function
   * - ``rb_req_valid``
     - in
     - 1
     - request valid
   * - ``rb_req_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``rb_req_addr``
     - in
     - 16
     - byte address, bits 1:0 ignored
   * - ``rb_req_wdata``
     - in
     - 32
     - write data
   * - ``rb_req_tag``
     - in
     - 8
     - tag of the REG_READ, returned with the response
   * - ``rb_req_ready``
     - out
     - 1
     - request accepted when valid and ready are both high at a clock edge
   * - ``rb_rsp_valid``
     - out
     - 1
     - read response valid
   * - ``rb_rsp_data``
     - out
     - 32
     - read data
   * - ``rb_rsp_tag``
     - out
     - 8
     - tag of the request
   * - ``rb_rsp_ready``
     - in
     - 1
     - response taken when valid and ready are both high

Requests are executed in order. Every read gives exactly one response, in
request order, and writes give none. Data stays stable while valid is high and
ready is low. ``rb_req_ready`` is low during a core reset and for the 512
cycles after one in which the register block clears the peer table. A read of
an unmapped or reserved address returns 0, and a write to one is ignored.
Reserved bits read 0 and ignore writes.

The register block takes one request at a time, and ``rb_req_ready`` stays low
until it is done. A write to a queue register (0x0800 to 0x0BFF) is applied by
the queue engine as a job, which can wait for the job in progress, so the bus
then pauses long enough for the write to take effect. A read that follows a
queue register write therefore returns the new value. The spacing below is
counted from the cycle in which a request is accepted to the first cycle in
which the next one can be, with ``rb_rsp_ready`` held high.

.. list-table:: Request spacing
   :header-rows: 1
   :widths: 60 40

   * - Request accepted
     - Next request accepted after
   * - write to a queue register
     - 22 cycles
   * - any other write
     - 5 cycles
   * - read
     - 6 cycles

Register map
============

All registers are 32 bits wide. The access types are RW (read and write), RO
(read only, writes ignored), WO (write only, reads return 0), and CW (counter,
cleared by any write). Every register returns to its reset value on a device
reset and on a core reset, apart from the port counters, which keep counting
through a core reset. A write clears a port counter by storing its value as a
baseline that later reads subtract. A core reset zeroes these baselines, so
after one each port counter reads its count since the device reset.

.. list-table:: Register summary
   :header-rows: 1
   :widths: 18 24 10 16 32

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ID
     - RO
     - 0x48564E31
     - device identity
   * - 0x0004
     - CONTROL
     - RW
     - 0x00000000
     - transport and port enables
   * - 0x0008
     - STATUS
     - RO
     - 0x00000000
     - link and lock state
   * - 0x000C
     - RESET
     - WO
     - 0x00000000
     - reset requests
   * - 0x0010
     - LOCAL_MAC_LO
     - RW
     - 0x00000000
     - own MAC address bits 31:0
   * - 0x0014
     - LOCAL_MAC_HI
     - RW
     - 0x00000000
     - own MAC address bits 47:32
   * - 0x0018
     - LOCAL_IP
     - RW
     - 0x00000000
     - own IPv4 address
   * - 0x001C
     - SUBNET
     - RW
     - 0x00000000
     - peers' /24 prefix
   * - 0x0020
     - UDP_PORT
     - RW
     - 0x00004856
     - transport UDP port
   * - 0x0040
     - TICK_DIV
     - RW
     - 0x0000005E
     - core cycles a tick (94)
   * - 0x0044
     - RTO
     - RW
     - 0x00000028
     - sender timeout in ticks (40)
   * - 0x0048
     - RETRY_LIMIT
     - RW
     - 0x00000005
     - sender retries
   * - 0x004C
     - RX_INACTIVITY
     - RW
     - 0x0000003C
     - receiver timeout in ticks (60)
   * - 0x0050
     - LINGER
     - RW
     - 0x0000012C
     - done-entry lifetime in ticks (300)
   * - 0x0054
     - UNSCHEDULED
     - RW
     - 0x00000008
     - initial grant in packets
   * - 0x0058
     - GRANT_WINDOW
     - RW
     - 0x00000020
     - grant reach beyond base in packets (32)
   * - 0x005C
     - CTRL_HOLD
     - RW
     - 0x00000810
     - control-frame hold limits
   * - 0x0080 to 0x00C8
     - core counters
     - CW
     - 0x00000000
     - see `Core counters`_
   * - 0x0100 + 0x40 *p*
     - port *p* counters
     - CW
     - 0x00000000
     - see `Port counters`_
   * - 0x0800 + 0x40 *q*, alias 0x0A00 + 0x40 *q*
     - queue *q* registers
     - RW, RO
     - see `Queue registers`_
     - rings of queue *q*
   * - 0x1000 + 8 *i*
     - peer table entry *i*
     - RW
     - 0x00000000
     - see `Peer table`_

Control and status
------------------

.. list-table:: CONTROL (0x0004)
   :header-rows: 1
   :widths: 12 20 10 58

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - ENABLE
     - 0
     - While clear, the core drops every event, accepts no descriptor and
       builds no frame. The MACs still receive and count.
   * - 4:1
     - PORT_ENABLE
     - 0
     - Bit *p* + 1 enables port *p*. While clear, the port is held in reset
       as on a link loss.
   * - 31:5
     - reserved
     - 0
     -

.. list-table:: STATUS (0x0008)
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Function
   * - 3:0
     - LINK_UP
     - Bit *p* is set while port *p* is out of reset with link up and RXC
       active. The speed in the PHY's in-band status is not checked, and the
       MAC runs at 1,000 Mb/s only, so the PHYs must be set to advertise
       1000BASE-T alone. A link at 10 or 100 Mb/s also sets the bit.
   * - 7:4
     - PORT_IN_RESET
     - Bit *p* + 4 is set while port *p* is held in reset or draining.
   * - 8
     - HL_LOCKED
     - The NIC's host-link receiver is locked.
   * - 9
     - HL_PARTNER_LOCKED
     - The last flit header with a good CRC from the host had RETRAIN_REQ
       clear, and the NIC's receiver has not been unlocked for 16,384 flit
       times since.
   * - 31:10
     - reserved
     -

.. list-table:: RESET (0x000C)
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Function
   * - 0
     - CORE
     - Asserts ``core_rst``.
   * - 1
     - GTX
     - Asserts ``gtx_rst`` and with it every ``tx_port_rst[p]``.
   * - 3:2
     - reserved
     -
   * - 7:4
     - PORT
     - Bit *p* + 4 asserts ``rx_rst[p]`` and ``tx_port_rst[p]``.
   * - 8
     - HOST_LINK
     - Asserts ``hl_rx_train_rst``. The NIC's receiver trains again from a full
       delay scan, and the link keeps its sequence numbers, credits and FIFOs, so
       both directions replay from where they stopped.
   * - 31:9
     - reserved
     -

Writing 1 to a bit asserts that reset for 64 ``clk25`` cycles (2.56 µs), and the
normal release sequence follows. Writing 0 has no effect. A write with several
bits set asserts those resets together.

After a write with CORE set, the NIC takes no further register request until
the core reset is asserted. Requests that follow the write wait in the host
link and are executed after the reset, each with its response.

Addresses
---------

A MAC address is taken as a 48-bit number whose most significant byte is sent
first on the wire. LOCAL_MAC_HI holds bits 47:32 in its bits 15:0, and
LOCAL_MAC_LO holds bits 31:0. An IPv4 address a.b.c.d has a in bits 31:24.
SUBNET holds the prefix a.b.c in bits 31:8, and its bits 7:0 read 0. UDP_PORT
uses bits 15:0.

Transport settings
------------------

A value written outside the range of a setting is clamped to the nearest end of
the range, and a read returns the clamped value. The settings take effect for
events that enter the core after the write. Bits outside the listed fields are
reserved.

.. list-table:: Transport settings
   :header-rows: 1
   :widths: 20 12 12 56

   * - Register
     - Bits
     - Range
     - Notes
   * - TICK_DIV
     - 15:0
     - 1 to 65,535
     - tick length in core cycles
   * - RTO
     - 7:0
     - 1 to 255
     - lower it only while no outbound RPC is live
   * - RETRY_LIMIT
     - 2:0
     - 0 to 6
     -
   * - RX_INACTIVITY
     - 7:0
     - 1 to 255
     - the fourth expiry in a row aborts the RPC, lower it only while no
       inbound RPC is live
   * - LINGER
     - 12:0
     - 1 to 8,191
     - must exceed RTO × (RETRY_LIMIT + 1)
   * - UNSCHEDULED
     - 7:0
     - 1 to 128
     -
   * - GRANT_WINDOW
     - 7:0
     - 1 to 128
     -
   * - CTRL_HOLD
     - 5:0, 15:8
     - 1 to 63, 0 to 255
     - entries a held frame waits for, and the age limit in µs

Counters
--------

Counters are 32 bits, count up, and wrap. Any write clears a counter. When a
clear and an increment fall in the same cycle of the counter's clock, the clear
is applied first and the increment then counts, so the counter reads 1. A read
returns a value that the counter held between the request and the response.
A port counter takes its events from the clock named in its table through a
four-bit gray count and keeps its 32-bit total in ``core_clk``, where it is
read and cleared. A device reset or a write clears it, and a core reset undoes
the clears made before it (see `Register map`_).

Core counters
^^^^^^^^^^^^^

.. list-table:: Core counters (core_clk unless stated)
   :header-rows: 1
   :widths: 14 26 60

   * - Address
     - Name
     - Counts
   * - 0x0080
     - IN_NO_SLOT
     - new inbound RPCs dropped for want of a slot
   * - 0x0084
     - IN_NO_BUFFER
     - new inbound RPCs dropped for want of a receive buffer
   * - 0x0088
     - IN_NO_LOOKUP
     - new inbound RPCs dropped because both buckets and the stash were full
   * - 0x008C
     - IN_OUT_OF_WINDOW
     - DATA packets beyond the window or the grant
   * - 0x0090
     - IN_DUPLICATE
     - no event source, reads 0
   * - 0x0094
     - IN_DONE_HIT
     - DATA packets answered from the done table
   * - 0x0098
     - DONE_EVICT
     - done entries replaced before their linger ended
   * - 0x009C
     - IN_ABORT
     - RX_ERR completions
   * - 0x00A0
     - OUT_ACK_UNKNOWN
     - acknowledgment entries that match no live outbound RPC
   * - 0x00A4
     - OUT_RETRANSMIT
     - DATA packets that the engine gives out as resends, the timeout resend
       included, also when the packet was never sent before. A resend for a
       port that has gone down, or one whose RPC ends before its payload is
       read, is counted but not sent, so the count can exceed the ports'
       TX_RETRANSMITS.
   * - 0x00A8
     - OUT_TIMEOUT
     - sender timer expiries that count a retry, the one that ends the RPC
       included. An expiry that only re-arms the timer is not counted.
   * - 0x00AC
     - OUT_ABORT
     - TX_ERR completions
   * - 0x00B0
     - OUT_REJECT
     - descriptors ended at once (invalid, key already live, lookup full)
   * - 0x00B4
     - HL_CRC_ERRORS
     - flits with a bad CRC received while the NIC's receiver is locked
   * - 0x00B8
     - HL_REPLAYS
     - replays started by the NIC's transmitter (a NAK, the replay timer or
       the end of a retrain). A device reset adds one as the transmitter
       starts, before any flit, and the NIC's first lock adds one when the
       host's receiver locked first, so a bring-up leaves 2 (1 when the NIC's
       receiver locks first).
   * - 0x00BC
     - HL_RETRAINS
     - losses of lock of the NIC's receiver
   * - 0x00C0
     - HL_STALE_COMPLETIONS
     - read completions dropped because their read was issued before the
       last core reset, counted once each at the header
   * - 0x00C4
     - IN_MALFORMED
     - DATA packets whose message length differs from that of their RPC
   * - 0x00C8
     - IN_BAD_PEER
     - DATA packets from a peer whose table entry is not valid

Port counters
^^^^^^^^^^^^^

.. list-table:: Port p counters, at 0x0100 + 0x40 p + offset
   :header-rows: 1
   :widths: 10 24 14 52

   * - Offset
     - Name
     - Clock
     - Counts
   * - 0x00
     - RX_FRAMES
     - ``rx_clk[p]``
     - frames that passed every check and were kept. A good frame dropped for
       want of room counts in RX_FIFO_FULL only.
   * - 0x04
     - RX_BAD_FCS
     - ``rx_clk[p]``
     - frames with a bad FCS, shorter than 64 or longer than 1,518 bytes, or
       with RX_ER asserted inside the frame, all dropped
   * - 0x08
     - RX_BAD_CHECKSUM
     - ``rx_clk[p]``
     - frames with a bad IPv4 header or UDP checksum
   * - 0x0C
     - RX_FILTERED
     - ``rx_clk[p]``
     - frames refused for MAC, address, subnet, port, protocol, IHL, fragment,
       version or type
   * - 0x10
     - RX_MALFORMED
     - ``rx_clk[p]``
     - frames whose lengths, entry count or DATA fields disagree
   * - 0x14
     - RX_FIFO_FULL
     - ``rx_clk[p]``
     - good frames dropped for want of room in the receive or event FIFOs
   * - 0x18
     - RX_DATA
     - ``rx_clk[p]``
     - DATA events delivered
   * - 0x1C
     - RX_ACK_ENTRIES
     - ``rx_clk[p]``
     - ACK events delivered
   * - 0x20
     - TX_FRAMES
     - ``gtx_clk``
     - frames sent, data and control
   * - 0x24
     - TX_CONTROL_FRAMES
     - ``gtx_clk``
     - control frames sent
   * - 0x28
     - TX_CONTROL_ENTRIES
     - ``gtx_clk``
     - entries sent in control frames
   * - 0x2C
     - TX_RETRANSMITS
     - ``gtx_clk``
     - DATA frames sent with RETX
   * - 0x30
     - CTRL_DROP
     - ``core_clk``
     - entries dropped because the control queue was full or the port in reset
   * - 0x34
     - TX_DISCARD
     - ``core_clk``
     - frames dropped by the discard stage
   * - 0x38
     - LINK_LOSS
     - ``core_clk``
     - losses of in-band link or RXC, not a PORT_ENABLE clear or RESET.PORT
   * - 0x3C
     - reserved
     -
     -

Queue registers
---------------

Each queue *q* has a block of 16 registers at 0x0800 + 0x40 *q*. Address bit 9
is ignored, so 0x0A00 to 0x0BFF alias the blocks of queues 0 to 7 (a write to
0x0A00 changes SQ_BASE_LO of queue 0). Ring indices
are free-running 16-bit counts, and the ring position of index *n* is *n* mod
the ring size. A ring holds (producer − consumer) mod 2\ :sup:`16` entries,
never more than its size. Ring bases and sizes can be written only while
ENABLE is clear, and a write while it is set is ignored. Setting ENABLE resets
all six indices to 0. Clearing it stops descriptor fetches at once, and RPCs
already in flight still finish and write their completions.

.. list-table:: Queue q registers, at 0x0800 + 0x40 q + offset
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Name
     - Access
     - Function
   * - 0x00
     - SQ_BASE_LO
     - RW
     - submission ring address bits 31:5, bits 4:0 read 0
   * - 0x04
     - SQ_BASE_HI
     - RW
     - submission ring address bits 39:32 in bits 7:0
   * - 0x08
     - SQ_SIZE
     - RW
     - log2 of the entry count in bits 3:0, 3 to 12, reset 3
   * - 0x0C
     - SQ_PRODUCER
     - RW
     - host's producer index in bits 15:0, the submission doorbell
   * - 0x10
     - SQ_CONSUMER
     - RO
     - descriptors fetched by the NIC
   * - 0x14
     - RB_BASE_LO
     - RW
     - receive-buffer ring address bits 31:4, bits 3:0 read 0
   * - 0x18
     - RB_BASE_HI
     - RW
     - receive-buffer ring address bits 39:32 in bits 7:0
   * - 0x1C
     - RB_SIZE
     - RW
     - log2 of the entry count in bits 3:0, 3 to 12, reset 3
   * - 0x20
     - RB_PRODUCER
     - RW
     - host's producer index, the receive-buffer doorbell
   * - 0x24
     - RB_CONSUMER
     - RO
     - descriptors fetched by the NIC
   * - 0x28
     - CQ_BASE_LO
     - RW
     - completion ring address bits 31:5, bits 4:0 read 0
   * - 0x2C
     - CQ_BASE_HI
     - RW
     - completion ring address bits 39:32 in bits 7:0
   * - 0x30
     - CQ_SIZE
     - RW
     - log2 of the entry count in bits 3:0, 3 to 12, reset 3
   * - 0x34
     - CQ_PRODUCER
     - RO
     - completions written by the NIC
   * - 0x38
     - CQ_CONSUMER
     - RW
     - host's consumer index, completions the host has taken
   * - 0x3C
     - Q_CONTROL
     - RW
     - bit 0 ENABLE (reset 0), bits 31:1 reserved

All other bits of these registers are reserved. A ring size outside 3 to 12 is
clamped.

Peer table
----------

Entry *i* (0 to 255) describes the peer whose IPv4 address is the SUBNET prefix
followed by *i*.

.. list-table:: Peer table entry i, at 0x1000 + 8 i
   :header-rows: 1
   :widths: 12 12 20 56

   * - Offset
     - Bits
     - Field
     - Function
   * - +0
     - 31:0
     - MAC_LO
     - peer MAC address bits 31:0
   * - +4
     - 15:0
     - MAC_HI
     - peer MAC address bits 47:32
   * - +4
     - 17:16
     - PORT
     - egress port for frames to this peer
   * - +4
     - 26:24
     - QUEUE
     - queue that receives this peer's inbound RPCs
   * - +4
     - 31
     - VALID
     - entry in use

Other bits read 0. The table is cleared within 512 cycles after every core
reset. A DATA packet from a peer whose
entry is not valid is dropped and counted (IN_BAD_PEER), and a descriptor for
such a peer ends with TX_ERR.

Host rings
==========

Each queue has a submission ring for outbound messages, a receive-buffer ring
for inbound messages and a completion ring for both. Entries are made of
little-endian 64-bit words. The host writes descriptors and then advances the
producer index, and the NIC fetches them in order, up to 8 in one memory read.
While several queues have submissions waiting, the NIC reads them in turn, one
read a queue.
Payload bytes are read from and written to host memory as bytes in message
order, starting at the buffer address.

.. list-table:: Submission descriptor (4 words, 32 bytes)
   :header-rows: 1
   :widths: 10 12 22 56

   * - Word
     - Bits
     - Field
     - Function
   * - 0
     - 7:0
     - peer
     - peer table index of the destination
   * - 0
     - 15:8
     - flags
     - reserved, must be 0, ignored
   * - 0
     - 31:16
     - message packets
     - ceil(bytes/1,456)
   * - 0
     - 63:32
     - RPC id
     - chosen by the host, unique per peer as described below
   * - 1
     - 23:0
     - message bytes
     - 1 to 16,777,215
   * - 1
     - 63:24
     - 0
     -
   * - 2
     - 39:0
     - buffer address
     - byte address of the payload, bits 63:40 ignored
   * - 3
     - 31:0
     - cookie
     - returned in the completion, bits 63:32 ignored

.. list-table:: Receive-buffer descriptor (2 words, 16 bytes)
   :header-rows: 1
   :widths: 10 12 22 56

   * - Word
     - Bits
     - Field
     - Function
   * - 0
     - 39:0
     - buffer address
     - byte address, bits 63:40 ignored
   * - 1
     - 23:0
     - size
     - buffer size in bytes
   * - 1
     - 31:24
     - 0
     -
   * - 1
     - 63:32
     - cookie
     - returned in the completion

.. list-table:: Completion entry (4 words, 32 bytes)
   :header-rows: 1
   :widths: 10 12 22 56

   * - Word
     - Bits
     - Field
     - Function
   * - 0
     - 1:0
     - kind
     - 0 RX_DONE, 1 TX_DONE, 2 RX_ERR, 3 TX_ERR
   * - 0
     - 2
     - phase
     - 1 on the first pass through the ring, then flips on every wrap
   * - 0
     - 7:3
     - 0
     -
   * - 0
     - 15:8
     - peer
     - peer index
   * - 0
     - 20:16
     - inline length
     - bytes of inline payload (0 to 16)
   * - 0
     - 31:21
     - 0
     -
   * - 0
     - 63:32
     - RPC id
     - the sender's RPC id (the host's own id for TX kinds)
   * - 1
     - 23:0
     - message bytes
     - message length
   * - 1
     - 31:24
     - 0
     -
   * - 1
     - 63:32
     - cookie
     - from the descriptor
   * - 2, 3
     - 63:0
     - inline payload
     - message byte *i* in bits 8\ *i* + 7 to 8\ *i* of word 2 (bytes 0 to 7)
       and of word 3 (bytes 8 to 15), unused bytes 0

An RX_DONE of a message of at most 16 bytes carries the message inline, and
nothing is written to its buffer. Every other completion has inline length 0 and
zero in words 2 and 3. An RX completion goes to the queue of the sending peer,
and a TX completion to the queue of its descriptor. The payload of an RX_DONE is
in host memory before its completion entry is written.

Ring operation
--------------

You set up a queue in this order: clear the completion ring to zero, write the
three bases and sizes, set ENABLE, then post receive buffers and submissions by
writing descriptors and advancing RB_PRODUCER and SQ_PRODUCER. The NIC needs no
interrupt. You poll the completion entry at your consumer position until its
phase bit equals the phase of the current pass (1 on the first pass), take it,
and advance CQ_CONSUMER from time to time. Completions are written up to 8 in one
memory write, never across the ring end.

A descriptor slot can be reused once the consumer index of its ring has passed
it, which is at the latest when its completion has been written. A producer
write that would make a ring hold more than its size is ignored.

The NIC reserves a completion entry for every descriptor when it fetches it,
so a completion never waits for ring room. It fetches *n* descriptors of a
queue only while *n* is at most CQ entries − (CQ_PRODUCER − CQ_CONSUMER) − *u*
− *h*. Here *u* counts the descriptors of the queue that are fetched and not
yet completed, both rings together, and *h* is half the completion ring for a
receive-buffer fetch and 0 for a submission fetch. Fetched receive buffers
therefore never reserve more than half of the ring. For example, with CQ_SIZE
3 (8 entries) and nothing pending, a queue holds at most 4 fetched receive
buffers and at most 8 fetched descriptors in all until completions are written
and consumed. You
see the reservation as SQ_CONSUMER or RB_CONSUMER standing still while the
completion ring is too full, and it clears as you advance CQ_CONSUMER.

If you make a completion ring smaller while RPCs of its queue are still in
flight, their completions can find it full. They then wait in the NIC's
completion store, which all queues share and which releases its slots in
arrival order, so they can delay the completions of every queue until you
consume entries from the small ring.

A queue holds at most 512 RPCs in flight, counting both directions. A new
inbound RPC that finds its queue without a fetched receive buffer is dropped and
counted (IN_NO_BUFFER), and its sender retries. An inbound message longer than
its receive buffer ends at once with RX_ERR, which returns the buffer, and its
sender is answered with DONE and ABORT.

RPC ids
-------

You choose the RPC id of every submission. The pair (peer, RPC id) must not
belong to a live outbound RPC, and you must not reuse it towards the same peer
within LINGER ticks after TX_DONE, or within LINGER + 4 × RX_INACTIVITY ticks
after TX_ERR.

Concurrent requests
===================

Where two requests meet on one address or resource, the outcome is as follows.
"Order free" means that either order is correct and a test must accept both.

.. list-table:: Outcomes of concurrent requests
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two events of one RPC on consecutive cycles (DATA or ACK)
     - Applied in arrival order with the same result as one after the other.
       One completion at most, and at most one entry per event.
   * - A DATA event completes an RPC and a duplicate of it follows on the next
       cycle
     - The duplicate is answered as a done hit (DONE, no second completion).
   * - Two packets of one new RPC on consecutive cycles
     - The second finds the first's insert by forwarding and uses the same
       slot. One slot is allocated.
   * - Two new RPCs that hash to one bucket on consecutive cycles
     - The second sees the first's insert and takes another way, the other
       table or the stash.
   * - Both buckets and the stash full
     - Inbound: the packet is dropped and counted (IN_NO_LOOKUP). Outbound: the
       descriptor ends with TX_ERR (OUT_REJECT).
   * - A DATA packet and a receiver timer expiry of one RPC in one cycle
     - The packet goes first. A new packet or a packet with ACK_REQ re-arms the
       timer, so the expiry is stale and ignored. After any other duplicate the
       expiry counts.
   * - A DATA event and a grant raise for one slot in one cycle
     - The DATA event goes first, and the raise uses the base it leaves.
   * - An acknowledgment and a retransmit timer expiry of one RPC in one cycle
     - The acknowledgment goes first. If it advanced the base or raised the
       grant, the timer was re-armed and the expiry is ignored. Otherwise the
       expiry counts a retry and queues the RTO resend, unless the port's link
       is up and the RPC has sent nothing yet, still has a resend waiting or
       has a sent packet that has not left the wire, in which case the timer
       is only re-armed.
   * - A descriptor while every outbound slot is taken
     - It waits in its queue engine and enters once a slot is freed. It does
       not fail.
   * - An acknowledgment entry for an RPC that has completed, or is unknown
     - Dropped and counted (OUT_ACK_UNKNOWN).
   * - A done entry whose two buckets have all eight ways live
     - The earliest inserted entries of the two buckets are compared, and the
       one with the older time stamp is replaced (the one in table 0 when the
       stamps are equal), counted in DONE_EVICT.
   * - Reuse of an RPC id towards one peer inside the linger time
     - The peer answers from its done table with DONE, and ABORT if the old
       RPC failed, and drops the data. The new RPC ends with TX_DONE (or
       TX_ERR) although nothing was delivered, and the peer's host sees no
       completion.
   * - A descriptor whose (peer, RPC id) is a live outbound RPC
     - The new descriptor ends with TX_ERR (OUT_REJECT), and the live RPC
       continues.
   * - A register write and a hardware update of the same counter in one cycle
     - The clear is applied first and the event then counts, so the counter
       reads 1.
   * - A register read of a counter while it counts
     - Returns a value that the counter held between request and response.
   * - A doorbell and a prefetch of the same ring
     - The prefetch uses the producer index that it sampled when the read was
       issued, and the new entries come with a later read. No entry is fetched
       twice or skipped. Order free.
   * - A doorbell beyond the ring size
     - Ignored.
   * - A write to a ring base or size while the queue is enabled
     - Ignored.
   * - A completion for a full completion ring (only after the ring was made
       smaller with RPCs in flight)
     - Waits in the shared completion store until the ring has room. The
       queue stops fetching, and completions of other queues that arrive
       after it can wait too.
   * - A read of a queue register right after a write to it
     - Returns the written value. The bus accepts the read no earlier than
       22 cycles after the write.
   * - A peer-table write while frames for that peer are built
     - Each frame uses either the old or the new entry in full. Order free.
   * - A read completion arriving during a core reset
     - Dropped, because its read was issued before the reset. Its credits are
       returned and it is counted (HL_STALE_COMPLETIONS).
   * - Register accesses arriving during a core reset
     - Held, then executed in order once the peer table is clear, against
       reset values.
   * - A register access in the first cycle after any reset ends
     - Executed normally, except after a core reset, when it waits until the
       peer table is clear (512 cycles).
   * - A transaction in flight during a host-link retrain
     - Delivered once after the replay, never lost or repeated.
   * - The NIC's receiver retrains while the NIC has data for the host
     - The NIC keeps sending, with RETRAIN_REQ set, until 30 flits are
       unacknowledged or its credits run out. After the relock it replays
       from ack + 1, and the host drops the flits it already has as
       duplicates.
   * - A NAK, a replay-timer expiry and the end of a retrain in one cycle
     - One replay from ack + 1, counted once in HL_REPLAYS.
   * - Link loss of a port during a frame
     - That frame is dropped whole. Frames committed earlier are still
       delivered, and their payload reaches the host.
   * - PORT_ENABLE cleared while the port carries traffic
     - As a link loss.
