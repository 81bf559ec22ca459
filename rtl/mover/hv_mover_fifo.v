// Mover distributed-RAM FIFO

module hv_mover_fifo #(
  parameter WIDTH      = 64,
  parameter DEPTH_LOG2 = 3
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

  reg [WIDTH-1:0]      store [0:DEPTH-1];
  reg [DEPTH_LOG2:0]   write_ptr;
  reg [DEPTH_LOG2:0]   read_ptr;

  assign count = write_ptr - read_ptr;
  assign empty = write_ptr == read_ptr;
  assign head  = store[read_ptr[DEPTH_LOG2-1:0]];

  always @(posedge clk)
    if (push)
      store[write_ptr[DEPTH_LOG2-1:0]] <= push_data;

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
