// RGMII in-band status

module hv_inband (
  input  wire       clk,
  input  wire       rst,

  input  wire [4:0] rx_rise,
  input  wire [4:0] rx_fall,

  output reg        link,
  output reg  [1:0] speed,
  output reg        duplex,
  output wire       alive_toggle
);

  reg  [4:0] rise;
  reg  [4:0] fall;
  reg  [3:0] candidate;
  reg  [1:0] repeats;
  reg  [2:0] divider;

  wire idle  = !rise[4] && !fall[4];
  wire agree = rise[3:0] == fall[3:0];

  always @(posedge clk or posedge rst)
    if (rst) begin
      rise <= 5'd0;
      fall <= 5'd0;
    end else begin
      rise <= rx_rise;
      fall <= rx_fall;
    end

  // take a status nibble after four equal idle samples
  always @(posedge clk or posedge rst)
    if (rst) begin
      candidate <= 4'd0;
      repeats   <= 2'd0;
      link      <= 1'b0;
      speed     <= 2'd0;
      duplex    <= 1'b0;
    end else if (idle && agree) begin
      candidate <= rise[3:0];
      if (rise[3:0] != candidate)
        repeats <= 2'd0;
      else if (repeats != 2'd3)
        repeats <= repeats + 2'd1;
      else begin
        link   <= candidate[0];
        speed  <= candidate[2:1];
        duplex <= candidate[3];
      end
    end

  // The activity toggle runs at an eighth of rx_clk, so core_clk sees every
  // edge instead of an aliased 62.5 MHz square wave.
  always @(posedge clk or posedge rst)
    if (rst)
      divider <= 3'd0;
    else
      divider <= divider + 3'd1;

  assign alive_toggle = divider[2];

endmodule
