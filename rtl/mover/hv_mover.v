// Payload mover

`include "hv_defs.vh"

module hv_mover #(
  parameter BUF_LATENCY    = 3,
  parameter HOLD_MARGIN    = 16,
  parameter TAGS           = 32,
  parameter ROOM           = 4,
  parameter REQUEST_MARGIN = 12
) (
  input  wire                core_clk,
  input  wire                core_rst,
  input  wire [1:0]          tag_epoch,

  // receive side
  input  wire                pl_valid,
  input  wire [`HV_PL_W-1:0] pl_command,
  output wire                pl_full,
  output wire                pl_hold,
  output wire                buf_rd_valid,
  output wire [15:0]         buf_rd_handle,
  input  wire [39:0]         buf_rd_addr,
  output wire [8:0]          rxf_rd_addr,
  input  wire [287:0]        rxf_rd_data,
  output wire [3:0]          rxf_release_valid,
  output wire [9:0]          rxf_release_words,
  output wire                mw_valid,
  output wire [63:0]         mw_data,
  output wire                mw_last,
  input  wire                mw_ready,
  output wire                il_valid,
  output wire [15:0]         il_handle,
  output wire [4:0]          il_len,
  output wire [127:0]        il_data,
  input  wire                il_ready,
  output wire                seq_sent_valid,
  output wire [15:0]         seq_sent,

  // transmit side
  input  wire                fetch_valid,
  input  wire [1:0]          fetch_port,
  input  wire [7:0]          fetch_peer,
  input  wire [31:0]         fetch_rpc,
  input  wire [15:0]         fetch_idx,
  input  wire [7:0]          fetch_flags,
  input  wire [23:0]         fetch_msg_bytes,
  input  wire [15:0]         fetch_msg_pkts,
  input  wire [39:0]         fetch_addr,
  output wire                fetch_full,
  output wire [3:0]          port_room,
  output wire                mr_valid,
  output wire [63:0]         mr_data,
  input  wire                mr_ready,
  input  wire                rc_valid,
  input  wire [7:0]          rc_tag,
  input  wire [63:0]         rc_data,
  input  wire                rc_last,
  output wire                rc_ready,
  output wire [7:0]          peer_rd_addr,
  input  wire [47:0]         peer_rd_mac,
  output wire [3:0]          dtx_hdr_valid,
  input  wire [3:0]          dtx_hdr_ready,
  output wire [191:0]        dtx_hdr_mac,
  output wire [31:0]         dtx_hdr_peer,
  output wire [127:0]        dtx_hdr_rpc,
  output wire [63:0]         dtx_hdr_idx,
  output wire [31:0]         dtx_hdr_flags,
  output wire [95:0]         dtx_hdr_offset,
  output wire [95:0]         dtx_hdr_msg_bytes,
  output wire [63:0]         dtx_hdr_msg_pkts,
  output wire [43:0]         dtx_hdr_len,
  output wire [3:0]          dtx_pl_valid,
  input  wire [3:0]          dtx_pl_ready,
  output wire [63:0]         dtx_pl_data,
  output wire                dtx_pl_last,
  output wire [3:0]          dtx_pl_bytes
);

  hv_mover_rx #(
    .BUF_LATENCY(BUF_LATENCY), .HOLD_MARGIN(HOLD_MARGIN)
  ) u_rx (
    .core_clk(core_clk), .core_rst(core_rst),
    .pl_valid(pl_valid), .pl_command(pl_command), .pl_full(pl_full), .pl_hold(pl_hold),
    .buf_rd_valid(buf_rd_valid), .buf_rd_handle(buf_rd_handle), .buf_rd_addr(buf_rd_addr),
    .rxf_rd_addr(rxf_rd_addr), .rxf_rd_data(rxf_rd_data),
    .rxf_release_valid(rxf_release_valid), .rxf_release_words(rxf_release_words),
    .mw_valid(mw_valid), .mw_data(mw_data), .mw_last(mw_last), .mw_ready(mw_ready),
    .il_valid(il_valid), .il_handle(il_handle), .il_len(il_len), .il_data(il_data),
    .il_ready(il_ready),
    .seq_sent_valid(seq_sent_valid), .seq_sent(seq_sent));

  hv_mover_tx #(
    .TAGS(TAGS), .ROOM(ROOM), .REQUEST_MARGIN(REQUEST_MARGIN)
  ) u_tx (
    .core_clk(core_clk), .core_rst(core_rst), .tag_epoch(tag_epoch),
    .fetch_valid(fetch_valid), .fetch_port(fetch_port), .fetch_peer(fetch_peer),
    .fetch_rpc(fetch_rpc), .fetch_idx(fetch_idx), .fetch_flags(fetch_flags),
    .fetch_msg_bytes(fetch_msg_bytes), .fetch_msg_pkts(fetch_msg_pkts), .fetch_addr(fetch_addr),
    .fetch_full(fetch_full), .port_room(port_room),
    .mr_valid(mr_valid), .mr_data(mr_data), .mr_ready(mr_ready),
    .rc_valid(rc_valid), .rc_tag(rc_tag), .rc_data(rc_data), .rc_last(rc_last), .rc_ready(rc_ready),
    .peer_rd_addr(peer_rd_addr), .peer_rd_mac(peer_rd_mac),
    .dtx_hdr_valid(dtx_hdr_valid), .dtx_hdr_ready(dtx_hdr_ready),
    .dtx_hdr_mac(dtx_hdr_mac), .dtx_hdr_peer(dtx_hdr_peer), .dtx_hdr_rpc(dtx_hdr_rpc),
    .dtx_hdr_idx(dtx_hdr_idx), .dtx_hdr_flags(dtx_hdr_flags), .dtx_hdr_offset(dtx_hdr_offset),
    .dtx_hdr_msg_bytes(dtx_hdr_msg_bytes), .dtx_hdr_msg_pkts(dtx_hdr_msg_pkts),
    .dtx_hdr_len(dtx_hdr_len),
    .dtx_pl_valid(dtx_pl_valid), .dtx_pl_ready(dtx_pl_ready), .dtx_pl_data(dtx_pl_data),
    .dtx_pl_last(dtx_pl_last), .dtx_pl_bytes(dtx_pl_bytes));

endmodule
