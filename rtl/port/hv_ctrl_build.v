// Control queue and control-frame builder

`include "hv_defs.vh"

module hv_ctrl_build (
  input  wire         clk,
  input  wire         rst,
  input  wire         tx_down,

  input  wire [5:0]   cfg_hold,
  input  wire [7:0]   cfg_age,
  input  wire         data_waiting,

  input  wire         cq_valid,
  output wire         cq_ready,
  input  wire [207:0] cq_data,

  output reg  [7:0]   peer_rd_addr,
  input  wire [47:0]  peer_rd_mac,

  output wire         want,
  output wire         start,
  output reg  [47:0]  dst_mac,
  output reg  [5:0]   count,
  output reg          body_valid,
  output wire [63:0]  body_data,
  output wire         body_end,
  input  wire         writer_idle,
  input  wire         room,

  output reg          sent_valid
);

  localparam SLOTS = 32;

  // Entries are kept to 960 bytes a frame, so the last entry still finds
  // room in the 136-word control ring behind the writer's margin.
  localparam [10:0] ENTRY_BYTES_MAX = 11'd960;

  // one microsecond tick (TICK_DIV default) for the age limit
  localparam [6:0] TICK_LAST = 7'd93;

  localparam [3:0] B_HEAD  = 4'd0,
                   B_MATCH = 4'd1,
                   B_COUNT = 4'd2,
                   B_DECIDE = 4'd3,
                   B_WANT  = 4'd4,
                   B_PICK  = 4'd5,
                   B_SLOT  = 4'd6,
                   B_FIT   = 4'd7,
                   B_READ  = 4'd8,
                   B_DRAIN = 4'd9,
                   B_END   = 4'd10;

  function [5:0] ones(input [SLOTS-1:0] v);
    integer i;
    begin
      ones = 6'd0;
      for (i = 0; i < SLOTS; i = i + 1)
        ones = ones + {5'd0, v[i]};
    end
  endfunction

  function [4:0] encode(input [SLOTS-1:0] v);
    integer i;
    begin
      encode = 5'd0;
      for (i = 0; i < SLOTS; i = i + 1)
        if (v[i])
          encode = encode | i[4:0];
    end
  endfunction

  reg         alive;
  reg  [6:0]  tick_div;
  reg  [8:0]  tick;

  // slot table, allocated in arrival order
  reg  [SLOTS-1:0] valid;
  reg  [SLOTS-1:0] has_bitmap;
  reg  [7:0]       slot_peer [0:SLOTS-1];
  reg  [16:0]      slot_meta [0:SLOTS-1];
  reg  [4:0]       wr_ptr;
  reg  [SLOTS-1:0] wr_onehot;
  reg  [4:0]       rd_ptr;
  reg              wr_slot_free;

  // entry store in wire order, eight words a slot: 0-3 entry, 4-7 bitmap
  reg  [31:0] cq_mem [0:255];
  reg  [7:0]  rd_addr;
  reg  [31:0] cq_q;
  reg  [31:0] cq_r;

  // staging of one incoming entry
  reg          stage_busy;
  reg  [2:0]   stage_word;
  reg  [207:0] stage;

  // frame selection and walk
  reg  [3:0]       bstate;
  reg  [7:0]       key;
  reg  [8:0]       key_stamp;
  reg              key_live;
  reg  [SLOTS-1:0] match;
  reg  [SLOTS-1:0] others;
  reg              aged;
  reg  [5:0]       same_count;
  reg              other_peer;
  reg  [SLOTS-1:0] walk;
  reg  [SLOTS-1:0] cur_onehot;
  reg  [4:0]       cur_slot;
  reg              cur_bitmap;
  reg  [2:0]       word;
  reg  [10:0]      bytes;

  // read pipeline: issued, in the EBR, in cq_r
  reg         issue_valid;
  reg         issue_odd;
  reg         mem_valid;
  reg         mem_odd;
  reg         out_valid;
  reg         out_odd;
  reg  [31:0] low;

  wire accept = cq_valid && cq_ready && !tx_down;

  assign cq_ready = alive && (tx_down || (!stage_busy && wr_slot_free));

  // stored words of the staged entry
  wire [7:0]   st_flags  = stage[`HV_CQ_FLAGS];
  wire [31:0]  st_rpc    = stage[`HV_CQ_RPC];
  wire [15:0]  st_base   = stage[`HV_CQ_BASE];
  wire [15:0]  st_grant  = stage[`HV_CQ_GRANT];
  wire [127:0] st_bitmap = stage[`HV_CQ_BITMAP];
  reg  [31:0]  stage_wdata;

  always @* begin
    case (stage_word)
      3'd0:    stage_wdata = {st_base[7:0], st_base[15:8], 8'h00, st_flags};
      3'd1:    stage_wdata = {st_rpc[7:0], st_rpc[15:8], st_rpc[23:16], st_rpc[31:24]};
      3'd2:    stage_wdata = {16'h0000, st_grant[7:0], st_grant[15:8]};
      3'd3:    stage_wdata = 32'd0;
      3'd4:    stage_wdata = st_bitmap[31:0];
      3'd5:    stage_wdata = st_bitmap[63:32];
      3'd6:    stage_wdata = st_bitmap[95:64];
      default: stage_wdata = st_bitmap[127:96];
    endcase
  end

  wire stage_last = stage_word == 3'd7 || (stage_word == 3'd3 && !stage[8 + `HV_ACKF_BITMAP]);
  wire finalize   = stage_busy && stage_last;

  wire [SLOTS-1:0] set_slot   = finalize ? wr_onehot : {SLOTS{1'b0}};
  wire             entry_done = bstate == B_READ && word == (cur_bitmap ? 3'd7 : 3'd3);
  wire [SLOTS-1:0] clr_slot   = entry_done ? cur_onehot : {SLOTS{1'b0}};

  wire [SLOTS-1:0] walk_lowest = walk & ~(walk - {{(SLOTS-1){1'b0}}, 1'b1});
  wire [10:0]      entry_size  = cur_bitmap ? 11'd32 : 11'd16;
  wire [10:0]      bytes_after = bytes + entry_size;
  wire [16:0]      head_meta   = slot_meta[rd_ptr];
  wire             release_now = !data_waiting || aged || other_peer ||
                                 same_count >= cfg_hold;

  assign want      = bstate == B_WANT;
  assign start     = want && writer_idle;
  assign body_data = {cq_r, low};
  assign body_end  = bstate == B_END;

  always @(posedge clk) begin
    if (stage_busy)
      cq_mem[{wr_ptr, stage_word}] <= stage_wdata;
    cq_q <= cq_mem[rd_addr];
    cq_r <= cq_q;
  end

  // peer and time stamp of each slot, written when the entry is complete
  always @(posedge clk) begin
    if (finalize)
      slot_meta[wr_ptr] <= {stage[`HV_CQ_PEER], tick};
  end

  integer s;
  always @(posedge clk) begin
    for (s = 0; s < SLOTS; s = s + 1)
      if (set_slot[s])
        slot_peer[s] <= stage[`HV_CQ_PEER];
  end

  always @(posedge clk or posedge rst)
    if (rst) begin
      alive    <= 1'b0;
      tick_div <= 7'd0;
      tick     <= 9'd0;
    end else begin
      alive <= 1'b1;
      if (tick_div == TICK_LAST) begin
        tick_div <= 7'd0;
        tick     <= tick + 9'd1;
      end else
        tick_div <= tick_div + 7'd1;
    end

  // staging and slot table
  always @(posedge clk or posedge rst)
    if (rst) begin
      valid        <= {SLOTS{1'b0}};
      has_bitmap   <= {SLOTS{1'b0}};
      wr_ptr       <= 5'd0;
      wr_onehot    <= {{(SLOTS-1){1'b0}}, 1'b1};
      rd_ptr       <= 5'd0;
      wr_slot_free <= 1'b0;
      stage_busy   <= 1'b0;
      stage_word   <= 3'd0;
      stage        <= 208'd0;
    end else if (tx_down) begin
      valid      <= {SLOTS{1'b0}};
      rd_ptr     <= wr_ptr;
      stage_busy <= 1'b0;
    end else begin
      wr_slot_free <= !valid[wr_ptr];

      // store words 0-3, and 4-7 only with a bitmap
      if (accept) begin
        stage_busy <= 1'b1;
        stage_word <= 3'd0;
        stage      <= cq_data;
      end else if (stage_busy) begin
        stage_word <= stage_word + 3'd1;
        if (stage_last)
          stage_busy <= 1'b0;
      end

      // the entry joins the table once its words are stored
      if (finalize) begin
        wr_ptr    <= wr_ptr + 5'd1;
        wr_onehot <= {wr_onehot[SLOTS-2:0], wr_onehot[SLOTS-1]};
        if (stage[8 + `HV_ACKF_BITMAP])
          has_bitmap <= has_bitmap | wr_onehot;
        else
          has_bitmap <= has_bitmap & ~wr_onehot;
      end
      valid <= (valid | set_slot) & ~clr_slot;

      // the head skips slots already sent, never the one being staged
      if (rd_ptr != wr_ptr && !valid[rd_ptr])
        rd_ptr <= rd_ptr + 5'd1;
    end

  // The frame takes the head entry's peer. While data frames wait it is
  // held until it has cfg_hold entries, its head is cfg_age ticks old, or
  // another peer's entry waits. The decision is made for each frame.
  always @(posedge clk or posedge rst)
    if (rst) begin
      bstate       <= B_HEAD;
      key          <= 8'd0;
      key_stamp    <= 9'd0;
      key_live     <= 1'b0;
      match        <= {SLOTS{1'b0}};
      others       <= {SLOTS{1'b0}};
      aged         <= 1'b0;
      same_count   <= 6'd0;
      other_peer   <= 1'b0;
      walk         <= {SLOTS{1'b0}};
      cur_onehot   <= {SLOTS{1'b0}};
      cur_slot     <= 5'd0;
      cur_bitmap   <= 1'b0;
      word         <= 3'd0;
      bytes        <= 11'd0;
      count        <= 6'd0;
      rd_addr      <= 8'd0;
      issue_valid  <= 1'b0;
      issue_odd    <= 1'b0;
      mem_valid    <= 1'b0;
      mem_odd      <= 1'b0;
      out_valid    <= 1'b0;
      out_odd      <= 1'b0;
      low          <= 32'd0;
      body_valid   <= 1'b0;
      peer_rd_addr <= 8'd0;
      dst_mac      <= 48'd0;
      sent_valid   <= 1'b0;
    end else if (tx_down) begin
      bstate      <= B_HEAD;
      issue_valid <= 1'b0;
      mem_valid   <= 1'b0;
      out_valid   <= 1'b0;
      body_valid  <= 1'b0;
      sent_valid  <= 1'b0;
    end else begin
      sent_valid  <= 1'b0;
      issue_valid <= 1'b0;

      // words come back two cycles after their address; odd words close a beat
      mem_valid  <= issue_valid;
      mem_odd    <= issue_odd;
      out_valid  <= mem_valid;
      out_odd    <= mem_odd;
      body_valid <= 1'b0;
      if (out_valid && !out_odd)
        low <= cq_r;
      if (mem_valid && mem_odd)
        body_valid <= 1'b1;

      case (bstate)
        B_HEAD: begin
          key       <= head_meta[16:9];
          key_stamp <= head_meta[8:0];
          key_live  <= rd_ptr != wr_ptr && valid[rd_ptr];
          bstate    <= B_MATCH;
        end

        B_MATCH: begin
          for (s = 0; s < SLOTS; s = s + 1) begin
            match[s]  <= valid[s] && slot_peer[s] == key;
            others[s] <= valid[s] && slot_peer[s] != key;
          end
          aged   <= tick - key_stamp >= {1'b0, cfg_age};
          bstate <= B_COUNT;
        end

        B_COUNT: begin
          same_count <= ones(match);
          other_peer <= |others;
          bstate     <= B_DECIDE;
        end

        B_DECIDE:
          if (key_live && release_now)
            bstate <= B_WANT;
          else
            bstate <= B_HEAD;

        // held until the shared writer is free; data frames then wait
        B_WANT:
          if (writer_idle) begin
            peer_rd_addr <= key;
            walk         <= match;
            count        <= 6'd0;
            bytes        <= 11'd0;
            bstate       <= B_PICK;
          end

        B_PICK:
          if (walk == {SLOTS{1'b0}})
            bstate <= B_DRAIN;
          else begin
            cur_onehot <= walk_lowest;
            bstate     <= B_SLOT;
          end

        B_SLOT: begin
          cur_slot   <= encode(cur_onehot);
          cur_bitmap <= |(has_bitmap & cur_onehot);
          bstate     <= B_FIT;
        end

        // stop at the frame limit; wait for ring room before each entry
        B_FIT:
          if (bytes_after > ENTRY_BYTES_MAX)
            bstate <= B_DRAIN;
          else if (room) begin
            walk   <= walk & ~cur_onehot;
            count  <= count + 6'd1;
            bytes  <= bytes_after;
            word   <= 3'd0;
            bstate <= B_READ;
          end

        B_READ: begin
          rd_addr     <= {cur_slot, word};
          issue_valid <= 1'b1;
          issue_odd   <= word[0];
          word        <= word + 3'd1;
          if (entry_done)
            bstate <= B_PICK;
        end

        B_DRAIN:
          if (!issue_valid && !mem_valid && !out_valid && !body_valid)
            bstate <= B_END;

        default: begin
          dst_mac    <= peer_rd_mac;
          sent_valid <= 1'b1;
          bstate     <= B_HEAD;
        end
      endcase
    end

endmodule
