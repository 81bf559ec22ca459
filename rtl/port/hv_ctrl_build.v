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
  // flag bits 7:3 are always zero and are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [207:0] cq_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         cq_full,

  // entry store, read in this queue's turn
  output wire         store_wr_en,
  output wire [7:0]   store_wr_index,
  output wire [12:0]  store_wr_stamp,
  output wire [7:0]   store_rd_index,
  input  wire         store_turn,
  input  wire [215:0] store_rd_data,

  output reg  [7:0]   peer_rd_addr,
  input  wire [47:0]  peer_rd_mac,

  output wire         want,
  output wire         start,
  output reg  [47:0]  dst_mac,
  output reg  [5:0]   count,
  output reg          body_valid,
  output reg  [63:0]  body_data,
  output wire         body_end,
  input  wire         writer_idle,
  input  wire         room
);

  // Entries are kept to 960 bytes a frame, so the last entry still finds
  // room in the 136-word control ring behind the writer's margin.
  localparam [10:0] ENTRY_BYTES_MAX = 11'd960;
  localparam [5:0]  ENTRIES_MAX     = 6'd63;

  localparam [3:0] S_INIT  = 4'd0,
                   S_SCAN  = 4'd1,
                   S_LOOK  = 4'd2,
                   S_HOLD  = 4'd3,
                   S_WANT  = 4'd4,
                   S_FIT   = 4'd5,
                   S_FETCH = 4'd6,
                   S_TAKE  = 4'd7,
                   S_BEATS = 4'd8,
                   S_DRAIN = 4'd9,
                   S_END   = 4'd10,
                   S_CLEAR = 4'd11,
                   S_DEAD  = 4'd12;

  // stored entry: bitmap, grant, base, RPC id, flags, stamp, peer
  localparam D_GRANT = 128;
  localparam D_BASE  = 144;
  localparam D_RPC   = 160;
  localparam D_FLAGS = 192;
  localparam D_STAMP = 195;
  localparam D_PEER  = 208;

  // Queue positions are 10-bit indices into a 512-entry ring, so bit 9 is
  // the lap. At most 128 entries are live, and the ring keeps the holes that
  // a frame leaves behind the head until the head passes them. The entry
  // store holds 256 positions a queue, so no more than 256 are in use.
  //
  // Link word, one a position: bit 0 lap mark, bit 1 link valid, bits 11:2
  // index of the next entry of the same peer, bit 12 its HAS_BITMAP flag.
  // An entry is live while its lap mark differs from its own lap. Taking an
  // entry writes its lap into the mark and drops the link, so the position
  // reads live again once the ring brings a new entry to it.
  (* no_rw_check *) reg [12:0]  nmem [0:511];
  (* no_rw_check *) reg [10:0]  tmem [0:255];

  reg  [3:0]   state;
  reg  [15:0]  cycle;
  reg  [14:0]  age_cycles;
  reg  [15:0]  age_limit;

  reg  [9:0]   wr;
  reg  [9:0]   rd;
  reg          full;
  reg  [7:0]   live;
  reg  [8:0]   init_addr;

  // ---------------------------------------------------------------
  // push pipeline: tail lookup, link and tail update
  reg          a_push;
  reg          a_clear;
  reg  [7:0]   a_peer;
  reg  [9:0]   a_index;
  reg          a_bitmap;
  reg          b_push;
  reg          b_clear;
  reg  [7:0]   b_peer;
  reg  [9:0]   b_index;
  reg          b_bitmap;
  reg  [10:0]  t_q;
  reg  [10:0]  t_r;
  reg          h1_we;
  reg  [7:0]   h1_peer;
  reg  [10:0]  h1_data;
  reg  [10:0]  h2_data;
  reg          h1_hit;
  reg          h2_hit;

  // tail of the last frame's peer, kept until the table has dropped it
  reg          clr_pending;
  reg          clr_sent;
  reg  [7:0]   clr_peer;
  reg  [9:0]   clr_tail;

  // A transmit reset refuses entries and stops frames, but it keeps the
  // queue and its tables. The queue therefore takes entries again in the
  // first cycle after the reset, while the receive side of the port is
  // already delivering events.
  assign cq_full = full || tx_down;

  wire accept = cq_valid && !cq_full;
  wire a_load = accept || (clr_pending && !clr_sent);

  // The tail read misses the two table writes just ahead of it (one
  // collides with the read), so those are forwarded. The peer matches are
  // found a cycle ahead, because this mux feeds the RAM write enables.
  wire [10:0] tail = h1_hit ? h1_data : h2_hit ? h2_data : t_r;

  wire clr_hit = clr_pending && b_peer == clr_peer && tail[10] && tail[9:0] == clr_tail;

  wire        t_we    = state == S_INIT || b_push || (b_clear && clr_hit);
  wire [7:0]  t_waddr = state == S_INIT ? init_addr[7:0] : b_peer;
  wire [10:0] t_wdata = b_push && state != S_INIT ? {1'b1, b_index} : 11'd0;

  wire        na_we    = b_push && tail[10] && !clr_hit;
  wire [8:0]  na_addr  = tail[8:0];
  wire [12:0] na_wdata = {b_bitmap, b_index, 1'b1, ~tail[9]};

  // ---------------------------------------------------------------
  // builder side
  reg  [7:0]   key;
  reg  [12:0]  key_stamp;
  reg          head_bitmap;
  reg  [5:0]   held;
  reg  [9:0]   walk;
  reg  [1:0]   settle;
  reg  [15:0]  age;
  reg          aged;

  reg  [9:0]   bound;
  reg  [9:0]   cur;
  reg          cur_bitmap;
  reg  [9:0]   prev;
  reg          prev_valid;
  reg  [10:0]  bytes;
  reg          fits_plain;
  reg          fits_bitmap;
  reg  [1:0]   beat;
  reg          took;
  reg          more;
  reg  [9:0]   next;
  reg          next_bitmap;

  reg          rq1;
  reg          rq2;
  reg  [215:0] d_r;
  reg  [12:0]  n_q;
  reg  [12:0]  n_r;
  reg          coll_q;
  reg          coll_r;

  // The hold walk reads links only, so it does not wait for the store
  wire issue = (state == S_SCAN && rd != wr && store_turn) ||
               (state == S_HOLD && !rq1 && held != ENTRIES_MAX) ||
               (state == S_FETCH && store_turn);

  wire dead_we = (state == S_BEATS && beat == 2'd0 && prev_valid) || state == S_DEAD;

  wire        walk_step = state == S_HOLD && rq2 && !coll_r && n_r[1];
  wire [9:0]  nb_index = state == S_SCAN  ? rd :
                         walk_step        ? n_r[11:2] :
                         state == S_HOLD  ? walk :
                         state == S_BEATS ? prev : cur;
  wire [8:0]  nb_addr  = state == S_INIT ? init_addr : nb_index[8:0];
  wire        nb_we    = state == S_INIT || dead_we;
  wire [12:0] nb_wdata = state == S_INIT ? 13'd1 : {12'd0, nb_index[9]};

  wire        release_now = !data_waiting || aged || held >= cfg_hold;
  wire [10:0] entry_size  = cur_bitmap ? 11'd32 : 11'd16;
  wire [10:0] bytes_after = bytes + entry_size;
  wire [1:0]  last_beat   = cur_bitmap ? 2'd3 : 2'd1;

  // Room for one more entry without and with a bitmap is set as bytes is
  // written, so that S_FIT tests a flag rather than a sum and a compare.
  wire fits_plain_after  = bytes_after <= ENTRY_BYTES_MAX - 11'd16;
  wire fits_bitmap_after = bytes_after <= ENTRY_BYTES_MAX - 11'd32;
  wire fits              = cur_bitmap ? fits_bitmap : fits_plain;

  // No frame starts while the writer is held in reset. A frame that was
  // under way goes on taking its entries, which the writer drops.
  wire writer_free = writer_idle && !tx_down;

  assign want     = state == S_WANT;
  assign start    = want && writer_free;
  assign body_end = state == S_END;

  // ---------------------------------------------------------------
  // storage
  assign store_wr_en    = accept;
  assign store_wr_index = wr[7:0];
  assign store_wr_stamp = cycle[15:3];
  assign store_rd_index = nb_index[7:0];

  always @(posedge clk)
    if (na_we)
      nmem[na_addr] <= na_wdata;

  always @(posedge clk) begin
    if (nb_we)
      nmem[nb_addr] <= nb_wdata;
    if (issue)
      n_q <= nmem[nb_addr];
  end

  always @(posedge clk) begin
    if (t_we)
      tmem[t_waddr] <= t_wdata;
    if (a_load)
      t_q <= tmem[accept ? cq_data[`HV_CQ_PEER] : clr_peer];
  end

  // Register the RAM outputs before use. A link read in the cycle of a
  // link write to the same position returns undefined data, so that read
  // is flagged and repeated.
  always @(posedge clk) begin
    coll_q <= na_we && na_addr == nb_addr;
    if (rq1) begin
      d_r    <= store_rd_data;
      n_r    <= n_q;
      coll_r <= coll_q;
    end
  end

  // ---------------------------------------------------------------
  // Age limit: cfg_age microseconds of 93.75 cycles, rounded down, plus the
  // 7 cycles that a stamp can lag because stamps count in steps of eight.
  // Ages wrap after 65,536 cycles (699 us), while a head entry is never
  // older than the 255 us limit plus the drain time of a full queue.
  // The two low bits of the product are the dropped quarter cycles.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] age_product = {1'b0, cfg_age, 8'd0} + {2'b0, cfg_age, 7'd0} -
                            {6'd0, cfg_age, 3'd0} - {9'd0, cfg_age};
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk or posedge rst)
    if (rst) begin
      cycle      <= 16'd0;
      age_cycles <= 15'd0;
      age_limit  <= 16'd0;
    end else begin
      cycle      <= cycle + 16'd1;
      age_cycles <= age_product[16:2];
      age_limit  <= {1'b0, age_cycles} + 16'd7;
    end

  // ---------------------------------------------------------------
  // push pipeline and tail table
  always @(posedge clk or posedge rst)
    if (rst) begin
      a_push      <= 1'b0;
      a_clear     <= 1'b0;
      a_peer      <= 8'd0;
      a_index     <= 10'd0;
      a_bitmap    <= 1'b0;
      b_push      <= 1'b0;
      b_clear     <= 1'b0;
      b_peer      <= 8'd0;
      b_index     <= 10'd0;
      b_bitmap    <= 1'b0;
      t_r         <= 11'd0;
      h1_we       <= 1'b0;
      h1_peer     <= 8'd0;
      h1_data     <= 11'd0;
      h2_data     <= 11'd0;
      h1_hit      <= 1'b0;
      h2_hit      <= 1'b0;
      clr_pending <= 1'b0;
      clr_sent    <= 1'b0;
      clr_peer    <= 8'd0;
      clr_tail    <= 10'd0;
    end else begin
      a_push   <= accept;
      a_clear  <= !accept && clr_pending && !clr_sent;
      a_peer   <= accept ? cq_data[`HV_CQ_PEER] : clr_peer;
      a_index  <= wr;
      a_bitmap <= cq_data[8 + `HV_ACKF_BITMAP];

      b_push   <= a_push;
      b_clear  <= a_clear;
      b_peer   <= a_peer;
      b_index  <= a_index;
      b_bitmap <= a_bitmap;
      t_r      <= t_q;

      h1_we   <= t_we && state != S_INIT;
      h1_peer <= b_peer;
      h1_data <= t_wdata;
      h2_data <= h1_data;
      h1_hit  <= t_we && state != S_INIT && b_peer == a_peer;
      h2_hit  <= h1_we && h1_peer == a_peer;

      // a clear goes down the pipeline in a cycle without a push
      if (a_load && !accept)
        clr_sent <= 1'b1;
      if (b_clear) begin
        clr_pending <= 1'b0;
        clr_sent    <= 1'b0;
      end

      if (state == S_CLEAR && !clr_pending) begin
        clr_pending <= 1'b1;
        clr_peer    <= key;
        clr_tail    <= cur;
      end
    end

  // ---------------------------------------------------------------
  // ring pointers, live count and the full flag
  wire [9:0] wr_next   = wr + {9'd0, accept};
  wire       rd_step   = state == S_LOOK && rq2 && !coll_r && n_r[0] == rd[9];
  wire [9:0] rd_next   = rd + {9'd0, rd_step};
  wire [7:0] live_next = live + {7'd0, accept} - {7'd0, took};
  wire [9:0] used      = wr - rd;

  // The full flag gates accept, so accept comes in only at the last gate
  // of the next flag and not ahead of the counts' carry chains.
  wire live_full = (live[7] && (accept || !took)) || (live == 8'd127 && accept && !took);
  wire ring_full = !rd_step && (used == 10'd256 || (used == 10'd255 && accept));

  always @(posedge clk or posedge rst)
    if (rst) begin
      wr      <= 10'd0;
      rd      <= 10'd0;
      live    <= 8'd0;
      full    <= 1'b1;
    end else if (state == S_INIT) begin
      wr      <= 10'd0;
      rd      <= 10'd0;
      live    <= 8'd0;
      full    <= init_addr != 9'd511;
    end else begin
      wr      <= wr_next;
      rd      <= rd_next;
      live    <= live_next;
      full    <= live_full || ring_full;
    end

  // ---------------------------------------------------------------
  // head search, hold and frame walk
  always @(posedge clk or posedge rst)
    if (rst) begin
      state        <= S_INIT;
      init_addr    <= 9'd0;
      rq1          <= 1'b0;
      rq2          <= 1'b0;
      key          <= 8'd0;
      key_stamp    <= 13'd0;
      head_bitmap  <= 1'b0;
      held         <= 6'd0;
      walk         <= 10'd0;
      settle       <= 2'd0;
      age          <= 16'd0;
      aged         <= 1'b0;
      bound        <= 10'd0;
      cur          <= 10'd0;
      cur_bitmap   <= 1'b0;
      prev         <= 10'd0;
      prev_valid   <= 1'b0;
      bytes        <= 11'd0;
      fits_plain   <= 1'b1;
      fits_bitmap  <= 1'b1;
      beat         <= 2'd0;
      took         <= 1'b0;
      more         <= 1'b0;
      next         <= 10'd0;
      next_bitmap  <= 1'b0;
      count        <= 6'd0;
      body_valid   <= 1'b0;
      body_data    <= 64'd0;
      peer_rd_addr <= 8'd0;
      dst_mac      <= 48'd0;
    end else begin
      rq1        <= issue;
      rq2        <= rq1;
      took       <= 1'b0;
      body_valid <= 1'b0;

      age  <= cycle - {key_stamp, 3'd0};
      aged <= age >= age_limit;
      if (settle != 2'd0)
        settle <= settle - 2'd1;

      case (state)
        // mark every position taken in lap 1 and every tail unused
        S_INIT: begin
          init_addr <= init_addr + 9'd1;
          if (init_addr == 9'd511)
            state <= S_SCAN;
        end

        S_SCAN:
          if (rd != wr && store_turn)
            state <= S_LOOK;

        // skip taken positions; the first live one is the head
        S_LOOK:
          if (rq2) begin
            if (coll_r || n_r[0] == rd[9])
              state <= S_SCAN;
            else begin
              key         <= d_r[D_PEER +: 8];
              key_stamp   <= d_r[D_STAMP +: 13];
              head_bitmap <= d_r[D_FLAGS + `HV_ACKF_BITMAP];
              held        <= 6'd1;
              walk        <= rd;
              settle      <= 2'd3;
              state       <= S_HOLD;
            end
          end

        // Count the head peer's entries along its links while the frame is
        // held, one link every two cycles. A read still in flight at the
        // release returns before the frame's own reads and is ignored.
        S_HOLD: begin
          if (walk_step) begin
            walk <= n_r[11:2];
            held <= held + 6'd1;
          end
          if (settle == 2'd0 && release_now)
            state <= S_WANT;
        end

        // The frame takes the entries queued before it starts. Reads of
        // their links begin two cycles later, after the last link write.
        S_WANT:
          if (writer_free) begin
            peer_rd_addr <= key;
            bound        <= wr - rd;
            cur          <= rd;
            cur_bitmap   <= head_bitmap;
            prev_valid   <= 1'b0;
            count        <= 6'd0;
            bytes        <= 11'd0;
            fits_plain   <= 1'b1;
            fits_bitmap  <= 1'b1;
            state        <= S_FIT;
          end

        // Stop at the frame limit, where the last entry taken is prev. Wait
        // for ring room before each entry.
        S_FIT:
          if (count == ENTRIES_MAX || !fits) begin
            cur   <= prev;
            state <= S_DRAIN;
          end else if (room) begin
            took        <= 1'b1;
            count       <= count + 6'd1;
            bytes       <= bytes_after;
            fits_plain  <= fits_plain_after;
            fits_bitmap <= fits_bitmap_after;
            state       <= S_FETCH;
          end

        S_FETCH:
          if (store_turn)
            state <= S_TAKE;

        S_TAKE:
          if (rq2) begin
            if (coll_r)
              state <= S_FETCH;
            else begin
              more        <= n_r[1] && (n_r[11:2] - rd) < bound;
              next        <= n_r[11:2];
              next_bitmap <= n_r[12];
              beat        <= 2'd0;
              state       <= S_BEATS;
            end
          end

        // send the entry; the previous entry is taken on the first beat
        S_BEATS: begin
          body_valid <= 1'b1;
          case (beat)
            2'd0: body_data <= {d_r[D_RPC +: 8], d_r[D_RPC + 8 +: 8],
                                d_r[D_RPC + 16 +: 8], d_r[D_RPC + 24 +: 8],
                                d_r[D_BASE +: 8], d_r[D_BASE + 8 +: 8],
                                8'h00, 5'd0, d_r[D_FLAGS +: 3]};
            2'd1: body_data <= {48'd0, d_r[D_GRANT +: 8], d_r[D_GRANT + 8 +: 8]};
            2'd2: body_data <= d_r[63:0];
            default: body_data <= d_r[127:64];
          endcase
          beat <= beat + 2'd1;
          if (beat == last_beat) begin
            if (more) begin
              prev       <= cur;
              prev_valid <= 1'b1;
              cur        <= next;
              cur_bitmap <= next_bitmap;
              state      <= S_FIT;
            end else
              state <= S_DRAIN;
          end
        end

        S_DRAIN:
          if (!body_valid)
            state <= S_END;

        S_END: begin
          dst_mac <= peer_rd_mac;
          state   <= S_CLEAR;
        end

        // Publish the last entry before taking it, so that no push links
        // to it afterwards and brings it back to life.
        S_CLEAR:
          if (!clr_pending)
            state <= S_DEAD;

        default:
          state <= S_SCAN;
      endcase
    end

endmodule
