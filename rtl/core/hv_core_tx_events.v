// Outbound lookup, acknowledgments and submissions

`include "hv_defs.vh"

module hv_core_tx_events (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  enable,

    // ACK events from the port arbiter
    input  wire                  in_valid,
    input  wire [`HV_EV_W-1:0]   in_event,
    output wire                  ack_room,

    // descriptors from the queue engines
    input  wire                  sub_valid,
    output wire                  sub_ready,
    input  wire [7:0]            sub_peer,
    input  wire [31:0]           sub_rpc,
    input  wire [15:0]           sub_msg_pkts,
    input  wire [23:0]           sub_msg_bytes,
    input  wire [15:0]           sub_buffer,
    output wire                  mon_sub_valid,
    output wire [106:0]          mon_sub,

    // peer attributes {valid, queue, port}
    output wire [7:0]            attr_peer,
    // the queue field is not needed for a descriptor
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [5:0]            attr,
    /* verilator lint_on UNUSEDSIGNAL */

    // outbound lookup
    output reg                   req_valid,
    input  wire                  req_ready,
    output reg  [1:0]            req_op,
    output reg  [7:0]            req_peer,
    output reg  [31:0]           req_rpc,
    output reg  [15:0]           req_tag,
    input  wire                  res_valid,
    input  wire [2:0]            res_kind,
    input  wire [10:0]           res_slot,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]           res_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [11:0]           free_slots,

    // outbound engine
    output reg                   ack_valid,
    output reg  [10:0]           ack_slot,
    output reg  [`HV_EV_W-1:0]   ack_event,
    output reg                   eng_sub_valid,
    input  wire                  eng_sub_ready,
    output reg  [10:0]           eng_sub_slot,
    output reg  [7:0]            eng_sub_peer,
    output reg  [31:0]           eng_sub_rpc,
    output reg  [1:0]            eng_sub_port,
    output reg  [15:0]           eng_sub_msg_pkts,
    output reg  [23:0]           eng_sub_msg_bytes,
    output reg  [15:0]           eng_sub_buffer,

    // slot releases from the engine
    input  wire                  rel_valid,
    input  wire [39:0]           rel_key,
    output wire                  rel_full,

    // descriptors ended at once
    output reg                   rej_valid,
    output wire [`HV_CM_W-1:0]   rej_record,
    input  wire                  rej_ready,

    // counter events
    output reg                   inc_ack_unknown,
    output reg                   inc_reject
);

    localparam [1:0] OP_FIND   = 2'd0;
    localparam [1:0] OP_INSERT = 2'd1;
    localparam [1:0] OP_DELETE = 2'd2;

    localparam [2:0] L_HIT = 3'd0;
    localparam [2:0] L_NEW = 3'd1;

    localparam [2:0] S_IDLE   = 3'd0;
    localparam [2:0] S_CHECK  = 3'd1;
    localparam [2:0] S_ISSUE  = 3'd2;
    localparam [2:0] S_WAIT   = 3'd3;
    localparam [2:0] S_OFFER  = 3'd4;
    localparam [2:0] S_REJECT = 3'd5;

    // ACK events wait here for the lookup
    wire [`HV_EV_W-1:0] ack_head;
    wire                ack_empty;
    wire [3:0]          ack_count;
    wire                ack_pop;

    hv_core_fifo #(.WIDTH(`HV_EV_W), .DEPTH_LOG2(3)) ack_queue (
        .clk(clk), .rst(rst),
        .push(in_valid), .push_data(in_event),
        .pop(ack_pop), .head(ack_head), .empty(ack_empty), .count(ack_count));

    assign ack_room = ack_count < 4'd6;

    // Releases go last
    wire [39:0] rel_head;
    wire        rel_empty;
    wire [4:0]  rel_fill;
    wire        rel_pop;

    hv_core_fifo #(.WIDTH(40), .DEPTH_LOG2(4)) release_queue (
        .clk(clk), .rst(rst),
        .push(rel_valid), .push_data(rel_key),
        .pop(rel_pop), .head(rel_head), .empty(rel_empty), .count(rel_fill));

    assign rel_full = rel_fill >= 5'd14;

    // Descriptor being checked
    reg  [2:0]  state;
    reg  [7:0]  d_peer;
    reg  [31:0] d_rpc;
    reg  [15:0] d_pkts;
    reg  [23:0] d_bytes;
    reg  [15:0] d_buffer;
    reg  [1:0]  d_port;

    // Hold descriptors while no slot can be handed out. A freed slot comes
    // back only from the fourth lookup operation after its delete.
    assign sub_ready     = state == S_IDLE && enable && free_slots > 12'd4;
    assign mon_sub_valid = sub_valid & sub_ready;
    assign mon_sub       = {sub_buffer, sub_msg_bytes, sub_rpc, sub_msg_pkts, 8'd0, sub_peer, sub_buffer[15:13]};
    assign attr_peer     = d_peer;

    // The packet count must be ceil(bytes / 1456), checked with adds only
    wire [27:0] pkts_bytes = {2'd0, d_pkts, 10'd0} + {4'd0, d_pkts, 8'd0} + {5'd0, d_pkts, 7'd0} +
                             {7'd0, d_pkts, 5'd0} + {8'd0, d_pkts, 4'd0};
    wire [27:0] pkts_below = pkts_bytes - 28'd1456;
    wire        count_ok   = d_pkts != 16'd0 && d_bytes != 24'd0 &&
                             pkts_bytes >= {4'd0, d_bytes} && pkts_below < {4'd0, d_bytes};

    // Lookup requests: ACKs, then the descriptor, then releases
    wire request_free = ~req_valid | req_ready;
    wire issue_ack    = request_free & ~ack_empty;
    wire issue_sub    = request_free & ack_empty & state == S_ISSUE;
    wire issue_rel    = request_free & ack_empty & state != S_ISSUE & ~rel_empty;

    assign ack_pop = issue_ack;
    assign rel_pop = issue_rel;

    (* ram_style = "distributed" *) reg [`HV_EV_W-1:0] ring [0:15];
    reg [3:0] ring_at;

    always @(posedge clk or posedge rst)
        if (rst) begin
            req_valid <= 1'b0;
            ring_at   <= 4'd0;
        end else begin
            if (request_free)
                req_valid <= issue_ack | issue_sub | issue_rel;
            if (issue_ack)
                ring_at <= ring_at + 4'd1;
        end

    always @(posedge clk) begin
        if (issue_ack)
            ring[ring_at] <= ack_head;
        if (request_free) begin
            if (issue_ack) begin
                req_op   <= OP_FIND;
                req_peer <= ack_head[`HV_EV_PEER];
                req_rpc  <= ack_head[`HV_EV_RPC];
                req_tag  <= {10'd0, 2'b01, ring_at};
            end else if (issue_sub) begin
                req_op   <= OP_INSERT;
                req_peer <= d_peer;
                req_rpc  <= d_rpc;
                req_tag  <= 16'h0020;
            end else begin
                req_op   <= OP_DELETE;
                req_peer <= rel_head[39:32];
                req_rpc  <= rel_head[31:0];
                req_tag  <= 16'd0;
            end
        end
    end

    // Results
    wire res_ack = res_valid & res_tag[5:4] == 2'b01;
    wire res_sub = res_valid & res_tag[5:4] == 2'b10;

    always @(posedge clk or posedge rst)
        if (rst) begin
            ack_valid       <= 1'b0;
            inc_ack_unknown <= 1'b0;
            inc_reject      <= 1'b0;
        end else begin
            ack_valid       <= res_ack & res_kind == L_HIT;
            inc_ack_unknown <= res_ack & res_kind != L_HIT;
            inc_reject      <= rej_valid & rej_ready;
        end

    always @(posedge clk) begin
        ack_slot  <= res_slot;
        ack_event <= ring[res_tag[3:0]];
    end

    // Descriptor sequence
    always @(posedge clk or posedge rst)
        if (rst) begin
            state         <= S_IDLE;
            eng_sub_valid <= 1'b0;
            rej_valid     <= 1'b0;
            d_peer        <= 8'd0;
            d_rpc         <= 32'd0;
            d_pkts        <= 16'd0;
            d_bytes       <= 24'd0;
            d_buffer      <= 16'd0;
            d_port        <= 2'd0;
        end else
            case (state)
                S_IDLE:
                    if (sub_valid && sub_ready) begin
                        d_peer   <= sub_peer;
                        d_rpc    <= sub_rpc;
                        d_pkts   <= sub_msg_pkts;
                        d_bytes  <= sub_msg_bytes;
                        d_buffer <= sub_buffer;
                        state    <= S_CHECK;
                    end

                S_CHECK: begin
                    d_port <= attr[1:0];
                    if (attr[5] && count_ok)
                        state <= S_ISSUE;
                    else begin
                        rej_valid <= 1'b1;
                        state     <= S_REJECT;
                    end
                end

                S_ISSUE:
                    if (issue_sub)
                        state <= S_WAIT;

                S_WAIT:
                    if (res_sub) begin
                        if (res_kind == L_NEW) begin
                            eng_sub_valid <= 1'b1;
                            state         <= S_OFFER;
                        end else begin
                            rej_valid <= 1'b1;
                            state     <= S_REJECT;
                        end
                    end

                S_OFFER:
                    if (eng_sub_ready) begin
                        eng_sub_valid <= 1'b0;
                        state         <= S_IDLE;
                    end

                default:
                    if (rej_ready) begin
                        rej_valid <= 1'b0;
                        state     <= S_IDLE;
                    end
            endcase

    always @(posedge clk)
        if (state == S_WAIT && res_sub) begin
            eng_sub_slot      <= res_slot;
            eng_sub_peer      <= d_peer;
            eng_sub_rpc       <= d_rpc;
            eng_sub_port      <= d_port;
            eng_sub_msg_pkts  <= d_pkts;
            eng_sub_msg_bytes <= d_bytes;
            eng_sub_buffer    <= d_buffer;
        end

    assign rej_record = {27'd0, 16'd0, d_buffer, d_bytes, d_rpc, d_peer, d_buffer[15:13], `HV_CM_TX_ERR};

endmodule
