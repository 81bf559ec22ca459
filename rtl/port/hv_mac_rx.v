// RGMII receive MAC

module hv_mac_rx (
  input  wire       clk,
  input  wire       rst,

  input  wire [4:0] rx_rise,
  input  wire [4:0] rx_fall,

  output reg        out_valid,
  output reg        out_first,
  output reg  [7:0] out_byte,
  output reg        out_end,
  output reg        out_fcs_ok,
  output reg        out_len_ok
);

  localparam [1:0] S_IDLE  = 2'd0,
                   S_PRE   = 2'd1,
                   S_FRAME = 2'd2,
                   S_SKIP  = 2'd3;

  localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  reg  [1:0]  state;
  reg         dv;
  reg         er;
  reg  [7:0]  data;
  reg  [31:0] crc;
  reg  [10:0] length;
  reg         error_seen;
  reg         first_pending;
  wire [31:0] crc_next;

  hv_crc32_byte u_crc (.crc(crc), .data(data), .next(crc_next));

  // register the DDR samples
  always @(posedge clk or posedge rst)
    if (rst) begin
      dv   <= 1'b0;
      er   <= 1'b0;
      data <= 8'h00;
    end else begin
      dv   <= rx_rise[4];
      er   <= rx_rise[4] ^ rx_fall[4];
      data <= {rx_fall[3:0], rx_rise[3:0]};
    end

  always @(posedge clk or posedge rst)
    if (rst) begin
      state         <= S_IDLE;
      crc           <= 32'hFFFFFFFF;
      length        <= 11'd0;
      error_seen    <= 1'b0;
      first_pending <= 1'b0;
      out_valid     <= 1'b0;
      out_first     <= 1'b0;
      out_byte      <= 8'h00;
      out_end       <= 1'b0;
      out_fcs_ok    <= 1'b0;
      out_len_ok    <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_end   <= 1'b0;

      case (state)
        // wait for preamble or SFD
        S_IDLE:
          if (dv) begin
            if (data == 8'hD5)
              state <= S_FRAME;
            else if (data == 8'h55)
              state <= S_PRE;
            else
              state <= S_SKIP;
            crc           <= 32'hFFFFFFFF;
            length        <= 11'd0;
            error_seen    <= er;
            first_pending <= 1'b1;
          end

        S_PRE:
          if (!dv)
            state <= S_IDLE;
          else if (data == 8'hD5)
            state <= S_FRAME;
          else if (data != 8'h55)
            state <= S_SKIP;

        // pass frame bytes, FCS included
        S_FRAME:
          if (dv) begin
            crc           <= crc_next;
            error_seen    <= error_seen | er;
            first_pending <= 1'b0;
            if (length != 11'h7FF)
              length <= length + 11'd1;
            out_valid <= 1'b1;
            out_first <= first_pending;
            out_byte  <= data;
          end else begin
            state      <= S_IDLE;
            out_end    <= 1'b1;
            out_fcs_ok <= (crc == CRC_RESIDUE) && !error_seen;
            out_len_ok <= (length >= 11'd64) && (length <= 11'd1518);
          end

        default:
          if (!dv)
            state <= S_IDLE;
      endcase
    end

endmodule
