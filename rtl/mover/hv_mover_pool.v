// Mover free-index pool

module hv_mover_pool #(
  parameter COUNT = 64
) (
  input  wire       clk,
  input  wire       rst,
  input  wire       push,
  input  wire [5:0] push_value,
  input  wire       pop,
  output wire [5:0] head,
  output wire       available
);

  reg [5:0] store [0:63];
  reg [6:0] fresh;
  reg [6:0] write_ptr;
  reg [6:0] read_ptr;

  // Indices never used yet come from a counter, so the pool needs no
  // clearing after reset.
  wire from_counter = fresh != COUNT;

  assign available = from_counter || write_ptr != read_ptr;
  assign head      = from_counter ? fresh[5:0] : store[read_ptr[5:0]];

  always @(posedge clk)
    if (push)
      store[write_ptr[5:0]] <= push_value;

  always @(posedge clk or posedge rst)
    if (rst) begin
      fresh     <= 7'd0;
      write_ptr <= 7'd0;
      read_ptr  <= 7'd0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 7'd1;
      if (pop && from_counter)
        fresh <= fresh + 7'd1;
      else if (pop)
        read_ptr <= read_ptr + 7'd1;
    end

endmodule
