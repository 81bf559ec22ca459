// Transport core

`include "hv_defs.vh"

// The units reset their flops synchronously or asynchronously from the same
// core_rst, which is released synchronously by the reset controller.
/* verilator lint_off SYNCASYNCNET */
module hv_core (
    input  wire                    core_clk,
    input  wire                    core_rst,
    input  wire                    dev_rst,

    // port events and receive FIFOs
    input  wire [3:0]              port_ev_valid,
    input  wire [4*`HV_EV_W-1:0]   port_ev_data,
    output wire [3:0]              port_ev_ready,
    output wire [8:0]              rxf_rd_addr,
    input  wire [287:0]            rxf_rd_data,
    output wire [3:0]              rxf_release_valid,
    output wire [9:0]              rxf_release_words,

    // control queues and their peer reads
    output wire [3:0]              cq_valid,
    output wire [`HV_CQ_W-1:0]     cq_data,
    input  wire [3:0]              cq_full,
    input  wire [31:0]             ctrl_peer_addr,
    output wire [191:0]            ctrl_peer_mac,

    // data frames
    output wire [3:0]              dtx_hdr_valid,
    input  wire [3:0]              dtx_hdr_ready,
    output wire [191:0]            dtx_hdr_mac,
    output wire [31:0]             dtx_hdr_peer,
    output wire [127:0]            dtx_hdr_rpc,
    output wire [63:0]             dtx_hdr_idx,
    output wire [31:0]             dtx_hdr_flags,
    output wire [95:0]             dtx_hdr_offset,
    output wire [95:0]             dtx_hdr_msg_bytes,
    output wire [63:0]             dtx_hdr_msg_pkts,
    output wire [43:0]             dtx_hdr_len,
    output wire [3:0]              dtx_pl_valid,
    input  wire [3:0]              dtx_pl_ready,
    output wire [63:0]             dtx_pl_data,
    output wire                    dtx_pl_last,
    output wire [3:0]              dtx_pl_bytes,
    input  wire [39:0]             dtx_room,
    input  wire [3:0]              dtx_sent,
    input  wire [3:0]              dtx_down,

    // port counters and status
    output wire [3:0]              cnt_rd_addr,
    input  wire [127:0]            cnt_rd_data,
    input  wire [3:0]              port_down,

    // port settings and holds
    output wire [47:0]             cfg_local_mac,
    output wire [31:0]             cfg_local_ip,
    output wire [31:0]             cfg_subnet,
    output wire [15:0]             cfg_udp_port,
    output wire [5:0]              cfg_ctrl_hold,
    output wire [7:0]              cfg_ctrl_age,
    output wire [3:0]              rx_hold,
    output wire                    rst_req_core,
    output wire                    rst_req_gtx,
    output wire                    rst_req_host_link,

    // host link, core side
    output wire                    hl_mw_valid,
    output wire [63:0]             hl_mw_data,
    input  wire                    hl_mw_ready,
    output wire                    hl_mr_valid,
    output wire [63:0]             hl_mr_data,
    input  wire                    hl_mr_ready,
    output wire [1:0]              hl_rc_epoch,
    input  wire [63:0]             hl_rc_owed,
    input  wire                    hl_rc_valid,
    input  wire [7:0]              hl_rc_tag,
    input  wire [63:0]             hl_rc_data,
    input  wire                    hl_rc_last,
    output wire                    hl_rc_ready,
    input  wire                    rb_req_valid,
    input  wire                    rb_req_write,
    input  wire [15:0]             rb_req_addr,
    input  wire [31:0]             rb_req_wdata,
    input  wire [7:0]              rb_req_tag,
    output wire                    rb_req_ready,
    output wire                    rb_rsp_valid,
    output wire [31:0]             rb_rsp_data,
    output wire [7:0]              rb_rsp_tag,
    input  wire                    rb_rsp_ready,
    input  wire                    hl_locked,
    input  wire                    hl_partner_locked,
    input  wire                    hl_count_crc,
    input  wire                    hl_count_replay,
    input  wire                    hl_count_retrain,
    input  wire                    hl_count_stale,

    // records for the testbench monitor
    output wire                    mon_ev_valid,
    output wire [`HV_EV_W-1:0]     mon_ev,
    output wire                    mon_sub_valid,
    output wire [106:0]            mon_sub,
    output wire                    mon_buf_valid,
    output wire [42:0]             mon_buf,
    output wire                    mon_cq_valid,
    output wire [1:0]              mon_cq_port,
    output wire [`HV_CQ_W-1:0]     mon_cq,
    output wire                    mon_tx_valid,
    output wire [1:0]              mon_tx_port,
    output wire [63:0]             mon_tx,
    output wire [10:0]             mon_tx_slot,
    output wire                    mon_dep_valid,
    output wire                    mon_dep_lost,
    output wire [10:0]             mon_dep,
    output wire                    mon_slot_valid,
    output wire [50:0]             mon_slot,
    output wire                    mon_rej_valid,
    output wire                    mon_ts_valid,
    output wire [29:0]             mon_ts,
    output wire                    mon_cm_valid,
    output wire [`HV_CM_W-1:0]     mon_cm
);

    // ---------------------------------------------------------------
    // Register block

    wire        cfg_enable;
    wire [3:0]  cfg_port_enable;
    wire [15:0] cfg_tick_div;
    wire [7:0]  cfg_rto;
    wire [2:0]  cfg_retry_limit;
    wire [7:0]  cfg_rx_inactivity;
    wire [12:0] cfg_linger;
    wire [7:0]  cfg_unscheduled;
    wire [7:0]  cfg_grant_window;
    wire [3:0]  rst_req_port;
    wire [1:0]  tag_epoch;
    wire [18:0] count_inc;
    wire        qreg_wr;
    wire [6:0]  qreg_addr;
    wire [31:0] qreg_wdata;
    wire [6:0]  qreg_rd_addr;
    wire [31:0] qreg_rd_data;

    // The data path reads a copy of the peer table with a fixed latency,
    // so the register block's own peer read port has one idle client.
    /* verilator lint_off UNUSEDSIGNAL */
    wire        tables_clearing;
    wire [53:0] unused_peer_entry;
    /* verilator lint_on UNUSEDSIGNAL */

    hv_regs #(.CLIENTS(1)) regs (
        .core_clk(core_clk), .core_rst(core_rst), .dev_rst(dev_rst),
        .rb_req_valid(rb_req_valid), .rb_req_write(rb_req_write), .rb_req_addr(rb_req_addr),
        .rb_req_wdata(rb_req_wdata), .rb_req_tag(rb_req_tag), .rb_req_ready(rb_req_ready),
        .rb_rsp_valid(rb_rsp_valid), .rb_rsp_data(rb_rsp_data), .rb_rsp_tag(rb_rsp_tag),
        .rb_rsp_ready(rb_rsp_ready),
        .stat_link_up(~port_down), .stat_port_in_reset(port_down),
        .stat_hl_locked(hl_locked), .stat_hl_partner_locked(hl_partner_locked),
        .rst_req_core(rst_req_core), .rst_req_gtx(rst_req_gtx), .rst_req_port(rst_req_port),
        .rst_req_host_link(rst_req_host_link), .tables_clearing(tables_clearing), .tag_epoch(tag_epoch),
        .cfg_enable(cfg_enable), .cfg_port_enable(cfg_port_enable), .cfg_local_mac(cfg_local_mac),
        .cfg_local_ip(cfg_local_ip), .cfg_subnet(cfg_subnet), .cfg_udp_port(cfg_udp_port),
        .cfg_tick_div(cfg_tick_div), .cfg_rto(cfg_rto), .cfg_retry_limit(cfg_retry_limit),
        .cfg_rx_inactivity(cfg_rx_inactivity), .cfg_linger(cfg_linger),
        .cfg_unscheduled(cfg_unscheduled), .cfg_grant_window(cfg_grant_window),
        .cfg_ctrl_hold(cfg_ctrl_hold), .cfg_ctrl_age(cfg_ctrl_age),
        .count_inc(count_inc),
        .cnt_rd_addr(cnt_rd_addr), .cnt_rd_data(cnt_rd_data),
        .qreg_wr(qreg_wr), .qreg_addr(qreg_addr), .qreg_wdata(qreg_wdata),
        .qreg_rd_addr(qreg_rd_addr), .qreg_rd_data(qreg_rd_data),
        .peer_rd_addr(8'd0), .peer_rd_entry(unused_peer_entry));

    // PORT_ENABLE clear and RESET.PORT hold a port down as a link loss does
    assign rx_hold     = ~cfg_port_enable | rst_req_port;
    assign hl_rc_epoch = tag_epoch;

    wire [3:0] port_up = ~port_down;

    // ---------------------------------------------------------------
    // Peer table copy

    wire [7:0]  in_attr_peer, sub_attr_peer;
    wire [5:0]  in_attr, sub_attr;
    wire [7:0]  mover_peer_addr;
    wire [47:0] mover_peer_mac;

    hv_core_peers peers (
        .clk(core_clk), .rst(core_rst),
        .rb_take(rb_req_valid & rb_req_ready), .rb_write(rb_req_write),
        .rb_addr(rb_req_addr), .rb_wdata(rb_req_wdata),
        .in_peer(in_attr_peer), .in_attr(in_attr),
        .sub_peer(sub_attr_peer), .sub_attr(sub_attr),
        .mover_addr(mover_peer_addr), .mover_mac(mover_peer_mac),
        .port_addr(ctrl_peer_addr), .port_mac(ctrl_peer_mac));

    // ---------------------------------------------------------------
    // Port events

    wire                data_room, ack_room;
    wire                in_cm_hold, out_cm_hold;
    wire                arb_valid, arb_drop, arb_is_data;
    wire [`HV_EV_W-1:0] arb_event;

    hv_core_event_arb event_arb (
        .clk(core_clk), .rst(core_rst), .enable(cfg_enable),
        .ev_valid(port_ev_valid), .ev_data(port_ev_data), .ev_ready(port_ev_ready),
        .data_room(data_room), .ack_room(ack_room & ~out_cm_hold),
        .out_valid(arb_valid), .out_drop(arb_drop), .out_is_data(arb_is_data), .out_event(arb_event));

    assign mon_ev_valid = arb_valid & ~arb_drop;
    assign mon_ev       = arb_event;

    // ---------------------------------------------------------------
    // Receive buffers

    wire        rxb_valid;
    wire [2:0]  rxb_queue;
    wire [15:0] rxb_handle;
    wire [23:0] rxb_size;
    wire [39:0] announced;
    wire        buffer_use;
    wire [2:0]  buffer_queue;
    wire [39:0] buffer_head;

    hv_core_rx_buffers rx_buffers (
        .clk(core_clk), .rst(core_rst),
        .fetched_valid(rxb_valid), .fetched_queue(rxb_queue), .fetched_handle(rxb_handle),
        .fetched_size(rxb_size),
        .announced(announced), .use_valid(buffer_use), .use_queue(buffer_queue),
        .head(buffer_head));

    assign mon_buf_valid = rxb_valid;
    assign mon_buf       = {rxb_size, rxb_handle, rxb_queue};

    // ---------------------------------------------------------------
    // Inbound lookup, events and engine

    wire        in_tick;
    wire [12:0] in_now;

    wire        il_req_valid, il_req_ready, il_req_abort, il_req_record;
    wire [1:0]  il_req_op;
    wire [7:0]  il_req_peer;
    wire [31:0] il_req_rpc;
    wire [15:0] il_req_count, il_req_tag;
    wire        il_res_valid, il_res_abort;
    wire [2:0]  il_res_kind;
    wire [1:0]  il_res_reason;
    wire [10:0] il_res_slot;
    wire [15:0] il_res_count, il_res_tag;
    wire [15:0] il_cnt_early_evict;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]  il_res_peer;
    wire [31:0] il_res_rpc;
    wire [15:0] il_cnt_drop_full, il_cnt_drop_noslot, il_cnt_delete_miss;
    wire [4:0]  il_stash_used, il_stash_peak;
    wire [11:0] il_free_slots;
    /* verilator lint_on UNUSEDSIGNAL */

    hv_lookup #(.DONE_TABLE(1), .TAG_W(16)) in_lookup (
        .clk(core_clk), .rst(core_rst),
        .req_valid(il_req_valid), .req_ready(il_req_ready), .req_op(il_req_op),
        .req_peer(il_req_peer), .req_rpc(il_req_rpc), .req_count(il_req_count),
        .req_abort(il_req_abort), .req_record(il_req_record), .req_tag(il_req_tag),
        .tick(in_tick), .linger(cfg_linger),
        .res_valid(il_res_valid), .res_kind(il_res_kind), .res_reason(il_res_reason),
        .res_slot(il_res_slot), .res_count(il_res_count), .res_abort(il_res_abort),
        .res_peer(il_res_peer), .res_rpc(il_res_rpc), .res_tag(il_res_tag),
        .cnt_drop_full(il_cnt_drop_full), .cnt_drop_noslot(il_cnt_drop_noslot),
        .cnt_delete_miss(il_cnt_delete_miss), .cnt_early_evict(il_cnt_early_evict),
        .stash_used(il_stash_used), .stash_peak(il_stash_peak), .free_slots(il_free_slots));

    wire                in_ev_valid;
    wire [`HV_EV_W-1:0] in_ev_data;
    wire                in_rel_valid, in_rel_abort, in_rel_full;
    wire [39:0]         in_rel_key;
    wire [15:0]         in_rel_count;
    wire                grant_srv_valid, grant_room;
    wire [10:0]         grant_srv_slot;
    wire                in_exp_valid, in_exp_ready;
    wire [10:0]         in_exp_slot;
    wire [7:0]          in_exp_gen;
    wire                pl_hold;
    wire                inc_no_slot, inc_no_buffer, inc_no_lookup, inc_done_hit, inc_bad_peer;

    hv_core_rx_events rx_events (
        .clk(core_clk), .rst(core_rst),
        .in_valid(arb_valid & arb_is_data), .in_drop(arb_drop), .in_event(arb_event),
        .in_announced(announced), .pl_hold(pl_hold | in_cm_hold), .data_room(data_room),
        .attr_peer(in_attr_peer), .attr(in_attr),
        .req_valid(il_req_valid), .req_ready(il_req_ready), .req_op(il_req_op),
        .req_peer(il_req_peer), .req_rpc(il_req_rpc), .req_count(il_req_count),
        .req_abort(il_req_abort), .req_record(il_req_record), .req_tag(il_req_tag),
        .res_valid(il_res_valid), .res_kind(il_res_kind), .res_reason(il_res_reason),
        .res_slot(il_res_slot), .res_count(il_res_count), .res_abort(il_res_abort),
        .res_tag(il_res_tag),
        .use_valid(buffer_use), .use_queue(buffer_queue), .use_head(buffer_head),
        .rel_valid(in_rel_valid), .rel_key(in_rel_key), .rel_count(in_rel_count),
        .rel_abort(in_rel_abort), .rel_full(in_rel_full),
        .grant_valid(grant_srv_valid), .grant_slot(grant_srv_slot), .grant_room(grant_room),
        .exp_valid(in_exp_valid & ~in_cm_hold), .exp_slot(in_exp_slot), .exp_gen(in_exp_gen),
        .exp_ready(in_exp_ready),
        .ev_valid(in_ev_valid), .ev_data(in_ev_data),
        .inc_no_slot(inc_no_slot), .inc_no_buffer(inc_no_buffer), .inc_no_lookup(inc_no_lookup),
        .inc_done_hit(inc_done_hit), .inc_bad_peer(inc_bad_peer));

    wire                  in_cq_valid;
    wire [1:0]            in_cq_port;
    wire [`HV_CQ_W-1:0]   in_cq_entry;
    wire                  in_cm_valid, in_cm_full;
    wire [`HV_CM_W-1:0]   in_cm_record;
    wire                  pl_valid, pl_full;
    wire [`HV_PL_W-1:0]   pl_command;
    wire                  gs_valid, gs_eligible, gs_full;
    wire [10:0]           gs_slot;
    wire [1:0]            gs_port;
    wire [15:0]           gs_remaining;
    wire                  in_tm_valid, in_arm_ready;
    wire [10:0]           in_tm_slot;
    wire [7:0]            in_tm_gen;
    // The wheel keeps 13-bit deadlines, and releases go by key
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0]           in_tm_deadline;
    wire [10:0]           in_rel_slot;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0]           in_cnt_beyond, in_cnt_malformed;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0]           gs_grant, gs_base;
    wire [31:0]           in_cnt_stale, in_cnt_cq_lost, in_cnt_cm_lost, in_cnt_pl_lost;
    wire [31:0]           in_cnt_gs_lost, in_cnt_tm_lost, in_cnt_rel_lost;
    /* verilator lint_on UNUSEDSIGNAL */

    hv_inbound inbound (
        .core_clk(core_clk), .core_rst(core_rst),
        .ev_valid(in_ev_valid), .ev_data(in_ev_data),
        .cfg_unscheduled(cfg_unscheduled), .cfg_grant_window(cfg_grant_window),
        .cfg_rx_inactivity({8'd0, cfg_rx_inactivity}), .tick_now({3'd0, in_now}),
        .cq_valid(in_cq_valid), .cq_port(in_cq_port), .cq_entry(in_cq_entry), .cq_full(cq_full),
        .cm_valid(in_cm_valid), .cm_record(in_cm_record), .cm_full(in_cm_full),
        .pl_valid(pl_valid), .pl_command(pl_command), .pl_full(pl_full),
        .gs_valid(gs_valid), .gs_slot(gs_slot), .gs_port(gs_port), .gs_remaining(gs_remaining),
        .gs_grant(gs_grant), .gs_base(gs_base), .gs_eligible(gs_eligible), .gs_full(gs_full),
        .tm_valid(in_tm_valid), .tm_slot(in_tm_slot), .tm_gen(in_tm_gen), .tm_deadline(in_tm_deadline),
        .tm_full(~in_arm_ready),
        .rel_valid(in_rel_valid), .rel_slot(in_rel_slot), .rel_key(in_rel_key),
        .rel_count(in_rel_count), .rel_abort(in_rel_abort), .rel_full(in_rel_full),
        .cnt_beyond(in_cnt_beyond), .cnt_malformed(in_cnt_malformed), .cnt_stale(in_cnt_stale),
        .cnt_cq_lost(in_cnt_cq_lost), .cnt_cm_lost(in_cnt_cm_lost), .cnt_pl_lost(in_cnt_pl_lost),
        .cnt_gs_lost(in_cnt_gs_lost), .cnt_tm_lost(in_cnt_tm_lost), .cnt_rel_lost(in_cnt_rel_lost));

    // Control entries go straight to the port, which counts its own drops
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : control
            assign cq_valid[g] = in_cq_valid & in_cq_port == g;
        end
    endgenerate
    assign cq_data = in_cq_entry;

    assign mon_cq_valid = in_cq_valid & ~cq_full[in_cq_port];
    assign mon_cq_port  = in_cq_port;
    assign mon_cq       = in_cq_entry;

    // Grant scheduler behind an update queue
    wire [29:0] gs_head;
    wire        gs_empty;
    wire [5:0]  gs_count;
    wire        gs_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0]  grant_srv_port;
    wire [3:0]  grant_nonempty, transmit_nonempty;
    wire        grant_busy, transmit_busy;
    wire [15:0] grant_stale, transmit_stale;
    /* verilator lint_on UNUSEDSIGNAL */

    hv_core_fifo #(.WIDTH(30), .DEPTH_LOG2(5)) grant_updates (
        .clk(core_clk), .rst(core_rst),
        .push(gs_valid), .push_data({gs_eligible, gs_remaining, gs_port, gs_slot}),
        .pop(gs_ready), .head(gs_head), .empty(gs_empty), .count(gs_count));

    assign gs_full = gs_count >= 6'd30;

    hv_sched #(.SERVE_REMOVES(1)) grant_sched (
        .clk(core_clk), .rst(core_rst),
        .upd_valid(~gs_empty), .upd_ready(gs_ready), .upd_slot(gs_head[10:0]),
        .upd_port(gs_head[12:11]), .upd_remaining(gs_head[28:13]), .upd_eligible(gs_head[29]),
        .port_room(port_up & ~cq_full & {4{grant_room & cfg_enable}}),
        .srv_valid(grant_srv_valid), .srv_port(grant_srv_port), .srv_slot(grant_srv_slot),
        .set_nonempty(grant_nonempty), .busy(grant_busy), .cnt_stale(grant_stale));

    // Receiver timer wheel
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] in_exp_deadline, out_exp_deadline, in_scan_lag, out_scan_lag;
    wire [11:0] in_linked, out_linked;
    wire        out_tick;
    /* verilator lint_on UNUSEDSIGNAL */

    hv_timer_wheel in_wheel (
        .clk(core_clk), .rst(core_rst),
        .tick_div(cfg_tick_div), .tick(in_tick), .now_tick(in_now),
        .arm_valid(in_tm_valid), .arm_ready(in_arm_ready), .arm_slot(in_tm_slot), .arm_gen(in_tm_gen),
        .arm_deadline(in_tm_deadline[12:0]), .arm_cancel(1'b0),
        .exp_valid(in_exp_valid), .exp_ready(in_exp_ready & ~in_cm_hold), .exp_slot(in_exp_slot),
        .exp_gen(in_exp_gen), .exp_deadline(in_exp_deadline),
        .scan_lag(in_scan_lag), .entries_linked(in_linked));

    // ---------------------------------------------------------------
    // Outbound lookup, events and engine

    wire        sub_valid, sub_ready;
    wire [7:0]  sub_peer;
    wire [31:0] sub_rpc;
    wire [15:0] sub_msg_pkts, sub_buffer;
    wire [23:0] sub_msg_bytes;

    wire        ol_req_valid, ol_req_ready;
    wire [1:0]  ol_req_op;
    wire [7:0]  ol_req_peer;
    wire [31:0] ol_req_rpc;
    wire [15:0] ol_req_tag;
    wire        ol_res_valid;
    wire [2:0]  ol_res_kind;
    wire [10:0] ol_res_slot;
    wire [15:0] ol_res_tag;
    wire [11:0] ol_free_slots;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0]  ol_res_reason;
    wire [15:0] ol_res_count;
    wire        ol_res_abort;
    wire [7:0]  ol_res_peer;
    wire [31:0] ol_res_rpc;
    wire [15:0] ol_cnt_drop_full, ol_cnt_drop_noslot, ol_cnt_delete_miss, ol_cnt_early_evict;
    wire [4:0]  ol_stash_used, ol_stash_peak;
    /* verilator lint_on UNUSEDSIGNAL */

    hv_lookup #(.DONE_TABLE(0), .TAG_W(16)) out_lookup (
        .clk(core_clk), .rst(core_rst),
        .req_valid(ol_req_valid), .req_ready(ol_req_ready), .req_op(ol_req_op),
        .req_peer(ol_req_peer), .req_rpc(ol_req_rpc), .req_count(16'd0),
        .req_abort(1'b0), .req_record(1'b0), .req_tag(ol_req_tag),
        .tick(1'b0), .linger(13'd0),
        .res_valid(ol_res_valid), .res_kind(ol_res_kind), .res_reason(ol_res_reason),
        .res_slot(ol_res_slot), .res_count(ol_res_count), .res_abort(ol_res_abort),
        .res_peer(ol_res_peer), .res_rpc(ol_res_rpc), .res_tag(ol_res_tag),
        .cnt_drop_full(ol_cnt_drop_full), .cnt_drop_noslot(ol_cnt_drop_noslot),
        .cnt_delete_miss(ol_cnt_delete_miss), .cnt_early_evict(ol_cnt_early_evict),
        .stash_used(ol_stash_used), .stash_peak(ol_stash_peak), .free_slots(ol_free_slots));

    wire                ack_valid;
    wire [10:0]         ack_slot;
    wire [`HV_EV_W-1:0] ack_event;
    wire                eng_sub_valid, eng_sub_ready;
    wire [10:0]         eng_sub_slot;
    wire [7:0]          eng_sub_peer;
    wire [31:0]         eng_sub_rpc;
    wire [1:0]          eng_sub_port;
    wire [15:0]         eng_sub_msg_pkts, eng_sub_buffer;
    wire [23:0]         eng_sub_msg_bytes;
    wire                out_rel_valid, out_rel_full;
    wire [39:0]         out_rel_key;
    wire                rej_valid, rej_ready;
    wire [`HV_CM_W-1:0] rej_record;
    wire                inc_ack_missing, inc_reject;

    hv_core_tx_events tx_events (
        .clk(core_clk), .rst(core_rst), .enable(cfg_enable),
        .in_valid(arb_valid & ~arb_is_data & ~arb_drop & arb_event[2:0] == `HV_KIND_ACK),
        .in_event(arb_event), .ack_room(ack_room),
        .sub_valid(sub_valid), .sub_ready(sub_ready), .sub_peer(sub_peer), .sub_rpc(sub_rpc),
        .sub_msg_pkts(sub_msg_pkts), .sub_msg_bytes(sub_msg_bytes), .sub_buffer(sub_buffer),
        .mon_sub_valid(mon_sub_valid), .mon_sub(mon_sub),
        .attr_peer(sub_attr_peer), .attr(sub_attr),
        .req_valid(ol_req_valid), .req_ready(ol_req_ready), .req_op(ol_req_op),
        .req_peer(ol_req_peer), .req_rpc(ol_req_rpc), .req_tag(ol_req_tag),
        .res_valid(ol_res_valid), .res_kind(ol_res_kind), .res_slot(ol_res_slot), .res_tag(ol_res_tag),
        .free_slots(ol_free_slots),
        .ack_valid(ack_valid), .ack_slot(ack_slot), .ack_event(ack_event),
        .eng_sub_valid(eng_sub_valid), .eng_sub_ready(eng_sub_ready), .eng_sub_slot(eng_sub_slot),
        .eng_sub_peer(eng_sub_peer), .eng_sub_rpc(eng_sub_rpc), .eng_sub_port(eng_sub_port),
        .eng_sub_msg_pkts(eng_sub_msg_pkts), .eng_sub_msg_bytes(eng_sub_msg_bytes),
        .eng_sub_buffer(eng_sub_buffer),
        .rel_valid(out_rel_valid), .rel_key(out_rel_key), .rel_full(out_rel_full),
        .rej_valid(rej_valid), .rej_record(rej_record), .rej_ready(rej_ready),
        .inc_ack_unknown(inc_ack_missing), .inc_reject(inc_reject));

    assign mon_slot_valid = eng_sub_valid & eng_sub_ready;
    assign mon_slot       = {eng_sub_rpc, eng_sub_peer, eng_sub_slot};
    assign mon_rej_valid  = rej_valid & rej_ready;

    wire        send_valid, send_ready;
    wire [10:0] send_slot;
    wire [1:0]  send_port;
    wire        sent_valid, sent_packet, rq_valid;
    wire [1:0]  sent_port, rq_port;
    wire [10:0] rq_slot;
    wire        tmo_valid, tmo_ready, exp_valid, exp_ready, dep_valid, dep_ready, dep_lost;
    wire [10:0] tmo_slot, exp_slot, dep_slot;
    wire [7:0]  tmo_gen;
    wire [12:0] out_now;
    wire [10:0] tx_len, tx_slot, out_rel_slot;
    wire        tx_valid, tx_full;
    wire [1:0]  tx_port;
    wire [7:0]  tx_peer, tx_flags;
    wire [31:0] tx_rpc;
    wire [15:0] tx_idx, tx_msg_pkts, tx_buffer;
    wire [23:0] tx_msg_bytes;
    wire        ts_valid, ts_eligible, ts_full;
    wire [10:0] ts_slot;
    wire [1:0]  ts_port;
    wire [15:0] ts_remaining;
    wire        out_tm_valid, out_arm_ready;
    wire [10:0] out_tm_slot;
    wire [7:0]  out_tm_gen;
    wire [12:0] out_tm_deadline;
    wire        out_cm_valid, out_cm_full;
    wire [`HV_CM_W-1:0] out_cm_record;
    wire        inc_ack_unknown, inc_retransmit, inc_timeout, inc_out_abort;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] tx_offset;
    wire [4:0]  out_inc_lost;
    /* verilator lint_on UNUSEDSIGNAL */

    hv_outbound outbound (
        .core_clk(core_clk), .core_rst(core_rst),
        .ack_valid(ack_valid), .ack_slot(ack_slot), .ack_event(ack_event),
        .send_valid(send_valid), .send_ready(send_ready), .send_slot(send_slot),
        .send_port(send_port),
        .tmo_valid(tmo_valid), .tmo_ready(tmo_ready), .tmo_slot(tmo_slot), .tmo_gen(tmo_gen),
        .tmo_dep(dep_valid), .tmo_lost(dep_lost),
        .sub_valid(eng_sub_valid), .sub_ready(eng_sub_ready), .sub_slot(eng_sub_slot),
        .sub_peer(eng_sub_peer), .sub_rpc(eng_sub_rpc), .sub_port(eng_sub_port),
        .sub_msg_pkts(eng_sub_msg_pkts), .sub_msg_bytes(eng_sub_msg_bytes), .sub_buffer(eng_sub_buffer),
        .cfg_unscheduled(cfg_unscheduled), .cfg_rto(cfg_rto), .cfg_retry_limit(cfg_retry_limit),
        .port_up(port_up), .tick_now(out_now),
        .tx_valid(tx_valid), .tx_port(tx_port), .tx_slot(tx_slot), .tx_peer(tx_peer), .tx_rpc(tx_rpc),
        .tx_idx(tx_idx), .tx_flags(tx_flags), .tx_offset(tx_offset), .tx_len(tx_len),
        .tx_msg_bytes(tx_msg_bytes), .tx_msg_pkts(tx_msg_pkts), .tx_buffer(tx_buffer), .tx_full(tx_full),
        .sent_valid(sent_valid), .sent_port(sent_port), .sent_packet(sent_packet),
        .ts_valid(ts_valid), .ts_slot(ts_slot), .ts_port(ts_port), .ts_remaining(ts_remaining),
        .ts_eligible(ts_eligible), .ts_full(ts_full),
        .rq_valid(rq_valid), .rq_slot(rq_slot), .rq_port(rq_port),
        .tm_valid(out_tm_valid), .tm_slot(out_tm_slot), .tm_gen(out_tm_gen),
        .tm_deadline(out_tm_deadline), .tm_full(~out_arm_ready),
        .cm_valid(out_cm_valid), .cm_record(out_cm_record), .cm_full(out_cm_full),
        .rel_valid(out_rel_valid), .rel_slot(out_rel_slot), .rel_key(out_rel_key), .rel_full(out_rel_full),
        .inc_ack_unknown(inc_ack_unknown), .inc_retransmit(inc_retransmit), .inc_timeout(inc_timeout),
        .inc_abort(inc_out_abort), .inc_lost(out_inc_lost));

    hv_timer_wheel out_wheel (
        .clk(core_clk), .rst(core_rst),
        .tick_div(cfg_tick_div), .tick(out_tick), .now_tick(out_now),
        .arm_valid(out_tm_valid), .arm_ready(out_arm_ready), .arm_slot(out_tm_slot), .arm_gen(out_tm_gen),
        .arm_deadline(out_tm_deadline), .arm_cancel(1'b0),
        .exp_valid(exp_valid), .exp_ready(exp_ready), .exp_slot(exp_slot),
        .exp_gen(tmo_gen), .exp_deadline(out_exp_deadline),
        .scan_lag(out_scan_lag), .entries_linked(out_linked));

    // Departures share the expiry input and go first, so that an expiry of
    // the same slot meets the timer that the departure re-armed. Only
    // expiries wait while completions are held, because only they can end
    // an RPC.
    assign tmo_valid     = dep_valid | (exp_valid & ~out_cm_hold);
    assign tmo_slot      = dep_valid ? dep_slot : exp_slot;
    assign dep_ready     = tmo_ready;
    assign exp_ready     = tmo_ready & ~out_cm_hold & ~dep_valid;
    assign mon_dep_valid = dep_valid & tmo_ready;
    assign mon_dep       = dep_slot;
    assign mon_dep_lost  = dep_lost;
    assign mon_tx_slot   = tx_slot;

    // Transmit scheduler behind an update queue
    wire [29:0] ts_head;
    wire        ts_empty;
    wire [5:0]  ts_count;
    wire        ts_ready;
    wire        transmit_srv_valid;
    wire [1:0]  transmit_srv_port;
    wire [10:0] transmit_srv_slot;
    wire [3:0]  transmit_room;

    hv_core_fifo #(.WIDTH(30), .DEPTH_LOG2(5)) transmit_updates (
        .clk(core_clk), .rst(core_rst),
        .push(ts_valid), .push_data({ts_eligible, ts_remaining, ts_port, ts_slot}),
        .pop(ts_ready), .head(ts_head), .empty(ts_empty), .count(ts_count));

    assign ts_full      = ts_count >= 6'd30;
    assign mon_ts_valid = ~ts_empty & ts_ready;
    assign mon_ts       = ts_head;

    hv_sched #(.SERVE_REMOVES(0)) transmit_sched (
        .clk(core_clk), .rst(core_rst),
        .upd_valid(~ts_empty), .upd_ready(ts_ready), .upd_slot(ts_head[10:0]),
        .upd_port(ts_head[12:11]), .upd_remaining(ts_head[28:13]), .upd_eligible(ts_head[29]),
        .port_room(transmit_room),
        .srv_valid(transmit_srv_valid), .srv_port(transmit_srv_port), .srv_slot(transmit_srv_slot),
        .set_nonempty(transmit_nonempty), .busy(transmit_busy), .cnt_stale(transmit_stale));

    // ---------------------------------------------------------------
    // Sends, payload mover and queue engines

    wire [3:0]  mover_room;
    wire        mover_buf_valid, host_buf_valid;
    wire [15:0] mover_buf_handle, host_buf_handle;
    wire [39:0] host_buf_addr;
    wire        fetch_valid, fetch_full;
    wire [1:0]  fetch_port;
    wire [7:0]  fetch_peer, fetch_flags;
    wire [31:0] fetch_rpc;
    wire [15:0] fetch_idx, fetch_msg_pkts;
    wire [23:0] fetch_msg_bytes;
    wire [10:0] fetch_len, fetch_slot;
    wire [8:0]  fetch_stamp;
    wire [39:0] fetch_addr;
    wire [8:0]  tx_stamp;
    wire        ended_valid, check_ready;
    wire [10:0] ended_slot, check_slot;
    wire [8:0]  check_stamp;

    // Sends carry the count of their slot's ended RPCs, so that the mover
    // drops the payload read and the frame of an RPC that has ended
    hv_core_tx_live tx_live (
        .clk(core_clk), .rst(core_rst),
        .tx_valid(tx_valid), .tx_slot(tx_slot), .tx_stamp(tx_stamp),
        .end_valid(out_rel_valid), .end_slot(out_rel_slot),
        .ended_valid(ended_valid), .ended_slot(ended_slot),
        .check_ready(check_ready), .check_slot(check_slot), .check_stamp(check_stamp));

    hv_core_tx_send tx_send (
        .clk(core_clk), .rst(core_rst), .enable(cfg_enable),
        .srv_valid(transmit_srv_valid), .srv_port(transmit_srv_port), .srv_slot(transmit_srv_slot),
        .sched_room(transmit_room), .mover_room(mover_room), .port_up(port_up),
        .send_valid(send_valid), .send_ready(send_ready), .send_slot(send_slot),
        .send_port(send_port), .sent_valid(sent_valid), .sent_port(sent_port), .sent_packet(sent_packet),
        .rq_valid(rq_valid), .rq_slot(rq_slot), .rq_port(rq_port),
        .ts_valid(ts_valid), .ts_slot(ts_slot), .ts_port(ts_port), .ts_eligible(ts_eligible),
        .tx_valid(tx_valid), .tx_port(tx_port), .tx_slot(tx_slot), .tx_stamp(tx_stamp), .tx_peer(tx_peer),
        .tx_rpc(tx_rpc), .tx_idx(tx_idx),
        .tx_flags(tx_flags), .tx_msg_bytes(tx_msg_bytes), .tx_msg_pkts(tx_msg_pkts),
        .tx_len(tx_len), .tx_buffer(tx_buffer), .tx_full(tx_full),
        .mon_tx_valid(mon_tx_valid), .mon_tx(mon_tx),
        .mover_buf_valid(mover_buf_valid), .mover_buf_handle(mover_buf_handle),
        .host_buf_valid(host_buf_valid), .host_buf_handle(host_buf_handle), .host_buf_addr(host_buf_addr),
        .fetch_valid(fetch_valid), .fetch_port(fetch_port), .fetch_peer(fetch_peer),
        .fetch_rpc(fetch_rpc), .fetch_idx(fetch_idx), .fetch_flags(fetch_flags),
        .fetch_msg_bytes(fetch_msg_bytes), .fetch_msg_pkts(fetch_msg_pkts), .fetch_len(fetch_len),
        .fetch_slot(fetch_slot), .fetch_stamp(fetch_stamp), .fetch_addr(fetch_addr), .fetch_full(fetch_full));

    assign mon_tx_port = tx_port;

    wire        mover_mw_valid, mover_mw_ready, fetch_mr_valid, fetch_mr_ready;
    wire        fetch_rc_valid, fetch_rc_ready;
    wire [63:0] mover_mw_data, fetch_mr_data;
    wire        il_valid, il_ready, seq_sent_valid;
    wire [15:0] il_handle, seq_sent;
    wire [4:0]  il_len;
    wire [127:0] il_data;
    // The mover's command FIFO fills while an inline placement waits for its
    // queue engine, so placements wait here and DATA events are held only
    // when 40 of 64 are taken. Up to 24 DATA events can be on their way from
    // the hold point, so the engine never meets a full queue.
    wire [78:0] placement;
    wire        placement_empty;
    wire [6:0]  placement_count;
    wire        mover_pl_full;
    wire        placement_go = ~placement_empty & ~mover_pl_full;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        mover_mw_last, mover_pl_hold;
    wire [16:0] pl_spare = pl_command[95:79];
    /* verilator lint_on UNUSEDSIGNAL */

    hv_core_fifo #(.WIDTH(79), .DEPTH_LOG2(6), .BLOCK(1)) placements (
        .clk(core_clk), .rst(core_rst),
        .push(pl_valid), .push_data(pl_command[78:0]),
        .pop(placement_go), .head(placement), .empty(placement_empty), .count(placement_count));

    assign pl_full = placement_count[6];
    assign pl_hold = placement_count >= 7'd40;

    // The buffer table answers in the fourth cycle after the request
    hv_mover #(.BUF_LATENCY(4)) mover (
        .core_clk(core_clk), .core_rst(core_rst), .tag_epoch(tag_epoch),
        .pl_valid(placement_go), .pl_command({17'd0, placement}), .pl_full(mover_pl_full),
        .pl_hold(mover_pl_hold),
        .buf_rd_valid(mover_buf_valid), .buf_rd_handle(mover_buf_handle), .buf_rd_addr(host_buf_addr),
        .rxf_rd_addr(rxf_rd_addr), .rxf_rd_data(rxf_rd_data),
        .rxf_release_valid(rxf_release_valid), .rxf_release_words(rxf_release_words),
        .mw_valid(mover_mw_valid), .mw_data(mover_mw_data), .mw_last(mover_mw_last),
        .mw_ready(mover_mw_ready),
        .il_valid(il_valid), .il_handle(il_handle), .il_len(il_len), .il_data(il_data), .il_ready(il_ready),
        .seq_sent_valid(seq_sent_valid), .seq_sent(seq_sent),
        .fetch_valid(fetch_valid), .fetch_port(fetch_port), .fetch_peer(fetch_peer),
        .fetch_rpc(fetch_rpc), .fetch_idx(fetch_idx), .fetch_flags(fetch_flags),
        .fetch_msg_bytes(fetch_msg_bytes), .fetch_msg_pkts(fetch_msg_pkts), .fetch_len(fetch_len),
        .fetch_slot(fetch_slot), .fetch_stamp(fetch_stamp),
        .fetch_addr(fetch_addr), .fetch_full(fetch_full), .port_room(mover_room), .port_words(dtx_room),
        .ended_valid(ended_valid), .ended_slot(ended_slot),
        .check_ready(check_ready), .check_slot(check_slot), .check_stamp(check_stamp),
        .port_sent(dtx_sent), .port_down(dtx_down),
        .dep_valid(dep_valid), .dep_ready(dep_ready), .dep_slot(dep_slot), .dep_lost(dep_lost),
        .mr_valid(fetch_mr_valid), .mr_data(fetch_mr_data), .mr_ready(fetch_mr_ready),
        .rc_valid(fetch_rc_valid), .rc_tag(hl_rc_tag), .rc_data(hl_rc_data), .rc_last(hl_rc_last),
        .rc_ready(fetch_rc_ready),
        .peer_rd_addr(mover_peer_addr), .peer_rd_mac(mover_peer_mac),
        .dtx_hdr_valid(dtx_hdr_valid), .dtx_hdr_ready(dtx_hdr_ready), .dtx_hdr_mac(dtx_hdr_mac),
        .dtx_hdr_peer(dtx_hdr_peer), .dtx_hdr_rpc(dtx_hdr_rpc), .dtx_hdr_idx(dtx_hdr_idx),
        .dtx_hdr_flags(dtx_hdr_flags), .dtx_hdr_offset(dtx_hdr_offset),
        .dtx_hdr_msg_bytes(dtx_hdr_msg_bytes), .dtx_hdr_msg_pkts(dtx_hdr_msg_pkts),
        .dtx_hdr_len(dtx_hdr_len),
        .dtx_pl_valid(dtx_pl_valid), .dtx_pl_ready(dtx_pl_ready), .dtx_pl_data(dtx_pl_data),
        .dtx_pl_last(dtx_pl_last), .dtx_pl_bytes(dtx_pl_bytes));

    // Completions, one record a cycle
    wire                cm_rx_valid, cm_tx_valid, cm_rx_full, cm_tx_full, cm_taken;
    wire [`HV_CM_W-1:0] cm_record;
    wire                inc_rx_err;

    hv_core_completions completions (
        .clk(core_clk), .rst(core_rst),
        .in_valid(in_cm_valid), .in_record(in_cm_record), .in_full(in_cm_full), .in_hold(in_cm_hold),
        .out_valid(out_cm_valid), .out_record(out_cm_record), .out_full(out_cm_full), .out_hold(out_cm_hold),
        .rej_valid(rej_valid), .rej_record(rej_record), .rej_ready(rej_ready),
        .cm_rx_valid(cm_rx_valid), .cm_tx_valid(cm_tx_valid), .cm_record(cm_record),
        .cm_rx_full(cm_rx_full), .cm_tx_full(cm_tx_full), .cm_taken(cm_taken), .inc_rx_err(inc_rx_err));

    assign mon_cm_valid = cm_taken;
    assign mon_cm       = cm_record;

    wire        queue_mw_valid, queue_mw_ready, queue_mr_valid, queue_mr_ready;
    wire        queue_rc_valid, queue_rc_ready;
    wire [63:0] queue_mw_data, queue_mr_data;

    hv_host host (
        .core_clk(core_clk), .core_rst(core_rst), .cfg_enable(cfg_enable), .tag_epoch(tag_epoch),
        .qreg_wr(qreg_wr), .qreg_addr(qreg_addr), .qreg_wdata(qreg_wdata),
        .qreg_rd_addr(qreg_rd_addr), .qreg_rd_data(qreg_rd_data),
        .cm_rx_valid(cm_rx_valid), .cm_rx_record(cm_record), .cm_rx_full(cm_rx_full),
        .cm_tx_valid(cm_tx_valid), .cm_tx_record(cm_record), .cm_tx_full(cm_tx_full),
        .seq_sent_valid(seq_sent_valid), .seq_sent(seq_sent),
        .il_valid(il_valid), .il_handle(il_handle), .il_len(il_len), .il_data(il_data), .il_ready(il_ready),
        .buf_rd_valid(host_buf_valid), .buf_rd_handle(host_buf_handle), .buf_rd_addr(host_buf_addr),
        .sub_valid(sub_valid), .sub_ready(sub_ready), .sub_peer(sub_peer), .sub_rpc(sub_rpc),
        .sub_msg_pkts(sub_msg_pkts), .sub_msg_bytes(sub_msg_bytes), .sub_buffer(sub_buffer),
        .rxb_valid(rxb_valid), .rxb_queue(rxb_queue), .rxb_handle(rxb_handle), .rxb_size(rxb_size),
        .rxb_used(buffer_use), .rxb_used_queue(buffer_queue),
        .mr_valid(queue_mr_valid), .mr_data(queue_mr_data), .mr_ready(queue_mr_ready),
        .mw_valid(queue_mw_valid), .mw_data(queue_mw_data), .mw_ready(queue_mw_ready),
        .rc_valid(queue_rc_valid), .rc_tag(hl_rc_tag), .rc_data(hl_rc_data), .rc_last(hl_rc_last),
        .rc_ready(queue_rc_ready));

    hv_core_txn txn (
        .clk(core_clk), .rst(core_rst),
        .mover_mw_valid(mover_mw_valid), .mover_mw_data(mover_mw_data), .mover_mw_ready(mover_mw_ready),
        .queue_mw_valid(queue_mw_valid), .queue_mw_data(queue_mw_data), .queue_mw_ready(queue_mw_ready),
        .fetch_mr_valid(fetch_mr_valid), .fetch_mr_data(fetch_mr_data), .fetch_mr_ready(fetch_mr_ready),
        .queue_mr_valid(queue_mr_valid), .queue_mr_data(queue_mr_data), .queue_mr_ready(queue_mr_ready),
        .fetch_rc_valid(fetch_rc_valid), .fetch_rc_ready(fetch_rc_ready),
        .queue_rc_valid(queue_rc_valid), .queue_rc_ready(queue_rc_ready),
        .hl_mw_valid(hl_mw_valid), .hl_mw_data(hl_mw_data), .hl_mw_ready(hl_mw_ready),
        .hl_mr_valid(hl_mr_valid), .hl_mr_data(hl_mr_data), .hl_mr_ready(hl_mr_ready),
        .hl_rc_owed(hl_rc_owed),
        .hl_rc_valid(hl_rc_valid), .hl_rc_tag(hl_rc_tag), .hl_rc_ready(hl_rc_ready));

    // ---------------------------------------------------------------
    // Core counters

    // Engine counters are running totals, and each step is one event
    reg [31:0] beyond_seen, malformed_seen;
    reg [15:0] evict_seen;
    reg [1:0]  unknown_pending, abort_pending;

    wire [2:0] unknown_sum = {1'b0, unknown_pending} + {2'd0, inc_ack_unknown} + {2'd0, inc_ack_missing};
    wire [2:0] abort_sum   = {1'b0, abort_pending} + {2'd0, inc_out_abort} + {2'd0, inc_reject};

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            beyond_seen     <= 32'd0;
            malformed_seen  <= 32'd0;
            evict_seen      <= 16'd0;
            unknown_pending <= 2'd0;
            abort_pending   <= 2'd0;
        end else begin
            beyond_seen     <= in_cnt_beyond;
            malformed_seen  <= in_cnt_malformed;
            evict_seen      <= il_cnt_early_evict;
            unknown_pending <= unknown_sum == 3'd0 ? 2'd0 : unknown_sum[1:0] - 2'd1;
            abort_pending   <= abort_sum == 3'd0 ? 2'd0 : abort_sum[1:0] - 2'd1;
        end

    // IN_DUPLICATE has no event source
    assign count_inc = {inc_bad_peer,
                        in_cnt_malformed != malformed_seen,
                        hl_count_stale,
                        hl_count_retrain,
                        hl_count_replay,
                        hl_count_crc,
                        inc_reject,
                        abort_sum != 3'd0,
                        inc_timeout,
                        inc_retransmit,
                        unknown_sum != 3'd0,
                        inc_rx_err,
                        il_cnt_early_evict != evict_seen,
                        inc_done_hit,
                        1'b0,
                        in_cnt_beyond != beyond_seen,
                        inc_no_lookup,
                        inc_no_buffer,
                        inc_no_slot};

endmodule
/* verilator lint_on SYNCASYNCNET */
