// Transmit payload fetcher

module hv_mover_tx #(
  parameter TAGS  = 32,
  parameter ROOM  = 191,
  parameter DEPTH = 16
) (
  input  wire          core_clk,
  input  wire          core_rst,
  input  wire [1:0]    tag_epoch,

  input  wire          fetch_valid,
  input  wire [1:0]    fetch_port,
  input  wire [7:0]    fetch_peer,
  input  wire [31:0]   fetch_rpc,
  input  wire [15:0]   fetch_idx,
  input  wire [7:0]    fetch_flags,
  input  wire [23:0]   fetch_msg_bytes,
  input  wire [15:0]   fetch_msg_pkts,
  input  wire [10:0]   fetch_len,
  input  wire [10:0]   fetch_slot,
  input  wire [8:0]    fetch_stamp,
  input  wire [39:0]   fetch_addr,
  output wire          fetch_full,
  output reg  [3:0]    port_room,
  input  wire [39:0]   port_words,
  input  wire [3:0]    port_sent,
  input  wire [3:0]    port_down,

  // the ends of RPCs and the checks of a request or frame against them
  input  wire          ended_valid,
  input  wire [10:0]   ended_slot,
  input  wire          check_ready,
  output wire [10:0]   check_slot,
  input  wire [8:0]    check_stamp,

  // frames that have left the wire, for the retransmit timer of their RPC
  output reg           dep_valid,
  input  wire          dep_ready,
  output reg  [10:0]   dep_slot,
  output reg           dep_lost,

  output wire          mr_valid,
  output wire [63:0]   mr_data,
  input  wire          mr_ready,

  // the epoch bits of the tag were checked by the host link
  input  wire          rc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]    rc_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [63:0]   rc_data,
  input  wire          rc_last,
  output wire          rc_ready,

  output reg  [7:0]    peer_rd_addr,
  input  wire [47:0]   peer_rd_mac,

  output reg  [3:0]    dtx_hdr_valid,
  input  wire [3:0]    dtx_hdr_ready,
  output wire [191:0]  dtx_hdr_mac,
  output wire [31:0]   dtx_hdr_peer,
  output wire [127:0]  dtx_hdr_rpc,
  output wire [63:0]   dtx_hdr_idx,
  output wire [31:0]   dtx_hdr_flags,
  output wire [95:0]   dtx_hdr_offset,
  output wire [95:0]   dtx_hdr_msg_bytes,
  output wire [63:0]   dtx_hdr_msg_pkts,
  output wire [43:0]   dtx_hdr_len,

  output wire [3:0]    dtx_pl_valid,
  input  wire [3:0]    dtx_pl_ready,
  output wire [63:0]   dtx_pl_data,
  output wire          dtx_pl_last,
  output wire [3:0]    dtx_pl_bytes
);

  localparam REQ_W = 177;

  localparam [2:0] C_IDLE  = 3'd0,
                   C_SPLIT = 3'd1,
                   C_SUM   = 3'd2,
                   C_LEFT  = 3'd3,
                   C_SIZE  = 3'd4,
                   C_COUNT = 3'd5,
                   C_READY = 3'd6;

  localparam [1:0] I_IDLE   = 2'd0,
                   I_CHAIN  = 2'd1,
                   I_READ   = 2'd2,
                   I_FINISH = 2'd3;

  localparam [2:0] L_IDLE  = 3'd0,
                   L_FIRST = 3'd1,
                   L_READ0 = 3'd2,
                   L_READ1 = 3'd3,
                   L_WAIT  = 3'd4,
                   L_LOAD  = 3'd5;

  function [63:0] rotate_right_bytes(input [63:0] word, input [2:0] lanes);
    reg [63:0] step1, step2;
    begin
      step1 = lanes[0] ? {word[7:0],   word[63:8]}   : word;
      step2 = lanes[1] ? {step1[15:0], step1[63:16]} : step1;
      rotate_right_bytes = lanes[2] ? {step2[31:0], step2[63:32]} : step2;
    end
  endfunction

  function [63:0] lanes_below(input [3:0] count);
    integer lane;
    begin
      for (lane = 0; lane < 8; lane = lane + 1)
        lanes_below[8*lane +: 8] = (lane < count) ? 8'hFF : 8'h00;
    end
  endfunction

  // the low three bits of an end position are a lane and are dropped
  function [7:0] words_spanned(input [2:0] lane, input [10:0] length);
    /* verilator lint_off UNUSEDSIGNAL */
    reg [10:0] end_lane;
    /* verilator lint_on UNUSEDSIGNAL */
    begin
      end_lane      = {8'd0, lane} + length + 11'd7;
      words_spanned = end_lane[10:3];
    end
  endfunction

  // words of a frame in the port's data ring, 58 header bytes and the payload
  function [7:0] frame_words(input [10:0] length);
    /* verilator lint_off UNUSEDSIGNAL */
    reg [10:0] end_byte;
    /* verilator lint_on UNUSEDSIGNAL */
    begin
      end_byte    = length + 11'd65;
      frame_words = end_byte[10:3];
    end
  endfunction

  function [1:0] next_in_turn(input [3:0] ready, input [1:0] last);
    reg [1:0] step;
    reg       found;
    begin
      next_in_turn = last;
      found        = 1'b0;
      for (step = 2'd1; step != 2'd0; step = step + 2'd1)
        if (!found && ready[last + step]) begin
          next_in_turn = last + step;
          found        = 1'b1;
        end
    end
  endfunction

  // ---------------------------------------------------------------
  // completion buffer, 512 words of 72 bits in 64 blocks of 8
  reg  [71:0] buffer_mem [0:511];
  reg  [71:0] buffer_q;
  reg         buffer_we;
  reg  [8:0]  buffer_waddr;
  reg  [71:0] buffer_wdata;
  wire        buffer_re;
  wire [8:0]  buffer_raddr;

  always @(posedge core_clk) begin
    if (buffer_we)
      buffer_mem[buffer_waddr] <= buffer_wdata;
    if (buffer_re)
      buffer_q <= buffer_mem[buffer_raddr];
  end

  // ---------------------------------------------------------------
  // request queue and port room
  wire [REQ_W-1:0] req_in = {fetch_stamp, fetch_slot, fetch_len, fetch_addr, fetch_msg_pkts, fetch_msg_bytes, fetch_flags,
                             fetch_idx, fetch_rpc, fetch_peer, fetch_port};
  wire [REQ_W-1:0] req_head;
  wire             req_empty;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [4:0]       req_count;
  /* verilator lint_on UNUSEDSIGNAL */
  wire             req_pop;

  hv_mover_fifo #(.WIDTH(REQ_W), .DEPTH_LOG2(4)) u_requests (
    .clk(core_clk), .rst(core_rst),
    .push(fetch_valid && !fetch_full), .push_data(req_in),
    .pop(req_pop), .head(req_head), .empty(req_empty), .count(req_count));

  assign fetch_full = req_count[4];

  // Each port holds back the words of its frames from the request to the
  // hand-over, and has room while its data ring minus those words can take
  // a full frame. Its frames are also counted until they leave the wire,
  // because each one waits for its departure in a queue of DEPTH entries.
  // Frames that leave the mover are taken off a cycle late, which only
  // lowers the room. The send path waits a cycle after a request enters
  // before it chooses again, so that the room has seen the request.
  wire [3:0] frame_added;
  wire [3:0] frame_handed;
  wire [3:0] frame_dropped;
  wire [7:0] handed_words;
  wire [7:0] added_words   = frame_words(fetch_len);
  wire [7:0] dropped_words;
  wire [4:0] departures [0:3];

  // one frame leaves the mover at a time, so the words that it gives back are shared
  reg [7:0] handed_words_q, dropped_words_q;
  always @(posedge core_clk) begin
    handed_words_q  <= handed_words;
    dropped_words_q <= dropped_words;
  end

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_room
      reg  [9:0] claimed;
      reg  [4:0] frames;
      reg        handed_q, dropped_q;
      wire [4:0] leaving = frames + departures[g];

      always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
          claimed         <= 10'd0;
          frames          <= 5'd0;
          handed_q        <= 1'b0;
          dropped_q       <= 1'b0;
          port_room[g]    <= 1'b0;
        end else begin
          handed_q        <= frame_handed[g];
          dropped_q       <= frame_dropped[g];
          claimed         <= claimed + (frame_added[g] ? {2'd0, added_words} : 10'd0) -
                             (handed_q ? {2'd0, handed_words_q} : 10'd0) -
                             (dropped_q ? {2'd0, dropped_words_q} : 10'd0);
          frames          <= frames + {4'd0, frame_added[g]} - {4'd0, handed_q} - {4'd0, dropped_q};
          port_room[g]    <= {1'b0, port_words[10*g +: 10]} >= {1'b0, claimed} + ROOM && leaving < DEPTH;
        end
    end
  endgenerate

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_added
      assign frame_added[g] = fetch_valid && !fetch_full && fetch_port == g;
    end
  endgenerate

  // ---------------------------------------------------------------
  // offset, length and size of the next request
  reg  [2:0]   calc_state;
  reg  [1:0]   c_port;
  reg  [7:0]   c_peer;
  reg  [31:0]  c_rpc;
  reg  [15:0]  c_idx;
  reg  [7:0]   c_flags;
  reg  [23:0]  c_msg_bytes;
  reg  [15:0]  c_msg_pkts;
  reg  [39:0]  c_addr;
  reg  [19:0]  c_part_a;
  reg  [19:0]  c_part_b;
  reg  [23:0]  c_offset;
  reg  [39:0]  c_host;
  reg  [10:0]  c_length;
  reg  [7:0]   c_words;
  reg  [10:0]  c_len;
  reg  [10:0]  c_slot;
  reg  [8:0]   c_stamp;
  reg  [2:0]   c_reads;
  reg  [4:0]   c_blocks;
  wire         calc_take;

  assign req_pop = calc_state == C_IDLE && !req_empty;

  // 1456 = 16 x 91 and 91 = 80 + 11, so the offset needs adders only

  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      calc_state <= C_IDLE;
      c_port      <= 2'd0;
      c_peer      <= 8'd0;
      c_rpc       <= 32'd0;
      c_idx       <= 16'd0;
      c_flags     <= 8'd0;
      c_msg_bytes <= 24'd0;
      c_msg_pkts  <= 16'd0;
      c_addr      <= 40'd0;
      c_part_a    <= 20'd0;
      c_part_b    <= 20'd0;
      c_offset    <= 24'd0;
      c_host      <= 40'd0;
      c_len       <= 11'd0;
      c_slot      <= 11'd0;
      c_stamp     <= 9'd0;
      c_length    <= 11'd0;
      c_words     <= 8'd0;
      c_reads     <= 3'd0;
      c_blocks    <= 5'd0;
    end else
      case (calc_state)
        C_IDLE:
          if (req_pop) begin
            {c_stamp, c_slot, c_len, c_addr, c_msg_pkts, c_msg_bytes, c_flags, c_idx, c_rpc, c_peer, c_port} <= req_head;
            calc_state <= C_SPLIT;
          end

        C_SPLIT: begin
          c_part_a   <= {c_idx[13:0], 6'd0} + {c_idx[15:0], 4'd0};
          c_part_b   <= {1'b0, c_idx[15:0], 3'd0} + {3'd0, c_idx[15:0], 1'b0} + {4'd0, c_idx};
          calc_state <= C_SUM;
        end

        C_SUM: begin
          c_offset   <= {c_part_a + c_part_b, 4'd0};
          calc_state <= C_LEFT;
        end

        C_LEFT: begin
          c_host     <= c_addr + {16'd0, c_offset};
          calc_state <= C_SIZE;
        end

        C_SIZE: begin
          c_length   <= c_len;
          c_words    <= words_spanned(c_host[2:0], c_len);
          calc_state <= C_COUNT;
        end

        C_COUNT: begin
          c_reads    <= c_words[7:5] + {2'd0, |c_words[4:0]};
          c_blocks   <= c_words[7:3] + 5'd1 + {4'd0, &c_words[2:0]};
          calc_state <= C_READY;
        end

        default:
          if (calc_take)
            calc_state <= C_IDLE;
      endcase

  // ---------------------------------------------------------------
  // checks against the ends of RPCs
  // A request is checked while its size is worked out, and a frame while
  // its header is loaded.
  reg  [10:0] frame_slot  [0:63];
  reg  [8:0]  frame_stamp [0:63];
  reg  [4:0]  ring_head   [0:3];
  reg  [1:0]  l_port;
  reg  [2:0]  load_state;
  wire       c_want, c_known, c_live;
  wire       l_want, l_known, l_live;
  reg [10:0] l_slot;
  reg [8:0]  l_stamp;
  reg        d_want, d_asked;
  reg [10:0] d_slot;
  reg [8:0]  d_stamp;
  wire       c_ask   = c_want;
  wire       l_ask   = l_want && !c_want;
  wire       d_ask   = d_want && !c_want && !l_want;
  wire       d_ended = ended_valid && ended_slot == d_slot;
  wire       c_ended = ended_valid && ended_slot == c_slot;
  wire       l_ended = ended_valid && ended_slot == l_slot;

  assign check_slot  = c_ask ? c_slot : l_ask ? l_slot : d_slot;

  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      l_slot  <= 11'd0;
      l_stamp <= 9'd0;
    end else if (load_state == L_FIRST) begin
      l_slot  <= frame_slot[{l_port, ring_head[l_port][3:0]}];
      l_stamp <= frame_stamp[{l_port, ring_head[l_port][3:0]}];
    end

  hv_mover_check request_check (
    .clk(core_clk), .rst(core_rst), .start(req_pop), .granted(c_ask && check_ready),
    .stamp(c_stamp), .check_stamp(check_stamp), .ended(c_ended),
    .want(c_want), .known(c_known), .live(c_live));

  hv_mover_check frame_check (
    .clk(core_clk), .rst(core_rst), .start(load_state == L_FIRST), .granted(l_ask && check_ready),
    .stamp(l_stamp), .check_stamp(check_stamp), .ended(l_ended),
    .want(l_want), .known(l_known), .live(l_live));

  // ---------------------------------------------------------------
  // per-frame tables
  // A frame is {port, ring entry}. Its chain of blocks starts with two
  // header words, followed by the host words of the payload.
  reg  [5:0]  ring_first [0:63];
  reg  [2:0]  pending    [0:63];
  reg  [63:0] done;
  reg  [5:0]  link_a     [0:63];
  reg  [5:0]  link_b     [0:63];
  reg  [11:0] tag_table  [0:63];
  reg  [4:0]  ring_tail  [0:3];

  reg  [6:0]  blocks_free;
  wire        block_available;
  wire [5:0]  block_head;
  wire        block_pop;
  reg         block_push;
  reg  [5:0]  block_push_value;

  hv_mover_pool #(.COUNT(64)) u_blocks (
    .clk(core_clk), .rst(core_rst),
    .push(block_push), .push_value(block_push_value),
    .pop(block_pop), .head(block_head), .available(block_available));

  wire        tag_available;
  wire [5:0]  tag_head;
  wire        tag_pop;
  reg         decrement;
  reg  [5:0]  decrement_frame;
  reg  [5:0]  decrement_tag;

  // Reads of a frame are reserved with it, so that they all go out at once
  // behind its check.
  reg [5:0] tags_free;
  always @(posedge core_clk or posedge core_rst)
    if (core_rst)
      tags_free <= TAGS;
    else
      tags_free <= tags_free - {5'd0, tag_pop} + {5'd0, decrement};

  hv_mover_pool #(.COUNT(TAGS)) u_tags (
    .clk(core_clk), .rst(core_rst),
    .push(decrement), .push_value(decrement_tag),
    .pop(tag_pop), .head(tag_head), .available(tag_available));

  // ---------------------------------------------------------------
  // reserve blocks, build the chain, issue the reads
  reg  [1:0]   intake_state;
  reg  [1:0]   i_port;
  reg  [5:0]   i_frame;
  reg  [4:0]   i_count;
  reg  [4:0]   i_blocks;
  reg  [5:0]   i_previous;
  reg  [5:0]   i_chunk_block [0:5];
  reg  [2:0]   i_read;
  reg  [2:0]   i_reads;
  reg  [7:0]   i_left;
  reg  [39:0]  i_address;
  reg  [2:0]   i_lane;
  reg  [2:0]   i_last_lane;
  reg  [143:0] i_header;
  reg  [1:0]   header_left;
  reg  [5:0]   header_block;

  wire [5:0] c_frame      = {c_port, ring_tail[c_port][3:0]};
  wire       c_ring_full  = ring_tail[c_port] == {~ring_head[c_port][4], ring_head[c_port][3:0]};
  wire       c_drop       = c_length == 11'd0 || !c_live || c_ended;
  wire       c_fits       = {2'd0, c_blocks} <= blocks_free && !c_ring_full && {3'd0, c_reads} <= tags_free;

  // Room is checked a cycle ahead. Free blocks and ring room only grow
  // until the next reservation, so the registered answer stays safe.
  reg        c_checked;
  reg        c_fits_q;
  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      c_checked <= 1'b0;
      c_fits_q  <= 1'b0;
    end else begin
      c_checked <= calc_state == C_READY && !calc_take && intake_state == I_IDLE && c_known;
      c_fits_q  <= c_fits;
    end

  wire       reserve      = intake_state == I_IDLE && c_checked &&
                            !c_drop && c_fits_q && !decrement;
  wire       intake_drop  = intake_state == I_IDLE && c_checked && c_drop;

  assign calc_take = reserve || intake_drop;

  wire       chain_step   = intake_state == I_CHAIN && block_available;
  assign block_pop = chain_step;

  wire [5:0] read_words   = i_left > 8'd32 ? 6'd32 : i_left[5:0];
  wire [2:0] read_last    = i_left > 8'd32 ? 3'd7 : i_last_lane;

  assign mr_valid = intake_state == I_READ && tag_available;
  assign mr_data  = {4'd2, tag_epoch, tag_head, read_words,
                     i_read == 3'd0 ? i_lane : 3'd0, read_last, i_address};
  assign tag_pop  = mr_valid && mr_ready;

  always @(posedge core_clk)
    if (tag_pop)
      tag_table[tag_head] <= {i_chunk_block[i_read], i_frame};

  always @(posedge core_clk)
    if (chain_step && i_count == 5'd0)
      ring_first[i_frame] <= block_head;

  always @(posedge core_clk)
    if (reserve) begin
      frame_slot[c_frame]  <= c_slot;
      frame_stamp[c_frame] <= c_stamp;
    end

  always @(posedge core_clk)
    if (chain_step && i_count != 5'd0) begin
      link_a[i_previous] <= block_head;
      link_b[i_previous] <= block_head;
    end

  // the header of the reserved frame
  wire [143:0] c_header = {2'd0, c_host[2:0], c_length, c_offset, c_msg_pkts, c_msg_bytes,
                           c_flags, c_idx, c_rpc, c_peer};

  integer k;
  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      intake_state <= I_IDLE;
      i_port       <= 2'd0;
      i_frame      <= 6'd0;
      i_count      <= 5'd0;
      i_blocks     <= 5'd0;
      i_previous   <= 6'd0;
      for (k = 0; k < 6; k = k + 1)
        i_chunk_block[k] <= 6'd0;
      i_read       <= 3'd0;
      i_reads      <= 3'd0;
      i_left       <= 8'd0;
      i_address    <= 40'd0;
      i_lane       <= 3'd0;
      i_last_lane  <= 3'd0;
      i_header     <= 144'd0;
      header_left  <= 2'd0;
      header_block <= 6'd0;
      for (k = 0; k < 4; k = k + 1)
        ring_tail[k] <= 5'd0;
    end else begin
      if (header_left != 2'd0)
        header_left <= header_left - 2'd1;

      case (intake_state)
        I_IDLE:
          if (reserve) begin
            i_port       <= c_port;
            i_frame      <= c_frame;
            i_count      <= 5'd0;
            i_blocks     <= c_blocks;
            i_read       <= 3'd0;
            i_reads      <= c_reads;
            i_left       <= c_words;
            i_address    <= c_host;
            i_lane       <= c_host[2:0];
            i_last_lane  <= c_host[2:0] + c_length[2:0] - 3'd1;
            i_header     <= c_header;
            intake_state <= I_CHAIN;
          end

        I_CHAIN: if (chain_step) begin
          if (i_count == 5'd0) begin
            header_left  <= 2'd2;
            header_block <= block_head;
          end
          if (i_count[1:0] == 2'd0)
            i_chunk_block[i_count[4:2]] <= block_head;
          i_previous <= block_head;
          i_count    <= i_count + 5'd1;
          if (i_count + 5'd1 == i_blocks)
            intake_state <= I_READ;
        end

        I_READ:
          if (tag_pop) begin
            i_read    <= i_read + 3'd1;
            i_left    <= i_left - {2'd0, read_words};
            i_address <= {i_address[39:8] + 32'd1, i_address[7:3], 3'd0};
            if (i_read + 3'd1 == i_reads)
              intake_state <= I_FINISH;
          end

        // the frame becomes visible once both header words are written
        default:
          if (header_left == 2'd0) begin
            ring_tail[i_port] <= ring_tail[i_port] + 5'd1;
            intake_state      <= I_IDLE;
          end
      endcase
    end

  // ---------------------------------------------------------------
  // read completions into the chain
  reg         rc_open;
  reg  [5:0]  rc_block;
  reg  [2:0]  rc_word;
  reg  [5:0]  rc_frame;

  wire [11:0] tag_entry   = tag_table[rc_tag[5:0]];
  wire        rc_take     = rc_valid && rc_ready;
  wire [5:0]  rc_at_block = rc_open ? rc_block : tag_entry[11:6];
  wire [2:0]  rc_at_word  = rc_open ? rc_word : 3'd2;
  wire [5:0]  rc_at_frame = rc_open ? rc_frame : tag_entry[5:0];

  // header words take the write port, and completions wait meanwhile
  assign rc_ready = !core_rst && header_left == 2'd0;

  always @* begin
    buffer_we    = rc_take || header_left != 2'd0;
    buffer_waddr = {rc_at_block, rc_at_word};
    buffer_wdata = {8'd0, rc_data};
    if (header_left != 2'd0) begin
      buffer_waddr = {header_block, header_left == 2'd2 ? 3'd0 : 3'd1};
      buffer_wdata = header_left == 2'd2 ? i_header[71:0] : i_header[143:72];
    end
  end

  wire [2:0] pending_next = pending[decrement_frame] - 3'd1;

  always @(posedge core_clk)
    if (decrement)
      pending[decrement_frame] <= pending_next;
    else if (reserve)
      pending[c_frame] <= c_reads;

  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      rc_open         <= 1'b0;
      rc_block        <= 6'd0;
      rc_word         <= 3'd0;
      rc_frame        <= 6'd0;
      decrement       <= 1'b0;
      decrement_frame <= 6'd0;
      decrement_tag   <= 6'd0;
      done            <= 64'd0;
    end else begin
      decrement <= rc_take && rc_last;
      if (rc_take) begin
        rc_open  <= !rc_last;
        rc_frame <= rc_at_frame;
        rc_block <= rc_at_word == 3'd7 ? link_a[rc_at_block] : rc_at_block;
        rc_word  <= rc_at_word + 3'd1;
        decrement_frame <= rc_at_frame;
        decrement_tag   <= rc_tag[5:0];
      end

      if (decrement && pending_next == 3'd0)
        done[decrement_frame] <= 1'b1;
      if (reserve)
        done[c_frame] <= 1'b0;
    end

  // ---------------------------------------------------------------
  // load the head frame header of each port
  reg  [5:0]   l_first;
  reg  [71:0]  l_word0;
  reg  [69:0]  l_word1;
  reg  [1:0]   read_owner;
  reg  [3:0]   loaded;
  wire         stream_read;

  wire [3:0] waiting;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_waiting
      assign waiting[g] = !loaded[g] && ring_head[g] != ring_tail[g];
    end
  endgenerate

  wire [1:0] load_pick = next_in_turn(waiting, l_port);
  wire       loader_read = !stream_read &&
                           (load_state == L_READ0 || load_state == L_READ1);

  reg  [7:0]   h_peer      [0:3];
  reg  [31:0]  h_rpc       [0:3];
  reg  [15:0]  h_idx       [0:3];
  reg  [7:0]   h_flags     [0:3];
  reg  [23:0]  h_msg_bytes [0:3];
  reg  [15:0]  h_msg_pkts  [0:3];
  reg  [23:0]  h_offset    [0:3];
  reg  [10:0]  h_len       [0:3];
  reg  [47:0]  h_mac       [0:3];
  reg  [2:0]   h_lane      [0:3];
  reg  [5:0]   h_first     [0:3];
  reg  [7:0]   h_words     [0:3];
  reg  [7:0]   h_beats     [0:3];
  reg  [10:0]  h_slot      [0:3];
  reg  [8:0]   h_stamp     [0:3];
  reg  [3:0]   h_dead;
  reg  [7:0]   h_frame_words [0:3];

  wire [141:0] l_header = {l_word1, l_word0};
  wire [10:0]  l_len    = l_header[138:128];
  wire [2:0]   l_lane   = l_header[141:139];

  always @(posedge core_clk) begin
    if (load_state == L_LOAD) begin
      h_peer[l_port]      <= l_header[7:0];
      h_rpc[l_port]       <= l_header[39:8];
      h_idx[l_port]       <= l_header[55:40];
      h_flags[l_port]     <= l_header[63:56];
      h_msg_bytes[l_port] <= l_header[87:64];
      h_msg_pkts[l_port]  <= l_header[103:88];
      h_offset[l_port]    <= l_header[127:104];
      h_len[l_port]       <= l_len;
      h_lane[l_port]      <= l_lane;
      h_mac[l_port]       <= peer_rd_mac;
      h_first[l_port]     <= l_first;
      h_words[l_port]     <= words_spanned(l_lane, l_len);
      h_beats[l_port]     <= words_spanned(3'd0, l_len);
      h_slot[l_port]      <= l_slot;
      h_frame_words[l_port] <= frame_words(l_len);
      h_stamp[l_port]     <= l_stamp;
    end
    if (read_owner == 2'd1)
      l_word0 <= buffer_q;
    if (read_owner == 2'd2)
      l_word1 <= buffer_q[69:0];
  end

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_header
      assign dtx_hdr_mac[48*g +: 48]       = h_mac[g];
      assign dtx_hdr_peer[8*g +: 8]        = h_peer[g];
      assign dtx_hdr_rpc[32*g +: 32]       = h_rpc[g];
      assign dtx_hdr_idx[16*g +: 16]       = h_idx[g];
      assign dtx_hdr_flags[8*g +: 8]       = h_flags[g];
      assign dtx_hdr_offset[24*g +: 24]    = h_offset[g];
      assign dtx_hdr_msg_bytes[24*g +: 24] = h_msg_bytes[g];
      assign dtx_hdr_msg_pkts[16*g +: 16]  = h_msg_pkts[g];
      assign dtx_hdr_len[11*g +: 11]       = h_len[g];
    end
  endgenerate

  // ---------------------------------------------------------------
  // offer complete frames, one port a cycle
  reg  [1:0]  offer_last;
  reg         stream_busy;
  wire [3:0]  accepted = dtx_hdr_valid & dtx_hdr_ready;
  wire        accept   = |accepted;
  wire [1:0]  accept_port = {accepted[3] | accepted[2], accepted[3] | accepted[1]};

  wire [3:0] armed;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_armed
      localparam [1:0] PORT = g;
      assign armed[g] = loaded[g] && done[{PORT, ring_head[g][3:0]}];
    end
  endgenerate

  wire [3:0] offered    = armed & ~h_dead;
  wire [1:0] offer_pick = next_in_turn(offered, offer_last);

  // A frame whose RPC has ended is streamed out of the buffer to nowhere.
  // Its port is picked a cycle ahead, because the stream start is a wide
  // multiplexer.
  wire [3:0] doomed = armed & h_dead;
  reg        discard_ready;
  reg  [1:0] discard_port;
  wire       discard    = discard_ready && !accept && !stream_busy;
  wire       start      = accept || discard;
  wire [1:0] start_port = accept ? accept_port : discard_port;
  wire [3:0] discarded  = discard ? 4'b0001 << discard_port : 4'b0000;

  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      discard_ready <= 1'b0;
      discard_port  <= 2'd0;
    end else begin
      discard_ready <= doomed != 4'd0 && !discard_ready && !stream_busy;
      discard_port  <= doomed[0] ? 2'd0 : doomed[1] ? 2'd1 : doomed[2] ? 2'd2 : 2'd3;
    end

  assign frame_handed  = accepted | discarded;
  assign frame_dropped = intake_drop ? 4'b0001 << c_port : 4'b0000;
  assign dropped_words = frame_words(c_len);

  assign handed_words = h_frame_words[start_port];

  // ---------------------------------------------------------------
  // departures
  // Every frame handed to a port waits in its port's queue until it is
  // reported. A departure flags the oldest unflagged entry. While the port is
  // in reset its transmit memory is lost, so every entry is due at once, and
  // an unflagged one is reported as a loss.
  reg  [19:0] dep_store [0:63];
  wire [63:0] dep_flags;
  reg  [4:0]  dep_write [0:3];
  reg  [4:0]  dep_read  [0:3];
  reg  [4:0]  dep_owed  [0:3];
  reg  [1:0]  dep_last;
  reg         d_busy;
  reg         d_fetch;
  reg  [1:0]  d_port;
  reg         d_lost;
  wire [3:0]  dep_waiting;
  wire [3:0]  dep_taken;
  wire [1:0]  dep_pick = next_in_turn(dep_waiting, dep_last);
  wire        dep_take = !d_busy && dep_waiting != 4'd0;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_departures
      wire [4:0] queued   = dep_write[g] - dep_read[g];
      wire       push     = accepted[g];
      wire       sent     = port_sent[g] && !port_down[g] && dep_owed[g] != queued;
      wire [3:0] unflagged = dep_read[g][3:0] + dep_owed[g][3:0];
      reg  [15:0] flags;
      assign dep_waiting[g]     = dep_owed[g] != 5'd0;
      assign dep_taken[g]       = d_fetch && d_port == g && dep_owed[g] != 5'd0;
      assign departures[g]      = queued;
      assign dep_flags[16*g +: 16] = flags;

      always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
          dep_write[g] <= 5'd0;
          dep_read[g]  <= 5'd0;
          dep_owed[g]  <= 5'd0;
          flags        <= 16'd0;
        end else begin
          if (push)
            dep_write[g] <= dep_write[g] + 5'd1;
          if (dep_taken[g])
            dep_read[g] <= dep_read[g] + 5'd1;

          // in reset every entry is owed, the one pushed now included
          if (port_down[g])
            dep_owed[g] <= queued + {4'd0, push} - {4'd0, dep_taken[g]};
          else
            dep_owed[g] <= dep_owed[g] + {4'd0, sent} - {4'd0, dep_taken[g]};

          if (sent)
            flags[unflagged] <= 1'b1;
          if (push)
            flags[dep_write[g][3:0]] <= 1'b0;
        end
    end
  endgenerate

  always @(posedge core_clk)
    if (accept)
      dep_store[{accept_port, dep_write[accept_port][3:0]}] <= {h_stamp[accept_port], h_slot[accept_port]};

  // Pick a port, read its oldest frame, check it and pass a live one to the engine
  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      d_busy    <= 1'b0;
      d_fetch   <= 1'b0;
      d_port    <= 2'd0;
      d_want    <= 1'b0;
      d_asked   <= 1'b0;
      d_slot    <= 11'd0;
      d_stamp   <= 9'd0;
      dep_last  <= 2'd0;
      dep_valid <= 1'b0;
      dep_slot  <= 11'd0;
      dep_lost  <= 1'b0;
      d_lost    <= 1'b0;
    end else begin
      d_asked <= d_ask && check_ready;
      d_fetch <= dep_take;
      if (dep_take) begin
        d_port   <= dep_pick;
        dep_last <= dep_pick;
        d_busy   <= 1'b1;
      end
      if (d_fetch) begin
        {d_stamp, d_slot} <= dep_store[{d_port, dep_read[d_port][3:0]}];
        d_lost            <= !dep_flags[{d_port, dep_read[d_port][3:0]}];
        d_want            <= 1'b1;
      end
      if (d_ask && check_ready)
        d_want <= 1'b0;
      if (d_asked) begin
        if (check_stamp == d_stamp && !d_ended) begin
          dep_valid <= 1'b1;
          dep_slot  <= d_slot;
          dep_lost  <= d_lost;
        end else
          d_busy <= 1'b0;
      end
      if (dep_valid && dep_ready) begin
        dep_valid <= 1'b0;
        d_busy    <= 1'b0;
      end
    end

  // ---------------------------------------------------------------
  // stream one frame at a time
  // u1: buffer read, u2: word registered, then realigned into the queue.
  reg  [1:0]  s_port;
  reg         s_discard;
  reg         u1_discard, u2_discard;
  reg  [5:0]  s_block;
  reg  [2:0]  s_word;
  reg  [2:0]  s_lane;
  reg  [7:0]  s_words;
  reg  [7:0]  s_beats;
  reg  [3:0]  s_tail_bytes;
  reg  [7:0]  s_step;
  reg         u1_valid, u2_valid;
  reg         u1_read;
  reg         u1_beat, u2_beat;
  reg         u1_last, u2_last;
  reg  [1:0]  u1_port, u2_port;
  reg  [2:0]  u1_lane, u2_lane;
  reg  [3:0]  u1_bytes, u2_bytes;
  reg  [63:0] u2_word;
  reg  [63:0] previous;

  wire [70:0] queue_head;
  wire        queue_empty;
  wire [3:0]  queue_count;
  wire        queue_pop = !queue_empty && dtx_pl_ready[queue_head[70:69]];

  wire [3:0] in_flight = {3'd0, u1_valid} + {3'd0, u2_valid};
  wire       credit    = in_flight + queue_count < 4'd8;
  wire       issue     = stream_busy && credit;
  wire       last_step = s_step == s_beats;
  wire       last_read = s_step + 8'd1 == s_words;
  assign stream_read  = issue && s_step < s_words;

  assign buffer_re    = stream_read || loader_read;
  assign buffer_raddr = stream_read ? {s_block, s_word} :
                        {l_first, load_state == L_READ0 ? 3'd0 : 3'd1};

  // a beat takes the lanes above the start from the older word
  wire [63:0] rotated   = rotate_right_bytes(u2_word, u2_lane);
  wire [63:0] keep_old  = lanes_below(4'd8 - {1'b0, u2_lane});
  wire [63:0] beat_word = (previous & keep_old) | (rotated & ~keep_old);

  hv_mover_fifo #(.WIDTH(71), .DEPTH_LOG2(3)) u_beats (
    .clk(core_clk), .rst(core_rst),
    .push(u2_valid && u2_beat && !u2_discard), .push_data({u2_port, u2_last, u2_bytes, beat_word}),
    .pop(queue_pop), .head(queue_head), .empty(queue_empty), .count(queue_count));

  assign dtx_pl_valid = queue_empty ? 4'd0 : 4'b0001 << queue_head[70:69];
  assign dtx_pl_last  = queue_head[68];
  assign dtx_pl_bytes = queue_head[67:64];
  assign dtx_pl_data  = queue_head[63:0];

  always @(posedge core_clk) begin
    u1_read  <= stream_read;
    u1_beat  <= s_step != 8'd0;
    u1_last  <= last_step;
    u1_port  <= s_port;
    u1_discard <= s_discard;
    u1_lane  <= s_lane;
    u1_bytes <= last_step ? s_tail_bytes : 4'd8;

    u2_beat  <= u1_beat;
    u2_last  <= u1_last;
    u2_port  <= u1_port;
    u2_discard <= u1_discard;
    u2_lane  <= u1_lane;
    u2_bytes <= u1_bytes;
    u2_word  <= u1_read ? buffer_q[63:0] : 64'd0;

    if (u2_valid)
      previous <= rotated;
  end

  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      u1_valid <= 1'b0;
      u2_valid <= 1'b0;
    end else begin
      u1_valid <= issue;
      u2_valid <= u1_valid;
    end

  integer n;
  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      stream_busy      <= 1'b0;
      s_port           <= 2'd0;
      s_discard        <= 1'b0;
      h_dead           <= 4'd0;
      s_block          <= 6'd0;
      s_word           <= 3'd0;
      s_lane           <= 3'd0;
      s_words          <= 8'd0;
      s_beats          <= 8'd0;
      s_tail_bytes     <= 4'd0;
      s_step           <= 8'd0;
      block_push       <= 1'b0;
      block_push_value <= 6'd0;
      dtx_hdr_valid    <= 4'd0;
      offer_last       <= 2'd0;
      loaded           <= 4'd0;
      load_state       <= L_IDLE;
      l_port           <= 2'd0;
      l_first          <= 6'd0;
      read_owner       <= 2'd0;
      peer_rd_addr     <= 8'd0;
      blocks_free      <= 7'd64;
      for (n = 0; n < 4; n = n + 1)
        ring_head[n] <= 5'd0;
    end else begin
      block_push <= 1'b0;
      blocks_free <= blocks_free + {6'd0, block_push} - (reserve ? {2'd0, c_blocks} : 7'd0);

      // offer
      dtx_hdr_valid <= 4'd0;
      if (start) begin
        stream_busy           <= 1'b1;
        s_port                <= start_port;
        s_discard             <= discard;
        s_block               <= h_first[start_port];
        s_word                <= 3'd2;
        s_lane                <= h_lane[start_port];
        s_words               <= h_words[start_port];
        s_beats               <= h_beats[start_port];
        s_tail_bytes          <= {h_len[start_port][2:0] == 3'd0, h_len[start_port][2:0]};
        s_step                <= 8'd0;
        ring_head[start_port] <= ring_head[start_port] + 5'd1;
      end else if (!stream_busy && offered != 4'd0) begin
        dtx_hdr_valid <= 4'b0001 << offer_pick;
        offer_last    <= offer_pick;
      end

      // stream
      if (issue) begin
        s_step <= s_step + 8'd1;
        if (stream_read) begin
          s_word <= s_word + 3'd1;
          if (s_word == 3'd7)
            s_block <= link_b[s_block];
          if (s_word == 3'd7 || last_read) begin
            block_push       <= 1'b1;
            block_push_value <= s_block;
          end
        end
        if (last_step)
          stream_busy <= 1'b0;
      end

      // load headers
      read_owner <= 2'd0;
      case (load_state)
        L_IDLE:
          if (waiting != 4'd0) begin
            l_port     <= load_pick;
            load_state <= L_FIRST;
          end

        L_FIRST: begin
          l_first    <= ring_first[{l_port, ring_head[l_port][3:0]}];
          load_state <= L_READ0;
        end

        L_READ0:
          if (loader_read) begin
            read_owner <= 2'd1;
            load_state <= L_READ1;
          end

        L_READ1:
          if (loader_read) begin
            read_owner <= 2'd2;
            load_state <= L_WAIT;
          end

        L_WAIT:
          if (l_known)
            load_state <= L_LOAD;

        default:
          load_state <= L_IDLE;
      endcase
      if (read_owner == 2'd1)
        peer_rd_addr <= buffer_q[7:0];

      for (n = 0; n < 4; n = n + 1)
        if (ended_valid && ended_slot == h_slot[n])
          h_dead[n] <= 1'b1;
      if (load_state == L_LOAD) begin
        loaded[l_port] <= 1'b1;
        h_dead[l_port] <= !l_live || l_ended;
      end
      if (start)
        loaded[start_port] <= 1'b0;
    end

endmodule
