// RGMII transmit MAC

`include "hv_defs.vh"

module hv_mac_tx #(
  parameter [8:0] DATA_BASE = 9'd0,
  parameter [9:0] DATA_SIZE = 10'd376,
  parameter [8:0] CTRL_BASE = 9'd376,
  parameter [9:0] CTRL_SIZE = 10'd136
) (
  input  wire        clk,
  input  wire        rst,

  output reg  [8:0]  rd_addr,
  input  wire [71:0] rd_data,

  input  wire [6:0]  data_frames_gray,
  input  wire [6:0]  ctrl_frames_gray,
  output reg  [9:0]  data_read_gray,
  output reg  [9:0]  ctrl_read_gray,

  output reg  [4:0]  tx_rise,
  output reg  [4:0]  tx_fall,

  output reg         sent_data,
  output reg         sent_ctrl,
  output reg         sent_retx,
  output reg  [5:0]  sent_entries
);

  localparam [2:0] T_IDLE = 3'd0,
                   T_PRE  = 3'd1,
                   T_DATA = 3'd2,
                   T_PAD  = 3'd3,
                   T_FCS  = 3'd4,
                   T_GAP  = 3'd5;

  localparam [8:0] DATA_LAST = DATA_BASE + DATA_SIZE[8:0] - 9'd1;
  localparam [8:0] CTRL_LAST = CTRL_BASE + CTRL_SIZE[8:0] - 9'd1;

  function [6:0] gray_to_bin7(input [6:0] g);
    integer i;
    begin
      gray_to_bin7[6] = g[6];
      for (i = 5; i >= 0; i = i - 1)
        gray_to_bin7[i] = gray_to_bin7[i+1] ^ g[i];
    end
  endfunction

  reg  [2:0]  state;
  reg         use_ctrl;
  reg  [3:0]  count;
  reg  [2:0]  lane;
  reg  [71:0] word;
  reg  [10:0] length;
  reg         retx;
  reg  [5:0]  entries;
  reg  [6:0]  data_frames;
  reg  [6:0]  ctrl_frames;
  reg  [6:0]  data_seen;
  reg  [6:0]  ctrl_seen;
  reg         data_ready;
  reg         ctrl_ready;
  reg  [8:0]  data_ptr;
  reg  [8:0]  ctrl_ptr;
  reg  [9:0]  data_count;
  reg  [9:0]  ctrl_count;
  wire [6:0]  data_frames_sync;
  wire [6:0]  ctrl_frames_sync;

  // line byte ahead of the CRC step
  reg         line_en;
  reg  [7:0]  line_byte;
  reg         line_crc;
  reg         line_fcs;
  reg  [1:0]  line_fcs_byte;
  reg         line_crc_init;
  reg  [31:0] crc;
  wire [31:0] crc_next;

  hv_sync #(.WIDTH(7)) u_data_sync (.clk(clk), .rst(rst), .d(data_frames_gray), .q(data_frames_sync));
  hv_sync #(.WIDTH(7)) u_ctrl_sync (.clk(clk), .rst(rst), .d(ctrl_frames_gray), .q(ctrl_frames_sync));

  hv_crc32_byte u_crc (.crc(crc), .data(line_byte), .next(crc_next));

  wire       word_last = word[71];
  wire [2:0] last_lane = word[66:64];
  wire [7:0] word_byte = word[8*lane +: 8];

  wire [9:0] data_step  = data_count + 10'd1;
  wire [9:0] ctrl_step  = ctrl_count + 10'd1;
  wire [8:0] data_after = (data_ptr == DATA_LAST) ? DATA_BASE : data_ptr + 9'd1;
  wire [8:0] ctrl_after = (ctrl_ptr == CTRL_LAST) ? CTRL_BASE : ctrl_ptr + 9'd1;

  // read the next word of the chosen ring
  task fetch(input from_ctrl);
    begin
      if (from_ctrl) begin
        rd_addr        <= ctrl_ptr;
        ctrl_ptr       <= ctrl_after;
        ctrl_count     <= ctrl_step;
        ctrl_read_gray <= ctrl_step ^ (ctrl_step >> 1);
      end else begin
        rd_addr        <= data_ptr;
        data_ptr       <= data_after;
        data_count     <= data_step;
        data_read_gray <= data_step ^ (data_step >> 1);
      end
    end
  endtask

  // decode the frame counts a cycle ahead of their use
  always @(posedge clk or posedge rst)
    if (rst) begin
      data_frames <= 7'd0;
      ctrl_frames <= 7'd0;
      data_ready  <= 1'b0;
      ctrl_ready  <= 1'b0;
    end else begin
      data_frames <= gray_to_bin7(data_frames_sync);
      ctrl_frames <= gray_to_bin7(ctrl_frames_sync);
      data_ready  <= data_frames != data_seen;
      ctrl_ready  <= ctrl_frames != ctrl_seen;
    end

  always @(posedge clk or posedge rst)
    if (rst) begin
      state          <= T_IDLE;
      use_ctrl       <= 1'b0;
      count          <= 4'd0;
      lane           <= 3'd0;
      word           <= 72'd0;
      length         <= 11'd0;
      retx           <= 1'b0;
      entries        <= 6'd0;
      data_seen      <= 7'd0;
      ctrl_seen      <= 7'd0;
      data_ptr       <= DATA_BASE;
      ctrl_ptr       <= CTRL_BASE;
      data_count     <= 10'd0;
      ctrl_count     <= 10'd0;
      data_read_gray <= 10'd0;
      ctrl_read_gray <= 10'd0;
      rd_addr        <= 9'd0;
      line_en        <= 1'b0;
      line_byte      <= 8'h00;
      line_crc       <= 1'b0;
      line_fcs       <= 1'b0;
      line_fcs_byte  <= 2'd0;
      line_crc_init  <= 1'b0;
      sent_data      <= 1'b0;
      sent_ctrl      <= 1'b0;
      sent_retx      <= 1'b0;
      sent_entries   <= 6'd0;
    end else begin
      sent_data     <= 1'b0;
      sent_ctrl     <= 1'b0;
      sent_retx     <= 1'b0;
      line_en       <= 1'b0;
      line_byte     <= 8'h00;
      line_crc      <= 1'b0;
      line_fcs      <= 1'b0;
      line_crc_init <= 1'b0;

      case (state)
        // a waiting control frame goes ahead of the next data frame
        T_IDLE:
          if (ctrl_ready || data_ready) begin
            use_ctrl <= ctrl_ready;
            fetch(ctrl_ready);
            state    <= T_PRE;
            count    <= 4'd0;
          end

        T_PRE: begin
          line_en   <= 1'b1;
          line_byte <= (count == 4'd7) ? 8'hD5 : 8'h55;
          count     <= count + 4'd1;
          if (count == 4'd1)
            word <= rd_data;
          if (count == 4'd7) begin
            state         <= T_DATA;
            lane          <= 3'd0;
            length        <= 11'd0;
            line_crc_init <= 1'b1;
          end
        end

        T_DATA: begin
          line_en   <= 1'b1;
          line_byte <= word_byte;
          line_crc  <= 1'b1;
          length    <= length + 11'd1;
          lane      <= lane + 3'd1;
          if (lane == 3'd0 && !word_last)
            fetch(use_ctrl);
          // byte 43 is the transport flags byte, and byte 45 holds a
          // control frame's entry count (1 to 63)
          if (length == 11'd43)
            retx <= word_byte[`HV_FLAG_RETX];
          if (length == 11'd45)
            entries <= word_byte[5:0];
          if (word_last && lane == last_lane)
            state <= (length < 11'd59) ? T_PAD : T_FCS;
          else if (lane == 3'd7)
            word <= rd_data;
          count <= 4'd0;
        end

        // zero fill to 60 bytes before the FCS
        T_PAD: begin
          line_en  <= 1'b1;
          line_crc <= 1'b1;
          length   <= length + 11'd1;
          if (length == 11'd59)
            state <= T_FCS;
        end

        T_FCS: begin
          line_en       <= 1'b1;
          line_fcs      <= 1'b1;
          line_fcs_byte <= count[1:0];
          count         <= count + 4'd1;
          if (count == 4'd3) begin
            state <= T_GAP;
            count <= 4'd0;
            if (use_ctrl) begin
              ctrl_seen    <= ctrl_seen + 7'd1;
              sent_ctrl    <= 1'b1;
              sent_entries <= entries;
            end else begin
              data_seen <= data_seen + 7'd1;
              sent_data <= 1'b1;
              sent_retx <= retx;
            end
          end
        end

        // eleven gap bytes here and one in T_IDLE
        default: begin
          count <= count + 4'd1;
          if (count == 4'd10)
            state <= T_IDLE;
        end
      endcase
    end

  // CRC step and pin registers, one byte behind the state machine
  wire [7:0] fcs_byte = ~crc[8*line_fcs_byte +: 8];
  wire [7:0] pin_byte = line_fcs ? fcs_byte : line_byte;

  always @(posedge clk or posedge rst)
    if (rst) begin
      crc     <= 32'hFFFFFFFF;
      tx_rise <= 5'd0;
      tx_fall <= 5'd0;
    end else begin
      if (line_crc_init)
        crc <= 32'hFFFFFFFF;
      else if (line_crc)
        crc <= crc_next;
      tx_rise <= {line_en, pin_byte[3:0]};
      tx_fall <= {line_en, pin_byte[7:4]};
    end

endmodule
