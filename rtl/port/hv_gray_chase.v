// Gray pointer publisher

module hv_gray_chase #(
  parameter WIDTH = 7
) (
  input  wire             clk,
  input  wire             rst,
  input  wire [WIDTH-1:0] target,
  output reg  [WIDTH-1:0] gray
);

  reg  [WIDTH-1:0] count;
  wire [WIDTH-1:0] step = count + 1'b1;

  // The published pointer walks one step a cycle towards the target, so a
  // commit of many entries at once still changes one gray bit at a time.
  always @(posedge clk or posedge rst)
    if (rst) begin
      count <= {WIDTH{1'b0}};
      gray  <= {WIDTH{1'b0}};
    end else if (count != target) begin
      count <= step;
      gray  <= step ^ (step >> 1);
    end

endmodule
