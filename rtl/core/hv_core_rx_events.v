// Inbound lookup and engine events

`include "hv_defs.vh"

module hv_core_rx_events (
    input  wire                  clk,
    input  wire                  rst,

    // DATA events from the port arbiter, with the buffers announced by then
    input  wire                  in_valid,
    input  wire                  in_drop,
    input  wire [`HV_EV_W-1:0]   in_event,
    input  wire [39:0]           in_announced,
    input  wire                  pl_hold,
    output wire                  data_room,

    // peer attributes {valid, queue, port}
    output wire [7:0]            attr_peer,
    input  wire [5:0]            attr,

    // inbound lookup
    output reg                   req_valid,
    input  wire                  req_ready,
    output reg  [1:0]            req_op,
    output reg  [7:0]            req_peer,
    output reg  [31:0]           req_rpc,
    output reg  [15:0]           req_count,
    output reg                   req_abort,
    output reg                   req_record,
    output reg  [15:0]           req_tag,
    input  wire                  res_valid,
    input  wire [2:0]            res_kind,
    input  wire [1:0]            res_reason,
    input  wire [10:0]           res_slot,
    input  wire [15:0]           res_count,
    input  wire                  res_abort,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]           res_tag,
    /* verilator lint_on UNUSEDSIGNAL */

    // receive buffers
    output wire                  use_valid,
    output wire [2:0]            use_queue,
    input  wire [39:0]           use_head,

    // slot releases from the engine
    input  wire                  rel_valid,
    input  wire [39:0]           rel_key,
    input  wire [15:0]           rel_count,
    input  wire                  rel_abort,
    output wire                  rel_full,

    // grant raises and timer expiries
    input  wire                  grant_valid,
    input  wire [10:0]           grant_slot,
    output wire                  grant_room,
    input  wire                  exp_valid,
    input  wire [10:0]           exp_slot,
    input  wire [7:0]            exp_gen,
    output wire                  exp_ready,

    // inbound engine
    output reg                   ev_valid,
    output reg  [`HV_IE_W-1:0]   ev_data,

    // counter events
    output reg                   inc_no_slot,
    output reg                   inc_no_buffer,
    output reg                   inc_no_lookup,
    output reg                   inc_done_hit,
    output reg                   inc_bad_peer
);

    localparam [1:0] OP_FIND   = 2'd0;
    localparam [1:0] OP_INSERT = 2'd1;
    localparam [1:0] OP_DELETE = 2'd2;

    localparam [2:0] L_HIT  = 3'd0;
    localparam [2:0] L_NEW  = 3'd1;
    localparam [2:0] L_DONE = 3'd2;

    localparam [1:0] R_NOSLOT = 2'd1;
    localparam [1:0] R_FULL   = 2'd2;


    // Input queue: {announced, drop, event}
    localparam IN_W = 40 + 1 + `HV_EV_W;

    wire [IN_W-1:0] queue_head;
    wire            queue_empty;
    wire [3:0]      queue_count;
    wire            queue_pop;

    hv_core_fifo #(.WIDTH(IN_W), .DEPTH_LOG2(3)) data_queue (
        .clk(clk), .rst(rst),
        .push(in_valid), .push_data({in_announced, in_drop, in_event}),
        .pop(queue_pop), .head(queue_head), .empty(queue_empty), .count(queue_count));

    // Leave room for the event that the arbiter registers in this cycle
    assign data_room = ~pl_hold & queue_count < 4'd6;

    wire [`HV_EV_W-1:0] head_event = queue_head[`HV_EV_W-1:0];
    assign attr_peer = head_event[`HV_EV_PEER];

    // Issue stage, the event with its peer attributes
    reg                 s1_valid;
    reg                 s1_drop;
    reg                 s1_peer_valid;
    reg  [2:0]          s1_queue;
    reg  [1:0]          s1_egress;
    reg  [39:0]         s1_announced;
    reg  [`HV_EV_W-1:0] s1_event;

    // Lookup request sources, builder deletes first
    wire        undo_empty;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  undo_count;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [56:0] undo_head;
    wire        undo_pop;
    reg         undo_push;
    reg  [56:0] undo_data;

    wire        rel_empty;
    wire [4:0]  rel_fill;
    wire [56:0] rel_head;
    wire        rel_pop;

    hv_core_fifo #(.WIDTH(57), .DEPTH_LOG2(3)) undo_queue (
        .clk(clk), .rst(rst),
        .push(undo_push), .push_data(undo_data),
        .pop(undo_pop), .head(undo_head), .empty(undo_empty), .count(undo_count));

    hv_core_fifo #(.WIDTH(57), .DEPTH_LOG2(4)) release_queue (
        .clk(clk), .rst(rst),
        .push(rel_valid), .push_data({rel_abort, rel_count, rel_key}),
        .pop(rel_pop), .head(rel_head), .empty(rel_empty), .count(rel_fill));

    assign rel_full = rel_fill >= 5'd14;

    wire request_free = ~req_valid | req_ready;
    wire issue_undo   = request_free & ~undo_empty;
    wire issue_data   = request_free & undo_empty & s1_valid;
    wire issue_rel    = request_free & undo_empty & ~s1_valid & ~rel_empty;

    assign undo_pop  = issue_undo;
    assign rel_pop   = issue_rel;
    assign queue_pop = ~queue_empty & (~s1_valid | issue_data);

    // Ring of events in flight through the lookup, in issue order
    localparam RING_W = 5 + 2 + 3 + 1 + 1 + `HV_EV_W;

    (* ram_style = "distributed" *) reg [RING_W-1:0] ring [0:15];
    reg [3:0] ring_at;

    // An INSERT only when the queue had a buffer when the event was seen
    wire [4:0] s1_snapshot   = s1_announced[5*s1_queue +: 5];
    reg  [4:0] consumed [0:7];
    wire       s1_may_insert = s1_peer_valid & ~s1_drop & (s1_snapshot != consumed[s1_queue]);

    always @(posedge clk or posedge rst)
        if (rst) begin
            s1_valid  <= 1'b0;
            req_valid <= 1'b0;
            ring_at   <= 4'd0;
        end else begin
            if (queue_pop)
                s1_valid <= 1'b1;
            else if (issue_data)
                s1_valid <= 1'b0;
            if (request_free)
                req_valid <= issue_undo | issue_data | issue_rel;
            if (issue_data)
                ring_at <= ring_at + 4'd1;
        end

    always @(posedge clk) begin
        if (queue_pop) begin
            s1_event      <= head_event;
            s1_drop       <= queue_head[`HV_EV_W];
            s1_announced  <= queue_head[IN_W-1 -: 40];
            s1_peer_valid <= attr[5];
            s1_queue      <= attr[4:2];
            s1_egress     <= attr[1:0];
        end

        if (issue_data)
            ring[ring_at] <= {s1_snapshot, s1_egress, s1_queue, s1_peer_valid, s1_drop, s1_event};

        if (request_free) begin
            if (issue_undo) begin
                req_op     <= OP_DELETE;
                {req_abort, req_count, req_peer, req_rpc} <= undo_head[56:0];
                req_record <= undo_head[16 + 40];
                req_tag    <= 16'd0;
            end else if (issue_data) begin
                req_op     <= s1_may_insert ? OP_INSERT : OP_FIND;
                req_peer   <= s1_event[`HV_EV_PEER];
                req_rpc    <= s1_event[`HV_EV_RPC];
                req_count  <= 16'd0;
                req_abort  <= 1'b0;
                req_record <= 1'b0;
                req_tag    <= {11'd0, 1'b1, ring_at};
            end else begin
                req_op     <= OP_DELETE;
                {req_abort, req_count, req_peer, req_rpc} <= rel_head;
                req_record <= 1'b1;
                req_tag    <= 16'd0;
            end
        end
    end

    // Result of a DATA lookup, with its event from the ring
    wire [RING_W-1:0]   found       = ring[res_tag[3:0]];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [`HV_EV_W-1:0] r_event     = found[`HV_EV_W-1:0];
    /* verilator lint_on UNUSEDSIGNAL */
    wire                r_drop      = found[`HV_EV_W];
    wire                r_peer_ok   = found[`HV_EV_W + 1];
    wire [2:0]          r_queue     = found[`HV_EV_W + 2 +: 3];
    wire [1:0]          r_egress    = found[`HV_EV_W + 5 +: 2];
    wire [4:0]          r_snapshot  = found[`HV_EV_W + 7 +: 5];
    wire                r_data      = res_valid & res_tag[4];

    assign use_queue = r_queue;

    wire [15:0] head_handle = use_head[15:0];
    wire [23:0] head_size   = use_head[39:16];
    wire        r_buffer    = r_snapshot != consumed[r_queue];
    wire        r_usable    = r_data & ~r_drop & r_peer_ok;
    wire        r_new       = r_usable & res_kind == L_NEW;
    wire        r_too_long  = r_event[`HV_EV_MSG_BYTES] > head_size;

    reg [2:0] r_kind;
    always @(*) begin
        if (!r_usable)
            r_kind = `HV_IE_NO_SLOT;
        else if (res_kind == L_HIT)
            r_kind = `HV_IE_DATA;
        else if (res_kind == L_DONE)
            r_kind = `HV_IE_DONE_HIT;
        else if (res_kind == L_NEW && r_buffer)
            r_kind = r_too_long ? `HV_IE_DONE_HIT : `HV_IE_INSERT_DATA;
        else
            r_kind = `HV_IE_NO_SLOT;
    end

    wire r_take   = r_new & r_buffer;
    wire r_reject = r_take & r_too_long;

    assign use_valid = r_take;

    // Engine event in the inbound engine's own layout
    reg [`HV_IE_W-1:0] r_record;
    always @(*) begin
        r_record                   = {`HV_IE_W{1'b0}};
        r_record[`HV_IE_KIND]      = r_kind;
        r_record[`HV_IE_SLOT]      = res_slot;
        r_record[`HV_IE_PORT]      = r_event[`HV_EV_PORT];
        r_record[`HV_IE_ACK_PORT]  = r_egress;
        r_record[`HV_IE_PEER]      = r_event[`HV_EV_PEER];
        r_record[`HV_IE_FLAGS]     = r_event[`HV_EV_FLAGS];
        r_record[`HV_IE_RPC]       = r_event[`HV_EV_RPC];
        r_record[`HV_IE_IDX]       = r_event[`HV_EV_IDX];
        r_record[`HV_IE_PAYLEN]    = r_event[`HV_EV_PAYLEN];
        r_record[`HV_IE_HANDLE]    = r_event[`HV_EV_HANDLE];
        r_record[`HV_IE_MSG_PKTS]  = r_event[`HV_EV_MSG_PKTS];
        r_record[`HV_IE_MSG_BYTES] = r_event[`HV_EV_MSG_BYTES];
        r_record[`HV_IE_BUF]       = head_handle;
        r_record[`HV_IE_QUEUE]     = r_queue;
        r_record[`HV_IE_FINAL]     = r_reject ? 16'd0 : res_count;
        r_record[`HV_IE_ABORTED]   = r_reject | res_abort;
        r_record[`HV_IE_REJECT]    = r_reject;
        r_record[`HV_IE_OFFSET]    = r_event[`HV_EV_OFFSET];
    end

    // Grant raises wait while a DATA event takes the engine
    wire        grant_empty;
    wire [4:0]  grant_fill;
    wire [10:0] grant_head;
    wire        grant_pop = ~r_data & ~grant_empty;

    hv_core_fifo #(.WIDTH(11), .DEPTH_LOG2(4)) grant_queue (
        .clk(clk), .rst(rst),
        .push(grant_valid), .push_data(grant_slot),
        .pop(grant_pop), .head(grant_head), .empty(grant_empty), .count(grant_fill));

    // The scheduler serves up to five cycles after it sampled the room
    assign grant_room = grant_fill < 5'd8;
    assign exp_ready  = ~r_data & grant_empty;

    integer q;
    always @(posedge clk or posedge rst)
        if (rst) begin
            ev_valid      <= 1'b0;
            undo_push     <= 1'b0;
            inc_no_slot   <= 1'b0;
            inc_no_buffer <= 1'b0;
            inc_no_lookup <= 1'b0;
            inc_done_hit  <= 1'b0;
            inc_bad_peer  <= 1'b0;
            for (q = 0; q < 8; q = q + 1)
                consumed[q] <= 5'd0;
        end else begin
            ev_valid  <= r_data | ~grant_empty | exp_valid;
            if (r_take)
                consumed[r_queue] <= consumed[r_queue] + 5'd1;

            // A new entry without a buffer is taken out again, and a message
            // longer than its buffer leaves an aborted done entry behind
            undo_push <= r_new & (~r_buffer | r_too_long);

            inc_no_slot   <= r_usable & res_kind != L_HIT & res_kind != L_DONE & res_kind != L_NEW &
                             res_reason == R_NOSLOT;
            inc_no_lookup <= r_usable & res_kind != L_HIT & res_kind != L_DONE & res_kind != L_NEW &
                             res_reason == R_FULL;
            inc_no_buffer <= r_usable & ((res_kind == L_NEW & ~r_buffer) |
                                         (res_kind != L_HIT & res_kind != L_DONE & res_kind != L_NEW &
                                          res_reason != R_NOSLOT & res_reason != R_FULL));
            inc_done_hit  <= r_usable & res_kind == L_DONE;
            inc_bad_peer  <= r_data & ~r_drop & ~r_peer_ok;
        end

    always @(posedge clk) begin
        undo_data <= {r_too_long & r_buffer, 16'd0, r_event[`HV_EV_PEER], r_event[`HV_EV_RPC]};
        if (r_data) begin
            ev_data <= r_record;
        end else begin
            ev_data                 <= {`HV_IE_W{1'b0}};
            ev_data[`HV_IE_KIND]    <= grant_empty ? `HV_IE_TIMER : `HV_IE_GRANT;
            ev_data[`HV_IE_SLOT]    <= grant_empty ? exp_slot : grant_head;
            ev_data[`HV_IE_GEN]     <= grant_empty ? exp_gen : 8'd0;
        end
    end

endmodule
