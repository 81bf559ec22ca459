// Register copy kept apart

// Kept as its own cell so that synthesis does not merge the copies that
// each drive one group of bitmap bits.
(* keep_hierarchy *)
module hv_outbound_copy #(
    parameter integer WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    always @(posedge clk)
        q <= d;

endmodule
