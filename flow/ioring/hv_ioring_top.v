// I/O ring test top
module hv_ioring_top (
    input  wire        clk25_pin,
    input  wire        rst_n_pin,
    input  wire [3:0]  rgmii_rxc,
    input  wire [3:0]  rgmii_rx_ctl,
    input  wire [15:0] rgmii_rxd,
    output wire [3:0]  rgmii_txc,
    output wire [3:0]  rgmii_tx_ctl,
    output wire [15:0] rgmii_txd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire [3:0]  phy_rst_n,
    output wire        hl_txc,
    output wire [9:0]  hl_txd,
    input  wire        hl_rxc,
    input  wire [9:0]  hl_rxd,
    output wire [3:0]  led_link_n
);

    wire        core_clk, gtx_clk, gtx_clk90;
    wire        hl_tx_eclk, hl_tx_clk, hl_rx_eclk, hl_rx_clk;
    wire        core_rst, gtx_rst, hl_tx_rst, hl_rx_rst;
    wire        hl_tx_gear_rst, hl_rx_gear_rst;
    wire [3:0]  rx_clk, rx_rst, rx_por_rst, tx_port_rst;
    wire [3:0]  port_down, rx_clock_alive;
    wire        hl_rx_clock_alive;
    wire [3:0]  rx_link_up;
    wire [3:0]  rx_hold;

    wire [19:0] rx_rise, rx_fall;
    wire [19:0] tx_rise, tx_fall;
    wire        mdc, mdio_out, mdio_oe, mdio_in;
    wire [3:0]  phy_reset, link_led;
    wire [39:0] hl_tx_word, hl_rx_word;
    wire [9:0]  hl_rx_delay_loadn, hl_rx_delay_move, hl_rx_delay_direction;
    wire [9:0]  hl_rx_delay_cflag, hl_rx_alignwd;

    hv_clocks clocks (
        .clk25_pin(clk25_pin),
        .rst_n_pin(rst_n_pin),
        .hl_rxc(hl_rxc),
        .rx_clk(rx_clk),
        .rx_link_up(rx_link_up),
        .rx_hold(rx_hold),
        .core_clk(core_clk),
        .gtx_clk(gtx_clk),
        .gtx_clk90(gtx_clk90),
        .hl_tx_eclk(hl_tx_eclk),
        .hl_tx_clk(hl_tx_clk),
        .hl_rx_eclk(hl_rx_eclk),
        .hl_rx_clk(hl_rx_clk),
        .core_rst(core_rst),
        .gtx_rst(gtx_rst),
        .rx_rst(rx_rst),
        .rx_por_rst(rx_por_rst),
        .tx_port_rst(tx_port_rst),
        .hl_tx_rst(hl_tx_rst),
        .hl_rx_rst(hl_rx_rst),
        .hl_tx_gear_rst(hl_tx_gear_rst),
        .hl_rx_gear_rst(hl_rx_gear_rst),
        .port_down(port_down),
        .rx_clock_alive(rx_clock_alive),
        .hl_rx_clock_alive(hl_rx_clock_alive)
    );

    hv_io_ring io_ring (
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd),
        .phy_mdc(phy_mdc),
        .phy_mdio(phy_mdio),
        .phy_rst_n(phy_rst_n),
        .led_link_n(led_link_n),
        .hl_txc(hl_txc),
        .hl_txd(hl_txd),
        .hl_rxd(hl_rxd),
        .rx_clk(rx_clk),
        .gtx_clk(gtx_clk),
        .gtx_clk90(gtx_clk90),
        .hl_tx_eclk(hl_tx_eclk),
        .hl_tx_clk(hl_tx_clk),
        .hl_tx_gear_rst(hl_tx_gear_rst),
        .hl_rx_eclk(hl_rx_eclk),
        .hl_rx_clk(hl_rx_clk),
        .hl_rx_gear_rst(hl_rx_gear_rst),
        .rx_rise(rx_rise),
        .rx_fall(rx_fall),
        .tx_rise(tx_rise),
        .tx_fall(tx_fall),
        .mdc(mdc),
        .mdio_out(mdio_out),
        .mdio_oe(mdio_oe),
        .mdio_in(mdio_in),
        .phy_reset(phy_reset),
        .link_led(link_led),
        .hl_tx_word(hl_tx_word),
        .hl_rx_word(hl_rx_word),
        .hl_rx_delay_loadn(hl_rx_delay_loadn),
        .hl_rx_delay_move(hl_rx_delay_move),
        .hl_rx_delay_direction(hl_rx_delay_direction),
        .hl_rx_delay_cflag(hl_rx_delay_cflag),
        .hl_rx_alignwd(hl_rx_alignwd)
    );

    // Core domain: management pins from an LFSR, status folded into a checker
    reg [31:0] core_lfsr;
    reg        core_check;
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            core_lfsr <= 32'h1;
            core_check <= 1'b0;
        end else begin
            core_lfsr <= {core_lfsr[30:0], core_lfsr[31] ^ core_lfsr[21] ^ core_lfsr[1] ^ core_lfsr[0]};
            core_check <= core_check ^ mdio_in ^ hl_rx_clock_alive ^ (^port_down) ^ (^rx_clock_alive);
        end
    end
    assign mdc = core_lfsr[0];
    assign mdio_out = core_lfsr[1];
    assign mdio_oe = core_lfsr[2];
    assign phy_reset = core_lfsr[6:3] & port_down;
    assign rx_hold = core_lfsr[10:7] & core_lfsr[14:11];

    // Transmit domain: one LFSR, each port gated by its own reset
    reg [39:0] gtx_lfsr;
    always @(posedge gtx_clk or posedge gtx_rst) begin
        if (gtx_rst)
            gtx_lfsr <= 40'h1;
        else
            gtx_lfsr <= {gtx_lfsr[38:0], gtx_lfsr[39] ^ gtx_lfsr[37] ^ gtx_lfsr[20] ^ gtx_lfsr[18]};
    end

    // Receive domains: a signature register per port and an in-band status bit
    reg [3:0] rx_check;
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port
            reg [4:0] tx_rise_q, tx_fall_q;
            always @(posedge gtx_clk or posedge tx_port_rst[p]) begin
                if (tx_port_rst[p]) begin
                    tx_rise_q <= 5'd0;
                    tx_fall_q <= 5'd0;
                end else begin
                    tx_rise_q <= gtx_lfsr[10*p+4:10*p];
                    tx_fall_q <= gtx_lfsr[10*p+9:10*p+5];
                end
            end
            assign tx_rise[5*p+4:5*p] = tx_rise_q;
            assign tx_fall[5*p+4:5*p] = tx_fall_q;

            reg [4:0] signature;
            always @(posedge rx_clk[p] or posedge rx_rst[p]) begin
                if (rx_rst[p])
                    signature <= 5'd0;
                else
                    signature <= {signature[3:0], signature[4]} ^ rx_rise[5*p+4:5*p] ^ rx_fall[5*p+4:5*p];
            end

            reg link_status;
            always @(posedge rx_clk[p] or posedge rx_por_rst[p]) begin
                if (rx_por_rst[p])
                    link_status <= 1'b0;
                else
                    link_status <= rx_rise[5*p+4] ^ rx_fall[5*p+4] ^ rx_fall[5*p];
            end
            assign rx_link_up[p] = link_status;

            always @(*) rx_check[p] = ^signature;
        end
    endgenerate

    // Host link transmit domain
    reg [39:0] hl_tx_lfsr;
    always @(posedge hl_tx_clk or posedge hl_tx_rst) begin
        if (hl_tx_rst)
            hl_tx_lfsr <= 40'h1;
        else
            hl_tx_lfsr <= {hl_tx_lfsr[38:0], hl_tx_lfsr[39] ^ hl_tx_lfsr[37] ^ hl_tx_lfsr[20] ^ hl_tx_lfsr[18]};
    end
    assign hl_tx_word = hl_tx_lfsr;

    // Host link receive domain: delay and alignment controls from an LFSR, word into a signature
    reg [39:0] hl_rx_lfsr;
    reg [39:0] hl_rx_signature;
    always @(posedge hl_rx_clk or posedge hl_rx_rst) begin
        if (hl_rx_rst) begin
            hl_rx_lfsr <= 40'h1;
            hl_rx_signature <= 40'd0;
        end else begin
            hl_rx_lfsr <= {hl_rx_lfsr[38:0], hl_rx_lfsr[39] ^ hl_rx_lfsr[37] ^ hl_rx_lfsr[20] ^ hl_rx_lfsr[18]};
            hl_rx_signature <= {hl_rx_signature[38:0], hl_rx_signature[39]} ^ hl_rx_word ^
                               {30'd0, hl_rx_delay_cflag};
        end
    end
    assign hl_rx_delay_loadn = hl_rx_lfsr[9:0] | hl_rx_lfsr[19:10];
    assign hl_rx_delay_move = hl_rx_lfsr[19:10];
    assign hl_rx_delay_direction = hl_rx_lfsr[29:20];
    assign hl_rx_alignwd = hl_rx_lfsr[39:30];

    // LEDs carry every checker
    assign link_led = rx_check ^ {hl_tx_lfsr[39], gtx_lfsr[39], ^hl_rx_signature, core_check};
endmodule
