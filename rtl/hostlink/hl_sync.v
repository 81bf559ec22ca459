// Host link bit synchronizer

module hl_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    (* async_reg = "true" *) reg [WIDTH-1:0] meta;
    (* async_reg = "true" *) reg [WIDTH-1:0] held;

    always @(posedge clk or posedge rst)
        if (rst) begin
            meta <= {WIDTH{1'b0}};
            held <= {WIDTH{1'b0}};
        end else begin
            meta <= d;
            held <= meta;
        end

    assign q = held;

endmodule
