// I/O ring
module hv_io_ring (
    input  wire [3:0]  rgmii_rxc,
    input  wire [3:0]  rgmii_rx_ctl,
    input  wire [15:0] rgmii_rxd,
    output wire [3:0]  rgmii_txc,
    output wire [3:0]  rgmii_tx_ctl,
    output wire [15:0] rgmii_txd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire [3:0]  phy_rst_n,
    output wire [3:0]  led_link_n,
    output wire        hl_txc,
    output wire [9:0]  hl_txd,
    input  wire [9:0]  hl_rxd,

    output wire [3:0]  rx_clk,
    input  wire        gtx_clk,
    input  wire        gtx_clk90,
    input  wire        hl_tx_eclk,
    input  wire        hl_tx_clk,
    input  wire        hl_tx_gear_rst,
    input  wire        hl_rx_eclk,
    input  wire        hl_rx_clk,
    input  wire        hl_rx_gear_rst,

    output wire [19:0] rx_rise,
    output wire [19:0] rx_fall,
    input  wire [19:0] tx_rise,
    input  wire [19:0] tx_fall,

    input  wire        mdc,
    input  wire        mdio_out,
    input  wire        mdio_oe,
    output wire        mdio_in,
    input  wire [3:0]  phy_reset,
    input  wire [3:0]  link_led,

    input  wire [39:0] hl_tx_word,
    output wire [39:0] hl_rx_word,
    input  wire [9:0]  hl_rx_delay_loadn,
    input  wire [9:0]  hl_rx_delay_move,
    input  wire [9:0]  hl_rx_delay_direction,
    output wire [9:0]  hl_rx_delay_cflag,
    input  wire [9:0]  hl_rx_alignwd
);

    // RXD and RX_CTL delay in taps, derived in the RGMII receive timing budget
    localparam integer RGMII_RX_DELAY = 39;

    // Forwarded clock delay, a quarter of the 300 MHz period at an assumed 25 ps a tap
    localparam integer HL_TXC_DELAY = 33;

    assign rx_clk = rgmii_rxc;

    // RGMII ports
    genvar p;
    genvar b;
    generate
        for (p = 0; p < 4; p = p + 1) begin : rgmii
            wire [4:0] rx_pins = {rgmii_rx_ctl[p], rgmii_rxd[4*p+3:4*p]};
            wire [4:0] tx_pins;

            for (b = 0; b < 5; b = b + 1) begin : bit_cell
                wire rx_delayed;
                DELAYG #(
                    .DEL_MODE("USER_DEFINED"),
                    .DEL_VALUE(RGMII_RX_DELAY)
                ) rx_delay (
                    .A(rx_pins[b]),
                    .Z(rx_delayed)
                );
                IDDRX1F rx_ddr (
                    .D(rx_delayed),
                    .SCLK(rx_clk[p]),
                    .RST(1'b0),
                    .Q0(rx_rise[5*p+b]),
                    .Q1(rx_fall[5*p+b])
                );
                ODDRX1F tx_ddr (
                    .SCLK(gtx_clk),
                    .RST(1'b0),
                    .D0(tx_rise[5*p+b]),
                    .D1(tx_fall[5*p+b]),
                    .Q(tx_pins[b])
                );
            end

            assign rgmii_txd[4*p+3:4*p] = tx_pins[3:0];
            assign rgmii_tx_ctl[p] = tx_pins[4];

            // TXC rises a quarter period after the data changes
            ODDRX1F txc_ddr (
                .SCLK(gtx_clk90),
                .RST(1'b0),
                .D0(1'b1),
                .D1(1'b0),
                .Q(rgmii_txc[p])
            );
        end
    endgenerate

    // PHY management, resets and LEDs
    assign phy_mdc = mdc;
    assign phy_mdio = mdio_oe ? mdio_out : 1'bz;
    assign mdio_in = phy_mdio;
    assign phy_rst_n = ~phy_reset;
    assign led_link_n = ~link_led;

    // Host link transmit lanes, bit 4l+3 first
    genvar l;
    generate
        for (l = 0; l < 10; l = l + 1) begin : hl_tx_lane
            ODDRX2F serialiser (
                .SCLK(hl_tx_clk),
                .ECLK(hl_tx_eclk),
                .RST(hl_tx_gear_rst),
                .D0(hl_tx_word[4*l+3]),
                .D1(hl_tx_word[4*l+2]),
                .D2(hl_tx_word[4*l+1]),
                .D3(hl_tx_word[4*l]),
                .Q(hl_txd[l])
            );
        end
    endgenerate

    // Forwarded clock, delayed to sit in the middle of the data eye
    wire hl_txc_raw;
    ODDRX2F hl_txc_serialiser (
        .SCLK(hl_tx_clk),
        .ECLK(hl_tx_eclk),
        .RST(hl_tx_gear_rst),
        .D0(1'b1),
        .D1(1'b0),
        .D2(1'b1),
        .D3(1'b0),
        .Q(hl_txc_raw)
    );
    DELAYG #(
        .DEL_MODE("USER_DEFINED"),
        .DEL_VALUE(HL_TXC_DELAY)
    ) hl_txc_delay (
        .A(hl_txc_raw),
        .Z(hl_txc)
    );

    // Host link receive lanes, trained delay in front of each deserialiser
    generate
        for (l = 0; l < 10; l = l + 1) begin : hl_rx_lane
            wire delayed;
            DELAYF #(
                .DEL_MODE("USER_DEFINED"),
                .DEL_VALUE(0)
            ) lane_delay (
                .A(hl_rxd[l]),
                .LOADN(hl_rx_delay_loadn[l]),
                .MOVE(hl_rx_delay_move[l]),
                .DIRECTION(hl_rx_delay_direction[l]),
                .Z(delayed),
                .CFLAG(hl_rx_delay_cflag[l])
            );
            IDDRX2F deserialiser (
                .D(delayed),
                .SCLK(hl_rx_clk),
                .ECLK(hl_rx_eclk),
                .RST(hl_rx_gear_rst),
                .ALIGNWD(hl_rx_alignwd[l]),
                .Q0(hl_rx_word[4*l+3]),
                .Q1(hl_rx_word[4*l+2]),
                .Q2(hl_rx_word[4*l+1]),
                .Q3(hl_rx_word[4*l])
            );
        end
    endgenerate
endmodule
