// Gray event counter

module hv_gray_count #(
  parameter WIDTH = 4
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             inc,
  output reg  [WIDTH-1:0] gray
);

  reg  [WIDTH-1:0] count;
  wire [WIDTH-1:0] step = count + 1'b1;

  always @(posedge clk or posedge rst)
    if (rst) begin
      count <= {WIDTH{1'b0}};
      gray  <= {WIDTH{1'b0}};
    end else if (inc) begin
      count <= step;
      gray  <= step ^ (step >> 1);
    end

endmodule
