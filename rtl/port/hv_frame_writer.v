// Transmit frame writer

module hv_frame_writer #(
  parameter [8:0] DATA_BASE = 9'd0,
  parameter [9:0] DATA_SIZE = 10'd376,
  parameter [8:0] CTRL_BASE = 9'd376,
  parameter [9:0] CTRL_SIZE = 10'd136
) (
  input  wire         clk,
  input  wire         rst,

  input  wire [47:0]  local_mac,
  input  wire [31:0]  local_ip,
  input  wire [23:0]  subnet,
  input  wire [15:0]  udp_port,

  // data frame start, header fields taken in the same cycle
  input  wire         data_start,
  input  wire [47:0]  data_mac,
  input  wire [7:0]   data_peer,
  input  wire [103:0] data_transport,
  input  wire [15:0]  data_tail,
  input  wire [7:0]   data_words,

  // control frame start and end
  input  wire         ctrl_start,
  input  wire [7:0]   ctrl_peer,
  input  wire [47:0]  ctrl_mac,
  input  wire [5:0]   ctrl_count,

  input  wire         body_valid,
  output wire         body_ready,
  input  wire [63:0]  body_data,
  input  wire [63:0]  ctrl_data,
  input  wire [3:0]   body_bytes,
  input  wire         body_end,

  output wire         idle,
  output wire         is_ctrl,
  output reg  [9:0]   data_free,
  output reg  [9:0]   data_room,
  output reg          data_pending,
  output reg          ctrl_room,

  output reg          mem_we,
  output reg  [8:0]   mem_addr,
  output reg  [71:0]  mem_data,

  output reg  [6:0]   data_frames_gray,
  output reg  [6:0]   ctrl_frames_gray,
  input  wire [9:0]   data_read_gray,
  input  wire [9:0]   ctrl_read_gray
);

  localparam [2:0] W_IDLE  = 3'd0,
                   W_BODY  = 3'd1,
                   W_FLUSH = 3'd2,
                   W_HDR   = 3'd3,
                   W_FOLD  = 3'd4,
                   W_DONE  = 3'd5;

  function [9:0] gray_to_bin10(input [9:0] g);
    integer i;
    begin
      gray_to_bin10[9] = g[9];
      for (i = 8; i >= 0; i = i - 1)
        gray_to_bin10[i] = gray_to_bin10[i+1] ^ g[i];
    end
  endfunction

  reg  [2:0]   state;
  reg          ctrl_frame;
  reg  [47:0]  dst_mac;
  reg  [7:0]   peer;
  reg  [103:0] transport;
  reg  [15:0]  tail;
  reg  [8:0]   data_start_addr;
  reg  [8:0]   ctrl_start_addr;
  reg  [8:0]   data_start_back;
  reg  [8:0]   ctrl_start_back;
  reg  [9:0]   data_start_left;
  reg  [9:0]   ctrl_start_left;
  reg  [9:0]   data_written;
  reg  [9:0]   ctrl_written;
  reg  [6:0]   data_frames;
  reg  [6:0]   ctrl_frames;
  reg  [9:0]   ctrl_free;
  reg  [7:0]   open_words;
  reg  [7:0]   offset;
  reg  [7:0]   frame_words;
  reg  [15:0]  carry;
  reg  [2:0]   carry_count;
  reg  [63:0]  held;
  reg  [2:0]   held_lane;
  reg          held_valid;
  reg          flush_two;
  reg          flush_second;
  reg  [10:0]  body_len;
  reg  [25:0]  udp_acc;
  reg  [25:0]  ip_acc;
  reg  [63:0]  sum_word;
  reg          sum_valid;
  reg          sum_ip;
  reg  [17:0]  lane_sum;
  reg          lane_valid;
  reg          lane_ip;
  reg  [3:0]   step;
  reg          fold_second;
  reg  [16:0]  fold;
  reg  [15:0]  ip_csum;
  reg  [15:0]  udp_csum;
  wire [9:0]   data_read;
  wire [9:0]   ctrl_read;

  hv_sync #(.WIDTH(10)) u_data_read (.clk(clk), .rst(rst), .d(data_read_gray), .q(data_read));
  hv_sync #(.WIDTH(10)) u_ctrl_read (.clk(clk), .rst(rst), .d(ctrl_read_gray), .q(ctrl_read));

  wire [9:0] data_used = data_written - gray_to_bin10(data_read);
  wire [9:0] ctrl_used = ctrl_written - gray_to_bin10(ctrl_read);

  // The room leaves out the data frame being written. Its words and the
  // written count change at the same edge, so the room never runs ahead of
  // the commit.
  always @(posedge clk or posedge rst)
    if (rst) begin
      data_free    <= 10'd0;
      data_room    <= 10'd0;
      data_pending <= 1'b0;
      ctrl_free    <= 10'd0;
    end else begin
      data_free    <= DATA_SIZE - data_used;
      data_room    <= DATA_SIZE - data_used - {2'd0, open_words};
      data_pending <= data_used != 10'd0;
      ctrl_free    <= CTRL_SIZE - ctrl_used;
    end

  // The free counts and the pending flag are registers, so they lag a frame
  // commit by a cycle. The writer reports idle one cycle after the commit to
  // avoid taking a frame against the stale count.
  reg settle;

  assign idle         = state == W_IDLE && !settle;
  assign is_ctrl      = ctrl_frame;

  // ---------------------------------------------------------------
  // header schedule: word, lanes for the IPv4 sum, lanes for the UDP
  // sum, and whether the word is written in this step
  reg  [2:0] step_word;
  reg  [3:0] step_ip;
  reg  [3:0] step_udp;
  reg        step_write;
  reg        step_last;

  always @* begin
    step_word  = 3'd0;
    step_ip    = 4'b0000;
    step_udp   = 4'b0000;
    step_write = 1'b0;
    step_last  = 1'b0;
    case (step)
      4'd0:  begin step_word = 3'd1; step_ip  = 4'b1000; step_write = 1'b1; end
      4'd1:  begin step_word = 3'd2; step_ip  = 4'b1111; step_write = 1'b1; end
      4'd2:  begin step_word = 3'd3; step_ip  = 4'b1111; end
      4'd3:  begin step_word = 3'd3; step_udp = 4'b1110; end
      4'd4:  begin step_word = 3'd4; step_ip  = 4'b0001; end
      4'd5:  begin step_word = 3'd4; step_udp = 4'b1111; step_write = 1'b1; end
      4'd6:  begin step_word = 3'd5; step_udp = 4'b1111; end
      4'd7:  begin step_word = 3'd6; step_udp = 4'b1111; step_write = 1'b1; end
      4'd8:  begin step_word = 3'd7; step_udp = 4'b0001; end
      4'd9:  begin step_word = 3'd0; step_write = 1'b1; end
      4'd10: begin step_word = 3'd3; step_write = 1'b1; end
      default: begin step_word = 3'd5; step_write = 1'b1; step_last = 1'b1; end
    endcase
  end

  // ---------------------------------------------------------------
  // header words
  wire [15:0] ip_len  = {5'd0, body_len} + 16'd44;
  wire [15:0] udp_len = {5'd0, body_len} + 16'd24;
  reg  [63:0] hdr;

  // The registers hold the data header only. A control frame's transport
  // header is type 2 with its entry count and zeros. The count, the peer
  // and its MAC stay put in the control builder until the writer is idle.
  wire [111:0] fields      = ctrl_frame ? {8'h21, 8'h00, 10'd0, ctrl_count, 80'd0} :
                                          {8'h11, transport};
  wire [15:0]  fields_tail = ctrl_frame ? 16'h0000 : tail;
  wire [47:0]  to_mac      = ctrl_frame ? ctrl_mac : dst_mac;
  wire [7:0]   to_peer     = ctrl_frame ? ctrl_peer : peer;

  always @* begin
    case (step_word)
      3'd0: hdr = {local_mac[39:32], local_mac[47:40], to_mac[7:0], to_mac[15:8],
                   to_mac[23:16], to_mac[31:24], to_mac[39:32], to_mac[47:40]};
      3'd1: hdr = {8'h00, 8'h45, 8'h00, 8'h08,
                   local_mac[7:0], local_mac[15:8], local_mac[23:16], local_mac[31:24]};
      3'd2: hdr = {8'h11, 8'd64, 8'h00, 8'h40, 8'h00, 8'h00, ip_len[7:0], ip_len[15:8]};
      3'd3: hdr = {subnet[15:8], subnet[23:16], local_ip[7:0], local_ip[15:8],
                   local_ip[23:16], local_ip[31:24], ip_csum[7:0], ip_csum[15:8]};
      3'd4: hdr = {udp_len[7:0], udp_len[15:8], udp_port[7:0], udp_port[15:8],
                   udp_port[7:0], udp_port[15:8], to_peer, subnet[7:0]};
      3'd5: hdr = {fields[71:64], fields[79:72], fields[87:80], fields[95:88],
                   fields[103:96], fields[111:104], udp_csum[7:0], udp_csum[15:8]};
      3'd6: hdr = {fields[7:0], fields[15:8], fields[23:16], fields[31:24],
                   fields[39:32], fields[47:40], fields[55:48], fields[63:56]};
      default: hdr = {48'd0, fields_tail[7:0], fields_tail[15:8]};
    endcase
  end

  // The UDP length lane is summed rotated left by one, which counts it twice
  // (UDP header and pseudo header) in ones' complement arithmetic.
  wire [63:0] hdr_sum_word = (step_word == 3'd4) ?
                             {udp_len[6:0], udp_len[15], udp_len[14:7], hdr[47:0]} : hdr;

  // ---------------------------------------------------------------
  // Beat bytes: control entries whole, payload bytes zero past the last one.
  // The zeros go into the ring too, behind the word's byte count.
  reg  [63:0] beat;
  integer b;
  always @*
    for (b = 0; b < 8; b = b + 1)
      beat[8*b +: 8] = ctrl_frame ? ctrl_data[8*b +: 8] :
                       (b < body_bytes) ? body_data[8*b +: 8] : 8'h00;

  // body stream, two bytes behind because the header is 58 bytes
  wire [63:0] joined      = {beat[47:0], carry};
  wire [2:0]  joined_lane = (body_bytes > 4'd6) ? 3'd7 : body_bytes[2:0] + 3'd1;
  wire [2:0]  next_carry  = (body_bytes > 4'd6) ? body_bytes[2:0] + 3'd2 : 3'd0;

  // Data frames are accepted only when the whole frame fits, and the
  // control builder waits for ctrl_room before each entry, so a beat is
  // never refused for want of ring space.
  wire body_take = state == W_BODY && body_valid;

  assign body_ready = state == W_BODY;

  always @(posedge clk or posedge rst)
    if (rst)
      ctrl_room <= 1'b0;
    else
      ctrl_room <= {2'd0, offset} + 10'd12 <= ctrl_free;

  // Lane adder input: a body beat or a header word, registered. Header
  // lanes outside the step's sums are zeroed as the word is loaded.
  wire [17:0] lanes = {2'd0, sum_word[7:0],   sum_word[15:8]}  +
                      {2'd0, sum_word[23:16], sum_word[31:24]} +
                      {2'd0, sum_word[39:32], sum_word[47:40]} +
                      {2'd0, sum_word[55:48], sum_word[63:56]};

  wire [3:0]  step_lanes = step_ip | step_udp;
  wire [63:0] hdr_lanes  = hdr_sum_word & {{16{step_lanes[3]}}, {16{step_lanes[2]}},
                                           {16{step_lanes[1]}}, {16{step_lanes[0]}}};

  // ---------------------------------------------------------------
  // ring addressing
  // Start addresses are absolute. The wrapped address is formed beside the
  // plain one from a start already moved back by the ring size. The wrap
  // test compares the word index with the words left to the ring's end,
  // also registered, so that no adder sits ahead of the compare.
  localparam [9:0] DATA_END = {1'b0, DATA_BASE} + DATA_SIZE;
  localparam [9:0] CTRL_END = {1'b0, CTRL_BASE} + CTRL_SIZE;

  wire [8:0] ring_start = ctrl_frame ? ctrl_start_addr : data_start_addr;
  wire [8:0] ring_back  = ctrl_frame ? ctrl_start_back : data_start_back;
  wire [7:0] word_index = state == W_HDR ? {5'd0, step_word} : offset;
  wire [9:0] ring_left  = ctrl_frame ? ctrl_start_left : data_start_left;
  wire [8:0] ring_pos   = ring_start + {1'b0, word_index};
  wire [8:0] ring_wrap  = ring_back + {1'b0, word_index};
  wire       ring_over  = {2'd0, word_index} >= ring_left;
  wire [8:0] ring_addr  = ring_over ? ring_wrap : ring_pos;

  always @(posedge clk or posedge rst)
    if (rst) begin
      data_start_back <= DATA_BASE - DATA_SIZE[8:0];
      ctrl_start_back <= CTRL_BASE - CTRL_SIZE[8:0];
      data_start_left <= DATA_SIZE;
      ctrl_start_left <= CTRL_SIZE;
    end else begin
      data_start_back <= data_start_addr - DATA_SIZE[8:0];
      ctrl_start_back <= ctrl_start_addr - CTRL_SIZE[8:0];
      data_start_left <= DATA_END - {1'b0, data_start_addr};
      ctrl_start_left <= CTRL_END - {1'b0, ctrl_start_addr};
    end

  wire held_last = state == W_FLUSH && !flush_two;

  always @(posedge clk or posedge rst)
    if (rst) begin
      mem_we   <= 1'b0;
      mem_addr <= 9'd0;
      mem_data <= 72'd0;
    end else begin
      mem_we   <= (state == W_BODY && body_take && held_valid) || state == W_FLUSH ||
                  (state == W_HDR && step_write);
      mem_addr <= ring_addr;
      mem_data <= state == W_HDR ? {8'd0, hdr} :
                  flush_second   ? {1'b1, 4'd0, carry_count - 3'd1, 48'd0, carry} :
                                   {held_last, 4'd0, held_lane, held};
    end

  always @(posedge clk or posedge rst)
    if (rst) begin
      state            <= W_IDLE;
      ctrl_frame       <= 1'b0;
      dst_mac          <= 48'd0;
      peer             <= 8'd0;
      transport        <= 104'd0;
      tail             <= 16'd0;
      data_start_addr  <= DATA_BASE;
      ctrl_start_addr  <= CTRL_BASE;
      data_written     <= 10'd0;
      ctrl_written     <= 10'd0;
      data_frames      <= 7'd0;
      ctrl_frames      <= 7'd0;
      data_frames_gray <= 7'd0;
      ctrl_frames_gray <= 7'd0;
      offset           <= 8'd0;
      frame_words      <= 8'd0;
      carry            <= 16'd0;
      carry_count      <= 3'd0;
      held             <= 64'd0;
      held_lane        <= 3'd0;
      held_valid       <= 1'b0;
      flush_two        <= 1'b0;
      flush_second     <= 1'b0;
      body_len         <= 11'd0;
      udp_acc          <= 26'd0;
      ip_acc           <= 26'd0;
      sum_word         <= 64'd0;
      sum_valid        <= 1'b0;
      sum_ip           <= 1'b0;
      lane_sum         <= 18'd0;
      lane_valid       <= 1'b0;
      lane_ip          <= 1'b0;
      step             <= 4'd0;
      fold_second      <= 1'b0;
      fold             <= 17'd0;
      ip_csum          <= 16'd0;
      udp_csum         <= 16'd0;
      settle           <= 1'b0;
      open_words       <= 8'd0;
    end else begin
      settle     <= 1'b0;
      sum_valid  <= 1'b0;
      lane_valid <= sum_valid;
      lane_ip    <= sum_ip;
      lane_sum   <= lanes;

      // second adder stage
      if (lane_valid) begin
        if (lane_ip)
          ip_acc <= ip_acc + {8'd0, lane_sum};
        else
          udp_acc <= udp_acc + {8'd0, lane_sum};
      end

      case (state)
        // Control frames are started ahead of data frames. The data header
        // and the starting values of a frame are loaded in every idle cycle,
        // so that about 300 registers are enabled by the state rather than
        // by the start decision, which arrives late from the builders.
        W_IDLE: begin
          dst_mac     <= data_mac;
          peer        <= data_peer;
          transport   <= data_transport;
          tail        <= data_tail;
          offset      <= 8'd7;
          carry       <= ctrl_start ? 16'h0000 : {data_tail[7:0], data_tail[15:8]};
          carry_count <= 3'd2;
          held_valid  <= 1'b0;
          body_len    <= 11'd0;
          udp_acc     <= 26'h0000011;
          ip_acc      <= 26'd0;
          ip_csum     <= 16'd0;
          udp_csum    <= 16'd0;
          if (ctrl_start) begin
            ctrl_frame <= 1'b1;
          end else if (data_start) begin
            ctrl_frame <= 1'b0;
            open_words <= data_words;
          end
          if (ctrl_start || data_start)
            state <= W_BODY;
        end

        // each half pushes out the word held from the half before
        W_BODY:
          if (body_take) begin
            if (held_valid)
              offset <= offset + 8'd1;
            held        <= joined;
            held_lane   <= joined_lane;
            held_valid  <= 1'b1;
            carry       <= beat[63:48];
            carry_count <= next_carry;
            body_len    <= body_len + {7'd0, body_bytes};
            sum_word    <= beat;
            sum_valid   <= 1'b1;
            sum_ip      <= 1'b0;
          end else if (body_end) begin
            state        <= W_FLUSH;
            flush_two    <= carry_count != 3'd0 && held_valid;
            flush_second <= 1'b0;
            if (!held_valid) begin
              held      <= {48'd0, carry};
              held_lane <= 3'd1;
            end
          end

        W_FLUSH: begin
          offset <= offset + 8'd1;
          if (flush_two && !flush_second)
            flush_second <= 1'b1;
          else begin
            flush_second <= 1'b0;
            frame_words  <= offset + 8'd1;
            state        <= W_HDR;
            step         <= 4'd0;
          end
        end

        // sums first, then the words that carry the checksums
        W_HDR: begin
          if (step_ip != 4'b0000 || step_udp != 4'b0000) begin
            sum_word  <= hdr_lanes;
            sum_valid <= 1'b1;
            sum_ip    <= step_ip != 4'b0000;
          end
          if (step == 4'd9) begin
            state       <= W_FOLD;
            fold_second <= 1'b0;
          end else if (step_last)
            state <= W_DONE;
          step <= step + 4'd1;
        end

        W_FOLD:
          if (!lane_valid && !sum_valid) begin
            fold_second <= 1'b1;
            if (!fold_second)
              fold <= {1'b0, udp_acc[15:0]} + {7'd0, udp_acc[25:16]};
            else begin
              udp_csum <= ~(fold[15:0] + {15'd0, fold[16]});
              fold     <= {1'b0, ip_acc[15:0]} + {7'd0, ip_acc[25:16]};
              state    <= W_DONE;
              step     <= 4'd10;
            end
          end

        // finish the IPv4 checksum, write words 3 and 5, then commit
        default:
          if (step == 4'd10) begin
            ip_csum <= ~(fold[15:0] + {15'd0, fold[16]});
            if (udp_csum == 16'h0000)
              udp_csum <= 16'hFFFF;
            state <= W_HDR;
          end else begin
            state  <= W_IDLE;
            settle <= 1'b1;
            if (ctrl_frame) begin
              ctrl_start_addr  <= ring_addr;
              ctrl_written     <= ctrl_written + {2'd0, frame_words};
              ctrl_frames      <= ctrl_frames + 7'd1;
              ctrl_frames_gray <= (ctrl_frames + 7'd1) ^ ((ctrl_frames + 7'd1) >> 1);
            end else begin
              open_words       <= 8'd0;
              data_start_addr  <= ring_addr;
              data_written     <= data_written + {2'd0, frame_words};
              data_frames      <= data_frames + 7'd1;
              data_frames_gray <= (data_frames + 7'd1) ^ ((data_frames + 7'd1) >> 1);
            end
          end
      endcase
    end

endmodule
