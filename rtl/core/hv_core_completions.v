// Completion merge

`include "hv_defs.vh"

module hv_core_completions (
    input  wire                  clk,
    input  wire                  rst,

    // Only bits 100:0 of a record carry fields, and transmit records have
    // no mover sequence
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                  in_valid,
    input  wire [`HV_CM_W-1:0]   in_record,
    output wire                  in_full,
    output reg                   in_hold,
    input  wire                  out_valid,
    input  wire [`HV_CM_W-1:0]   out_record,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire                  out_full,
    output reg                   out_hold,
    input  wire                  rej_valid,
    input  wire [`HV_CM_W-1:0]   rej_record,
    output wire                  rej_ready,

    // queue engines
    output wire                  cm_rx_valid,
    output wire                  cm_tx_valid,
    output wire [`HV_CM_W-1:0]   cm_record,
    input  wire                  cm_rx_full,
    input  wire                  cm_tx_full,
    output wire                  cm_taken,

    output reg                   inc_rx_err
);

    localparam IN_KEEP  = 101;
    localparam OUT_KEEP = 85;

    // The engines never stall, so a hold only stops new events at their
    // sources. Up to 28 inbound and 33 outbound records can still arrive
    // after a hold is raised: the arbiter register, the DATA or ACK event
    // queue, the lookup, the timer expiry taken in that cycle and the engine
    // pipeline. A hold at 8 of 64 leaves room for all of them.
    localparam [6:0] HOLD_AT = 7'd8;

    wire [IN_KEEP-1:0]  in_head;
    wire [OUT_KEEP-1:0] out_head;
    wire                in_empty, out_empty;
    wire [6:0]          in_count, out_count;
    wire                in_pop, out_pop;

    hv_core_fifo #(.WIDTH(IN_KEEP), .DEPTH_LOG2(6)) inbound_queue (
        .clk(clk), .rst(rst),
        .push(in_valid), .push_data(in_record[IN_KEEP-1:0]),
        .pop(in_pop), .head(in_head), .empty(in_empty), .count(in_count));

    hv_core_fifo #(.WIDTH(OUT_KEEP), .DEPTH_LOG2(6)) outbound_queue (
        .clk(clk), .rst(rst),
        .push(out_valid), .push_data(out_record[OUT_KEEP-1:0]),
        .pop(out_pop), .head(out_head), .empty(out_empty), .count(out_count));

    // a push into a full queue is lost, and the engine counts it
    assign in_full  = in_count[6];
    assign out_full = out_count[6];

    // Offer inbound records first, then engine TX records, then rejects
    assign cm_rx_valid = ~in_empty;
    assign cm_tx_valid = in_empty & (~out_empty | rej_valid);
    assign cm_record   = ~in_empty  ? {27'd0, in_head} :
                         ~out_empty ? {43'd0, out_head} : rej_record;

    assign in_pop    = ~in_empty & ~cm_rx_full;
    assign out_pop   = in_empty & ~out_empty & ~cm_tx_full;
    assign rej_ready = in_empty & out_empty & rej_valid & ~cm_tx_full;
    assign cm_taken  = in_pop | (cm_tx_valid & ~cm_tx_full);

    always @(posedge clk or posedge rst)
        if (rst) begin
            in_hold    <= 1'b0;
            out_hold   <= 1'b0;
            inc_rx_err <= 1'b0;
        end else begin
            in_hold    <= in_count >= HOLD_AT;
            out_hold   <= out_count >= HOLD_AT;
            inc_rx_err <= in_pop & in_head[1:0] == `HV_CM_RX_ERR;
        end

`ifdef VERILATOR
    // Stop the simulation on a lost record, which means the hold came too late
    always @(posedge clk)
        if (!rst && (in_valid && in_full || out_valid && out_full)) begin
            $display("hv_core_completions: completion record lost at a full queue");
            $stop;
        end
`endif

endmodule
