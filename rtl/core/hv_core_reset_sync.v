// Request reset synchronizer
module hv_core_reset_sync (
    input  wire clk,
    input  wire assert_reset,
    output wire reset
);
    // Power up asserted, because an ECP5 flip-flop loads its reset value at configuration
    /* verilator lint_off PROCASSINIT */
    reg [1:0] stages = 2'b11;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk or posedge assert_reset)
        if (assert_reset)
            stages <= 2'b11;
        else
            stages <= {stages[0], 1'b0};

    assign reset = stages[1];
endmodule
