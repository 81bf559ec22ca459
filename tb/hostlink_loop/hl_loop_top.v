// Host link loopback bench top
`timescale 1ns / 1ps

module hl_loop_top (
    input  wire        clk25_pin,
    input  wire        rst_n_pin,
    output wire        hl_txc,
    output wire [9:0]  hl_txd,
    input  wire        hl_rxc,
    input  wire [9:0]  hl_rxd,

    // core side, driven by the C++ fixture
    output wire        core_clk,
    output wire        core_rst,
    input  wire        core_reset_request,
    input  wire [1:0]  rc_epoch,
    output wire [63:0] rc_owed,
    input  wire        mw_valid,
    input  wire [63:0] mw_data,
    output wire        mw_ready,
    input  wire        mr_valid,
    input  wire [63:0] mr_data,
    output wire        mr_ready,
    output wire        rc_valid,
    output wire [7:0]  rc_tag,
    output wire [63:0] rc_data,
    output wire        rc_last,
    input  wire        rc_ready,
    output wire        rb_req_valid,
    output wire        rb_req_write,
    output wire [15:0] rb_req_addr,
    output wire [31:0] rb_req_wdata,
    output wire [7:0]  rb_req_tag,
    input  wire        rb_req_ready,
    input  wire        rb_rsp_valid,
    input  wire [31:0] rb_rsp_data,
    input  wire [7:0]  rb_rsp_tag,
    output wire        rb_rsp_ready,
    output wire        hl_locked,
    output wire        hl_fault,
    output wire        hl_count_stale,
    output wire        hl_tx_rst,
    output wire        hl_rx_rst
);

    wire        gtx_clk, gtx_clk90;
    wire        hl_tx_eclk, hl_tx_clk, hl_rx_eclk, hl_rx_clk;
    wire        device_core_rst, gtx_rst;
    wire        hl_tx_gear_rst, hl_rx_gear_rst;
    wire [3:0]  rx_clk, rx_rst, rx_por_rst, tx_port_rst;
    wire [3:0]  port_down, rx_clock_alive;
    wire        hl_rx_clock_alive;

    wire [19:0] rx_rise, rx_fall;
    wire [39:0] hl_tx_word, hl_rx_word;
    wire [9:0]  delay_loadn, delay_move, delay_direction, delay_cflag, alignwd;
    wire [3:0]  rgmii_txc, rgmii_tx_ctl;
    wire [15:0] rgmii_txd;
    wire        phy_mdc, mdio_in;
    wire [3:0]  phy_rst_n, led_link_n;
    wire        phy_mdio;

    hv_clocks clocks (
        .clk25_pin         (clk25_pin),
        .rst_n_pin         (rst_n_pin),
        .hl_rxc            (hl_rxc),
        .rx_clk            (rx_clk),
        .rx_link_up        (4'd0),
        .rx_hold           (4'hF),
        .core_clk          (core_clk),
        .gtx_clk           (gtx_clk),
        .gtx_clk90         (gtx_clk90),
        .hl_tx_eclk        (hl_tx_eclk),
        .hl_tx_clk         (hl_tx_clk),
        .hl_rx_eclk        (hl_rx_eclk),
        .hl_rx_clk         (hl_rx_clk),
        .core_rst          (device_core_rst),
        .gtx_rst           (gtx_rst),
        .rx_rst            (rx_rst),
        .rx_por_rst        (rx_por_rst),
        .tx_port_rst       (tx_port_rst),
        .hl_tx_rst         (hl_tx_rst),
        .hl_rx_rst         (hl_rx_rst),
        .hl_tx_gear_rst    (hl_tx_gear_rst),
        .hl_rx_gear_rst    (hl_rx_gear_rst),
        .port_down         (port_down),
        .rx_clock_alive    (rx_clock_alive),
        .hl_rx_clock_alive (hl_rx_clock_alive)
    );

    // Stand in for RESET.CORE, which the register block of the top provides
    wire core_rst_requested;
    hv_clocks_reset_sync core_request_sync (
        .clk          (core_clk),
        .assert_reset (core_reset_request),
        .reset        (core_rst_requested)
    );
    assign core_rst = device_core_rst || core_rst_requested;

    // The RGMII side of the ring is unused here
    hv_io_ring io_ring (
        .rgmii_rxc             (4'd0),
        .rgmii_rx_ctl          (4'd0),
        .rgmii_rxd             (16'd0),
        .rgmii_txc             (rgmii_txc),
        .rgmii_tx_ctl          (rgmii_tx_ctl),
        .rgmii_txd             (rgmii_txd),
        .phy_mdc               (phy_mdc),
        .phy_mdio              (phy_mdio),
        .phy_rst_n             (phy_rst_n),
        .led_link_n            (led_link_n),
        .hl_txc                (hl_txc),
        .hl_txd                (hl_txd),
        .hl_rxd                (hl_rxd),
        .rx_clk                (rx_clk),
        .gtx_clk               (gtx_clk),
        .gtx_clk90             (gtx_clk90),
        .hl_tx_eclk            (hl_tx_eclk),
        .hl_tx_clk             (hl_tx_clk),
        .hl_tx_gear_rst        (hl_tx_gear_rst),
        .hl_rx_eclk            (hl_rx_eclk),
        .hl_rx_clk             (hl_rx_clk),
        .hl_rx_gear_rst        (hl_rx_gear_rst),
        .rx_rise               (rx_rise),
        .rx_fall               (rx_fall),
        .tx_rise               (20'd0),
        .tx_fall               (20'd0),
        .mdc                   (1'b0),
        .mdio_out              (1'b0),
        .mdio_oe               (1'b0),
        .mdio_in               (mdio_in),
        .phy_reset             (4'd0),
        .link_led              (4'd0),
        .hl_tx_word            (hl_tx_word),
        .hl_rx_word            (hl_rx_word),
        .hl_rx_delay_loadn     (delay_loadn),
        .hl_rx_delay_move      (delay_move),
        .hl_rx_delay_direction (delay_direction),
        .hl_rx_delay_cflag     (delay_cflag),
        .hl_rx_alignwd         (alignwd)
    );

    hostlink link (
        .hl_rx_clk       (hl_rx_clk),
        .hl_rx_rst       (hl_rx_rst),
        .hl_rx_train_rst (1'b0),
        .hl_rx_word      (hl_rx_word),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .delay_cflag     (delay_cflag),
        .align           (alignwd),
        .hl_tx_clk       (hl_tx_clk),
        .hl_tx_rst       (hl_tx_rst),
        .hl_tx_word      (hl_tx_word),
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .mw_valid        (mw_valid),
        .mw_data         (mw_data),
        .mw_ready        (mw_ready),
        .mr_valid        (mr_valid),
        .mr_data         (mr_data),
        .mr_ready        (mr_ready),
        .rc_epoch        (rc_epoch),
        .rc_owed         (rc_owed),
        .rc_valid        (rc_valid),
        .rc_tag          (rc_tag),
        .rc_data         (rc_data),
        .rc_last         (rc_last),
        .rc_ready        (rc_ready),
        .rb_req_valid    (rb_req_valid),
        .rb_req_write    (rb_req_write),
        .rb_req_addr     (rb_req_addr),
        .rb_req_wdata    (rb_req_wdata),
        .rb_req_tag      (rb_req_tag),
        .rb_req_ready    (rb_req_ready),
        .rb_rsp_valid    (rb_rsp_valid),
        .rb_rsp_data     (rb_rsp_data),
        .rb_rsp_tag      (rb_rsp_tag),
        .rb_rsp_ready    (rb_rsp_ready),
        .hl_locked       (hl_locked),
        .hl_fault        (hl_fault),
        .hl_count_stale  (hl_count_stale)
    );

endmodule
