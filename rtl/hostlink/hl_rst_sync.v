// Host link reset synchronizer

module hl_rst_sync (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    (* async_reg = "true" *) reg [1:0] stage;

    // Assert at once, release after two edges
    always @(posedge clk or posedge rst_in)
        if (rst_in)
            stage <= 2'b11;
        else
            stage <= {stage[0], 1'b0};

    assign rst_out = stage[1];

endmodule
