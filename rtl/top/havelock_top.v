// Havelock NIC top level

`include "hv_defs.vh"

module havelock_top (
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

    // ---------------------------------------------------------------
    // Clocks and resets

    wire       core_clk, gtx_clk, gtx_clk90;
    wire       hl_tx_eclk, hl_tx_clk, hl_rx_eclk, hl_rx_clk;
    wire       device_core_rst, device_gtx_rst, device_hl_tx_rst, device_hl_rx_rst;
    wire       hl_tx_gear_rst, hl_rx_gear_rst;
    wire [3:0] rx_clk, rx_rst, rx_por_rst, device_tx_port_rst;
    wire [3:0] port_down;
    wire [3:0] link_up;
    wire [3:0] rx_hold;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] rx_clock_alive;
    wire       hl_rx_clock_alive;
    /* verilator lint_on UNUSEDSIGNAL */

    hv_clocks clocks (
        .clk25_pin(clk25_pin), .rst_n_pin(rst_n_pin), .hl_rxc(hl_rxc),
        .rx_clk(rx_clk), .rx_link_up(link_up), .rx_hold(rx_hold),
        .core_clk(core_clk), .gtx_clk(gtx_clk), .gtx_clk90(gtx_clk90),
        .hl_tx_eclk(hl_tx_eclk), .hl_tx_clk(hl_tx_clk), .hl_rx_eclk(hl_rx_eclk), .hl_rx_clk(hl_rx_clk),
        .core_rst(device_core_rst), .gtx_rst(device_gtx_rst), .rx_rst(rx_rst), .rx_por_rst(rx_por_rst),
        .tx_port_rst(device_tx_port_rst), .hl_tx_rst(device_hl_tx_rst), .hl_rx_rst(device_hl_rx_rst),
        .hl_tx_gear_rst(hl_tx_gear_rst), .hl_rx_gear_rst(hl_rx_gear_rst),
        .port_down(port_down), .rx_clock_alive(rx_clock_alive), .hl_rx_clock_alive(hl_rx_clock_alive));

    // RESET register requests join the controller's resets here. A host-link
    // request restarts the training of the receive half only.
    wire       core_rst, hl_rx_train_rst;
    wire [3:0] tx_port_rst;
    wire       rst_req_core, rst_req_gtx, rst_req_host_link;
    wire       hl_tx_rst = device_hl_tx_rst;
    wire       hl_rx_rst = device_hl_rx_rst;
    /* verilator lint_off UNUSEDSIGNAL */
    wire       gtx_rst;
    /* verilator lint_on UNUSEDSIGNAL */

    hv_core_resets resets (
        .clk25(clk25_pin), .core_clk(core_clk),
        .req_core(rst_req_core), .req_gtx(rst_req_gtx), .req_host_link(rst_req_host_link),
        .gtx_clk(gtx_clk), .hl_rx_clk(hl_rx_clk),
        .device_core_rst(device_core_rst), .device_gtx_rst(device_gtx_rst),
        .device_tx_port_rst(device_tx_port_rst),
        .core_rst(core_rst), .gtx_rst(gtx_rst), .tx_port_rst(tx_port_rst),
        .hl_rx_train_rst(hl_rx_train_rst));

    // ---------------------------------------------------------------
    // I/O ring

    wire [19:0] rx_rise, rx_fall, tx_rise, tx_fall;
    wire [39:0] hl_tx_word, hl_rx_word;
    wire [9:0]  hl_delay_loadn, hl_delay_move, hl_delay_direction, hl_delay_cflag, hl_align;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        mdio_in;
    /* verilator lint_on UNUSEDSIGNAL */

    // The specification asks for no MDIO master, so MDC and MDIO stay idle.
    // The PHY resets follow the device reset.
    hv_io_ring io_ring (
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_rst_n(phy_rst_n), .led_link_n(led_link_n),
        .hl_txc(hl_txc), .hl_txd(hl_txd), .hl_rxd(hl_rxd),
        .rx_clk(rx_clk), .gtx_clk(gtx_clk), .gtx_clk90(gtx_clk90),
        .hl_tx_eclk(hl_tx_eclk), .hl_tx_clk(hl_tx_clk), .hl_tx_gear_rst(hl_tx_gear_rst),
        .hl_rx_eclk(hl_rx_eclk), .hl_rx_clk(hl_rx_clk), .hl_rx_gear_rst(hl_rx_gear_rst),
        .rx_rise(rx_rise), .rx_fall(rx_fall), .tx_rise(tx_rise), .tx_fall(tx_fall),
        .mdc(1'b0), .mdio_out(1'b0), .mdio_oe(1'b0), .mdio_in(mdio_in),
        .phy_reset({4{device_core_rst}}), .link_led(~port_down),
        .hl_tx_word(hl_tx_word), .hl_rx_word(hl_rx_word),
        .hl_rx_delay_loadn(hl_delay_loadn), .hl_rx_delay_move(hl_delay_move),
        .hl_rx_delay_direction(hl_delay_direction), .hl_rx_delay_cflag(hl_delay_cflag),
        .hl_rx_alignwd(hl_align));

    // ---------------------------------------------------------------
    // Ports

    wire [3:0]              ev_valid, ev_ready;
    wire [4*`HV_EV_W-1:0]   ev_data;
    wire [8:0]              rxf_rd_addr;
    wire [287:0]            rxf_rd_data;
    wire [3:0]              rxf_release_valid;
    wire [9:0]              rxf_release_words;
    wire [3:0]              cq_valid, cq_full;
    wire [`HV_CQ_W-1:0]     cq_data;
    wire [31:0]             ctrl_peer_addr;
    wire [191:0]            ctrl_peer_mac;
    wire [3:0]              dtx_hdr_valid, dtx_hdr_ready, dtx_pl_valid, dtx_pl_ready;
    wire [191:0]            dtx_hdr_mac;
    wire [31:0]             dtx_hdr_peer, dtx_hdr_flags;
    wire [127:0]            dtx_hdr_rpc;
    wire [63:0]             dtx_hdr_idx, dtx_hdr_msg_pkts, dtx_pl_data;
    wire [95:0]             dtx_hdr_offset, dtx_hdr_msg_bytes;
    wire [43:0]             dtx_hdr_len;
    wire                    dtx_pl_last;
    wire [3:0]              dtx_pl_bytes;
    wire [39:0]             dtx_room;
    wire [3:0]              dtx_sent, dtx_down;
    wire [3:0]              cnt_rd_addr;
    wire [127:0]            cnt_rd_data;
    wire [47:0]             cfg_local_mac;
    wire [31:0]             cfg_local_ip, cfg_subnet;
    wire [15:0]             cfg_udp_port;
    wire [5:0]              cfg_ctrl_hold;
    wire [7:0]              cfg_ctrl_age;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]              rx_alive_toggle, link_duplex, cq_ready;
    wire [7:0]              link_speed;
    /* verilator lint_on UNUSEDSIGNAL */

    // control queue entries of all four ports in one store
    wire [3:0]   store_wr_en, store_turn;
    wire [31:0]  store_wr_index, store_rd_index;
    wire [51:0]  store_wr_stamp;
    wire [215:0] store_rd_data;

    hv_ctrl_store #(.PORTS(4)) ctrl_store (
        .clk(core_clk), .rst(core_rst),
        .entry(cq_data), .wr_en(store_wr_en), .wr_index(store_wr_index), .wr_stamp(store_wr_stamp),
        .rd_index(store_rd_index), .rd_turn(store_turn), .rd_data(store_rd_data));

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port
            hv_port_core #(.PORT(p)) mac (
                .rx_clk(rx_clk[p]), .rx_rst(rx_rst[p]), .rx_por_rst(rx_por_rst[p]),
                .gtx_clk(gtx_clk), .tx_port_rst(tx_port_rst[p]),
                .core_clk(core_clk), .core_rst(core_rst),
                .rgmii_rx_rise(rx_rise[5*p +: 5]), .rgmii_rx_fall(rx_fall[5*p +: 5]),
                .rgmii_tx_rise(tx_rise[5*p +: 5]), .rgmii_tx_fall(tx_fall[5*p +: 5]),
                .rx_alive_toggle(rx_alive_toggle[p]),
                .cfg_local_mac(cfg_local_mac), .cfg_local_ip(cfg_local_ip), .cfg_subnet(cfg_subnet),
                .cfg_udp_port(cfg_udp_port), .cfg_ctrl_hold(cfg_ctrl_hold), .cfg_ctrl_age(cfg_ctrl_age),
                .link_up(link_up[p]), .link_speed(link_speed[2*p +: 2]), .link_duplex(link_duplex[p]),
                .ev_valid(ev_valid[p]), .ev_data(ev_data[`HV_EV_W*p +: `HV_EV_W]), .ev_ready(ev_ready[p]),
                .rxf_rd_addr(rxf_rd_addr), .rxf_rd_data(rxf_rd_data[72*p +: 72]),
                .rxf_release_valid(rxf_release_valid[p]), .rxf_release_words(rxf_release_words),
                .cq_valid(cq_valid[p]), .cq_data(cq_data), .cq_full(cq_full[p]), .cq_ready(cq_ready[p]),
                .store_wr_en(store_wr_en[p]), .store_wr_index(store_wr_index[8*p +: 8]),
                .store_wr_stamp(store_wr_stamp[13*p +: 13]), .store_rd_index(store_rd_index[8*p +: 8]),
                .store_turn(store_turn[p]), .store_rd_data(store_rd_data),
                .peer_rd_addr(ctrl_peer_addr[8*p +: 8]), .peer_rd_mac(ctrl_peer_mac[48*p +: 48]),
                .dtx_hdr_valid(dtx_hdr_valid[p]), .dtx_hdr_ready(dtx_hdr_ready[p]),
                .dtx_hdr_mac(dtx_hdr_mac[48*p +: 48]), .dtx_hdr_peer(dtx_hdr_peer[8*p +: 8]),
                .dtx_hdr_rpc(dtx_hdr_rpc[32*p +: 32]), .dtx_hdr_idx(dtx_hdr_idx[16*p +: 16]),
                .dtx_hdr_flags(dtx_hdr_flags[8*p +: 8]), .dtx_hdr_offset(dtx_hdr_offset[24*p +: 24]),
                .dtx_hdr_msg_bytes(dtx_hdr_msg_bytes[24*p +: 24]),
                .dtx_hdr_msg_pkts(dtx_hdr_msg_pkts[16*p +: 16]), .dtx_hdr_len(dtx_hdr_len[11*p +: 11]),
                .dtx_pl_valid(dtx_pl_valid[p]), .dtx_pl_ready(dtx_pl_ready[p]), .dtx_pl_data(dtx_pl_data),
                .dtx_pl_last(dtx_pl_last), .dtx_pl_bytes(dtx_pl_bytes),
                .dtx_room(dtx_room[10*p +: 10]), .dtx_sent(dtx_sent[p]),
                .dtx_down(dtx_down[p]),
                .cnt_rd_addr(cnt_rd_addr), .cnt_rd_data(cnt_rd_data[32*p +: 32]));
        end
    endgenerate

    // ---------------------------------------------------------------
    // Host link

    wire        hl_mw_valid, hl_mw_ready, hl_mr_valid, hl_mr_ready;
    wire [63:0] hl_mw_data, hl_mr_data, hl_rc_data;
    wire [1:0]  hl_rc_epoch;
    wire [63:0] hl_rc_owed;
    wire        hl_rc_valid, hl_rc_last, hl_rc_ready;
    wire [7:0]  hl_rc_tag;
    wire        rb_req_valid, rb_req_write, rb_req_ready, rb_rsp_valid, rb_rsp_ready;
    wire [15:0] rb_req_addr;
    wire [31:0] rb_req_wdata, rb_rsp_data;
    wire [7:0]  rb_req_tag, rb_rsp_tag;
    wire        hl_locked, hl_partner_locked;
    wire        hl_count_crc, hl_count_replay, hl_count_retrain, hl_count_stale;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        hl_fault;
    /* verilator lint_on UNUSEDSIGNAL */

    hostlink host_link (
        .hl_rx_clk(hl_rx_clk), .hl_rx_rst(hl_rx_rst), .hl_rx_train_rst(hl_rx_train_rst),
        .hl_rx_word(hl_rx_word),
        .delay_loadn(hl_delay_loadn), .delay_move(hl_delay_move), .delay_direction(hl_delay_direction),
        .delay_cflag(hl_delay_cflag), .align(hl_align),
        .hl_tx_clk(hl_tx_clk), .hl_tx_rst(hl_tx_rst), .hl_tx_word(hl_tx_word),
        .core_clk(core_clk), .core_rst(core_rst),
        .mw_valid(hl_mw_valid), .mw_data(hl_mw_data), .mw_ready(hl_mw_ready),
        .mr_valid(hl_mr_valid), .mr_data(hl_mr_data), .mr_ready(hl_mr_ready),
        .rc_epoch(hl_rc_epoch), .rc_owed(hl_rc_owed), .rc_valid(hl_rc_valid), .rc_tag(hl_rc_tag), .rc_data(hl_rc_data),
        .rc_last(hl_rc_last), .rc_ready(hl_rc_ready),
        .rb_req_valid(rb_req_valid), .rb_req_write(rb_req_write), .rb_req_addr(rb_req_addr),
        .rb_req_wdata(rb_req_wdata), .rb_req_tag(rb_req_tag), .rb_req_ready(rb_req_ready),
        .rb_rsp_valid(rb_rsp_valid), .rb_rsp_data(rb_rsp_data), .rb_rsp_tag(rb_rsp_tag),
        .rb_rsp_ready(rb_rsp_ready),
        .hl_locked(hl_locked), .hl_partner_locked(hl_partner_locked), .hl_fault(hl_fault),
        .hl_count_crc(hl_count_crc), .hl_count_replay(hl_count_replay),
        .hl_count_retrain(hl_count_retrain), .hl_count_stale(hl_count_stale));

    // ---------------------------------------------------------------
    // Transport core

    // The testbench reads the mon_* wires through VPI, so nothing here loads them
    /* verilator lint_off UNUSEDSIGNAL */
    wire                  mon_core_clk = core_clk;
    wire                  mon_core_rst = core_rst;
    wire [3:0]            mon_port_up = ~port_down;
    wire                  mon_ev_valid;
    wire [`HV_EV_W-1:0]   mon_ev;
    wire                  mon_sub_valid;
    wire [106:0]          mon_sub;
    wire                  mon_buf_valid;
    wire [42:0]           mon_buf;
    wire                  mon_cq_valid;
    wire [1:0]            mon_cq_port;
    wire [`HV_CQ_W-1:0]   mon_cq;
    wire                  mon_tx_valid;
    wire [1:0]            mon_tx_port;
    wire [63:0]           mon_tx;
    wire [10:0]           mon_tx_slot;
    wire                  mon_dep_valid;
    wire                  mon_dep_lost;
    wire [10:0]           mon_dep;
    wire                  mon_slot_valid;
    wire [50:0]           mon_slot;
    wire                  mon_rej_valid;
    wire                  mon_ts_valid;
    wire [29:0]           mon_ts;
    wire                  mon_cm_valid;
    wire [`HV_CM_W-1:0]   mon_cm;
    /* verilator lint_on UNUSEDSIGNAL */

    hv_core core (
        .core_clk(core_clk), .core_rst(core_rst), .dev_rst(device_core_rst),
        .port_ev_valid(ev_valid), .port_ev_data(ev_data), .port_ev_ready(ev_ready),
        .rxf_rd_addr(rxf_rd_addr), .rxf_rd_data(rxf_rd_data),
        .rxf_release_valid(rxf_release_valid), .rxf_release_words(rxf_release_words),
        .cq_valid(cq_valid), .cq_data(cq_data), .cq_full(cq_full),
        .ctrl_peer_addr(ctrl_peer_addr), .ctrl_peer_mac(ctrl_peer_mac),
        .dtx_hdr_valid(dtx_hdr_valid), .dtx_hdr_ready(dtx_hdr_ready), .dtx_hdr_mac(dtx_hdr_mac),
        .dtx_hdr_peer(dtx_hdr_peer), .dtx_hdr_rpc(dtx_hdr_rpc), .dtx_hdr_idx(dtx_hdr_idx),
        .dtx_hdr_flags(dtx_hdr_flags), .dtx_hdr_offset(dtx_hdr_offset),
        .dtx_hdr_msg_bytes(dtx_hdr_msg_bytes), .dtx_hdr_msg_pkts(dtx_hdr_msg_pkts),
        .dtx_hdr_len(dtx_hdr_len),
        .dtx_pl_valid(dtx_pl_valid), .dtx_pl_ready(dtx_pl_ready), .dtx_pl_data(dtx_pl_data),
        .dtx_pl_last(dtx_pl_last), .dtx_pl_bytes(dtx_pl_bytes), .dtx_room(dtx_room),
        .dtx_sent(dtx_sent), .dtx_down(dtx_down),
        .cnt_rd_addr(cnt_rd_addr), .cnt_rd_data(cnt_rd_data), .port_down(port_down),
        .cfg_local_mac(cfg_local_mac), .cfg_local_ip(cfg_local_ip), .cfg_subnet(cfg_subnet),
        .cfg_udp_port(cfg_udp_port), .cfg_ctrl_hold(cfg_ctrl_hold), .cfg_ctrl_age(cfg_ctrl_age),
        .rx_hold(rx_hold), .rst_req_core(rst_req_core), .rst_req_gtx(rst_req_gtx),
        .rst_req_host_link(rst_req_host_link),
        .hl_mw_valid(hl_mw_valid), .hl_mw_data(hl_mw_data), .hl_mw_ready(hl_mw_ready),
        .hl_mr_valid(hl_mr_valid), .hl_mr_data(hl_mr_data), .hl_mr_ready(hl_mr_ready),
        .hl_rc_epoch(hl_rc_epoch), .hl_rc_owed(hl_rc_owed), .hl_rc_valid(hl_rc_valid), .hl_rc_tag(hl_rc_tag),
        .hl_rc_data(hl_rc_data), .hl_rc_last(hl_rc_last), .hl_rc_ready(hl_rc_ready),
        .rb_req_valid(rb_req_valid), .rb_req_write(rb_req_write), .rb_req_addr(rb_req_addr),
        .rb_req_wdata(rb_req_wdata), .rb_req_tag(rb_req_tag), .rb_req_ready(rb_req_ready),
        .rb_rsp_valid(rb_rsp_valid), .rb_rsp_data(rb_rsp_data), .rb_rsp_tag(rb_rsp_tag),
        .rb_rsp_ready(rb_rsp_ready), .hl_locked(hl_locked), .hl_partner_locked(hl_partner_locked),
        .hl_count_crc(hl_count_crc), .hl_count_replay(hl_count_replay),
        .hl_count_retrain(hl_count_retrain), .hl_count_stale(hl_count_stale),
        .mon_ev_valid(mon_ev_valid), .mon_ev(mon_ev), .mon_sub_valid(mon_sub_valid), .mon_sub(mon_sub),
        .mon_buf_valid(mon_buf_valid), .mon_buf(mon_buf), .mon_cq_valid(mon_cq_valid),
        .mon_cq_port(mon_cq_port), .mon_cq(mon_cq), .mon_tx_valid(mon_tx_valid),
        .mon_tx_port(mon_tx_port), .mon_tx(mon_tx), .mon_tx_slot(mon_tx_slot), .mon_dep_valid(mon_dep_valid), .mon_dep_lost(mon_dep_lost),
        .mon_dep(mon_dep), .mon_slot_valid(mon_slot_valid), .mon_slot(mon_slot),
        .mon_rej_valid(mon_rej_valid), .mon_ts_valid(mon_ts_valid), .mon_ts(mon_ts),
        .mon_cm_valid(mon_cm_valid), .mon_cm(mon_cm));

endmodule
