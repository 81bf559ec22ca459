// Havelock port with an outside entry store

`include "hv_defs.vh"

module hv_port_core #(
  parameter [1:0] PORT = 2'd0
) (
  input  wire                  rx_clk,
  input  wire                  rx_rst,
  input  wire                  rx_por_rst,
  input  wire                  gtx_clk,
  input  wire                  tx_port_rst,
  input  wire                  core_clk,
  input  wire                  core_rst,

  input  wire [4:0]            rgmii_rx_rise,
  input  wire [4:0]            rgmii_rx_fall,
  output wire [4:0]            rgmii_tx_rise,
  output wire [4:0]            rgmii_tx_fall,
  output wire                  rx_alive_toggle,

  input  wire [47:0]           cfg_local_mac,
  input  wire [31:0]           cfg_local_ip,
  // only the /24 prefix of SUBNET is compared
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]           cfg_subnet,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [15:0]           cfg_udp_port,
  input  wire [5:0]            cfg_ctrl_hold,
  input  wire [7:0]            cfg_ctrl_age,

  output wire                  link_up,
  output wire [1:0]            link_speed,
  output wire                  link_duplex,

  output wire                  ev_valid,
  output wire [`HV_EV_W-1:0]   ev_data,
  input  wire                  ev_ready,

  input  wire [8:0]            rxf_rd_addr,
  output wire [71:0]           rxf_rd_data,
  input  wire                  rxf_release_valid,
  input  wire [9:0]            rxf_release_words,

  // An entry is pushed in any cycle with cq_valid high and cq_full low. An
  // entry offered while cq_full is high is lost, and the sender counts it.
  input  wire                  cq_valid,
  input  wire [`HV_CQ_W-1:0]   cq_data,
  output wire                  cq_full,
  output wire                  cq_ready,

  // control entry store, read in this port's turn
  output wire                  store_wr_en,
  output wire [7:0]            store_wr_index,
  output wire [12:0]           store_wr_stamp,
  output wire [7:0]            store_rd_index,
  input  wire                  store_turn,
  input  wire [215:0]          store_rd_data,

  output wire [7:0]            peer_rd_addr,
  input  wire [47:0]           peer_rd_mac,

  input  wire                  dtx_hdr_valid,
  output wire                  dtx_hdr_ready,
  input  wire [47:0]           dtx_hdr_mac,
  input  wire [7:0]            dtx_hdr_peer,
  input  wire [31:0]           dtx_hdr_rpc,
  input  wire [15:0]           dtx_hdr_idx,
  input  wire [7:0]            dtx_hdr_flags,
  input  wire [23:0]           dtx_hdr_offset,
  input  wire [23:0]           dtx_hdr_msg_bytes,
  input  wire [15:0]           dtx_hdr_msg_pkts,
  input  wire [10:0]           dtx_hdr_len,

  input  wire                  dtx_pl_valid,
  output wire                  dtx_pl_ready,
  input  wire [63:0]           dtx_pl_data,
  input  wire                  dtx_pl_last,
  input  wire [3:0]            dtx_pl_bytes,
  output wire [9:0]            dtx_room,
  output reg                   dtx_sent,
  output wire                  dtx_down,

  input  wire [3:0]            cnt_rd_addr,
  output wire [31:0]           cnt_rd_data
);

  localparam [8:0] DATA_BASE = 9'd0;
  localparam [9:0] DATA_SIZE = 10'd376;
  localparam [8:0] CTRL_BASE = 9'd376;
  localparam [9:0] CTRL_SIZE = 10'd136;

  // ---------------------------------------------------------------
  // resets
  wire tx_down;
  wire gtx_rst;
  wire wr_rst;
  wire writer_rst = core_rst | tx_down;
  wire count_rst;
  wire gtx_count_rst;

  // tx_down is taken through two flops in both directions. The data builder
  // and the control queue decide their handshakes from it, and an
  // asynchronous assertion would let ready change in mid-cycle. A core reset
  // leaves it alone, so that it is valid in the first cycle after one.
  reg [1:0] tx_down_pipe;

  always @(posedge core_clk or posedge count_rst)
    if (count_rst)
      tx_down_pipe <= 2'b11;
    else
      tx_down_pipe <= {tx_down_pipe[0], tx_port_rst};

  assign tx_down  = tx_down_pipe[1];
  assign dtx_down = tx_down;

  // A core reset clears the write side of the transmit rings, so the
  // read side in gtx_clk must restart with it.
  hv_rst_sync u_gtx_rst (.clk(gtx_clk), .rst_in(tx_port_rst | core_rst), .rst_out(gtx_rst));

  // The port counters and the link status survive a core reset. rx_por_rst
  // is asserted by a device reset only, so it serves as their reset in
  // every clock.
  hv_rst_sync u_count_rst (.clk(core_clk), .rst_in(rx_por_rst), .rst_out(count_rst));
  hv_rst_sync u_gtx_count_rst (.clk(gtx_clk), .rst_in(rx_por_rst), .rst_out(gtx_count_rst));

  // ---------------------------------------------------------------
  // link status
  wire       ib_link;
  wire [1:0] ib_speed;
  wire       ib_duplex;
  wire [3:0] link_sync;
  wire       alive_sync;
  reg  [3:0] link_prev;
  reg  [3:0] link_state;

  hv_inband u_inband (
    .clk(rx_clk), .rst(rx_por_rst),
    .rx_rise(rgmii_rx_rise), .rx_fall(rgmii_rx_fall),
    .link(ib_link), .speed(ib_speed), .duplex(ib_duplex),
    .alive_toggle(rx_alive_toggle));

  hv_sync #(.WIDTH(5)) u_link_sync (
    .clk(core_clk), .rst(count_rst),
    .d({rx_alive_toggle, ib_duplex, ib_speed, ib_link}), .q({alive_sync, link_sync}));

  // take the status once two samples agree
  always @(posedge core_clk or posedge count_rst)
    if (count_rst) begin
      link_prev  <= 4'd0;
      link_state <= 4'd0;
    end else begin
      link_prev <= link_sync;
      if (link_prev == link_sync)
        link_state <= link_sync;
    end

  assign link_up     = link_state[0];
  assign link_speed  = link_state[2:1];
  assign link_duplex = link_state[3];

  // Count a loss of link or of RXC once, with the rule of the reset
  // controller: no toggle edge for 64 core_clk cycles.
  reg        alive_prev;
  reg  [5:0] alive_quiet;
  reg        link_good;
  wire       link_good_now = link_state[0] && alive_quiet != 6'd63;
  wire       link_loss     = link_good && !link_good_now;

  always @(posedge core_clk or posedge count_rst)
    if (count_rst) begin
      alive_prev  <= 1'b0;
      alive_quiet <= 6'd0;
      link_good   <= 1'b0;
    end else begin
      alive_prev <= alive_sync;
      if (alive_sync != alive_prev)
        alive_quiet <= 6'd0;
      else if (alive_quiet != 6'd63)
        alive_quiet <= alive_quiet + 6'd1;
      link_good <= link_good_now;
    end

  // ---------------------------------------------------------------
  // configuration into rx_clk, kept through a core reset so that the
  // parser goes on classifying frames
  wire [119:0] rx_cfg;
  wire         rx_cfg_valid;

  hv_bus_cross #(.WIDTH(120)) u_cfg_cross (
    .src_clk(core_clk), .src_rst(count_rst),
    .src_data({cfg_local_mac, cfg_local_ip, cfg_subnet[31:8], cfg_udp_port}),
    .dst_clk(rx_clk), .dst_rst(rx_por_rst),
    .dst_data(rx_cfg), .dst_valid(rx_cfg_valid));

  // ---------------------------------------------------------------
  // receive path
  wire        mac_valid;
  wire        mac_first;
  wire [7:0]  mac_byte;
  wire        mac_end;
  wire        mac_fcs_ok;
  wire        mac_len_ok;
  wire        pl_we;
  wire [71:0] pl_wdata;
  wire        pl_full;
  wire [8:0]  pl_head;
  wire        ev_we;
  wire [2:0]  ev_word;
  wire [3:0]  ev_be;
  wire [35:0] ev_wdata;
  wire        ev_next;
  wire        ev_full;
  wire        fr_done;
  wire        fr_commit;
  wire [2:0]  fr_code;
  wire        fr_ctrl;
  wire        refuse;
  wire [6:0]  ack_gray;

  hv_mac_rx u_mac_rx (
    .clk(rx_clk), .rst(wr_rst),
    .rx_rise(rgmii_rx_rise), .rx_fall(rgmii_rx_fall),
    .out_valid(mac_valid), .out_first(mac_first), .out_byte(mac_byte),
    .out_end(mac_end), .out_fcs_ok(mac_fcs_ok), .out_len_ok(mac_len_ok));

  hv_rx_parse u_parse (
    .clk(rx_clk), .rst(wr_rst),
    .local_mac(rx_cfg[119:72]), .local_ip(rx_cfg[71:40]),
    .subnet(rx_cfg[39:16]), .udp_port(rx_cfg[15:0]), .cfg_valid(rx_cfg_valid), .refuse(refuse),
    .in_valid(mac_valid), .in_first(mac_first), .in_byte(mac_byte),
    .in_end(mac_end), .in_fcs_ok(mac_fcs_ok), .in_len_ok(mac_len_ok),
    .pl_we(pl_we), .pl_wdata(pl_wdata), .pl_full(pl_full), .pl_head(pl_head),
    .ev_we(ev_we), .ev_word(ev_word), .ev_be(ev_be), .ev_wdata(ev_wdata),
    .ev_next(ev_next), .ev_full(ev_full),
    .fr_done(fr_done), .fr_commit(fr_commit), .fr_code(fr_code), .fr_ctrl(fr_ctrl));

  hv_rx_queues #(.PORT(PORT)) u_queues (
    .rx_clk(rx_clk), .rx_rst(rx_rst), .rx_por_rst(rx_por_rst),
    .core_clk(core_clk), .core_rst(core_rst), .wr_rst(wr_rst), .refuse(refuse),
    .pl_we(pl_we), .pl_wdata(pl_wdata), .pl_full(pl_full), .pl_head(pl_head),
    .ev_we(ev_we), .ev_word(ev_word), .ev_be(ev_be), .ev_wdata(ev_wdata),
    .ev_next(ev_next), .ev_full(ev_full),
    .fr_done(fr_done), .fr_commit(fr_commit), .fr_ctrl(fr_ctrl), .ack_gray(ack_gray),
    .ev_valid(ev_valid), .ev_data(ev_data), .ev_ready(ev_ready),
    .rxf_rd_addr(rxf_rd_addr), .rxf_rd_data(rxf_rd_data),
    .rxf_release_valid(rxf_release_valid), .rxf_release_words(rxf_release_words));

  // frame results, one gray counter a result, then the DATA events
  wire [27:0] rx_gray;
  genvar c;
  generate
    for (c = 0; c < 6; c = c + 1) begin : g_rx_count
      hv_gray_count u_count (
        .clk(rx_clk), .rst(rx_por_rst),
        .inc(fr_done && fr_code == c), .gray(rx_gray[4*c +: 4]));
    end
  endgenerate

  hv_gray_count u_rx_data (
    .clk(rx_clk), .rst(rx_por_rst),
    .inc(fr_done && fr_commit && !fr_ctrl), .gray(rx_gray[27:24]));

  // ---------------------------------------------------------------
  // frame builders and the shared writer
  wire         d_start;
  wire [103:0] d_transport;
  wire         d_body_valid;
  wire [3:0]   d_body_bytes;
  wire         d_body_end;
  wire         d_busy;
  wire         d_discard;
  wire         c_want;
  wire         c_start;
  wire [47:0]  c_dst_mac;
  wire [5:0]   c_count;
  wire         c_body_valid;
  wire [63:0]  c_body_data;
  wire         c_body_end;
  wire         w_idle;
  wire         w_ctrl;
  wire         w_body_ready;
  wire [9:0]   w_data_free;
  wire         w_data_pending;
  wire         w_ctrl_room;
  wire         w_we;
  wire [8:0]   w_addr;
  wire [71:0]  w_data;
  wire [6:0]   data_frames_gray;
  wire [6:0]   ctrl_frames_gray;
  wire [9:0]   data_read_gray;
  wire [9:0]   ctrl_read_gray;
  wire         data_waiting = d_busy || w_data_pending || (!w_idle && !w_ctrl);
  /* verilator lint_off UNUSEDSIGNAL */
  wire [10:0]  d_frame_end = dtx_hdr_len + 11'd65;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [7:0]   d_words = d_frame_end[10:3];

  hv_data_build u_data_build (
    .clk(core_clk), .rst(core_rst), .tx_down(tx_down),
    .hdr_valid(dtx_hdr_valid), .hdr_ready(dtx_hdr_ready),
    .hdr_flags(dtx_hdr_flags), .hdr_idx(dtx_hdr_idx), .hdr_rpc(dtx_hdr_rpc),
    .hdr_offset(dtx_hdr_offset), .hdr_msg_bytes(dtx_hdr_msg_bytes), .hdr_len(dtx_hdr_len),
    .pl_valid(dtx_pl_valid), .pl_ready(dtx_pl_ready),
    .pl_last(dtx_pl_last), .pl_bytes(dtx_pl_bytes),
    .start(d_start), .transport(d_transport),
    .body_valid(d_body_valid), .body_ready(w_body_ready && !w_ctrl),
    .body_bytes(d_body_bytes), .body_end(d_body_end),
    .writer_idle(w_idle), .ctrl_want(c_want), .free_words(w_data_free),
    .busy(d_busy), .discard(d_discard));

  hv_ctrl_build u_ctrl_build (
    .clk(core_clk), .rst(core_rst), .tx_down(tx_down),
    .cfg_hold(cfg_ctrl_hold), .cfg_age(cfg_ctrl_age), .data_waiting(data_waiting),
    .cq_valid(cq_valid), .cq_data(cq_data), .cq_full(cq_full),
    .store_wr_en(store_wr_en), .store_wr_index(store_wr_index), .store_wr_stamp(store_wr_stamp),
    .store_rd_index(store_rd_index), .store_turn(store_turn), .store_rd_data(store_rd_data),
    .peer_rd_addr(peer_rd_addr), .peer_rd_mac(peer_rd_mac),
    .want(c_want), .start(c_start), .dst_mac(c_dst_mac), .count(c_count),
    .body_valid(c_body_valid),
    .body_data(c_body_data), .body_end(c_body_end),
    .writer_idle(w_idle), .room(w_ctrl_room));

  assign cq_ready = !cq_full;

  hv_frame_writer #(
    .DATA_BASE(DATA_BASE), .DATA_SIZE(DATA_SIZE),
    .CTRL_BASE(CTRL_BASE), .CTRL_SIZE(CTRL_SIZE)
  ) u_writer (
    .clk(core_clk), .rst(writer_rst),
    .local_mac(cfg_local_mac), .local_ip(cfg_local_ip),
    .subnet(cfg_subnet[31:8]), .udp_port(cfg_udp_port),
    .data_start(d_start), .data_mac(dtx_hdr_mac), .data_peer(dtx_hdr_peer),
    .data_transport(d_transport), .data_tail(dtx_hdr_msg_pkts), .data_words(d_words),
    .ctrl_start(c_start), .ctrl_peer(peer_rd_addr), .ctrl_mac(c_dst_mac), .ctrl_count(c_count),
    .body_valid(w_ctrl ? c_body_valid : d_body_valid), .body_ready(w_body_ready),
    .body_data(dtx_pl_data), .ctrl_data(c_body_data),
    .body_bytes(w_ctrl ? 4'd8 : d_body_bytes),
    .body_end(w_ctrl ? c_body_end : d_body_end),
    .idle(w_idle), .is_ctrl(w_ctrl), .data_free(w_data_free), .data_room(dtx_room),
    .data_pending(w_data_pending),
    .ctrl_room(w_ctrl_room),
    .mem_we(w_we), .mem_addr(w_addr), .mem_data(w_data),
    .data_frames_gray(data_frames_gray), .ctrl_frames_gray(ctrl_frames_gray),
    .data_read_gray(data_read_gray), .ctrl_read_gray(ctrl_read_gray));

  // ---------------------------------------------------------------
  // transmit memory and MAC
  wire [8:0]  tx_rd_addr;
  wire [71:0] tx_rd_data;
  wire        sent_data;
  wire        sent_ctrl;
  wire        sent_retx;
  wire [5:0]  sent_entries;
  wire [11:0] tx_gray;
  wire [6:0]  entries_gray;

  hv_tx_mem u_tx_mem (
    .core_clk(core_clk), .we(w_we), .wr_addr(w_addr), .wr_data(w_data),
    .gtx_clk(gtx_clk), .rd_addr(tx_rd_addr), .rd_data(tx_rd_data));

  hv_mac_tx #(
    .DATA_BASE(DATA_BASE), .DATA_SIZE(DATA_SIZE),
    .CTRL_BASE(CTRL_BASE), .CTRL_SIZE(CTRL_SIZE)
  ) u_mac_tx (
    .clk(gtx_clk), .rst(gtx_rst),
    .rd_addr(tx_rd_addr), .rd_data(tx_rd_data),
    .data_frames_gray(data_frames_gray), .ctrl_frames_gray(ctrl_frames_gray),
    .data_read_gray(data_read_gray), .ctrl_read_gray(ctrl_read_gray),
    .tx_rise(rgmii_tx_rise), .tx_fall(rgmii_tx_fall),
    .sent_data(sent_data), .sent_ctrl(sent_ctrl), .sent_retx(sent_retx),
    .sent_entries(sent_entries));

  // Departures of data frames, counted at the end of the FCS and reset with
  // the transmit rings. A count that moves by more than one is a reset and
  // gives no departure.
  wire [2:0] departed_gray;
  wire [2:0] departed_sync;
  reg  [2:0] departed_seen;
  wire [2:0] departed_now = {departed_sync[2], departed_sync[2] ^ departed_sync[1],
                             departed_sync[2] ^ departed_sync[1] ^ departed_sync[0]};

  hv_gray_count #(.WIDTH(3)) u_departed (
    .clk(gtx_clk), .rst(gtx_rst), .inc(sent_data), .gray(departed_gray));
  hv_sync #(.WIDTH(3)) u_departed_sync (
    .clk(core_clk), .rst(writer_rst), .d(departed_gray), .q(departed_sync));

  always @(posedge core_clk or posedge writer_rst)
    if (writer_rst) begin
      departed_seen <= 3'd0;
      dtx_sent      <= 1'b0;
    end else begin
      departed_seen <= departed_now;
      dtx_sent      <= departed_now == departed_seen + 3'd1;
    end

  hv_gray_count u_sent_frames (
    .clk(gtx_clk), .rst(gtx_count_rst), .inc(sent_data || sent_ctrl), .gray(tx_gray[3:0]));
  hv_gray_count u_sent_ctrl (
    .clk(gtx_clk), .rst(gtx_count_rst), .inc(sent_ctrl), .gray(tx_gray[7:4]));
  hv_gray_count u_sent_retx (
    .clk(gtx_clk), .rst(gtx_count_rst), .inc(sent_retx), .gray(tx_gray[11:8]));

  // Count control entries as the MAC sends their frame. A frame can carry
  // 63 entries, so the total crosses as a pointer that steps once a cycle.
  reg [6:0] entries_total;

  always @(posedge gtx_clk or posedge gtx_count_rst)
    if (gtx_count_rst)
      entries_total <= 7'd0;
    else if (sent_ctrl)
      entries_total <= entries_total + {1'b0, sent_entries};

  hv_gray_chase #(.WIDTH(7)) u_sent_entries (
    .clk(gtx_clk), .rst(gtx_count_rst), .target(entries_total), .gray(entries_gray));

  // ---------------------------------------------------------------
  // counters
  hv_port_counters u_counters (
    .clk(core_clk), .rst(count_rst),
    .rx_gray(rx_gray), .ack_gray(ack_gray), .tx_gray(tx_gray),
    .entries_gray(entries_gray),
    .ctrl_drop(cq_valid && cq_full), .tx_discard(d_discard), .link_loss(link_loss),
    .rd_addr(cnt_rd_addr), .rd_data(cnt_rd_data));

endmodule
