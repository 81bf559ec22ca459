// Handshake copy of a quasi-static bus

module hv_bus_cross #(
  parameter WIDTH = 8
) (
  input  wire             src_clk,
  input  wire             src_rst,
  input  wire [WIDTH-1:0] src_data,
  input  wire             dst_clk,
  input  wire             dst_rst,
  output reg  [WIDTH-1:0] dst_data,
  output reg              dst_valid
);

  reg  [WIDTH-1:0] hold;
  reg              req;
  reg              ack;
  wire             req_seen;
  wire             ack_seen;

  // load a new copy each time the last one was taken
  always @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      hold <= {WIDTH{1'b0}};
      req  <= 1'b0;
    end else if (ack_seen == req) begin
      hold <= src_data;
      req  <= ~req;
    end

  hv_sync u_req (.clk(dst_clk), .rst(dst_rst), .d(req), .q(req_seen));
  hv_sync u_ack (.clk(src_clk), .rst(src_rst), .d(ack), .q(ack_seen));

  // hold is stable while the request toggle is in flight
  always @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      dst_data  <= {WIDTH{1'b0}};
      dst_valid <= 1'b0;
      ack       <= 1'b0;
    end else if (req_seen != ack) begin
      dst_data  <= hold;
      dst_valid <= 1'b1;
      ack       <= req_seen;
    end

endmodule
