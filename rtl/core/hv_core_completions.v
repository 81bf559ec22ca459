// Completion merge

`include "hv_defs.vh"

module hv_core_completions (
    input  wire                  clk,
    input  wire                  rst,

    // Only bits 100:0 of a record carry fields
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                  in_valid,
    input  wire [`HV_CM_W-1:0]   in_record,
    output wire                  in_full,
    input  wire                  out_valid,
    input  wire [`HV_CM_W-1:0]   out_record,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire                  out_full,
    input  wire                  rej_valid,
    input  wire [`HV_CM_W-1:0]   rej_record,
    output wire                  rej_ready,

    // queue engines: receive records are always taken
    output wire                  cm_rx_valid,
    output wire                  cm_tx_valid,
    output wire [`HV_CM_W-1:0]   cm_record,
    input  wire                  cm_tx_full,

    output reg                   inc_rx_err
);

    localparam KEEP = 101;

    wire [KEEP-1:0] in_head, out_head;
    wire            in_empty, out_empty;
    wire [4:0]      in_count, out_count;
    reg             in_pop, out_pop;

    hv_core_fifo #(.WIDTH(KEEP), .DEPTH_LOG2(4)) inbound_queue (
        .clk(clk), .rst(rst),
        .push(in_valid), .push_data(in_record[KEEP-1:0]),
        .pop(in_pop), .head(in_head), .empty(in_empty), .count(in_count));

    hv_core_fifo #(.WIDTH(KEEP), .DEPTH_LOG2(4)) outbound_queue (
        .clk(clk), .rst(rst),
        .push(out_valid), .push_data(out_record[KEEP-1:0]),
        .pop(out_pop), .head(out_head), .empty(out_empty), .count(out_count));

    assign in_full  = in_count >= 5'd14;
    assign out_full = out_count >= 5'd14;

    // Inbound records first, then engine TX records, then rejected descriptors
    wire out_go = ~out_empty & ~cm_tx_full;
    wire rej_go = rej_valid & ~cm_tx_full;

    always @(*) begin
        in_pop  = ~in_empty;
        out_pop = in_empty & out_go;
    end

    assign rej_ready   = in_empty & ~out_go & rej_go;
    assign cm_rx_valid = ~in_empty;
    assign cm_tx_valid = in_empty & (out_go | rej_go);
    assign cm_record   = ~in_empty ? {27'd0, in_head} :
                         out_go    ? {27'd0, out_head} : rej_record;

    always @(posedge clk or posedge rst)
        if (rst) begin
            inc_rx_err <= 1'b0;
        end else begin
            inc_rx_err <= cm_rx_valid & cm_record[1:0] == `HV_CM_RX_ERR;
        end

endmodule
