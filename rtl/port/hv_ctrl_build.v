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
  output wire         body_valid,
  input  wire         body_ready,
  output wire [63:0]  body_data,
  output wire         body_end,
  input  wire         writer_idle,

  output reg          sent_valid
);

  localparam SLOTS = 32;

  localparam [2:0] C_IDLE   = 3'd0,
                   C_KEY    = 3'd1,
                   C_PICK   = 3'd2,
                   C_HEAD   = 3'd3,
                   C_LOW    = 3'd4,
                   C_HIGH   = 3'd5,
                   C_GRANT  = 3'd6,
                   C_FINISH = 3'd7;

  localparam [10:0] ENTRY_BYTES_MAX = 11'd1008;

  function [4:0] lowest(input [SLOTS-1:0] v);
    integer i;
    begin
      lowest = 5'd0;
      for (i = SLOTS - 1; i >= 0; i = i - 1)
        if (v[i])
          lowest = i[4:0];
    end
  endfunction

  function [5:0] ones(input [SLOTS-1:0] v);
    integer i;
    begin
      ones = 6'd0;
      for (i = 0; i < SLOTS; i = i + 1)
        ones = ones + {5'd0, v[i]};
    end
  endfunction

  reg         alive;
  reg  [9:0]  now;

  // slot table
  reg  [SLOTS-1:0] valid;
  reg  [SLOTS-1:0] gen;
  reg  [SLOTS-1:0] trig;
  reg  [SLOTS-1:0] aged;
  reg  [7:0]       slot_peer [0:SLOTS-1];

  // entry store in wire order, eight words a slot:
  // 0-1 first half, 2 grant bytes with peer and flags, 4-7 bitmap
  reg  [31:0] cq_mem [0:255];
  reg  [7:0]  rd_addr;
  reg  [31:0] cq_q;

  // staging of one incoming entry
  reg          stage_busy;
  reg          stage_fin;
  reg  [2:0]   stage_word;
  reg          stage_bitmap;
  reg  [4:0]   stage_slot;
  reg  [207:0] stage;
  reg  [9:0]   stage_time;

  // arrival order for the age rule
  reg  [15:0] age_mem [0:31];
  reg  [5:0]  age_wr;
  reg  [5:0]  age_rd;

  // builder
  reg  [2:0]       cstate;
  reg  [SLOTS-1:0] walk;
  reg  [4:0]       cur_slot;
  reg              cur_bitmap;
  reg  [1:0]       half;
  reg  [31:0]      low;
  reg  [15:0]      grant_bytes;
  reg  [10:0]      bytes;

  wire             age_full = (age_wr - age_rd) == 6'd32;
  wire             accept   = cq_valid && cq_ready && !tx_down;

  assign cq_ready = alive && (tx_down || (!stage_busy && !stage_fin && !(&valid) && !age_full));

  // one comparator bank, shared by staging and selection
  wire             cmp_builder = cstate == C_KEY;
  wire [7:0]       cmp_key     = cmp_builder ? cq_q[23:16] : stage[`HV_CQ_PEER];
  reg  [SLOTS-1:0] match;
  integer s;
  always @*
    for (s = 0; s < SLOTS; s = s + 1)
      match[s] = valid[s] && slot_peer[s] == cmp_key;

  wire [5:0] same_peer = ones(match);
  wire       finalize  = stage_fin && !cmp_builder;
  wire       hold_met  = ({1'b0, same_peer} + 7'd1) >= {1'b0, cfg_hold};

  // age queue head
  wire [15:0] age_head  = age_mem[age_rd[4:0]];
  wire [4:0]  head_slot = age_head[15:11];
  wire [9:0]  head_age  = now - age_head[9:0];
  wire        head_live = valid[head_slot] && gen[head_slot] == age_head[10];
  wire        age_some  = age_rd != age_wr;

  wire [SLOTS-1:0] release_ready = valid & (trig | aged | {SLOTS{!data_waiting}});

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
      3'd2:    stage_wdata = {st_flags, stage[`HV_CQ_PEER], st_grant[7:0], st_grant[15:8]};
      3'd4:    stage_wdata = {st_bitmap[31:0]};
      3'd5:    stage_wdata = {st_bitmap[63:32]};
      3'd6:    stage_wdata = {st_bitmap[95:64]};
      default: stage_wdata = {st_bitmap[127:96]};
    endcase
  end

  wire        head_bitmap = cq_q[24 + `HV_ACKF_BITMAP];
  wire [10:0] head_size   = head_bitmap ? 11'd32 : 11'd16;
  wire        head_fits   = count != 6'd63 && bytes + head_size <= ENTRY_BYTES_MAX;

  assign want       = (cstate == C_IDLE && (|release_ready)) || cstate == C_KEY;
  assign start      = cstate == C_KEY;
  assign body_valid = cstate == C_HIGH || cstate == C_GRANT;
  assign body_data  = cstate == C_GRANT ? {48'd0, grant_bytes} : {cq_q[31:0], low};
  assign body_end   = cstate == C_FINISH;

  // read address for the word wanted in the next state
  always @* begin
    case (cstate)
      C_IDLE:  rd_addr = {lowest(release_ready), 3'd2};
      C_PICK:  rd_addr = {lowest(walk), 3'd2};
      C_HEAD:  rd_addr = {cur_slot, 3'd0};
      C_LOW:   rd_addr = {cur_slot, half, 1'b1};
      C_HIGH:  rd_addr = body_ready ? {cur_slot, 3'd6} : {cur_slot, half, 1'b1};
      default: rd_addr = {cur_slot, 3'd4};
    endcase
  end

  always @(posedge clk) begin
    if (stage_busy)
      cq_mem[{stage_slot, stage_word}] <= stage_wdata;
    cq_q <= cq_mem[rd_addr];
  end

  always @(posedge clk) begin
    if (finalize)
      age_mem[age_wr[4:0]] <= {stage_slot, ~gen[stage_slot], stage_time};
  end

  always @(posedge clk or posedge rst)
    if (rst) begin
      alive <= 1'b0;
      now   <= 10'd0;
    end else begin
      alive <= 1'b1;
      now   <= now + 10'd1;
    end

  // staging, slot table and age queue
  integer t;
  always @(posedge clk or posedge rst)
    if (rst) begin
      valid        <= {SLOTS{1'b0}};
      gen          <= {SLOTS{1'b0}};
      trig         <= {SLOTS{1'b0}};
      aged         <= {SLOTS{1'b0}};
      for (t = 0; t < SLOTS; t = t + 1)
        slot_peer[t] <= 8'h00;
      stage_busy   <= 1'b0;
      stage_fin    <= 1'b0;
      stage_word   <= 3'd0;
      stage_bitmap <= 1'b0;
      stage_slot   <= 5'd0;
      stage        <= 208'd0;
      stage_time   <= 10'd0;
      age_wr       <= 6'd0;
      age_rd       <= 6'd0;
    end else if (tx_down) begin
      valid      <= {SLOTS{1'b0}};
      stage_busy <= 1'b0;
      stage_fin  <= 1'b0;
      age_wr     <= 6'd0;
      age_rd     <= 6'd0;
    end else begin
      // store words 0-2, and 4-7 only with a bitmap
      if (accept) begin
        stage_busy   <= 1'b1;
        stage_word   <= 3'd0;
        stage_bitmap <= cq_data[8 + `HV_ACKF_BITMAP];
        stage_slot   <= lowest(~valid);
        stage        <= cq_data;
        stage_time   <= now;
      end else if (stage_busy) begin
        if (stage_word == 3'd7 || (stage_word == 3'd2 && !stage_bitmap)) begin
          stage_busy <= 1'b0;
          stage_fin  <= 1'b1;
        end else
          stage_word <= (stage_word == 3'd2) ? 3'd4 : stage_word + 3'd1;
      end

      // the entry joins the table once its words are stored
      if (finalize) begin
        stage_fin             <= 1'b0;
        valid[stage_slot]     <= 1'b1;
        gen[stage_slot]       <= ~gen[stage_slot];
        trig[stage_slot]      <= hold_met;
        aged[stage_slot]      <= 1'b0;
        slot_peer[stage_slot] <= stage[`HV_CQ_PEER];
        age_wr                <= age_wr + 6'd1;
      end

      if (age_some) begin
        if (!head_live)
          age_rd <= age_rd + 6'd1;
        else if (head_age >= {2'd0, cfg_age}) begin
          aged[head_slot] <= 1'b1;
          age_rd          <= age_rd + 6'd1;
        end
      end

      // free the slot once its last word has been read
      if (body_ready && ((cstate == C_GRANT && !cur_bitmap) || (cstate == C_HIGH && half == 2'd3)))
        valid[cur_slot] <= 1'b0;
    end

  // merge every waiting entry of one peer into a frame
  always @(posedge clk or posedge rst)
    if (rst) begin
      cstate       <= C_IDLE;
      walk         <= {SLOTS{1'b0}};
      cur_slot     <= 5'd0;
      cur_bitmap   <= 1'b0;
      half         <= 2'd0;
      low          <= 32'd0;
      grant_bytes  <= 16'd0;
      count        <= 6'd0;
      bytes        <= 11'd0;
      peer_rd_addr <= 8'd0;
      dst_mac      <= 48'd0;
      sent_valid   <= 1'b0;
    end else if (tx_down) begin
      cstate     <= C_IDLE;
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= 1'b0;

      case (cstate)
        C_IDLE:
          if (writer_idle && (|release_ready))
            cstate <= C_KEY;

        // the chosen entry's peer selects the whole set
        C_KEY: begin
          peer_rd_addr <= cq_q[23:16];
          walk         <= match;
          count        <= 6'd0;
          bytes        <= 11'd0;
          cstate       <= C_PICK;
        end

        C_PICK:
          if (walk == {SLOTS{1'b0}} || count == 6'd63)
            cstate <= C_FINISH;
          else begin
            cur_slot <= lowest(walk);
            cstate   <= C_HEAD;
          end

        // word 2 gives the size; stop at the frame limit
        C_HEAD:
          if (!head_fits)
            cstate <= C_FINISH;
          else begin
            walk[cur_slot] <= 1'b0;
            cur_bitmap     <= head_bitmap;
            grant_bytes    <= cq_q[15:0];
            half           <= 2'd0;
            count          <= count + 6'd1;
            bytes          <= bytes + head_size;
            cstate         <= C_LOW;
          end

        C_LOW: begin
          low    <= cq_q[31:0];
          cstate <= C_HIGH;
        end

        C_HIGH:
          if (body_ready) begin
            if (half == 2'd0)
              cstate <= C_GRANT;
            else if (half == 2'd2) begin
              half   <= 2'd3;
              cstate <= C_LOW;
            end else
              cstate <= C_PICK;
          end

        C_GRANT:
          if (body_ready) begin
            if (cur_bitmap) begin
              half   <= 2'd2;
              cstate <= C_LOW;
            end else
              cstate <= C_PICK;
          end

        default: begin
          dst_mac    <= peer_rd_mac;
          sent_valid <= 1'b1;
          cstate     <= C_IDLE;
        end
      endcase
    end

endmodule
