// Host queues

`include "hv_defs.vh"

module hv_host #(
    parameter READ_SPACE = 128
) (
    input  wire                core_clk,
    input  wire                core_rst,
    input  wire                cfg_enable,
    input  wire [1:0]          tag_epoch,

    // queue registers, {queue, index}
    input  wire                qreg_wr,
    input  wire [6:0]          qreg_addr,
    input  wire [31:0]         qreg_wdata,
    input  wire [6:0]          qreg_rd_addr,
    output reg  [31:0]         qreg_rd_data,

    // completion records
    input  wire                cm_rx_valid,
    input  wire [`HV_CM_W-1:0] cm_rx_record,
    output wire                cm_rx_full,
    input  wire                cm_tx_valid,
    input  wire [`HV_CM_W-1:0] cm_tx_record,
    output wire                cm_tx_full,

    // payload mover
    input  wire                seq_sent_valid,
    input  wire [15:0]         seq_sent,
    input  wire                il_valid,
    // only the queue of a handle is used here
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]         il_handle,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [4:0]          il_len,
    input  wire [127:0]        il_data,
    output wire                il_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                buf_rd_valid,
    input  wire [15:0]         buf_rd_handle,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [39:0]         buf_rd_addr,

    // submissions to the outbound side
    output reg                 sub_valid,
    input  wire                sub_ready,
    output reg  [7:0]          sub_peer,
    output reg  [31:0]         sub_rpc,
    output reg  [15:0]         sub_msg_pkts,
    output reg  [23:0]         sub_msg_bytes,
    output reg  [15:0]         sub_buffer,

    // receive buffers for the inbound side
    output wire [39:0]         rxb_count,
    input  wire                rxb_take_valid,
    input  wire [2:0]          rxb_take_queue,
    output reg                 rxb_take_done,
    output reg                 rxb_take_ok,
    output reg  [15:0]         rxb_take_handle,
    output reg  [23:0]         rxb_take_size,

    // host link
    output wire                mr_valid,
    output wire [63:0]         mr_data,
    input  wire                mr_ready,
    output wire                mw_valid,
    output wire [63:0]         mw_data,
    input  wire                mw_ready,
    input  wire                rc_valid,
    input  wire [7:0]          rc_tag,
    input  wire [63:0]         rc_data,
    input  wire                rc_last,
    output wire                rc_ready
);

    // completion record to queue-engine entry,
    // {queue, inline, seq, bytes, rpc, peer, kind, entry}
    /* verilator lint_off UNUSEDSIGNAL */
    function [94:0] cm_pack(input [`HV_CM_W-1:0] record);
        reg [15:0] handle;
        reg        inline;
        begin
            handle  = record[`HV_CM_BUF];
            inline  = record[`HV_CM_KIND] == `HV_CM_RX_DONE && record[`HV_CM_MSG_BYTES] <= 24'd16;
            cm_pack = {record[`HV_CM_QUEUE], inline, record[`HV_CM_SEQ], record[`HV_CM_MSG_BYTES],
                       record[`HV_CM_RPC], record[`HV_CM_PEER], record[`HV_CM_KIND], handle[8:0]};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // first requester after the last one served
    function [3:0] round_robin(input [7:0] req, input [2:0] last);
        integer k;
        reg [2:0] index;
        begin
            round_robin = 4'd0;
            for (k = 8; k >= 1; k = k - 1) begin
                index = last + k[2:0];
                if (req[index])
                    round_robin = {1'b1, index};
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Completion records
    // ------------------------------------------------------------------

    // Inbound records go straight to their engine. Outbound records wait
    // in a FIFO and move when no inbound record takes the same engine.
    reg         rx_on;
    reg  [94:0] rx_entry;
    reg  [94:0] tx_mem [0:15];
    reg  [3:0]  tx_wp;
    reg  [3:0]  tx_rp;
    reg  [4:0]  tx_fill;

    wire [94:0] tx_head = tx_mem[tx_rp];
    wire        tx_on   = tx_fill != 5'd0;
    wire        tx_move = tx_on && !(rx_on && rx_entry[94:92] == tx_head[94:92]);

    assign cm_rx_full = 1'b0;
    assign cm_tx_full = tx_fill[4];

    always @(posedge core_clk)
        if (cm_tx_valid && !cm_tx_full)
            tx_mem[tx_wp] <= cm_pack(cm_tx_record);

    always @(posedge core_clk)
        if (core_rst) begin
            rx_on    <= 1'b0;
            rx_entry <= 95'd0;
            tx_wp    <= 4'd0;
            tx_rp    <= 4'd0;
            tx_fill  <= 5'd0;
        end else begin
            rx_on    <= cm_rx_valid;
            rx_entry <= cm_pack(cm_rx_record);
            if (cm_tx_valid && !cm_tx_full)
                tx_wp <= tx_wp + 4'd1;
            if (tx_move)
                tx_rp <= tx_rp + 4'd1;
            tx_fill <= tx_fill + {4'd0, cm_tx_valid && !cm_tx_full} - {4'd0, tx_move};
        end

    // ------------------------------------------------------------------
    // Mover inputs
    // ------------------------------------------------------------------

    reg  [15:0]  sent;
    reg          il_on;
    reg  [2:0]   il_queue;
    reg  [127:0] il_word;
    wire [7:0]   il_ready_queue;

    assign il_ready = !il_on || il_ready_queue[il_queue];

    // bytes past the inline length read 0
    reg  [127:0] il_masked;
    integer b;
    always @(*)
        for (b = 0; b < 16; b = b + 1)
            il_masked[8*b +: 8] = (b < il_len) ? il_data[8*b +: 8] : 8'd0;

    always @(posedge core_clk)
        if (core_rst) begin
            sent     <= 16'hFFFF;
            il_on    <= 1'b0;
            il_queue <= 3'd0;
            il_word  <= 128'd0;
        end else begin
            if (seq_sent_valid)
                sent <= seq_sent;
            if (il_ready) begin
                il_on    <= il_valid;
                il_queue <= il_handle[15:13];
                il_word  <= il_masked;
            end
        end

    // buffer address, four cycles
    reg         buf_on;
    reg  [8:0]  buf_entry;
    reg  [2:0]  buf_queue_1;
    reg  [2:0]  buf_queue_2;
    reg  [2:0]  buf_queue_3;
    wire [319:0] buf_addr_queue;

    always @(posedge core_clk) begin
        buf_on      <= buf_rd_valid && !core_rst;
        buf_entry   <= buf_rd_handle[8:0];
        buf_queue_1 <= buf_rd_handle[15:13];
        buf_queue_2 <= buf_queue_1;
        buf_queue_3 <= buf_queue_2;
        buf_rd_addr <= buf_addr_queue[40*buf_queue_3 +: 40];
    end

    // ------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------

    reg  [2:0]   qreg_rd_queue;
    wire [255:0] reg_rd_queue;

    always @(posedge core_clk) begin
        qreg_rd_queue <= qreg_rd_addr[6:4];
        qreg_rd_data  <= reg_rd_queue[32*qreg_rd_queue +: 32];
    end

    // ------------------------------------------------------------------
    // Engines
    // ------------------------------------------------------------------

    reg          take_in;
    reg  [2:0]   take_in_queue;
    wire [7:0]   sub_on;
    wire [711:0] sub_desc;
    wire [7:0]   sub_pop;
    wire [7:0]   rxb_ok_queue;
    wire [263:0] rxb_buffer_queue;
    wire [7:0]   mr_req;
    wire [511:0] mr_word;
    wire [7:0]   mr_gnt;
    wire [7:0]   mw_req;
    wire [7:0]   mw_gnt;
    wire [7:0]   mw_on;
    wire [511:0] mw_word;
    wire [7:0]   mw_end;
    wire [7:0]   mw_ready_queue;
    wire         rd_on;
    wire [4:0]   rd_dest;
    wire         rd_end;
    wire [63:0]  rd_word;

    genvar q;
    generate
        for (q = 0; q < 8; q = q + 1) begin : queue
            wire cm_rx_here = rx_on && rx_entry[94:92] == q;
            wire cm_tx_here = tx_move && tx_head[94:92] == q;

            hv_host_queue #(.QUEUE(q)) engine (
                .core_clk     (core_clk),
                .core_rst     (core_rst),
                .cfg_enable   (cfg_enable),
                .tag_epoch    (tag_epoch),
                .reg_in_wr    (qreg_wr && qreg_addr[6:4] == q),
                .reg_in_index (qreg_addr[3:0]),
                .reg_in_wdata (qreg_wdata),
                .reg_rd_index (qreg_rd_addr[3:0]),
                .reg_rd_data  (reg_rd_queue[32*q +: 32]),
                .cm_valid     (cm_rx_here || cm_tx_here),
                .cm_entry     (cm_rx_here ? rx_entry[91:0] : tx_head[91:0]),
                .seq_in_sent  (sent),
                .il_valid     (il_on && il_queue == q),
                .il_data      (il_word),
                .il_ready     (il_ready_queue[q]),
                .sub_valid    (sub_on[q]),
                .sub_desc     (sub_desc[89*q +: 89]),
                .sub_in_pop   (sub_pop[q]),
                .rxb_count    (rxb_count[5*q +: 5]),
                .rxb_take     (take_in && take_in_queue == q),
                .rxb_ok       (rxb_ok_queue[q]),
                .rxb_buffer   (rxb_buffer_queue[33*q +: 33]),
                .buf_rd_on    (buf_on),
                .buf_rd_entry (buf_entry),
                .buf_rd_addr  (buf_addr_queue[40*q +: 40]),
                .mr_req       (mr_req[q]),
                .mr_word      (mr_word[64*q +: 64]),
                .mr_gnt       (mr_gnt[q]),
                .rd_in_valid  (rd_on && rd_dest[4:2] == q),
                .rd_in_ring   (rd_dest[1]),
                .rd_in_slot   (rd_dest[0]),
                .rd_in_last   (rd_end),
                .rd_in_data   (rd_word),
                .mw_req       (mw_req[q]),
                .mw_gnt       (mw_gnt[q]),
                .mw_valid     (mw_on[q]),
                .mw_data      (mw_word[64*q +: 64]),
                .mw_last      (mw_end[q]),
                .mw_ready     (mw_ready_queue[q])
            );
        end
    endgenerate

    hv_host_arb #(.READ_SPACE(READ_SPACE)) arbiter (
        .core_clk    (core_clk),
        .core_rst    (core_rst),
        .mr_req      (mr_req),
        .mr_word     (mr_word),
        .mr_gnt      (mr_gnt),
        .mw_req      (mw_req),
        .mw_gnt      (mw_gnt),
        .mw_valid    (mw_on),
        .mw_data     (mw_word),
        .mw_last     (mw_end),
        .mw_ready    (mw_ready_queue),
        .rd_valid    (rd_on),
        .rd_dest     (rd_dest),
        .rd_last     (rd_end),
        .rd_data     (rd_word),
        .hl_mr_valid (mr_valid),
        .hl_mr_data  (mr_data),
        .hl_mr_ready (mr_ready),
        .hl_mw_valid (mw_valid),
        .hl_mw_data  (mw_data),
        .hl_mw_ready (mw_ready),
        .hl_rc_valid (rc_valid),
        .hl_rc_tag   (rc_tag),
        .hl_rc_data  (rc_data),
        .hl_rc_last  (rc_last),
        .hl_rc_ready (rc_ready)
    );

    // ------------------------------------------------------------------
    // Receive-buffer take, three cycles
    // ------------------------------------------------------------------

    reg        take_on;
    reg  [2:0] take_queue;

    always @(posedge core_clk)
        if (core_rst) begin
            take_in         <= 1'b0;
            take_in_queue   <= 3'd0;
            take_on         <= 1'b0;
            take_queue      <= 3'd0;
            rxb_take_done   <= 1'b0;
            rxb_take_ok     <= 1'b0;
            rxb_take_handle <= 16'd0;
            rxb_take_size   <= 24'd0;
        end else begin
            take_in         <= rxb_take_valid;
            take_in_queue   <= rxb_take_queue;
            take_on         <= take_in;
            take_queue      <= take_in_queue;
            rxb_take_done   <= take_on;
            rxb_take_ok     <= take_on && rxb_ok_queue[take_queue];
            rxb_take_handle <= {take_queue, 4'd0, rxb_buffer_queue[33*take_queue +: 9]};
            rxb_take_size   <= rxb_buffer_queue[33*take_queue + 9 +: 24];
        end

    // ------------------------------------------------------------------
    // Submissions, round-robin over the engines
    // ------------------------------------------------------------------

    // The pick is registered, and an engine pops a cycle after it is
    // told, so a load is followed by two cycles without one.
    reg  [2:0]  sub_last_served;
    reg  [2:0]  sub_pick;
    reg         sub_pick_on;
    reg  [1:0]  sub_rest;
    wire [3:0]  sub_next = round_robin(sub_on, sub_last_served);
    wire        sub_load = sub_pick_on && sub_rest == 2'b00 && (!sub_valid || sub_ready);
    wire [88:0] sub_head = sub_desc[89*sub_pick +: 89];

    assign sub_pop = {7'd0, sub_load} << sub_pick;

    always @(posedge core_clk)
        if (core_rst) begin
            sub_last_served <= 3'd7;
            sub_pick        <= 3'd0;
            sub_pick_on     <= 1'b0;
            sub_rest        <= 2'b00;
            sub_valid       <= 1'b0;
            sub_peer        <= 8'd0;
            sub_rpc         <= 32'd0;
            sub_msg_pkts    <= 16'd0;
            sub_msg_bytes   <= 24'd0;
            sub_buffer      <= 16'd0;
        end else begin
            sub_pick    <= sub_next[2:0];
            sub_pick_on <= sub_next[3];
            sub_rest    <= {sub_rest[0], sub_load};
            if (sub_load) begin
                sub_last_served <= sub_pick;
                sub_valid       <= 1'b1;
                sub_buffer      <= {sub_pick, 4'd0, sub_head[8:0]};
                sub_peer        <= sub_head[16:9];
                sub_msg_pkts    <= sub_head[32:17];
                sub_rpc         <= sub_head[64:33];
                sub_msg_bytes   <= sub_head[88:65];
            end else if (sub_ready) begin
                sub_valid <= 1'b0;
            end
        end

endmodule
