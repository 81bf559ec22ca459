// Liveness check of a request or frame

module hv_mover_check (
  input  wire       clk,
  input  wire       rst,
  input  wire       start,
  input  wire       granted,
  input  wire [8:0] stamp,
  input  wire [8:0] check_stamp,
  input  wire       ended,
  output reg        want,
  output reg        known,
  output reg        live
);

  reg asked;

  // Ask for the count once, then compare it. An end of the slot from the
  // cycle of the ask on also kills it, because the count is written a cycle
  // later.
  always @(posedge clk or posedge rst)
    if (rst) begin
      want  <= 1'b0;
      asked <= 1'b0;
      known <= 1'b0;
      live  <= 1'b0;
    end else begin
      asked <= granted;
      if (start) begin
        want  <= 1'b1;
        known <= 1'b0;
        live  <= 1'b1;
      end else begin
        if (granted)
          want <= 1'b0;
        if (asked) begin
          known <= 1'b1;
          live  <= live && check_stamp == stamp && !ended;
        end else if (ended) begin
          live <= 1'b0;
        end
      end
    end

endmodule
