// Data-frame builder front end

module hv_data_build (
  input  wire         clk,
  input  wire         rst,
  input  wire         tx_down,

  input  wire         hdr_valid,
  output wire         hdr_ready,
  input  wire [7:0]   hdr_flags,
  input  wire [15:0]  hdr_idx,
  input  wire [31:0]  hdr_rpc,
  input  wire [23:0]  hdr_offset,
  input  wire [23:0]  hdr_msg_bytes,
  input  wire [10:0]  hdr_len,

  input  wire         pl_valid,
  output wire         pl_ready,
  input  wire         pl_last,
  input  wire [3:0]   pl_bytes,

  output wire         start,
  output wire [103:0] transport,
  output wire         body_valid,
  input  wire         body_ready,
  output wire [3:0]   body_bytes,
  output wire         body_end,
  input  wire         writer_idle,
  input  wire         ctrl_want,
  input  wire [9:0]   free_words,

  output wire         busy,
  output reg          discard
);

  localparam [1:0] B_IDLE = 2'd0,
                   B_BODY = 2'd1,
                   B_END  = 2'd2,
                   B_DROP = 2'd3;

  reg  [1:0] state;
  reg        alive;

  // words of the whole frame, plus one so the writer never stalls
  wire [10:0] need = (hdr_len + 11'd65) >> 3;
  wire        fits = {1'b0, free_words} >= need + 11'd1;

  wire accept = alive && state == B_IDLE && !tx_down && hdr_valid &&
                writer_idle && !ctrl_want && fits;

  // A header taken in reset sends its frame to the drop state, which takes
  // the whole payload even when the reset ends part way through it. The
  // shared payload path therefore never waits on a dead port.
  wire drop_hdr = alive && state == B_IDLE && tx_down;

  assign hdr_ready  = accept || drop_hdr;
  assign pl_ready   = alive && (state == B_DROP || (state == B_BODY && (tx_down || body_ready)));

  assign start      = accept;
  assign transport  = {hdr_flags, hdr_idx, hdr_rpc, hdr_offset, hdr_msg_bytes};
  assign body_valid = state == B_BODY && !tx_down && pl_valid;
  assign body_bytes = pl_last ? pl_bytes : 4'd8;
  assign body_end   = state == B_END;
  assign busy       = state != B_IDLE || hdr_valid;

  always @(posedge clk or posedge rst)
    if (rst) begin
      state   <= B_IDLE;
      alive   <= 1'b0;
      discard <= 1'b0;
    end else begin
      alive   <= 1'b1;
      discard <= (drop_hdr && hdr_valid) || (state == B_BODY && tx_down);
      case (state)
        B_IDLE:
          if (accept)
            state <= B_BODY;
          else if (drop_hdr && hdr_valid)
            state <= B_DROP;

        // a port reset cuts the frame, and its last beat may be here already
        B_BODY:
          if (tx_down)
            state <= (pl_valid && pl_last) ? B_IDLE : B_DROP;
          else if (pl_valid && body_ready && pl_last)
            state <= B_END;

        B_END:
          state <= B_IDLE;

        // drop the rest of a discarded frame
        default:
          if (pl_valid && pl_last)
            state <= B_IDLE;
      endcase
    end

endmodule
