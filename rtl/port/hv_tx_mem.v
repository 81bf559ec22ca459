// Transmit frame memory

module hv_tx_mem (
  input  wire        core_clk,
  input  wire        we,
  input  wire [8:0]  wr_addr,
  input  wire [71:0] wr_data,

  input  wire        gtx_clk,
  input  wire [8:0]  rd_addr,
  output reg  [71:0] rd_data
);

  reg [71:0] mem [0:511];

  always @(posedge core_clk)
    if (we)
      mem[wr_addr] <= wr_data;

  always @(posedge gtx_clk)
    rd_data <= mem[rd_addr];

endmodule
