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
    output wire [31:0]         qreg_rd_data,

    // completion records, bits 127:101 are 0
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                cm_rx_valid,
    input  wire [`HV_CM_W-1:0] cm_rx_record,
    output wire                cm_rx_full,
    input  wire                cm_tx_valid,
    input  wire [`HV_CM_W-1:0] cm_tx_record,
    output wire                cm_tx_full,
    /* verilator lint_on UNUSEDSIGNAL */

    // payload mover
    input  wire                seq_sent_valid,
    input  wire [15:0]         seq_sent,
    input  wire                il_valid,
    // only the queue and entry of a handle are used here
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
    output wire [39:0]         buf_rd_addr,

    // submissions to the outbound side
    output reg                 sub_valid,
    input  wire                sub_ready,
    output reg  [7:0]          sub_peer,
    output reg  [31:0]         sub_rpc,
    output reg  [15:0]         sub_msg_pkts,
    output reg  [23:0]         sub_msg_bytes,
    output reg  [15:0]         sub_buffer,

    // receive buffers for the inbound side, each handed over as it arrives
    output wire                rxb_valid,
    output wire [2:0]          rxb_queue,
    output wire [15:0]         rxb_handle,
    output wire [23:0]         rxb_size,
    input  wire                rxb_used,
    input  wire [2:0]          rxb_used_queue,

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

    localparam POOL_LOG2 = 6;
    localparam SUB_LOG2  = 5;

    // ------------------------------------------------------------------
    // Completion records
    // ------------------------------------------------------------------

    // A record is taken whenever the pool has a free slot, an inbound one
    // first. The producers wait upstream, so nothing is dropped here.
    wire [POOL_LOG2:0] pool_free;
    wire               pool_room = pool_free != 0 && !core_rst;

    // the handle's queue bits repeat the record's queue
    /* verilator lint_off UNUSEDSIGNAL */
    wire [100:0] record = cm_rx_valid ? cm_rx_record[100:0] : cm_tx_record[100:0];
    /* verilator lint_on UNUSEDSIGNAL */

    wire rec_on = (cm_rx_valid || cm_tx_valid) && pool_room;

    assign cm_rx_full = !pool_room;
    assign cm_tx_full = !pool_room || cm_rx_valid;

    // ------------------------------------------------------------------
    // Mover reports
    // ------------------------------------------------------------------

    reg  [15:0]  sent;
    reg  [127:0] il_masked;

    always @(posedge core_clk)
        if (core_rst)
            sent <= 16'hFFFF;
        else if (seq_sent_valid)
            sent <= seq_sent;

    // bytes past the inline length read 0
    integer b;
    always @(*)
        for (b = 0; b < 16; b = b + 1)
            il_masked[8*b +: 8] = (b < il_len) ? il_data[8*b +: 8] : 8'd0;

    // ------------------------------------------------------------------
    // Queue register writes
    // ------------------------------------------------------------------

    // The register block leaves at least 20 cycles between queue register
    // writes, so one waiting write is enough.
    reg         hw_valid;
    reg  [6:0]  hw_addr;
    reg  [31:0] hw_wdata;
    wire        hw_taken;

    always @(posedge core_clk)
        if (core_rst) begin
            hw_valid <= 1'b0;
            hw_addr  <= 7'd0;
            hw_wdata <= 32'd0;
        end else if (qreg_wr) begin
            hw_valid <= 1'b1;
            hw_addr  <= qreg_addr;
            hw_wdata <= qreg_wdata;
        end else if (hw_taken) begin
            hw_valid <= 1'b0;
        end

    // ------------------------------------------------------------------
    // Engine, completion store and buffer table
    // ------------------------------------------------------------------

    wire        rd_on;
    wire [4:0]  rd_dest;
    wire        rd_end;
    wire [63:0] rd_word;
    wire        rd_take;
    wire        desc_done;
    wire        sub_pop;

    // The engine hears of read data and buffer uses a cycle late, which
    // only delays a fetch.
    reg         pop_seen;
    reg  [2:0]  pop_queue;
    reg         word_seen;
    reg         last_seen;
    reg         done_seen;
    reg  [4:0]  done_dest;

    wire [7:0]  cpl_waiting;
    wire [2:0]  cpl_queue;
    wire [7:0]  cpl_count;
    wire        wo_busy;
    wire        batch_valid;
    wire [2:0]  batch_queue;
    wire [3:0]  batch_n;
    wire [39:0] batch_addr;
    wire        batch_phase;

    hv_host_queue #(.READ_SPACE(READ_SPACE)) engine (
        .core_clk      (core_clk),
        .core_rst      (core_rst),
        .cfg_enable    (cfg_enable),
        .tag_epoch     (tag_epoch),
        .hw_valid      (hw_valid),
        .hw_queue      (hw_addr[6:4]),
        .hw_index      (hw_addr[3:0]),
        .hw_wdata      (hw_wdata),
        .hw_taken      (hw_taken),
        .rd_addr       (qreg_rd_addr),
        .rd_data       (qreg_rd_data),
        .mr_valid      (mr_valid),
        .mr_data       (mr_data),
        .mr_ready      (mr_ready),
        .rc_word       (word_seen),
        .rc_last       (last_seen),
        .done_valid    (done_seen),
        .done_queue    (done_dest[4:2]),
        .done_ring     (done_dest[1]),
        .done_slot     (done_dest[0]),
        .sub_pop       (sub_pop),
        .rxb_pop       (pop_seen),
        .rxb_pop_queue (pop_queue),
        .cpl_waiting   (cpl_waiting),
        .cpl_queue     (cpl_queue),
        .cpl_count     (cpl_count),
        .wo_busy       (wo_busy),
        .batch_valid   (batch_valid),
        .batch_queue   (batch_queue),
        .batch_n       (batch_n),
        .batch_addr    (batch_addr),
        .batch_phase   (batch_phase)
    );

    wire        cookie_req;
    wire [11:0] cookie_handle;
    wire        cookie_gnt;
    wire [31:0] cookie;
    wire        free_valid;
    wire [11:0] free_handle;
    wire        free_ready;
    wire        wo_valid;
    wire [63:0] wo_data;
    wire        wo_ready;

    hv_host_cpl #(.POOL_LOG2(POOL_LOG2)) completions (
        .core_clk      (core_clk),
        .core_rst      (core_rst),
        .rec_valid     (rec_on),
        .rec_kind      (record[`HV_CM_KIND]),
        .rec_queue     (record[`HV_CM_QUEUE]),
        .rec_peer      (record[`HV_CM_PEER]),
        .rec_rpc       (record[`HV_CM_RPC]),
        .rec_bytes     (record[`HV_CM_MSG_BYTES]),
        .rec_entry     (record[77:69]),
        .rec_seq       (record[`HV_CM_SEQ]),
        .free_count    (pool_free),
        .sent          (sent),
        .il_valid      (il_valid),
        .il_handle     ({il_handle[15:13], il_handle[8:0]}),
        .il_data       (il_masked),
        .il_ready      (il_ready),
        .waiting       (cpl_waiting),
        .count_queue   (cpl_queue),
        .count_value   (cpl_count),
        .batch_valid   (batch_valid),
        .batch_queue   (batch_queue),
        .batch_n       (batch_n),
        .batch_addr    (batch_addr),
        .batch_phase   (batch_phase),
        .busy          (wo_busy),
        .cookie_req    (cookie_req),
        .cookie_handle (cookie_handle),
        .cookie_gnt    (cookie_gnt),
        .cookie        (cookie),
        .free_valid    (free_valid),
        .free_handle   (free_handle),
        .free_ready    (free_ready),
        .mw_valid      (wo_valid),
        .mw_data       (wo_data),
        .mw_ready      (wo_ready)
    );

    wire        fill_valid;
    wire [11:0] fill_handle;
    wire [71:0] fill_data;
    wire [7:0]  spare_ready;
    wire        spare_take;
    wire [8:0]  spare_entry;

    hv_host_table buffers (
        .core_clk      (core_clk),
        .core_rst      (core_rst),
        .buf_valid     (buf_rd_valid),
        .buf_handle    ({buf_rd_handle[15:13], buf_rd_handle[8:0]}),
        .buf_addr      (buf_rd_addr),
        .fill_valid    (fill_valid),
        .fill_handle   (fill_handle),
        .fill_data     (fill_data),
        .spare_ready   (spare_ready),
        .spare_take    (spare_take),
        .spare_queue   (rd_dest[4:2]),
        .spare_entry   (spare_entry),
        .cookie_req    (cookie_req),
        .cookie_handle (cookie_handle),
        .cookie_gnt    (cookie_gnt),
        .cookie        (cookie),
        .free_valid    (free_valid),
        .free_handle   (free_handle),
        .free_ready    (free_ready)
    );

    hv_host_arb link (
        .core_clk    (core_clk),
        .core_rst    (core_rst),
        .mw_valid    (wo_valid),
        .mw_data     (wo_data),
        .mw_ready    (wo_ready),
        .rd_valid    (rd_on),
        .rd_dest     (rd_dest),
        .rd_last     (rd_end),
        .rd_data     (rd_word),
        .rd_take     (rd_take),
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
    // Descriptor intake
    // ------------------------------------------------------------------

    // A read returns whole descriptors, four words for a submission and two
    // for a receive buffer. The last word waits for a free table entry.
    reg  [1:0]  word_count;
    reg  [7:0]  d_peer;
    reg  [15:0] d_packets;
    reg  [31:0] d_rpc;
    reg  [23:0] d_bytes;
    reg  [39:0] d_addr;

    wire        rd_ring  = rd_dest[1];
    wire        rd_final = rd_ring ? word_count[0] : word_count == 2'd3;
    wire [2:0]  rd_queue = rd_dest[4:2];

    assign rd_take    = rd_on && (!rd_final || spare_ready[rd_queue]);
    assign spare_take = rd_on && rd_final && spare_ready[rd_queue];
    assign desc_done  = rd_on && rd_take && rd_end;

    // A finished descriptor is written to the table and its FIFO a cycle
    // after its last word.
    reg         fill_on;
    reg         fill_ring;
    reg  [2:0]  fill_queue;
    reg  [8:0]  fill_entry;
    reg  [71:0] fill_word;
    reg  [79:0] fill_sub;
    reg  [23:0] fill_size;

    wire sq_end = fill_on && !fill_ring;
    wire rb_end = fill_on && fill_ring;

    assign fill_valid  = fill_on;
    assign fill_handle = {fill_queue, fill_entry};
    assign fill_data   = fill_word;

    always @(posedge core_clk) begin
        fill_on <= spare_take && !core_rst;
        if (spare_take) begin
            fill_ring  <= rd_ring;
            fill_queue <= rd_queue;
            fill_entry <= spare_entry;
            fill_word  <= {rd_ring ? rd_word[63:32] : rd_word[31:0], d_addr};
            fill_sub   <= {d_bytes, d_rpc, d_packets, d_peer};
            fill_size  <= rd_word[23:0];
        end
    end

    always @(posedge core_clk) begin
        pop_seen  <= rxb_used && !core_rst;
        pop_queue <= rxb_used_queue;
        word_seen <= rd_on && rd_take && !core_rst;
        last_seen <= rd_end;
        done_seen <= desc_done && !core_rst;
        done_dest <= rd_dest;
    end

    always @(posedge core_clk)
        if (core_rst)
            word_count <= 2'd0;
        else if (rd_on && rd_take)
            word_count <= rd_end ? 2'd0 : (rd_ring ? {1'b0, !word_count[0]} : word_count + 2'd1);

    always @(posedge core_clk)
        if (rd_on && rd_take) begin
            if (!rd_ring && word_count == 2'd0) begin
                d_peer    <= rd_word[7:0];
                d_packets <= rd_word[31:16];
                d_rpc     <= rd_word[63:32];
            end
            if (!rd_ring && word_count == 2'd1)
                d_bytes <= rd_word[23:0];
            if (rd_ring ? !word_count[0] : word_count == 2'd2)
                d_addr <= rd_word[39:0];
        end

    // ------------------------------------------------------------------
    // Submissions, in arrival order
    // ------------------------------------------------------------------

    reg  [91:0]        sub_mem [0:(1<<SUB_LOG2)-1];
    reg  [SUB_LOG2-1:0] sub_wp;
    reg  [SUB_LOG2-1:0] sub_rp;
    reg  [SUB_LOG2:0]   sub_fill;
    wire [91:0]        sub_head = sub_mem[sub_rp];

    assign sub_pop = sub_fill != 0 && (!sub_valid || sub_ready);

    always @(posedge core_clk)
        if (sq_end)
            sub_mem[sub_wp] <= {fill_sub, fill_queue, fill_entry};

    always @(posedge core_clk)
        if (core_rst) begin
            sub_wp        <= {SUB_LOG2{1'b0}};
            sub_rp        <= {SUB_LOG2{1'b0}};
            sub_fill      <= {SUB_LOG2+1{1'b0}};
            sub_valid     <= 1'b0;
            sub_peer      <= 8'd0;
            sub_rpc       <= 32'd0;
            sub_msg_pkts  <= 16'd0;
            sub_msg_bytes <= 24'd0;
            sub_buffer    <= 16'd0;
        end else begin
            if (sq_end)
                sub_wp <= sub_wp + 1'b1;
            if (sub_pop)
                sub_rp <= sub_rp + 1'b1;
            sub_fill <= sub_fill + {{SUB_LOG2{1'b0}}, sq_end} - {{SUB_LOG2{1'b0}}, sub_pop};
            if (sub_pop) begin
                sub_valid     <= 1'b1;
                sub_buffer    <= {sub_head[11:9], 4'd0, sub_head[8:0]};
                sub_peer      <= sub_head[19:12];
                sub_msg_pkts  <= sub_head[35:20];
                sub_rpc       <= sub_head[67:36];
                sub_msg_bytes <= sub_head[91:68];
            end else if (sub_ready) begin
                sub_valid <= 1'b0;
            end
        end

    // ------------------------------------------------------------------
    // Receive buffers
    // ------------------------------------------------------------------

    // The core keeps the buffers in fetch order and reports each use, which
    // frees its place for the next fetch.
    assign rxb_valid  = rb_end;
    assign rxb_queue  = fill_queue;
    assign rxb_handle = {fill_queue, 4'd0, fill_entry};
    assign rxb_size   = fill_size;

endmodule
