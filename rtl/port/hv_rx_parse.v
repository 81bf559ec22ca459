// Receive frame parser

module hv_rx_parse (
  input  wire        clk,
  input  wire        rst,

  input  wire [47:0] local_mac,
  input  wire [31:0] local_ip,
  input  wire [23:0] subnet,
  input  wire [15:0] udp_port,
  input  wire        cfg_valid,
  input  wire        refuse,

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
  output reg  [2:0]  fr_code,
  output reg         fr_ctrl
);

  // frame results, numbered as the receive counters
  localparam [2:0] C_GOOD      = 3'd0,
                   C_FCS       = 3'd1,
                   C_CHECKSUM  = 3'd2,
                   C_FILTERED  = 3'd3,
                   C_MALFORMED = 3'd4,
                   C_FULL      = 3'd5;

  localparam [1:0] S_HEAD = 2'd0,
                   S_PAY  = 2'd1,
                   S_ENT  = 2'd2,
                   S_TAIL = 2'd3;

  // at[k] is set while byte k of the frame is on the input; byte 0 is in_first
  reg  [59:1] at;
  reg  [1:0]  state;
  reg  [10:0] pos;
  reg  [15:0] recent;
  reg         other;
  reg         malformed;
  reg         overflow;
  reg         is_ctrl;
  reg         ev_skip;
  reg  [16:0] ip_sum;
  reg  [16:0] udp_sum;
  reg         ip_ok;
  reg         udp_ok;
  reg  [10:0] ip_total;
  reg  [10:0] min_length;
  reg  [15:0] udp_max;
  reg         total_big;
  reg         total_bad;
  reg         type_bad;
  reg  [8:0]  field_bad;
  reg         filtered;
  reg         udp_len_bad;
  reg         long_enough;
  reg  [10:0] udp_len;
  reg  [10:0] udp_left;
  reg         udp_tail;
  reg         udp_prev;
  reg         udp_zero;
  reg  [7:0]  peer;
  reg  [10:0] pl_left;
  reg         pl_more;
  reg         pl_last;
  reg  [2:0]  lane;
  reg  [63:0] pl_word;
  reg  [7:0]  pl_mask;
  reg  [5:0]  ent_left;
  reg         ent_more;
  reg         udp_more;

  // DATA fields for the MSS rules
  reg  [15:0] d_idx;
  reg  [23:0] d_offset;
  reg  [23:0] d_bytes;
  reg  [15:0] d_pkts;
  reg         d_use_pkts;
  reg  [18:0] d_times5;
  reg  [19:0] d_times13;
  reg  [22:0] d_times91;
  reg  [26:0] d_spare;
  reg  [16:0] d_left;
  reg  [10:0] d_need;
  reg         d_whole;
  reg         d_offset_ok;
  reg         d_bad;

  // Event writes are decided here and formed one cycle later. Each kind of
  // write has its own flag, which keeps the decision free of a held kind.
  reg         put_field;
  reg         put_data;
  reg         put_ack;
  reg         put_meta;
  reg  [4:0]  put_grid;
  reg  [7:0]  put_byte;
  reg         put_next;
  reg         ent_bitmap;
  reg  [4:0]  eb;
  reg         eb_zero;
  reg         eb_one;

  integer     k;
  wire [7:0]  hold = recent[7:0];
  wire [15:0] word = {hold, in_byte};
  wire        odd  = pos[0];

  assign pl_wdata = {pl_mask, pl_word};

  // Header fields against the configuration. The MAC and IPv4 addresses
  // are compared in halves as their bytes arrive, which keeps every compare
  // to 24 bits.
  wire mac_high_bad = {recent, in_byte} != local_mac[47:24];
  wire mac_low_bad  = {recent, in_byte} != local_mac[23:0];
  wire eth_bad      = {recent, in_byte} != 24'h080045;
  wire frag_bad     = {recent[5:0], in_byte} != 14'd0;
  wire proto_bad    = in_byte != 8'h11;
  wire net_bad      = {recent, in_byte} != subnet;
  wire ip_high_bad  = word != local_ip[31:16];
  wire ip_low_bad   = word != local_ip[15:0];
  wire port_bad     = word != udp_port;


  // checksum word positions
  wire ip_word  = at[15] | at[17] | at[19] | at[21] | at[23] | at[25] | at[27] | at[29] |
                  at[31] | at[33];
  wire udp_head = at[27] | at[29] | at[31] | at[33] | at[35] | at[37] | at[39];

  // The UDP length is added rotated left by one, which counts it twice
  // (UDP header and pseudo header) in ones' complement arithmetic. An odd
  // last byte is added with a zero low byte one position later.
  wire        udp_add  = udp_head || (udp_tail && odd && udp_prev);
  wire [15:0] udp_term = at[39]                ? {word[14:0], word[15]} :
                         udp_tail && !udp_more ? {hold, 8'h00} : word;

  // Record byte of the entry byte after byte n, or of byte 0 after the last
  // byte of an entry; bit 5 says whether it is kept. The step is a table on
  // n rather than a decode of n + 1, which keeps a carry chain out of this
  // rx_clk path.
  localparam [5:0] FIRST_GRID = {1'b1, 5'd1};

  function [5:0] entry_grid_next(input [4:0] n, input bitmap);
    begin
      case (n)
        5'd1:   entry_grid_next = {1'b1, 5'd7};
        5'd2:   entry_grid_next = {1'b1, 5'd6};
        5'd3:   entry_grid_next = {1'b1, 5'd5};
        5'd4:   entry_grid_next = {1'b1, 5'd4};
        5'd5:   entry_grid_next = {1'b1, 5'd3};
        5'd6:   entry_grid_next = {1'b1, 5'd2};
        5'd7:   entry_grid_next = {1'b1, 5'd9};
        5'd8:   entry_grid_next = {1'b1, 5'd8};
        5'd15:  entry_grid_next = bitmap ? {1'b1, 5'd10} : FIRST_GRID;
        5'd16:  entry_grid_next = {1'b1, 5'd11};
        5'd17:  entry_grid_next = {1'b1, 5'd12};
        5'd18:  entry_grid_next = {1'b1, 5'd13};
        5'd19:  entry_grid_next = {1'b1, 5'd14};
        5'd20:  entry_grid_next = {1'b1, 5'd15};
        5'd21:  entry_grid_next = {1'b1, 5'd16};
        5'd22:  entry_grid_next = {1'b1, 5'd17};
        5'd23:  entry_grid_next = {1'b1, 5'd18};
        5'd24:  entry_grid_next = {1'b1, 5'd19};
        5'd25:  entry_grid_next = {1'b1, 5'd20};
        5'd26:  entry_grid_next = {1'b1, 5'd21};
        5'd27:  entry_grid_next = {1'b1, 5'd22};
        5'd28:  entry_grid_next = {1'b1, 5'd23};
        5'd29:  entry_grid_next = {1'b1, 5'd24};
        5'd30:  entry_grid_next = {1'b1, 5'd25};
        5'd31:  entry_grid_next = FIRST_GRID;
        default: entry_grid_next = 6'd0;
      endcase
    end
  endfunction

  // event record byte of a DATA header byte or an entry byte
  reg  [4:0] grid;
  reg        grid_use;
  reg  [5:0] eb_grid;

  always @* begin
    grid     = 5'd0;
    grid_use = 1'b1;
    if (state == S_HEAD) begin
      case (1'b1)
        at[43]: grid = 5'd1;
        at[44]: grid = 5'd7;
        at[45]: grid = 5'd6;
        at[46]: grid = 5'd5;
        at[47]: grid = 5'd4;
        at[48]: grid = 5'd3;
        at[49]: grid = 5'd2;
        at[50]: grid = 5'd10;
        at[51]: grid = 5'd9;
        at[52]: grid = 5'd8;
        at[53]: grid = 5'd13;
        at[54]: grid = 5'd12;
        at[55]: grid = 5'd11;
        at[56]: grid = 5'd15;
        at[57]: grid = 5'd14;
        default: grid_use = 1'b0;
      endcase
    end else begin
      grid     = eb_grid[4:0];
      grid_use = eb_grid[5];
    end
  end

  // Compare against a constant bit by bit. Written as a compare, each of
  // these became a carry chain at twice the LUT cost.
  function greater(input [15:0] value, input [15:0] limit);
    integer i;
    begin
      greater = 1'b0;
      for (i = 0; i < 16; i = i + 1)
        greater = (value[i] & ~limit[i]) | (~(value[i] ^ limit[i]) & greater);
    end
  endfunction

  wire [10:0] pay_bytes = udp_len - 11'd24;
  wire        shape_bad = malformed || total_bad || udp_len_bad || state != S_TAIL ||
                          !long_enough || (!is_ctrl && d_bad);
  wire        ent_end   = (eb == 5'd15 && !ent_bitmap) || eb == 5'd31;

  always @(posedge clk or posedge rst)
    if (rst) begin
      at          <= 59'd0;
      state       <= S_HEAD;
      pos         <= 11'd0;
      recent      <= 16'd0;
      other       <= 1'b0;
      malformed   <= 1'b0;
      overflow    <= 1'b0;
      is_ctrl     <= 1'b0;
      ev_skip     <= 1'b0;
      ip_sum      <= 17'd0;
      udp_sum     <= 17'd0;
      ip_ok       <= 1'b0;
      udp_ok      <= 1'b0;
      ip_total    <= 11'd0;
      min_length  <= 11'd0;
      udp_max     <= 16'd0;
      total_big   <= 1'b0;
      total_bad   <= 1'b0;
      type_bad    <= 1'b0;
      field_bad   <= 9'd0;
      filtered    <= 1'b0;
      udp_len_bad <= 1'b0;
      long_enough <= 1'b0;
      udp_len     <= 11'd0;
      udp_left    <= 11'd0;
      udp_tail    <= 1'b0;
      udp_prev    <= 1'b0;
      udp_zero    <= 1'b0;
      peer        <= 8'h00;
      pl_left     <= 11'd0;
      pl_more     <= 1'b0;
      pl_last     <= 1'b0;
      lane        <= 3'd0;
      pl_word     <= 64'd0;
      pl_mask     <= 8'h00;
      ent_left    <= 6'd0;
      ent_more    <= 1'b0;
      udp_more    <= 1'b0;
      put_field   <= 1'b0;
      put_data    <= 1'b0;
      put_ack     <= 1'b0;
      put_meta    <= 1'b0;
      put_grid    <= 5'd0;
      put_byte    <= 8'h00;
      put_next    <= 1'b0;
      ent_bitmap  <= 1'b0;
      eb          <= 5'd0;
      eb_zero     <= 1'b1;
      eb_one      <= 1'b0;
      eb_grid  <= FIRST_GRID;
      pl_we       <= 1'b0;
      fr_done     <= 1'b0;
      fr_commit   <= 1'b0;
      fr_code     <= C_GOOD;
      fr_ctrl     <= 1'b0;
    end else begin
      pl_we     <= 1'b0;
      put_field <= 1'b0;
      put_data  <= 1'b0;
      put_ack   <= 1'b0;
      put_meta  <= 1'b0;
      put_next  <= 1'b0;
      put_grid  <= grid;
      put_byte  <= in_byte;
      fr_done   <= 1'b0;

      // Fold-free ones' complement tests, the carry bit still pending, and
      // the filter result. They are registered, because in_end comes at
      // least four bytes (the FCS) after the last byte that a well-formed
      // frame adds to a sum, and the filter fields end at byte 42.
      ip_ok    <= ip_sum[16]  ? (ip_sum[15:0]  == 16'hFFFE) : (ip_sum[15:0]  == 16'hFFFF);
      udp_ok   <= udp_sum[16] ? (udp_sum[15:0] == 16'hFFFE) : (udp_sum[15:0] == 16'hFFFF);
      filtered <= other || type_bad || field_bad != 9'd0;

      // restart per frame
      if (in_valid && in_first) begin
        other       <= !cfg_valid;
        malformed   <= 1'b0;
        total_bad   <= 1'b0;
        type_bad    <= 1'b0;
        field_bad   <= 9'd0;
        udp_len_bad <= 1'b0;
        overflow    <= 1'b0;
        is_ctrl     <= 1'b0;
        ev_skip     <= 1'b0;
        ip_sum      <= 17'd0;
        udp_sum     <= 17'h00011;
        udp_left    <= 11'd0;
        udp_more    <= 1'b0;
        udp_tail    <= 1'b0;
        ent_more    <= 1'b0;
      end

      if (in_valid) begin
        at     <= {at[58:1], in_first};
        pos    <= pos + 11'd1;
        recent <= {recent[7:0], in_byte};

        // each field check is registered on its own and gathered later
        field_bad <= (in_first ? 9'd0 : field_bad) |
                     {at[2] & mac_high_bad, at[5] & mac_low_bad, at[14] & eth_bad, at[21] & frag_bad,
                      at[23] & proto_bad, at[28] & net_bad, at[31] & ip_high_bad, at[33] & ip_low_bad,
                      at[37] & port_bad};

        // checksums
        if (ip_word)
          ip_sum <= {1'b0, ip_sum[15:0]} + {1'b0, word} + {16'd0, ip_sum[16]};
        if (udp_add)
          udp_sum <= {1'b0, udp_sum[15:0]} + {1'b0, udp_term} + {16'd0, udp_sum[16]};
        if (udp_tail && udp_more) begin
          udp_left <= udp_left - 11'd1;
          udp_more <= udp_left != 11'd1;
        end
        udp_prev <= udp_tail && udp_more;

        // Lengths and the peer. The IPv4 total length is checked a byte
        // after its capture, to keep its compares off the input byte.
        if (at[17]) begin
          ip_total  <= word[10:0];
          total_big <= word[15:11] != 5'd0;
        end
        if (at[18]) begin
          min_length <= ip_total + 11'd17;
          udp_max    <= {5'd0, ip_total} - 16'd20;
          total_bad  <= total_big || greater({5'd0, ip_total}, 16'd1500) ||
                        greater(16'd44, {5'd0, ip_total});
        end
        long_enough <= pos >= min_length;
        if (at[29])
          peer <= in_byte;
        if (at[39]) begin
          udp_tail <= 1'b1;
          udp_len  <= word[10:0];
          udp_left <= word[10:0] - 11'd6;
          udp_more <= word[10:0] != 11'd6;
          udp_len_bad <= greater(16'd24, word) || word > udp_max;
        end
        // Keep flags for a nonzero and a last payload byte, so that the 64
        // word enables do not wait on an 11-bit compare.
        if (at[40]) begin
          pl_left <= pay_bytes;
          pl_more <= pay_bytes != 11'd0;
          pl_last <= pay_bytes == 11'd1;
        end
        if (at[41])
          udp_zero <= word == 16'h0000;

        // transport type; a DATA record starts with the peer
        // The type decides one byte later whether the record is kept, and the
        // peer word of a DATA record is written at byte 58.
        if (at[42]) begin
          is_ctrl  <= in_byte == 8'h21;
          type_bad <= in_byte != 8'h21 && in_byte != 8'h11;
          ev_skip  <= ev_full;
        end
        if (at[43] && !is_ctrl && ev_skip)
          overflow <= 1'b1;
        if (at[58] && !is_ctrl && !ev_skip)
          put_data <= 1'b1;

        if (is_ctrl) begin
          if (at[44] && in_byte != 8'h00)
            malformed <= 1'b1;
          if (at[45]) begin
            ent_left <= in_byte[5:0];
            ent_more <= in_byte[5:0] != 6'd0;
            if (in_byte == 8'h00 || in_byte > 8'd63)
              malformed <= 1'b1;
          end
        end else if (state == S_HEAD && grid_use && !ev_skip)
          put_field <= 1'b1;

        if (at[57]) begin
          state <= is_ctrl ? S_ENT : S_PAY;
          eb         <= 5'd0;
          eb_zero    <= 1'b1;
          eb_one     <= 1'b0;
          eb_grid <= FIRST_GRID;
          lane  <= 3'd0;
        end

        case (state)
          // DATA payload into the receive FIFO; the record closes on its first byte
          S_PAY: begin
            if (at[59] && !ev_skip) begin
              put_meta <= 1'b1;
              put_next <= 1'b1;
            end
            if (pl_more) begin
              pl_left <= pl_left - 11'd1;
              pl_more <= !pl_last;
              pl_last <= pl_left == 11'd2;
              lane    <= lane + 3'd1;
              for (k = 0; k < 8; k = k + 1)
                if (lane == k[2:0])
                  pl_word[8*k +: 8] <= in_byte;
              pl_mask <= (lane == 3'd0) ? 8'h01 : (pl_mask | (8'h01 << lane));
              if (lane == 3'd7 || pl_last) begin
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
            if (!udp_more) begin
              if (ent_more || !eb_zero)
                malformed <= 1'b1;
              state <= S_TAIL;
            end else if (!ent_more) begin
              malformed <= 1'b1;
              state     <= S_TAIL;
            end else begin
              eb         <= eb + 5'd1;
              eb_zero    <= 1'b0;
              eb_one     <= eb_zero;
              eb_grid <= entry_grid_next(eb, ent_bitmap);
              if (eb_zero) begin
                ent_bitmap <= in_byte[0];
                ev_skip    <= ev_full || overflow;
                if (ev_full)
                  overflow <= 1'b1;
              end
              if (eb_one) begin
                if (!ev_skip)
                  put_ack <= 1'b1;
              end else if (grid_use && !(eb_zero ? (ev_full || overflow) : ev_skip))
                put_field <= 1'b1;
              if (ent_end) begin
                eb         <= 5'd0;
                eb_zero    <= 1'b1;
                ent_left <= ent_left - 6'd1;
                ent_more <= ent_left != 6'd1;
                if (!ev_skip)
                  put_next <= 1'b1;
              end
            end

          default: ;
        endcase
      end

      // A refused frame is dropped whole. The verdict looks at the refusal
      // too, so that no frame commits after the read side has asked for it.
      if (refuse)
        overflow <= 1'b1;

      // frame verdict
      if (in_end) begin
        fr_done <= 1'b1;
        fr_ctrl <= is_ctrl;
        if (!in_fcs_ok || !in_len_ok)
          fr_code <= C_FCS;
        else if (filtered)
          fr_code <= C_FILTERED;
        else if (!ip_ok)
          fr_code <= C_CHECKSUM;
        else if (shape_bad)
          fr_code <= C_MALFORMED;
        else if (!udp_ok && !udp_zero)
          fr_code <= C_CHECKSUM;
        else if (overflow || refuse)
          fr_code <= C_FULL;
        else
          fr_code <= C_GOOD;
        fr_commit <= in_fcs_ok && in_len_ok && !filtered && ip_ok && !shape_bad &&
                     (udp_ok || udp_zero) && !overflow && !refuse;
        at    <= 59'd0;
        pos   <= 11'd0;
        state <= S_HEAD;
      end
    end

  // MSS rules of a DATA packet, from the header fields captured above.
  // offset must be idx * 1,456, and the packet count must be
  // ceil(bytes / 1,456), which holds when pkts * 1,456 - bytes is 0 to
  // 1,455. The last packet (pkts - idx = 1) carries the rest of the
  // message, so spare + length = 1,456, and every other packet carries
  // exactly 1,456 bytes. The free-running stages settle by byte 63, ahead
  // of the verdict. 1,456 = 91 * 16 and 91 = 13 * 8 - 13. The payload is
  // the UDP length less 24, so 1,456 less the payload is 1,480 less it.
  wire [15:0] d_factor = d_use_pkts ? d_pkts : d_idx;

  always @(posedge clk or posedge rst)
    if (rst) begin
      d_idx       <= 16'd0;
      d_offset    <= 24'd0;
      d_bytes     <= 24'd0;
      d_pkts      <= 16'd0;
      d_use_pkts  <= 1'b0;
      d_times5    <= 19'd0;
      d_times13   <= 20'd0;
      d_times91   <= 23'd0;
      d_spare     <= 27'd0;
      d_left      <= 17'd0;
      d_need      <= 11'd0;
      d_whole     <= 1'b0;
      d_offset_ok <= 1'b0;
      d_bad       <= 1'b0;
    end else begin
      // capture the fields
      if (in_valid && at[45])
        d_idx <= word;
      if (in_valid && at[52])
        d_offset <= {recent[15:0], in_byte};
      if (in_valid && at[55])
        d_bytes <= {recent[15:0], in_byte};
      if (in_valid && at[57]) begin
        d_pkts     <= word;
        d_use_pkts <= 1'b1;
      end else if (in_valid && in_first)
        d_use_pkts <= 1'b0;

      // scale idx, then pkts, by 91
      d_times5  <= {1'b0, d_factor, 2'd0} + {3'd0, d_factor};
      d_times13 <= {1'b0, d_times5} + {1'b0, d_factor, 3'd0};
      d_times91 <= {d_times13, 3'd0} - {3'd0, d_times13};

      // check the offset while the product is still idx * 91
      if (in_valid && at[56])
        d_offset_ok <= d_offset[3:0] == 4'd0 && d_times91 == {3'd0, d_offset[23:4]};

      // compare pkts * 1456 with the message bytes
      d_spare <= {d_times91, 4'd0} - {3'd0, d_bytes};
      d_left  <= {1'b0, d_pkts} - {1'b0, d_idx};
      d_need  <= 11'd1480 - udp_len;
      d_whole <= udp_len == 11'd1480;
      d_bad   <= !d_offset_ok || d_spare[26:11] != 16'd0 || greater({5'd0, d_spare[10:0]}, 16'd1455) ||
                 (d_left == 17'd1 ? d_spare[10:0] != d_need :
                                    d_left[16] || d_left == 17'd0 || !d_whole);
    end

  // record word of each event write
  always @(posedge clk or posedge rst)
    if (rst) begin
      ev_we    <= 1'b0;
      ev_word  <= 3'd0;
      ev_be    <= 4'd0;
      ev_wdata <= 36'd0;
      ev_next  <= 1'b0;
    end else begin
      ev_we   <= put_field || put_data || put_ack || put_meta;
      ev_next <= put_next;
      if (put_meta) begin
        ev_word  <= 3'd4;
        ev_be    <= 4'b1111;
        ev_wdata <= {9'd0, 5'd0, pl_head[8:5], 1'b0, pl_head[4:0], pay_bytes[10:8],
                     1'b0, pay_bytes[7:0]};
      end else if (put_data || put_ack) begin
        ev_word  <= 3'd0;
        ev_be    <= 4'b0001;
        ev_wdata <= {27'd0, put_ack, peer};
      end else begin
        ev_word  <= put_grid[4:2];
        ev_be    <= 4'b0001 << put_grid[1:0];
        ev_wdata <= {4{1'b0, put_byte}};
      end
    end
endmodule
