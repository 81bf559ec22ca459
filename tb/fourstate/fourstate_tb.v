// Four-state output check
`timescale 1ns / 1ps

module fourstate_tb;

    parameter integer RESET_NS = 2000;
    parameter integer RUN_NS = 40000;
    parameter integer ENABLE_NS = 10000;
    parameter integer SAMPLE_PS = 1000;
    parameter integer REPORT_LIMIT = 20;

    reg        clk25_pin = 1'b0;
    reg        rst_n_pin = 1'b0;
    reg  [3:0] rgmii_rxc = 4'b0000;
    reg  [3:0] rgmii_rx_ctl = 4'b0000;
    reg [15:0] rgmii_rxd = 16'h0000;
    reg        hl_rxc = 1'b0;
    reg  [9:0] hl_rxd = 10'd0;

    wire [3:0]  rgmii_txc;
    wire [3:0]  rgmii_tx_ctl;
    wire [15:0] rgmii_txd;
    wire        phy_mdc;
    wire        phy_mdio;
    wire [3:0]  phy_rst_n;
    wire        hl_txc;
    wire [9:0]  hl_txd;
    wire [3:0]  led_link_n;

    // The board pulls MDIO up, so an X on the pin means the enable or the data is unknown
    pullup (phy_mdio);

    havelock_top dut (
        .clk25_pin(clk25_pin), .rst_n_pin(rst_n_pin),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_rst_n(phy_rst_n),
        .hl_txc(hl_txc), .hl_txd(hl_txd), .hl_rxc(hl_rxc), .hl_rxd(hl_rxd),
        .led_link_n(led_link_n));

    // Board oscillator
    always #20 clk25_pin = ~clk25_pin;

    // PHY receive clocks, each with its own phase
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : phy
            initial begin
                #(1.7 * p + 0.3);
                forever
                    #4 rgmii_rxc[p] = ~rgmii_rxc[p];
            end

            // Idle with in-band status: link up, 1000 Mb/s, full duplex
            always @(rgmii_rxc[p]) begin
                rgmii_rx_ctl[p] <= #1 1'b0;
                rgmii_rxd[4*p +: 4] <= #1 4'b1101;
            end
        end
    endgenerate

    // Host forwarded clock at 300 MHz with pseudo-random lanes, so the receiver sees noise
    reg [31:0] lane_state = 32'h1234_5678;
    always #1.667 hl_rxc = ~hl_rxc;
    always @(hl_rxc) begin
        lane_state = {lane_state[30:0], lane_state[31] ^ lane_state[21] ^ lane_state[1] ^ lane_state[0]};
        hl_rxd <= #0.8 lane_state[9:0];
    end

    // Outputs under check, with the lowest bit of each in the packed vector
    localparam integer LED_LINK_N = 0;
    localparam integer HL_TXD = 4;
    localparam integer HL_TXC = 14;
    localparam integer PHY_RST_N = 15;
    localparam integer PHY_MDIO = 19;
    localparam integer PHY_MDC = 20;
    localparam integer RGMII_TXD = 21;
    localparam integer RGMII_TX_CTL = 37;
    localparam integer RGMII_TXC = 41;
    localparam integer WIDTH = 45;

    wire [WIDTH-1:0] outputs = {rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_mdc, phy_mdio, phy_rst_n,
                                hl_txc, hl_txd, led_link_n};

    function integer field_base;
        input integer bit_index;
        begin
            if (bit_index >= RGMII_TXC)
                field_base = RGMII_TXC;
            else if (bit_index >= RGMII_TX_CTL)
                field_base = RGMII_TX_CTL;
            else if (bit_index >= RGMII_TXD)
                field_base = RGMII_TXD;
            else if (bit_index >= PHY_MDC)
                field_base = PHY_MDC;
            else if (bit_index >= PHY_MDIO)
                field_base = PHY_MDIO;
            else if (bit_index >= PHY_RST_N)
                field_base = PHY_RST_N;
            else if (bit_index >= HL_TXC)
                field_base = HL_TXC;
            else if (bit_index >= HL_TXD)
                field_base = HL_TXD;
            else
                field_base = LED_LINK_N;
        end
    endfunction

    function [8*16-1:0] field_name;
        input integer base;
        begin
            case (base)
                RGMII_TXC:    field_name = "rgmii_txc";
                RGMII_TX_CTL: field_name = "rgmii_tx_ctl";
                RGMII_TXD:    field_name = "rgmii_txd";
                PHY_MDC:      field_name = "phy_mdc";
                PHY_MDIO:     field_name = "phy_mdio";
                PHY_RST_N:    field_name = "phy_rst_n";
                HL_TXC:       field_name = "hl_txc";
                HL_TXD:       field_name = "hl_txd";
                default:      field_name = "led_link_n";
            endcase
        end
    endfunction

    integer samples = 0;
    integer bad_samples = 0;
    integer reported = 0;
    integer bit_index;
    reg     checking = 1'b0;
    reg [WIDTH-1:0] ever_bad = {WIDTH{1'b0}};
    reg [WIDTH-1:0] toggled = {WIDTH{1'b0}};
    reg [WIDTH-1:0] last_outputs;

    // Sample every output once a nanosecond
    always #(SAMPLE_PS / 1000.0) begin
        if (checking) begin
            samples = samples + 1;
            if (^outputs === 1'bx) begin
                bad_samples = bad_samples + 1;
                for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
                    if (outputs[bit_index] !== 1'b0 && outputs[bit_index] !== 1'b1) begin
                        ever_bad[bit_index] = 1'b1;
                        if (reported < REPORT_LIMIT) begin
                            $display("fourstate: %t: %0s[%0d] is %b", $realtime, field_name(field_base(bit_index)),
                                     bit_index - field_base(bit_index), outputs[bit_index]);
                            reported = reported + 1;
                        end
                    end
            end
            toggled = toggled | (outputs ^ last_outputs);
            last_outputs = outputs;
        end
    end

    // Progress every 5 us
    always #5000 begin
        $display("fourstate: %0d us, %0d samples, %0d with an unknown output", $time / 1000, samples, bad_samples);
        $fflush;
    end

    initial begin
        $timeformat(-9, 1, " ns", 10);
        $display("fourstate: board reset held for %0d ns, then %0d ns of running clocks", RESET_NS, RUN_NS);
        #(RESET_NS);
        rst_n_pin = 1'b1;
        $display("fourstate: board reset released at %t, checking every %0d ps", $time, SAMPLE_PS);
        #0.5;
        last_outputs = outputs;
        checking = 1'b1;

        // Enable the ports as a CONTROL write would. The bench has no host-link
        // transmitter, and without this the port transmit paths stay in reset.
        #(ENABLE_NS);
        force dut.core.cfg_port_enable = 4'hF;
        $display("fourstate: port enables forced on at %t", $realtime);
        #(RUN_NS - ENABLE_NS);
        checking = 1'b0;

        // A check that never saw the clocked outputs move proves nothing
        $display("fourstate: toggled outputs: rgmii_txc %b, rgmii_tx_ctl %b, hl_txc %b, hl_txd %b, led_link_n %b",
                 toggled[RGMII_TXC +: 4], toggled[RGMII_TX_CTL +: 4], toggled[HL_TXC], toggled[HL_TXD +: 10],
                 toggled[LED_LINK_N +: 4]);
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
            if (ever_bad[bit_index])
                $display("fourstate: %0s[%0d] was unknown at least once", field_name(field_base(bit_index)),
                         bit_index - field_base(bit_index));
        if (samples == 0) begin
            $display("fourstate: FAIL, no sample was taken");
        end else if (bad_samples != 0) begin
            $display("fourstate: FAIL, %0d of %0d samples had an unknown output", bad_samples, samples);
        end else if (toggled[RGMII_TXC +: 4] !== 4'hF || toggled[HL_TXC] !== 1'b1 ||
                     toggled[LED_LINK_N +: 4] !== 4'hF) begin
            $display("fourstate: FAIL, a transmit clock or link LED never moved, so the outputs were not exercised");
        end else begin
            $display("fourstate: PASS, %0d samples without an unknown output", samples);
        end
        $finish(0);
    end

endmodule
