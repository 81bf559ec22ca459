// Core glue FIFO

module hv_core_fifo #(
    parameter WIDTH      = 32,
    parameter DEPTH_LOG2 = 4
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    input  wire                  pop,
    output wire [WIDTH-1:0]      head,
    output wire                  empty,
    output reg  [DEPTH_LOG2:0]   count
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    (* ram_style = "distributed" *) reg [WIDTH-1:0] store [0:DEPTH-1];
    reg [DEPTH_LOG2-1:0] write_at;
    reg [DEPTH_LOG2-1:0] read_at;

    // Drop a push into a full FIFO and a pop from an empty one
    wire do_push = push & ~count[DEPTH_LOG2];
    wire do_pop  = pop & ~empty;

    assign head  = store[read_at];
    assign empty = count == {(DEPTH_LOG2 + 1){1'b0}};

    always @(posedge clk)
        if (do_push)
            store[write_at] <= push_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            write_at <= {DEPTH_LOG2{1'b0}};
            read_at  <= {DEPTH_LOG2{1'b0}};
            count    <= {(DEPTH_LOG2 + 1){1'b0}};
        end else begin
            if (do_push)
                write_at <= write_at + 1'b1;
            if (do_pop)
                read_at <= read_at + 1'b1;
            count <= count + {{DEPTH_LOG2{1'b0}}, do_push} - {{DEPTH_LOG2{1'b0}}, do_pop};
        end

endmodule
