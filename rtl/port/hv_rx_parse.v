// Receive frame parser

module hv_rx_parse (
  input  wire        clk,
  input  wire        rst,

  input  wire [47:0] local_mac,
  input  wire [31:0] local_ip,
  input  wire [23:0] subnet,
  input  wire [15:0] udp_port,
  input  wire        cfg_valid,

  input  wire        in_valid,
  input  wire        in_first,
  input  wire [7:0]  in_byte,
  input  wire        in_end,
  input  wire        in_fcs_ok,
  input  wire        in_len_ok,

  output reg         pl_we,
  output wire [71:0] pl_wdata,
  input  wire        pl_full,
  input  wire [8:0]  pl_head,

  output reg         ev_we,
  output reg  [2:0]  ev_word,
  output reg  [3:0]  ev_be,
  output reg  [35:0] ev_wdata,
  output reg         ev_next,
  input  wire        ev_full,

  output reg         fr_done,
  output reg         fr_commit,
  output reg  [3:0]  fr_code
);

  localparam [3:0] C_GOOD      = 4'd0,
                   C_FCS       = 4'd1,
                   C_IP_SUM    = 4'd2,
                   C_UDP_SUM   = 4'd3,
                   C_LENGTH    = 4'd4,
                   C_FULL      = 4'd5,
                   C_OTHER     = 4'd6,
                   C_MALFORMED = 4'd10;

  localparam [2:0] S_ETH  = 3'd0,
                   S_THDR = 3'd1,
                   S_PAY  = 3'd2,
                   S_ENT  = 3'd3,
                   S_TAIL = 3'd4;

  reg  [2:0]  state;
  reg  [10:0] pos;
  reg  [3:0]  tb;
  reg  [4:0]  eb;
  reg         other;
  reg         malformed;
  reg         overflow;
  reg         is_ctrl;
  reg  [7:0]  hold;
  reg  [16:0] ip_sum;
  reg  [16:0] udp_sum;
  reg  [15:0] ip_total;
  reg  [10:0] udp_len;
  reg         udp_zero;
  reg  [7:0]  peer;
  reg  [10:0] udp_left;
  reg  [10:0] pl_left;
  reg  [2:0]  lane;
  reg  [63:0] pl_word;
  reg  [7:0]  pl_mask;
  reg  [5:0]  ent_left;
  reg         ent_bitmap;
  reg         ev_skip;

  wire [10:0] idx   = in_first ? 11'd0 : pos;
  wire [15:0] word  = {hold, in_byte};
  wire        odd   = idx[0];

  // fold-free ones' complement test, the carry bit still pending
  wire ip_ok  = ip_sum[16]  ? (ip_sum[15:0]  == 16'hFFFE) : (ip_sum[15:0]  == 16'hFFFF);
  wire udp_ok = udp_sum[16] ? (udp_sum[15:0] == 16'hFFFE) : (udp_sum[15:0] == 16'hFFFF);

  wire [16:0] ip_add  = ip_sum[15:0]  + {15'd0, ip_sum[16]};
  wire [16:0] udp_add = udp_sum[15:0] + {15'd0, udp_sum[16]};

  // inside the UDP segment at this byte
  wire in_udp = (idx >= 11'd34 && idx < 11'd40) || (idx >= 11'd40 && udp_left != 11'd0);

  // expected header bytes
  reg  [7:0] expect_value;
  reg  [7:0] expect_mask;
  reg        expect_check;

  always @* begin
    expect_value = 8'h00;
    expect_mask  = 8'hFF;
    expect_check = 1'b1;
    case (idx)
      11'd0:  expect_value = local_mac[47:40];
      11'd1:  expect_value = local_mac[39:32];
      11'd2:  expect_value = local_mac[31:24];
      11'd3:  expect_value = local_mac[23:16];
      11'd4:  expect_value = local_mac[15:8];
      11'd5:  expect_value = local_mac[7:0];
      11'd12: expect_value = 8'h08;
      11'd13: expect_value = 8'h00;
      11'd14: expect_value = 8'h45;
      11'd20: expect_mask  = 8'h3F;
      11'd21: expect_value = 8'h00;
      11'd23: expect_value = 8'h11;
      11'd26: expect_value = subnet[23:16];
      11'd27: expect_value = subnet[15:8];
      11'd28: expect_value = subnet[7:0];
      11'd30: expect_value = local_ip[31:24];
      11'd31: expect_value = local_ip[23:16];
      11'd32: expect_value = local_ip[15:8];
      11'd33: expect_value = local_ip[7:0];
      11'd36: expect_value = udp_port[15:8];
      11'd37: expect_value = udp_port[7:0];
      default: expect_check = 1'b0;
    endcase
  end

  wire mismatch = expect_check && ((in_byte & expect_mask) != expect_value);

  // event grid of a transport byte, DATA header or ACK entry
  reg  [4:0] grid;
  reg        grid_use;

  always @* begin
    grid     = 5'd0;
    grid_use = 1'b1;
    if (state == S_THDR) begin
      case (tb)
        4'd1:  grid = 5'd1;
        4'd2:  grid = 5'd7;
        4'd3:  grid = 5'd6;
        4'd4:  grid = 5'd5;
        4'd5:  grid = 5'd4;
        4'd6:  grid = 5'd3;
        4'd7:  grid = 5'd2;
        4'd8:  grid = 5'd10;
        4'd9:  grid = 5'd9;
        4'd10: grid = 5'd8;
        4'd11: grid = 5'd13;
        4'd12: grid = 5'd12;
        4'd13: grid = 5'd11;
        4'd14: grid = 5'd15;
        4'd15: grid = 5'd14;
        default: grid_use = 1'b0;
      endcase
    end else begin
      case (eb)
        5'd0: grid = 5'd1;
        5'd2: grid = 5'd7;
        5'd3: grid = 5'd6;
        5'd4: grid = 5'd5;
        5'd5: grid = 5'd4;
        5'd6: grid = 5'd3;
        5'd7: grid = 5'd2;
        5'd8: grid = 5'd9;
        5'd9: grid = 5'd8;
        default: begin
          grid     = eb - 5'd6;
          grid_use = eb[4];
        end
      endcase
    end
  end

  assign pl_wdata = {pl_mask, pl_word};

  wire [10:0] udp_len_now = {hold[2:0], in_byte};
  wire [10:0] pay_bytes   = udp_len - 11'd24;

  always @(posedge clk or posedge rst)
    if (rst) begin
      state      <= S_ETH;
      pos        <= 11'd0;
      tb         <= 4'd0;
      eb         <= 5'd0;
      other      <= 1'b0;
      malformed  <= 1'b0;
      overflow   <= 1'b0;
      is_ctrl    <= 1'b0;
      hold       <= 8'h00;
      ip_sum     <= 17'd0;
      udp_sum    <= 17'd0;
      ip_total   <= 16'd0;
      udp_len    <= 11'd0;
      udp_zero   <= 1'b0;
      peer       <= 8'h00;
      udp_left   <= 11'd0;
      pl_left    <= 11'd0;
      lane       <= 3'd0;
      pl_word    <= 64'd0;
      pl_mask    <= 8'h00;
      ent_left   <= 6'd0;
      ent_bitmap <= 1'b0;
      ev_skip    <= 1'b0;
      pl_we      <= 1'b0;
      ev_we      <= 1'b0;
      ev_word    <= 3'd0;
      ev_be      <= 4'd0;
      ev_wdata   <= 36'd0;
      ev_next    <= 1'b0;
      fr_done    <= 1'b0;
      fr_commit  <= 1'b0;
      fr_code    <= C_GOOD;
    end else begin
      pl_we   <= 1'b0;
      ev_we   <= 1'b0;
      ev_next <= 1'b0;
      fr_done <= 1'b0;

      // restart per frame
      if (in_valid && in_first) begin
        state     <= S_ETH;
        other     <= !cfg_valid;
        malformed <= 1'b0;
        overflow  <= 1'b0;
        is_ctrl   <= 1'b0;
        ip_sum    <= 17'd0;
        udp_sum   <= 17'h00011;
        udp_left  <= 11'd0;
        ev_skip   <= 1'b0;
      end

      if (in_valid) begin
        pos  <= idx + 11'd1;
        hold <= in_byte;

        if (mismatch)
          other <= 1'b1;

        // header checksum, bytes 14 to 33
        if (odd && idx >= 11'd15 && idx <= 11'd33)
          ip_sum <= ip_add + {1'b0, word};

        // UDP checksum with the pseudo header, the length counted twice
        if (idx >= 11'd26 && in_udp || idx >= 11'd26 && idx < 11'd34) begin
          if (odd) begin
            if (idx == 11'd39)
              udp_sum <= udp_add + {1'b0, word[14:0], word[15]};
            else
              udp_sum <= udp_add + {1'b0, word};
          end else if (idx >= 11'd40 && udp_left == 11'd1)
            udp_sum <= udp_add + {1'b0, in_byte, 8'h00};
        end

        if (idx >= 11'd40 && udp_left != 11'd0)
          udp_left <= udp_left - 11'd1;

        // capture lengths and the peer
        if (idx == 11'd17) begin
          ip_total <= word;
          if (word > 16'd1500 || word < 16'd44)
            malformed <= 1'b1;
        end
        if (idx == 11'd29)
          peer <= in_byte;
        if (idx == 11'd39) begin
          udp_len  <= word[10:0];
          udp_left <= udp_len_now - 11'd6;
          if (word < 16'd24 || word > ip_total - 16'd20)
            malformed <= 1'b1;
        end
        if (idx == 11'd41)
          udp_zero <= (word == 16'h0000);
        if (idx == 11'd40)
          pl_left <= pay_bytes;

        case (state)
          S_ETH:
            if (idx == 11'd41) begin
              state <= S_THDR;
              tb    <= 4'd0;
            end

          // transport header
          S_THDR: begin
            tb <= tb + 4'd1;
            if (tb == 4'd0) begin
              if (in_byte == 8'h21)
                is_ctrl <= 1'b1;
              else if (in_byte != 8'h11)
                other <= 1'b1;
              if (in_byte != 8'h21) begin
                ev_skip <= ev_full;
                if (ev_full)
                  overflow <= 1'b1;
                else begin
                  ev_we    <= 1'b1;
                  ev_word  <= 3'd0;
                  ev_be    <= 4'b0001;
                  ev_wdata <= {27'd0, 1'b0, peer};
                end
              end
            end else if (is_ctrl) begin
              if (tb == 4'd2 && in_byte != 8'h00)
                malformed <= 1'b1;
              if (tb == 4'd3) begin
                ent_left <= in_byte[5:0];
                if (in_byte == 8'h00 || in_byte > 8'd63)
                  malformed <= 1'b1;
              end
            end else if (grid_use && !ev_skip) begin
              ev_we    <= 1'b1;
              ev_word  <= grid[4:2];
              ev_be    <= 4'b0001 << grid[1:0];
              ev_wdata <= {4{1'b0, in_byte}};
            end
            if (tb == 4'd15) begin
              state <= is_ctrl ? S_ENT : S_PAY;
              eb    <= 5'd0;
              lane  <= 3'd0;
            end
          end

          // DATA payload into the receive FIFO
          S_PAY: begin
            if (idx == 11'd58 && !ev_skip) begin
              ev_we    <= 1'b1;
              ev_word  <= 3'd4;
              ev_be    <= 4'b1111;
              ev_wdata <= {9'd0, 5'd0, pl_head[8:5], 1'b0, pl_head[4:0], pay_bytes[10:8], 1'b0, pay_bytes[7:0]};
              ev_next  <= 1'b1;
            end
            if (pl_left != 11'd0) begin
              pl_left <= pl_left - 11'd1;
              lane    <= lane + 3'd1;
              pl_word[lane*8 +: 8] <= in_byte;
              pl_mask <= (lane == 3'd0) ? 8'h01 : (pl_mask | (8'h01 << lane));
              if (lane == 3'd7 || pl_left == 11'd1) begin
                if (pl_full)
                  overflow <= 1'b1;
                else if (!overflow)
                  pl_we <= 1'b1;
              end
            end else
              state <= S_TAIL;
          end

          // acknowledgment entries, each an event
          S_ENT:
            if (!in_udp) begin
              if (ent_left != 6'd0 || eb != 5'd0)
                malformed <= 1'b1;
              state <= S_TAIL;
            end else if (ent_left == 6'd0) begin
              malformed <= 1'b1;
              state     <= S_TAIL;
            end else begin
              eb <= eb + 5'd1;
              if (eb == 5'd0) begin
                ent_bitmap <= in_byte[0];
                ev_skip    <= ev_full || overflow;
                if (ev_full)
                  overflow <= 1'b1;
              end
              if (eb == 5'd1) begin
                if (!ev_skip) begin
                  ev_we    <= 1'b1;
                  ev_word  <= 3'd0;
                  ev_be    <= 4'b0001;
                  ev_wdata <= {27'd0, 1'b1, peer};
                end
              end else if (grid_use && !(eb == 5'd0 ? (ev_full || overflow) : ev_skip)) begin
                ev_we    <= 1'b1;
                ev_word  <= grid[4:2];
                ev_be    <= 4'b0001 << grid[1:0];
                ev_wdata <= {4{1'b0, in_byte}};
              end
              if ((eb == 5'd15 && !ent_bitmap) || eb == 5'd31) begin
                eb       <= 5'd0;
                ent_left <= ent_left - 6'd1;
                if (!ev_skip)
                  ev_next <= 1'b1;
              end
            end

          default: ;
        endcase
      end

      // frame verdict
      if (in_end) begin
        fr_done <= 1'b1;
        if (!in_fcs_ok)
          fr_code <= C_FCS;
        else if (!in_len_ok)
          fr_code <= C_LENGTH;
        else if (other)
          fr_code <= C_OTHER;
        else if (!ip_ok)
          fr_code <= C_IP_SUM;
        else if (malformed || state != S_TAIL || pos < ip_total[10:0] + 11'd18)
          fr_code <= C_MALFORMED;
        else if (!udp_ok && !udp_zero)
          fr_code <= C_UDP_SUM;
        else if (overflow)
          fr_code <= C_FULL;
        else
          fr_code <= C_GOOD;
        fr_commit <= in_fcs_ok && in_len_ok && !other && ip_ok && !malformed &&
                     state == S_TAIL && pos >= ip_total[10:0] + 11'd18 &&
                     (udp_ok || udp_zero) && !overflow;
        state <= S_ETH;
      end
    end

endmodule
