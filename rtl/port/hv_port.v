// Havelock port

`include "hv_defs.vh"

module hv_port #(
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
  input  wire [31:0]           cfg_subnet,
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
  output wire                  dtx_sent,
  output wire                  dtx_down,

  input  wire [3:0]            cnt_rd_addr,
  output wire [31:0]           cnt_rd_data
);

  // control entry store of this port alone
  wire         store_wr_en;
  wire [7:0]   store_wr_index;
  wire [12:0]  store_wr_stamp;
  wire [7:0]   store_rd_index;
  wire         store_turn;
  wire [215:0] store_rd_data;

  hv_ctrl_store #(.PORTS(1), .FIRST(PORT)) u_ctrl_store (
    .clk(core_clk), .rst(core_rst),
    .entry(cq_data), .wr_en(store_wr_en), .wr_index(store_wr_index), .wr_stamp(store_wr_stamp),
    .rd_index(store_rd_index), .rd_turn(store_turn), .rd_data(store_rd_data));

  hv_port_core #(.PORT(PORT)) u_core (
    .rx_clk(rx_clk), .rx_rst(rx_rst), .rx_por_rst(rx_por_rst), .gtx_clk(gtx_clk),
    .tx_port_rst(tx_port_rst), .core_clk(core_clk), .core_rst(core_rst),
    .rgmii_rx_rise(rgmii_rx_rise), .rgmii_rx_fall(rgmii_rx_fall), .rgmii_tx_rise(rgmii_tx_rise),
    .rgmii_tx_fall(rgmii_tx_fall), .rx_alive_toggle(rx_alive_toggle), .cfg_local_mac(cfg_local_mac),
    .cfg_local_ip(cfg_local_ip), .cfg_subnet(cfg_subnet), .cfg_udp_port(cfg_udp_port),
    .cfg_ctrl_hold(cfg_ctrl_hold), .cfg_ctrl_age(cfg_ctrl_age), .link_up(link_up),
    .link_speed(link_speed), .link_duplex(link_duplex), .ev_valid(ev_valid), .ev_data(ev_data),
    .ev_ready(ev_ready), .rxf_rd_addr(rxf_rd_addr), .rxf_rd_data(rxf_rd_data),
    .rxf_release_valid(rxf_release_valid), .rxf_release_words(rxf_release_words),
    .cq_valid(cq_valid), .cq_data(cq_data), .cq_full(cq_full), .cq_ready(cq_ready),
    .peer_rd_addr(peer_rd_addr), .peer_rd_mac(peer_rd_mac), .dtx_hdr_valid(dtx_hdr_valid),
    .dtx_hdr_ready(dtx_hdr_ready), .dtx_hdr_mac(dtx_hdr_mac), .dtx_hdr_peer(dtx_hdr_peer),
    .dtx_hdr_rpc(dtx_hdr_rpc), .dtx_hdr_idx(dtx_hdr_idx), .dtx_hdr_flags(dtx_hdr_flags),
    .dtx_hdr_offset(dtx_hdr_offset), .dtx_hdr_msg_bytes(dtx_hdr_msg_bytes),
    .dtx_hdr_msg_pkts(dtx_hdr_msg_pkts), .dtx_hdr_len(dtx_hdr_len), .dtx_pl_valid(dtx_pl_valid),
    .dtx_pl_ready(dtx_pl_ready), .dtx_pl_data(dtx_pl_data), .dtx_pl_last(dtx_pl_last),
    .dtx_pl_bytes(dtx_pl_bytes), .dtx_room(dtx_room), .dtx_sent(dtx_sent), .dtx_down(dtx_down),
    .cnt_rd_addr(cnt_rd_addr), .cnt_rd_data(cnt_rd_data),
    .store_wr_en(store_wr_en), .store_wr_index(store_wr_index), .store_wr_stamp(store_wr_stamp),
    .store_rd_index(store_rd_index), .store_turn(store_turn), .store_rd_data(store_rd_data));

endmodule
