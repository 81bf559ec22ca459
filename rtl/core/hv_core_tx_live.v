// Outbound RPC incarnations

module hv_core_tx_live (
    input  wire        clk,
    input  wire        rst,

    // sends of the outbound engine, answered in the next cycle
    input  wire        tx_valid,
    input  wire [10:0] tx_slot,
    output wire [8:0]  tx_stamp,

    // ends of outbound RPCs, shown to the checkers when the count is written
    input  wire        end_valid,
    input  wire [10:0] end_slot,
    output reg         ended_valid,
    output reg  [10:0] ended_slot,

    // checks of the payload mover, answered in the next cycle
    output wire        check_ready,
    input  wire [10:0] check_slot,
    output wire [8:0]  check_stamp
);

    // One count a slot, stepped when its RPC ends. A request carries the
    // count of its send, so a different count means that its RPC has ended.
    // The RAM needs no clearing, because only differences are compared.
    reg [8:0] counts [0:2047];
    reg [8:0] count_q;

    integer i;
    initial
        for (i = 0; i < 2048; i = i + 1)
            counts[i] = 9'd0;

    // Ends and sends take the read port first, checks use the cycles left
    assign check_ready = ~end_valid & ~tx_valid;

    wire [10:0] read_slot = end_valid ? end_slot : tx_valid ? tx_slot : check_slot;

    always @(posedge clk) begin
        count_q <= counts[read_slot];
        if (ended_valid)
            counts[ended_slot] <= count_q + 9'd1;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            ended_valid <= 1'b0;
            ended_slot  <= 11'd0;
        end else begin
            ended_valid <= end_valid;
            ended_slot  <= end_slot;
        end

    assign tx_stamp    = count_q;
    assign check_stamp = count_q;

endmodule
