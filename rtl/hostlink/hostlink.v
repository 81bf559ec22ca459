// Host link

module hostlink #(
    parameter SETTLE  = 24,
    parameter DWELL   = 128,
    parameter HOLDOFF = 1024,
    parameter MIN_EYE = 8
) (
    input  wire        hl_rx_clk,
    input  wire        hl_rx_rst,
    input  wire        hl_rx_train_rst,
    input  wire [39:0] hl_rx_word,
    output wire [9:0]  delay_loadn,
    output wire [9:0]  delay_move,
    output wire [9:0]  delay_direction,
    input  wire [9:0]  delay_cflag,
    output wire [9:0]  align,

    input  wire        hl_tx_clk,
    input  wire        hl_tx_rst,
    output wire [39:0] hl_tx_word,

    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        mw_valid,
    input  wire [63:0] mw_data,
    output wire        mw_ready,
    input  wire        mr_valid,
    input  wire [63:0] mr_data,
    output wire        mr_ready,
    input  wire [1:0]  rc_epoch,
    output wire [63:0] rc_owed,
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
    output wire        hl_partner_locked,
    output wire        hl_fault,
    output wire        hl_count_crc,
    output wire        hl_count_replay,
    output wire        hl_count_retrain,
    output wire        hl_count_stale
);

    // Give out each receive buffer whole. REG_WRITE and REG_READ share the
    // 512-word register FIFO, so each class gets half of it.
    localparam INIT_RW  = 256;
    localparam INIT_RRQ = 256;
    localparam INIT_RC  = 512;

    wire        rx_locked;
    wire        rx_peer_retrain;
    wire [7:0]  rx_next_gray;
    wire        rx_nak_toggle;
    wire        rx_info_req;
    wire [56:0] rx_info;
    wire        rx_info_ack;
    wire        rx_alive;
    wire        clk_lost_req;
    wire        clk_lost_ack;
    wire        rr_valid;
    wire [63:0] rr_data;
    wire        rr_ready;
    wire [11:0] rw_pops_gray;
    wire [11:0] rrq_pops_gray;
    wire [11:0] rc_pops_gray;
    wire        rc_header;
    wire [5:0]  rc_header_index;
    wire        rc_header_live;

    hl_tags tags (
        .core_clk     (core_clk),
        .hl_rx_rst    (hl_rx_rst),
        .core_rst     (core_rst),
        .issue        (mr_valid && mr_ready),
        .issue_index  (mr_data[57:52]),
        .header       (rc_header),
        .header_index (rc_header_index),
        .header_live  (rc_header_live),
        .owed         (rc_owed)
    );

    hl_rx #(
        .SETTLE  (SETTLE),
        .DWELL   (DWELL),
        .HOLDOFF (HOLDOFF),
        .MIN_EYE (MIN_EYE)
    ) rx (
        .hl_rx_clk       (hl_rx_clk),
        .hl_rx_rst       (hl_rx_rst),
        .hl_rx_train_rst (hl_rx_train_rst),
        .hl_rx_word      (hl_rx_word),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .delay_cflag     (delay_cflag),
        .align           (align),
        .rx_locked       (rx_locked),
        .rx_peer_retrain (rx_peer_retrain),
        .rx_next_gray    (rx_next_gray),
        .rx_nak_toggle   (rx_nak_toggle),
        .rx_info_req     (rx_info_req),
        .rx_info         (rx_info),
        .rx_info_ack     (rx_info_ack),
        .rx_alive        (rx_alive),
        .clk_lost_req    (clk_lost_req),
        .clk_lost_ack    (clk_lost_ack),
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .rc_epoch        (rc_epoch),
        .rc_header       (rc_header),
        .rc_header_index (rc_header_index),
        .rc_header_live  (rc_header_live),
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
        .rr_valid        (rr_valid),
        .rr_data         (rr_data),
        .rr_ready        (rr_ready),
        .rw_pops_gray    (rw_pops_gray),
        .rrq_pops_gray   (rrq_pops_gray),
        .rc_pops_gray    (rc_pops_gray),
        .locked_core         (hl_locked),
        .partner_locked_core (hl_partner_locked),
        .fault_core          (hl_fault),
        .count_crc           (hl_count_crc),
        .count_retrain       (hl_count_retrain),
        .count_stale         (hl_count_stale)
    );

    hl_tx #(
        .INIT_RW  (INIT_RW),
        .INIT_RRQ (INIT_RRQ),
        .INIT_RC  (INIT_RC)
    ) tx (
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
        .rr_valid        (rr_valid),
        .rr_data         (rr_data),
        .rr_ready        (rr_ready),
        .rw_pops_gray    (rw_pops_gray),
        .rrq_pops_gray   (rrq_pops_gray),
        .rc_pops_gray    (rc_pops_gray),
        .rx_locked       (rx_locked),
        .rx_peer_retrain (rx_peer_retrain),
        .rx_next_gray    (rx_next_gray),
        .rx_nak_toggle   (rx_nak_toggle),
        .rx_info_req     (rx_info_req),
        .rx_info         (rx_info),
        .rx_info_ack     (rx_info_ack),
        .rx_alive        (rx_alive),
        .clk_lost_req    (clk_lost_req),
        .clk_lost_ack    (clk_lost_ack),
        .count_replay    (hl_count_replay)
    );

endmodule
