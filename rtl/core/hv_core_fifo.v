// Core glue FIFO

module hv_core_fifo #(
    parameter WIDTH      = 32,
    parameter DEPTH_LOG2 = 4,
    parameter BLOCK      = 0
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

    reg [DEPTH_LOG2-1:0] write_at;
    reg [DEPTH_LOG2-1:0] read_at;

    // Drop a push into a full FIFO and a pop from an empty one
    wire do_push = push & ~count[DEPTH_LOG2];
    wire do_pop  = pop & ~empty;

    assign empty = count == {(DEPTH_LOG2 + 1){1'b0}};

    generate
        if (BLOCK) begin : block
            // Block RAM reads a cycle ahead at the next read position. A push
            // to that position in the same cycle is not seen by the read, so
            // its data is taken from a bypass register instead.
            (* ram_style = "block", no_rw_check *) reg [WIDTH-1:0] store [0:DEPTH-1];
            reg  [WIDTH-1:0]      read_q;
            reg  [WIDTH-1:0]      bypass_data;
            reg                   bypass;
            wire [DEPTH_LOG2-1:0] read_next = read_at + {{(DEPTH_LOG2 - 1){1'b0}}, do_pop};

            always @(posedge clk) begin
                if (do_push)
                    store[write_at] <= push_data;
                read_q      <= store[read_next];
                bypass      <= do_push & (write_at == read_next);
                bypass_data <= push_data;
            end

            assign head = bypass ? bypass_data : read_q;
        end else begin : distributed
            (* ram_style = "distributed" *) reg [WIDTH-1:0] store [0:DEPTH-1];

            always @(posedge clk)
                if (do_push)
                    store[write_at] <= push_data;

            assign head = store[read_at];
        end
    endgenerate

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
