# Havelock NIC pin and clock constraints, LFE5U-85F-8BG381C

# Bank supplies
BANK 0 VCCIO 2.5 V;
BANK 1 VCCIO 2.5 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# Board clock and reset
LOCATE COMP "clk25_pin" SITE "A6";
IOBUF PORT "clk25_pin" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk25_pin" 25 MHZ;
LOCATE COMP "rst_n_pin" SITE "B5";
IOBUF PORT "rst_n_pin" IO_TYPE=LVCMOS25 PULLMODE=UP;

# Clocks made by PLL_CORE
FREQUENCY NET "clocks.core_clk" 93.75 MHZ;
FREQUENCY NET "clocks.gtx_clk" 125 MHZ;
FREQUENCY NET "clocks.gtx_clk90" 125 MHZ;

# RGMII port 0, bank 0
LOCATE COMP "rgmii_rxc[0]" SITE "B11";
LOCATE COMP "rgmii_rx_ctl[0]" SITE "C11";
LOCATE COMP "rgmii_rxd[0]" SITE "B10";
LOCATE COMP "rgmii_rxd[1]" SITE "A9";
LOCATE COMP "rgmii_rxd[2]" SITE "C10";
LOCATE COMP "rgmii_rxd[3]" SITE "B9";
LOCATE COMP "rgmii_txc[0]" SITE "E8";
LOCATE COMP "rgmii_tx_ctl[0]" SITE "D8";
LOCATE COMP "rgmii_txd[0]" SITE "C8";
LOCATE COMP "rgmii_txd[1]" SITE "B8";
LOCATE COMP "rgmii_txd[2]" SITE "A7";
LOCATE COMP "rgmii_txd[3]" SITE "A8";
FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;

# RGMII port 1, bank 0
LOCATE COMP "rgmii_rxc[1]" SITE "A10";
LOCATE COMP "rgmii_rx_ctl[1]" SITE "A11";
LOCATE COMP "rgmii_rxd[4]" SITE "E10";
LOCATE COMP "rgmii_rxd[5]" SITE "D10";
LOCATE COMP "rgmii_rxd[6]" SITE "C9";
LOCATE COMP "rgmii_rxd[7]" SITE "E9";
LOCATE COMP "rgmii_txc[1]" SITE "E6";
LOCATE COMP "rgmii_tx_ctl[1]" SITE "D6";
LOCATE COMP "rgmii_txd[4]" SITE "E7";
LOCATE COMP "rgmii_txd[5]" SITE "D7";
LOCATE COMP "rgmii_txd[6]" SITE "C6";
LOCATE COMP "rgmii_txd[7]" SITE "C7";
FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;

# RGMII port 2, bank 1
LOCATE COMP "rgmii_rxc[2]" SITE "B12";
LOCATE COMP "rgmii_rx_ctl[2]" SITE "C12";
LOCATE COMP "rgmii_rxd[8]" SITE "D12";
LOCATE COMP "rgmii_rxd[9]" SITE "E12";
LOCATE COMP "rgmii_rxd[10]" SITE "A12";
LOCATE COMP "rgmii_rxd[11]" SITE "A13";
LOCATE COMP "rgmii_txc[2]" SITE "A14";
LOCATE COMP "rgmii_tx_ctl[2]" SITE "C14";
LOCATE COMP "rgmii_txd[8]" SITE "D14";
LOCATE COMP "rgmii_txd[9]" SITE "E14";
LOCATE COMP "rgmii_txd[10]" SITE "A15";
LOCATE COMP "rgmii_txd[11]" SITE "B15";
FREQUENCY PORT "rgmii_rxc[2]" 125 MHZ;

# RGMII port 3, bank 1
LOCATE COMP "rgmii_rxc[3]" SITE "D11";
LOCATE COMP "rgmii_rx_ctl[3]" SITE "E11";
LOCATE COMP "rgmii_rxd[12]" SITE "B13";
LOCATE COMP "rgmii_rxd[13]" SITE "C13";
LOCATE COMP "rgmii_rxd[14]" SITE "D13";
LOCATE COMP "rgmii_rxd[15]" SITE "E13";
LOCATE COMP "rgmii_txc[3]" SITE "C15";
LOCATE COMP "rgmii_tx_ctl[3]" SITE "D15";
LOCATE COMP "rgmii_txd[12]" SITE "E15";
LOCATE COMP "rgmii_txd[13]" SITE "A16";
LOCATE COMP "rgmii_txd[14]" SITE "B16";
LOCATE COMP "rgmii_txd[15]" SITE "C16";
FREQUENCY PORT "rgmii_rxc[3]" 125 MHZ;

# RGMII signal levels, all ports
IOBUF PORT "rgmii_rxc[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxc[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxc[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxc[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[8]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[9]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[10]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[11]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[12]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[13]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[14]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[15]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txc[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txc[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txc[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txc[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# PHY management and resets, bank 1
LOCATE COMP "phy_mdc" SITE "D16";
LOCATE COMP "phy_mdio" SITE "B17";
LOCATE COMP "phy_rst_n[0]" SITE "C17";
LOCATE COMP "phy_rst_n[1]" SITE "A17";
LOCATE COMP "phy_rst_n[2]" SITE "B18";
LOCATE COMP "phy_rst_n[3]" SITE "A18";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25;
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "phy_rst_n[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "phy_rst_n[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "phy_rst_n[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "phy_rst_n[3]" IO_TYPE=LVCMOS25;

# Host link transmit, banks 2 and 3, A/B pairs only
LOCATE COMP "hl_txd[0]" SITE "K16";
LOCATE COMP "hl_txd[1]" SITE "C20";
LOCATE COMP "hl_txd[2]" SITE "E20";
LOCATE COMP "hl_txd[3]" SITE "G19";
LOCATE COMP "hl_txd[4]" SITE "J19";
LOCATE COMP "hl_txc" SITE "L20";
LOCATE COMP "hl_txd[5]" SITE "L16";
LOCATE COMP "hl_txd[6]" SITE "N16";
LOCATE COMP "hl_txd[7]" SITE "N19";
LOCATE COMP "hl_txd[8]" SITE "P20";
LOCATE COMP "hl_txd[9]" SITE "T19";
IOBUF PORT "hl_txc" IO_TYPE=LVDS;
IOBUF PORT "hl_txd[0]" IO_TYPE=LVDS;
IOBUF PORT "hl_txd[1]" IO_TYPE=LVDS;
IOBUF PORT "hl_txd[2]" IO_TYPE=LVDS;
IOBUF PORT "hl_txd[3]" IO_TYPE=LVDS;
IOBUF PORT "hl_txd[4]" IO_TYPE=LVDS;
IOBUF PORT "hl_txd[5]" IO_TYPE=LVDS;
IOBUF PORT "hl_txd[6]" IO_TYPE=LVDS;
IOBUF PORT "hl_txd[7]" IO_TYPE=LVDS;
IOBUF PORT "hl_txd[8]" IO_TYPE=LVDS;
IOBUF PORT "hl_txd[9]" IO_TYPE=LVDS;
FREQUENCY NET "clocks.hl_tx_eclk" 300 MHZ;
FREQUENCY NET "clocks.hl_tx_clk" 150 MHZ;

# Host link receive, bank 6, forwarded clock on the PCLKT6_0 pair
LOCATE COMP "hl_rxc" SITE "H2";
LOCATE COMP "hl_rxd[0]" SITE "G2";
LOCATE COMP "hl_rxd[1]" SITE "J4";
LOCATE COMP "hl_rxd[2]" SITE "J3";
LOCATE COMP "hl_rxd[3]" SITE "K2";
LOCATE COMP "hl_rxd[4]" SITE "H1";
LOCATE COMP "hl_rxd[5]" SITE "L4";
LOCATE COMP "hl_rxd[6]" SITE "M4";
LOCATE COMP "hl_rxd[7]" SITE "N4";
LOCATE COMP "hl_rxd[8]" SITE "N3";
LOCATE COMP "hl_rxd[9]" SITE "L3";
IOBUF PORT "hl_rxc" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "hl_rxd[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "hl_rxd[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "hl_rxd[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "hl_rxd[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "hl_rxd[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "hl_rxd[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "hl_rxd[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "hl_rxd[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "hl_rxd[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "hl_rxd[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "hl_rxc" 300 MHZ;
FREQUENCY NET "clocks.hl_rx_eclk" 300 MHZ;
FREQUENCY NET "clocks.hl_rx_clk" 150 MHZ;

# Link LEDs, bank 7
LOCATE COMP "led_link_n[0]" SITE "C5";
LOCATE COMP "led_link_n[1]" SITE "B4";
LOCATE COMP "led_link_n[2]" SITE "A3";
LOCATE COMP "led_link_n[3]" SITE "B3";
IOBUF PORT "led_link_n[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "led_link_n[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "led_link_n[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "led_link_n[3]" IO_TYPE=LVCMOS25;
