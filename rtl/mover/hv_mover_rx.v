// Receive payload mover

`include "hv_defs.vh"

module hv_mover_rx #(
  parameter BUF_LATENCY = 3,
  parameter HOLD_MARGIN = 16
) (
  input  wire                core_clk,
  input  wire                core_rst,

  // placement commands; the RPC slot and the spare bits are not needed here
  input  wire                pl_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [`HV_PL_W-1:0] pl_command,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire                pl_full,
  output wire                pl_hold,

  output reg                 buf_rd_valid,
  output reg  [15:0]         buf_rd_handle,
  input  wire [39:0]         buf_rd_addr,

  // receive FIFOs of the four ports; the byte-valid masks are not needed
  output reg  [8:0]          rxf_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [287:0]        rxf_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg  [3:0]          rxf_release_valid,
  output reg  [9:0]          rxf_release_words,

  output wire                mw_valid,
  output wire [63:0]         mw_data,
  output wire                mw_last,
  input  wire                mw_ready,

  // bytes past il_len are not cleared here, the queue engine masks them
  output reg                 il_valid,
  output reg  [15:0]         il_handle,
  output reg  [4:0]          il_len,
  output reg  [127:0]        il_data,
  input  wire                il_ready,

  output reg                 seq_sent_valid,
  output reg  [15:0]         seq_sent
);

  localparam CMD_W = 63;

  localparam [1:0] K_DROP   = 2'd0,
                   K_INLINE = 2'd1,
                   K_WRITE  = 2'd2,
                   K_EMPTY  = 2'd3;

  localparam [1:0] P_IDLE = 2'd0,
                   P_LOOK = 2'd1,
                   P_SIZE = 2'd2;

  localparam [2:0] S_IDLE  = 3'd0,
                   S_WRITE = 3'd1,
                   S_DRAIN = 3'd2,
                   S_READ0 = 3'd3,
                   S_READ1 = 3'd4,
                   S_READ2 = 3'd5,
                   S_OFFER = 3'd6;

  function [63:0] rotate_left_bytes(input [63:0] word, input [2:0] lanes);
    reg [63:0] step1, step2;
    begin
      step1 = lanes[0] ? {word[55:0],  word[63:56]}  : word;
      step2 = lanes[1] ? {step1[47:0], step1[63:48]} : step1;
      rotate_left_bytes = lanes[2] ? {step2[31:0], step2[63:32]} : step2;
    end
  endfunction

  // the low three bits of the end position are a lane and are dropped
  function [7:0] words_spanned(input [2:0] lane, input [10:0] length);
    /* verilator lint_off UNUSEDSIGNAL */
    reg [10:0] end_lane;
    /* verilator lint_on UNUSEDSIGNAL */
    begin
      end_lane      = {8'd0, lane} + length + 11'd7;
      words_spanned = end_lane[10:3];
    end
  endfunction

  function [63:0] lanes_from(input [2:0] first);
    integer lane;
    begin
      for (lane = 0; lane < 8; lane = lane + 1)
        lanes_from[8*lane +: 8] = (lane >= first) ? 8'hFF : 8'h00;
    end
  endfunction

  // ---------------------------------------------------------------
  // command queue
  wire [CMD_W-1:0] cmd_in = {pl_command[`HV_PL_BUF], pl_command[`HV_PL_OFFSET],
                             pl_command[`HV_PL_LEN], pl_command[`HV_PL_HANDLE],
                             pl_command[`HV_PL_PORT], pl_command[`HV_PL_PLACE]};
  wire [CMD_W-1:0] cmd_head;
  wire             cmd_empty;
  wire [5:0]       cmd_count;
  wire             cmd_full = cmd_count[5];
  wire             cmd_pop;

  hv_mover_fifo #(.WIDTH(CMD_W), .DEPTH_LOG2(5), .BLOCK(1)) u_commands (
    .clk(core_clk), .rst(core_rst),
    .push(pl_valid && !cmd_full), .push_data(cmd_in),
    .pop(cmd_pop), .head(cmd_head), .empty(cmd_empty), .count(cmd_count));

  // The inbound engine never waits, so pl_hold must stop DATA events early
  // enough that the commands already in its pipeline still fit.
  assign pl_full = cmd_full;
  assign pl_hold = cmd_count >= 6'd32 - HOLD_MARGIN;

  // stage the head command in flip-flops ahead of its decode
  reg              stage_valid;
  reg [CMD_W-1:0]  stage;
  wire             stage_take;

  assign cmd_pop = !cmd_empty && (!stage_valid || stage_take);

  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      stage_valid <= 1'b0;
      stage       <= {CMD_W{1'b0}};
    end else begin
      if (cmd_pop)
        stage <= cmd_head;
      if (cmd_pop)
        stage_valid <= 1'b1;
      else if (stage_take)
        stage_valid <= 1'b0;
    end

  wire        head_place  = stage[0];
  wire [1:0]  head_port   = stage[2:1];
  wire [8:0]  head_handle = stage[11:3];
  wire [10:0] head_length = stage[22:12];
  wire [23:0] head_offset = stage[46:23];
  wire [15:0] head_buffer = stage[62:47];
  wire        head_inline = head_offset == 24'd0 && head_length <= 11'd16;

  // ---------------------------------------------------------------
  // prepare the next job
  reg  [1:0]  prep_state;
  reg  [3:0]  look_count;
  reg         job_valid;
  reg  [1:0]  job_kind;
  reg  [1:0]  job_port;
  reg  [8:0]  job_handle;
  reg  [10:0] job_length;
  reg  [23:0] job_offset;
  reg  [15:0] job_buffer;
  reg  [7:0]  job_words;
  reg  [7:0]  job_host_words;
  reg  [39:0] job_address;
  wire        job_take;

  assign stage_take = prep_state == P_IDLE && stage_valid && !job_valid;

  wire [39:0] host_address = buf_rd_addr + {16'd0, job_offset};
  wire [7:0]  host_words   = words_spanned(host_address[2:0], job_length);

  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      prep_state     <= P_IDLE;
      look_count     <= 4'd0;
      job_valid      <= 1'b0;
      job_kind       <= K_DROP;
      job_port       <= 2'd0;
      job_handle     <= 9'd0;
      job_length     <= 11'd0;
      job_offset     <= 24'd0;
      job_buffer     <= 16'd0;
      job_words      <= 8'd0;
      job_host_words <= 8'd0;
      job_address    <= 40'd0;
      buf_rd_valid   <= 1'b0;
      buf_rd_handle  <= 16'd0;
    end else begin
      buf_rd_valid <= 1'b0;
      if (job_take)
        job_valid <= 1'b0;

      case (prep_state)
        P_IDLE:
          if (stage_take) begin
            job_port   <= head_port;
            job_handle <= head_handle;
            job_length <= head_length;
            job_offset <= head_offset;
            job_buffer <= head_buffer;
            job_words  <= head_length[10:3] + {7'd0, |head_length[2:0]};
            if (!head_place) begin
              job_kind  <= K_DROP;
              job_valid <= 1'b1;
            end else if (head_inline) begin
              job_kind  <= K_INLINE;
              job_valid <= 1'b1;
            end else if (head_length == 11'd0) begin
              job_kind  <= K_EMPTY;
              job_valid <= 1'b1;
            end else begin
              job_kind      <= K_WRITE;
              buf_rd_valid  <= 1'b1;
              buf_rd_handle <= head_buffer;
              look_count    <= 4'd0;
              prep_state    <= P_LOOK;
            end
          end

        // the buffer table answers BUF_LATENCY cycles after the request
        P_LOOK: begin
          look_count <= look_count + 4'd1;
          if (look_count == BUF_LATENCY) begin
            job_address    <= host_address;
            job_host_words <= host_words;
            prep_state     <= P_SIZE;
          end
        end

        default: begin
          job_valid  <= 1'b1;
          prep_state <= P_IDLE;
        end
      endcase
    end

  // ---------------------------------------------------------------
  // memory-write token pipeline
  // t1: FIFO address out, t2: FIFO data in, t3: realign and queue.
  reg         t1_valid, t2_valid, t3_valid;
  reg         t1_header, t2_header, t3_header;
  reg         t1_read, t2_read;
  reg         t1_last_txn, t2_last_txn, t3_last_txn;
  reg         t1_last_place, t2_last_place, t3_last_place;
  reg  [1:0]  t1_port, t2_port;
  reg  [2:0]  t1_lane, t2_lane, t3_lane;
  reg  [63:0] t1_word, t2_word, t3_word;
  reg  [63:0] previous;

  wire [65:0] queue_head;
  wire        queue_empty;
  wire [3:0]  queue_count;
  wire        queue_pop = !queue_empty && mw_ready;

  wire [3:0] in_flight = {3'd0, t1_valid} + {3'd0, t2_valid} + {3'd0, t3_valid};
  wire       credit    = in_flight + queue_count < 4'd8;
  wire       drained   = in_flight == 4'd0 && queue_empty;

  reg  [2:0]  stream_state;
  reg  [1:0]  s_port;
  reg  [8:0]  s_handle;
  reg  [7:0]  s_words;
  reg  [7:0]  s_index;
  reg  [7:0]  s_left;
  reg  [5:0]  s_chunk;
  reg  [39:0] s_address;
  reg         s_first;
  reg  [2:0]  s_lane;
  reg  [2:0]  s_last_lane;
  reg  [1:0]  s_kind;
  reg  [4:0]  s_length;
  reg  [15:0] s_buffer;
  reg  [63:0] inline_low;
  reg  [15:0] seq_next;

  assign job_take = stream_state == S_IDLE && job_valid;

  wire       issue        = stream_state == S_WRITE && credit;
  wire       issue_header = issue && s_chunk == 6'd0;
  wire       issue_data   = issue && s_chunk != 6'd0;
  wire [5:0] chunk_words  = s_left > 8'd32 ? 6'd32 : s_left[5:0];
  wire [2:0] header_last  = s_left > 8'd32 ? 3'd7 : s_last_lane;
  wire [63:0] header_word = {4'd1, 8'd0, chunk_words, s_first ? s_lane : 3'd0,
                             header_last, s_address};

  // The port select follows s_port every cycle, so it is also right for
  // the inline reads, which start only once the pipeline is empty.
  reg  [63:0] port_word;
  always @*
    case (t2_port)
      2'd0:    port_word = rxf_rd_data[63:0];
      2'd1:    port_word = rxf_rd_data[135:72];
      2'd2:    port_word = rxf_rd_data[207:144];
      default: port_word = rxf_rd_data[279:216];
    endcase

  wire [63:0] rotated  = rotate_left_bytes(t3_word, t3_lane);
  wire [63:0] keep_new = lanes_from(t3_lane);
  wire [63:0] merged   = (rotated & keep_new) | (previous & ~keep_new);
  wire [63:0] out_word = t3_header ? t3_word : merged;

  hv_mover_fifo #(.WIDTH(66), .DEPTH_LOG2(3)) u_writes (
    .clk(core_clk), .rst(core_rst),
    .push(t3_valid), .push_data({t3_last_place, t3_last_txn, out_word}),
    .pop(queue_pop), .head(queue_head), .empty(queue_empty), .count(queue_count));

  assign mw_valid = !queue_empty;
  assign mw_data  = queue_head[63:0];
  assign mw_last  = queue_head[64];

  always @(posedge core_clk) begin
    t1_header     <= issue_header;
    t1_read       <= issue_data && s_index < s_words;
    t1_last_txn   <= issue_data && s_chunk == 6'd1;
    t1_last_place <= issue_data && s_left == 8'd1;
    t1_port       <= s_port;
    t1_lane       <= s_lane;
    t1_word       <= header_word;

    t2_header     <= t1_header;
    t2_read       <= t1_read;
    t2_last_txn   <= t1_last_txn;
    t2_last_place <= t1_last_place;
    t2_port       <= t1_port;
    t2_lane       <= t1_lane;
    t2_word       <= t1_word;

    // words past the end of the payload go out as zeros
    t3_header     <= t2_header;
    t3_last_txn   <= t2_last_txn;
    t3_last_place <= t2_last_place;
    t3_lane       <= t2_lane;
    t3_word       <= t2_header ? t2_word : (t2_read ? port_word : 64'd0);

    if (t3_valid && !t3_header)
      previous <= rotated;
  end

  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
    end else begin
      t1_valid <= issue;
      t2_valid <= t1_valid;
      t3_valid <= t2_valid;
    end

  // ---------------------------------------------------------------
  // stream jobs in command order
  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      stream_state      <= S_IDLE;
      s_port            <= 2'd0;
      s_handle          <= 9'd0;
      s_words           <= 8'd0;
      s_index           <= 8'd0;
      s_left            <= 8'd0;
      s_chunk           <= 6'd0;
      s_address         <= 40'd0;
      s_first           <= 1'b0;
      s_lane            <= 3'd0;
      s_last_lane       <= 3'd0;
      s_kind            <= K_DROP;
      s_length          <= 5'd0;
      s_buffer          <= 16'd0;
      inline_low        <= 64'd0;
      rxf_rd_addr       <= 9'd0;
      rxf_release_valid <= 4'd0;
      rxf_release_words <= 10'd0;
      il_valid          <= 1'b0;
      il_handle         <= 16'd0;
      il_len            <= 5'd0;
      il_data           <= 128'd0;
      seq_next          <= 16'd0;
      seq_sent_valid    <= 1'b0;
      seq_sent          <= 16'hFFFF;
    end else begin
      rxf_release_valid <= 4'd0;
      seq_sent_valid    <= 1'b0;

      // report a write placement when its last word enters the host link
      if (queue_pop && queue_head[65]) begin
        seq_sent_valid <= 1'b1;
        seq_sent       <= seq_next;
        seq_next       <= seq_next + 16'd1;
      end

      case (stream_state)
        S_IDLE:
          if (job_take) begin
            s_port      <= job_port;
            s_handle    <= job_handle;
            s_words     <= job_words;
            s_kind      <= job_kind;
            s_length    <= job_length[4:0];
            s_buffer    <= job_buffer;
            s_index     <= 8'd0;
            s_left      <= job_host_words;
            s_chunk     <= 6'd0;
            s_address   <= job_address;
            s_first     <= 1'b1;
            s_lane      <= job_address[2:0];
            s_last_lane <= job_address[2:0] + job_length[2:0] - 3'd1;
            case (job_kind)
              K_DROP: begin
                rxf_release_valid <= 4'b0001 << job_port;
                rxf_release_words <= {2'd0, job_words};
              end
              K_WRITE:
                stream_state <= S_WRITE;
              default:
                stream_state <= S_DRAIN;
            endcase
          end

        S_WRITE:
          if (issue_header) begin
            s_chunk   <= chunk_words;
            s_first   <= 1'b0;
            s_address <= {s_address[39:8] + 32'd1, s_address[7:3], 3'd0};
          end else if (issue_data) begin
            rxf_rd_addr <= s_handle + {1'b0, s_index};
            s_index     <= s_index + 8'd1;
            s_left      <= s_left - 8'd1;
            s_chunk     <= s_chunk - 6'd1;
            if (s_left == 8'd1) begin
              rxf_release_valid <= 4'b0001 << s_port;
              rxf_release_words <= {2'd0, s_words};
              stream_state      <= S_IDLE;
            end
          end

        // Inline and empty placements wait until every earlier write has
        // been reported, so sequence reports stay in order.
        S_DRAIN:
          if (drained) begin
            if (s_kind == K_INLINE) begin
              rxf_rd_addr  <= s_handle;
              stream_state <= S_READ0;
            end else begin
              rxf_release_valid <= 4'b0001 << s_port;
              rxf_release_words <= {2'd0, s_words};
              seq_sent_valid    <= 1'b1;
              seq_sent          <= seq_next;
              seq_next          <= seq_next + 16'd1;
              stream_state      <= S_IDLE;
            end
          end

        S_READ0: begin
          rxf_rd_addr  <= s_handle + 9'd1;
          stream_state <= S_READ1;
        end

        S_READ1: begin
          inline_low   <= port_word;
          stream_state <= S_READ2;
        end

        S_READ2: begin
          il_valid     <= 1'b1;
          il_handle    <= s_buffer;
          il_len       <= s_length;
          il_data      <= {port_word, inline_low};
          stream_state <= S_OFFER;
        end

        default:
          if (il_ready) begin
            il_valid          <= 1'b0;
            rxf_release_valid <= 4'b0001 << s_port;
            rxf_release_words <= {2'd0, s_words};
            seq_sent_valid    <= 1'b1;
            seq_sent          <= seq_next;
            seq_next          <= seq_next + 16'd1;
            stream_state      <= S_IDLE;
          end
      endcase
    end

endmodule
