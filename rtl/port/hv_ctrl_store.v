// Control queue entry store

`include "hv_defs.vh"

module hv_ctrl_store #(
  parameter       PORTS = 4,
  parameter [1:0] FIRST = 2'd0
) (
  input  wire                 clk,
  input  wire                 rst,

  // flag bits 7:3 are always zero and are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [`HV_CQ_W-1:0]  entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [PORTS-1:0]     wr_en,
  input  wire [8*PORTS-1:0]   wr_index,
  input  wire [13*PORTS-1:0]  wr_stamp,

  input  wire [8*PORTS-1:0]   rd_index,
  output wire [PORTS-1:0]     rd_turn,
  output reg  [215:0]         rd_data
);

  localparam ABITS = PORTS > 1 ? 10 : 8;

  // Each queue owns 256 positions. A queue reads in every fourth cycle,
  // and its data arrives in the next cycle. A single queue takes the turn
  // that it would have in the shared store, so the bench sees the same timing.
  reg  [1:0] phase;

  always @(posedge clk or posedge rst)
    if (rst)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;

  genvar p;
  generate
    for (p = 0; p < PORTS; p = p + 1) begin : turn
      assign rd_turn[p] = phase == (PORTS > 1 ? p[1:0] : FIRST);
    end
  endgenerate

  wire [ABITS-1:0] wr_addr;
  wire [12:0]      stamp;
  wire [ABITS-1:0] rd_addr;

  generate
    if (PORTS > 1) begin : shared
      // The core writes to one queue a cycle, so the enables are one-hot
      reg [9:0]  slot;
      reg [12:0] slot_stamp;
      integer    q;

      always @* begin
        slot       = 10'd0;
        slot_stamp = 13'd0;
        for (q = 0; q < PORTS; q = q + 1) begin
          slot       = slot | ({10{wr_en[q]}} & {q[1:0], wr_index[8*q +: 8]});
          slot_stamp = slot_stamp | ({13{wr_en[q]}} & wr_stamp[13*q +: 13]);
        end
      end

      assign wr_addr = slot;
      assign stamp   = slot_stamp;
      assign rd_addr = {phase, rd_index[8*phase +: 8]};
    end else begin : single
      assign wr_addr = wr_index;
      assign stamp   = wr_stamp;
      assign rd_addr = rd_index;
    end
  endgenerate

  // stored entry: peer, stamp, flags, RPC id, base, grant, bitmap
  (* no_rw_check *) reg [215:0] mem [0:(1 << ABITS) - 1];

  always @(posedge clk) begin
    if (|wr_en)
      mem[wr_addr] <= {entry[`HV_CQ_PEER], stamp, entry[10:8], entry[`HV_CQ_RPC],
                       entry[`HV_CQ_BASE], entry[`HV_CQ_GRANT], entry[`HV_CQ_BITMAP]};
    rd_data <= mem[rd_addr];
  end

endmodule
