// Mover distributed-RAM FIFO

module hv_mover_fifo #(
  parameter WIDTH      = 64,
  parameter DEPTH_LOG2 = 3,
  parameter BLOCK      = 0
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  push,
  input  wire [WIDTH-1:0]      push_data,
  input  wire                  pop,
  output wire [WIDTH-1:0]      head,
  output wire                  empty,
  output wire [DEPTH_LOG2:0]   count
);

  localparam DEPTH = 1 << DEPTH_LOG2;

  reg [DEPTH_LOG2:0]   write_ptr;
  reg [DEPTH_LOG2:0]   read_ptr;

  assign count = write_ptr - read_ptr;
  assign empty = write_ptr == read_ptr;

  generate
    if (BLOCK) begin : block
      // Block RAM reads a cycle ahead at the next read position. A push to
      // that position in the same cycle is not seen by the read, so its
      // data is taken from a bypass register instead.
      (* ram_style = "block", no_rw_check *) reg [WIDTH-1:0] store [0:DEPTH-1];
      reg  [WIDTH-1:0]      read_q;
      reg  [WIDTH-1:0]      bypass_data;
      reg                   bypass;
      wire [DEPTH_LOG2-1:0] read_next = read_ptr[DEPTH_LOG2-1:0] + {{(DEPTH_LOG2 - 1){1'b0}}, pop};

      always @(posedge clk) begin
        if (push)
          store[write_ptr[DEPTH_LOG2-1:0]] <= push_data;
        read_q      <= store[read_next];
        bypass      <= push & (write_ptr[DEPTH_LOG2-1:0] == read_next);
        bypass_data <= push_data;
      end

      assign head = bypass ? bypass_data : read_q;
    end else begin : distributed
      reg [WIDTH-1:0] store [0:DEPTH-1];

      always @(posedge clk)
        if (push)
          store[write_ptr[DEPTH_LOG2-1:0]] <= push_data;

      assign head = store[read_ptr[DEPTH_LOG2-1:0]];
    end
  endgenerate

  always @(posedge clk or posedge rst)
    if (rst) begin
      write_ptr <= {(DEPTH_LOG2+1){1'b0}};
      read_ptr  <= {(DEPTH_LOG2+1){1'b0}};
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
    end

endmodule
