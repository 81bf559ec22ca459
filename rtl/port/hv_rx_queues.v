// Receive FIFO and event FIFO

module hv_rx_queues #(
  parameter [1:0] PORT = 2'd0
) (
  input  wire         rx_clk,
  input  wire         rx_rst,
  input  wire         rx_por_rst,
  input  wire         core_clk,
  input  wire         core_rst,

  output wire         wr_rst,
  output wire         refuse,

  input  wire         pl_we,
  input  wire [71:0]  pl_wdata,
  output wire         pl_full,
  output wire [8:0]   pl_head,

  input  wire         ev_we,
  input  wire [2:0]   ev_word,
  input  wire [3:0]   ev_be,
  input  wire [35:0]  ev_wdata,
  input  wire         ev_next,
  output wire         ev_full,

  input  wire         fr_done,
  input  wire         fr_commit,
  input  wire         fr_ctrl,
  output wire [6:0]   ack_gray,

  output reg          ev_valid,
  output wire [215:0] ev_data,
  input  wire         ev_ready,

  input  wire [8:0]   rxf_rd_addr,
  output reg  [71:0]  rxf_rd_data,
  input  wire         rxf_release_valid,
  input  wire [9:0]   rxf_release_words
);

  // Each binary bit is the parity of the gray bits from its own upward,
  // written per bit so that synthesis builds a tree for each bit rather than
  // one chain through all of them.
  function [9:0] gray_to_bin10(input [9:0] g);
    integer i;
    begin
      for (i = 0; i < 10; i = i + 1)
        gray_to_bin10[i] = ^(g >> i);
    end
  endfunction

  function [6:0] gray_to_bin7(input [6:0] g);
    integer i;
    begin
      for (i = 0; i < 7; i = i + 1)
        gray_to_bin7[i] = ^(g >> i);
    end
  endfunction

  // drain control states (core_clk)
  localparam [1:0] D_RUN   = 2'd0,
                   D_DRAIN = 2'd1,
                   D_CLEAR = 2'd2,
                   D_HOLD  = 2'd3;

  reg  [1:0] drain_state;
  reg  [6:0] drain_wait;
  reg        wr_block;
  reg        ptr_clear;
  wire       rx_down;
  wire       ptr_clear_rx;

  // ---------------------------------------------------------------
  // storage
  reg [71:0] pl_mem [0:511];
  reg [35:0] ev_mem [0:511];

  // ---------------------------------------------------------------
  // write side (rx_clk)

  // The write side enters reset two rx_clk edges after rx_rst, because the
  // committed pointers are not reset with it and an asynchronous assertion
  // could race a frame commit and leave them torn. It leaves reset together
  // with rx_rst, which is released on an rx_clk edge, so a frame whose
  // preamble starts in the first cycle after the release is taken.
  reg [1:0] wr_rst_pipe;

  // rx_rst is sampled here as data and is an asynchronous reset elsewhere
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge rx_clk or posedge rx_por_rst)
    if (rx_por_rst)
      wr_rst_pipe <= 2'b11;
    else
      wr_rst_pipe <= {wr_rst_pipe[0], rx_rst};

  assign wr_rst = wr_rst_pipe[1] && rx_rst;
  /* verilator lint_on SYNCASYNCNET */

  // While the read side drains or clears, the parser keeps running and
  // refuses every frame, which it counts as a full FIFO.
  reg [1:0] refuse_pipe;

  always @(posedge rx_clk or posedge rx_por_rst)
    if (rx_por_rst)
      refuse_pipe <= 2'b11;
    else
      refuse_pipe <= {refuse_pipe[0], wr_block};

  assign refuse = refuse_pipe[1];

  hv_rst_sync u_ptr_clear (.clk(rx_clk), .rst_in(ptr_clear), .rst_out(ptr_clear_rx));

  reg  [9:0] pl_commit;
  reg  [6:0] ev_commit;
  reg  [9:0] pl_write;
  reg  [6:0] ev_write;
  wire [9:0] pl_read_gray;
  wire [6:0] ev_read_gray;
  wire [9:0] pl_read_sync;
  wire [6:0] ev_read_sync;
  wire [6:0] ev_commit_gray;
  reg  [9:0] pl_read_bin;
  reg  [6:0] ev_read_bin;
  reg        pl_free_none;
  reg        pl_free_one;
  reg        pl_free_two;
  reg        pl_we_q;
  reg        ev_full_q;
  reg  [6:0] ack_total;

  // The committed pointers survive rx_rst. Only the core's pointer clear,
  // issued once the read side is empty, resets them.
  always @(posedge rx_clk or posedge ptr_clear_rx)
    if (ptr_clear_rx) begin
      pl_commit <= 10'd0;
      ev_commit <= 7'd0;
    end else if (fr_done && fr_commit) begin
      pl_commit <= pl_write;
      ev_commit <= ev_write;
    end

  // The write pointers are registers of their own, so the full checks start
  // from them instead of from commit plus offset. They return to the
  // committed pointers at a dropped frame and while the write side is in
  // reset, which is synchronous to rx_clk here.
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge rx_clk or posedge ptr_clear_rx)
    if (ptr_clear_rx) begin
      pl_write <= 10'd0;
      ev_write <= 7'd0;
    end else if (wr_rst || (fr_done && !fr_commit)) begin
      pl_write <= pl_commit;
      ev_write <= ev_commit;
    end else if (!fr_done) begin
      if (pl_we)
        pl_write <= pl_write + 10'd1;
      if (ev_next)
        ev_write <= ev_write + 7'd1;
    end
  /* verilator lint_on SYNCASYNCNET */

  wire [9:0] pl_used  = pl_write - pl_read_bin;
  wire [6:0] ev_used  = ev_write - ev_read_bin;
  wire       ev_limit = ev_next ? ev_used >= 7'd62 : ev_used >= 7'd63;

  // The room flags are registered, so they miss the writes of this cycle and
  // the last one. A payload's last partial word can follow the word before
  // it by one cycle, so both writes are added back here. The flag says
  // whether the parser may still issue a word. A record can finish while the
  // event flag is still in flight, so that flag rises one record early.
  always @(posedge rx_clk or posedge ptr_clear_rx)
    if (ptr_clear_rx) begin
      pl_read_bin  <= 10'd0;
      ev_read_bin  <= 7'd0;
      pl_free_none <= 1'b0;
      pl_free_one  <= 1'b0;
      pl_free_two  <= 1'b0;
      pl_we_q      <= 1'b0;
      ev_full_q    <= 1'b0;
    end else begin
      pl_read_bin  <= gray_to_bin10(pl_read_sync);
      ev_read_bin  <= gray_to_bin7(ev_read_sync);
      pl_free_none <= pl_used == 10'd512;
      pl_free_one  <= pl_used == 10'd511;
      pl_free_two  <= pl_used == 10'd510;
      pl_we_q      <= pl_we;
      ev_full_q    <= ev_limit;
    end

  assign pl_full = pl_free_none || (pl_free_one && (pl_we || pl_we_q)) ||
                   (pl_free_two && pl_we && pl_we_q);
  assign ev_full = ev_full_q;
  assign pl_head = pl_commit[8:0];

  // the parser issues a word only when it has room
  always @(posedge rx_clk) begin
    if (pl_we)
      pl_mem[pl_write[8:0]] <= pl_wdata;
  end

  // ACK events committed, for the port counters; only a device reset
  // clears the count
  always @(posedge rx_clk or posedge rx_por_rst)
    if (rx_por_rst)
      ack_total <= 7'd0;
    else if (fr_done && fr_commit && fr_ctrl)
      ack_total <= ack_total + (ev_write - ev_commit);

  hv_gray_chase #(.WIDTH(7)) u_ack_total (
    .clk(rx_clk), .rst(rx_por_rst), .target(ack_total), .gray(ack_gray));

  // byte-lane writes of event records
  always @(posedge rx_clk) begin
    if (ev_we) begin
      if (ev_be[0]) ev_mem[{ev_write[5:0], ev_word}][8:0]   <= ev_wdata[8:0];
      if (ev_be[1]) ev_mem[{ev_write[5:0], ev_word}][17:9]  <= ev_wdata[17:9];
      if (ev_be[2]) ev_mem[{ev_write[5:0], ev_word}][26:18] <= ev_wdata[26:18];
      if (ev_be[3]) ev_mem[{ev_write[5:0], ev_word}][35:27] <= ev_wdata[35:27];
    end
  end

  hv_gray_chase #(.WIDTH(7)) u_ev_commit (
    .clk(rx_clk), .rst(ptr_clear_rx), .target(ev_commit), .gray(ev_commit_gray));

  hv_sync #(.WIDTH(10)) u_pl_read_sync (
    .clk(rx_clk), .rst(ptr_clear_rx), .d(pl_read_gray), .q(pl_read_sync));
  hv_sync #(.WIDTH(7)) u_ev_read_sync (
    .clk(rx_clk), .rst(ptr_clear_rx), .d(ev_read_gray), .q(ev_read_sync));

  // ---------------------------------------------------------------
  // read side (core_clk)
  hv_rst_sync u_rx_down (.clk(core_clk), .rst_in(rx_rst), .rst_out(rx_down));

  wire [6:0] ev_commit_sync;
  wire       clearing = drain_state == D_CLEAR;

  hv_sync #(.WIDTH(7)) u_ev_commit_sync (
    .clk(core_clk), .rst(core_rst | ptr_clear), .d(ev_commit_gray), .q(ev_commit_sync));

  reg  [9:0]   pl_read;
  reg  [9:0]   pl_expect;
  reg  [6:0]   ev_read;
  reg  [6:0]   ev_read_gray_q;
  reg  [2:0]   issue_word;
  reg  [2:0]   fetch_word;
  reg  [2:0]   load_word;
  reg          issuing;
  reg          fetching;
  reg          loading;
  reg  [2:0]   last_word;
  reg          last_known;
  reg          is_ack;
  reg  [207:0] grid;
  // Only lane 0 uses its ninth bit (the ACK kind), so bits 17, 26 and 35
  // of a word are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  reg  [35:0]  ev_q;
  reg  [35:0]  ev_r;
  /* verilator lint_on UNUSEDSIGNAL */

  wire [6:0] ev_avail   = gray_to_bin7(ev_commit_sync);
  wire       ev_pending = ev_avail != ev_read;
  wire       reading    = issuing || fetching || loading;

  always @(posedge core_clk)
    rxf_rd_data <= pl_mem[rxf_rd_addr];

  // the record RAM output is registered once more before it is used
  always @(posedge core_clk) begin
    ev_q <= ev_mem[{ev_read[5:0], issue_word}];
    ev_r <= ev_q;
  end

  // release pointer, published one word a cycle
  always @(posedge core_clk or posedge core_rst)
    if (core_rst)
      pl_read <= 10'd0;
    else if (clearing)
      pl_read <= 10'd0;
    else if (rxf_release_valid)
      pl_read <= pl_read + rxf_release_words;

  hv_gray_chase #(.WIDTH(10)) u_pl_read (
    .clk(core_clk), .rst(core_rst | ptr_clear), .target(pl_read), .gray(pl_read_gray));

  assign ev_read_gray = ev_read_gray_q;

  wire [6:0]  ev_step     = ev_read + 7'd1;
  wire [2:0]  word0_last  = !ev_r[8] ? 3'd4 : (ev_r[9] ? 3'd6 : 3'd2);
  wire [10:0] meta_length = {ev_r[11:9], ev_r[7:0]};
  wire [7:0]  meta_words  = meta_length[10:3] + {7'd0, |meta_length[2:0]};
  wire        drop_bitmap = load_word == 3'd2 && is_ack && last_word == 3'd2;

  // read one record, three to seven words, one word a cycle
  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      ev_read        <= 7'd0;
      ev_read_gray_q <= 7'd0;
      ev_valid       <= 1'b0;
      issuing        <= 1'b0;
      fetching       <= 1'b0;
      loading        <= 1'b0;
      issue_word     <= 3'd0;
      fetch_word     <= 3'd0;
      load_word      <= 3'd0;
      last_word      <= 3'd6;
      last_known     <= 1'b0;
      is_ack         <= 1'b0;
      pl_expect      <= 10'd0;
    end else if (clearing) begin
      ev_read        <= 7'd0;
      ev_read_gray_q <= 7'd0;
      ev_valid       <= 1'b0;
      issuing        <= 1'b0;
      fetching       <= 1'b0;
      loading        <= 1'b0;
      issue_word     <= 3'd0;
      pl_expect      <= 10'd0;
    end else begin
      if (ev_valid && ev_ready)
        ev_valid <= 1'b0;

      fetching   <= issuing;
      fetch_word <= issue_word;
      loading    <= fetching;
      load_word  <= fetch_word;

      if (!reading && !ev_valid && ev_pending) begin
        issuing    <= 1'b1;
        issue_word <= 3'd0;
        last_known <= 1'b0;
      end else if (issuing) begin
        if ((last_known && issue_word == last_word) || issue_word == 3'd6)
          issuing <= 1'b0;
        else
          issue_word <= issue_word + 3'd1;
      end

      // words issued past the end of a record are dropped here
      if (loading && !ev_valid) begin
        if (load_word == 3'd0) begin
          is_ack     <= ev_r[8];
          last_known <= 1'b1;
          last_word  <= word0_last;
        end else if (last_known && load_word == last_word) begin
          loading        <= 1'b0;
          fetching       <= 1'b0;
          issuing        <= 1'b0;
          ev_valid       <= 1'b1;
          ev_read        <= ev_step;
          ev_read_gray_q <= ev_step ^ (ev_step >> 1);
          if (!is_ack)
            pl_expect <= pl_expect + {2'd0, meta_words};
        end
      end
    end

  // Record bytes have no reset, so the start-of-record clear can use the
  // flip-flops' own synchronous reset.
  wire record_start = !reading && !ev_valid && ev_pending && !clearing;

  // Each word position is decoded on its own. A part select indexed by
  // load_word was built as a shifter across all 208 bits.
  integer w;
  always @(posedge core_clk)
    if (record_start)
      grid <= 208'd0;
    else if (loading && !ev_valid)
      for (w = 0; w < 7; w = w + 1)
        if (load_word == w[2:0]) begin
          grid[32*w +: 8]     <= ev_r[7:0];
          grid[32*w + 8 +: 8] <= ev_r[16:9];
          if (w < 6 && !drop_bitmap) begin
            grid[32*w + 16 +: 8] <= ev_r[25:18];
            grid[32*w + 24 +: 8] <= ev_r[34:27];
          end
        end

  assign ev_data[212:5]   = grid;
  assign ev_data[4:3]     = PORT;
  assign ev_data[2:0]     = is_ack ? 3'd2 : 3'd1;
  assign ev_data[215:213] = 3'd0;

  // ---------------------------------------------------------------
  // PHY-loss drain
  wire empty = !ev_pending && !reading && !ev_valid && (pl_read == pl_expect);

  // A commit just before the write side stopped reaches this side only
  // after the gray chase (up to 63 rx_clk steps) and the synchronizer, so
  // the drain looks for an empty FIFO only after 127 cycles. The pointers
  // are then cleared for 8 cycles, and the refusal is held 8 more so that
  // the rx_clk side has left the clear before it takes a frame. The write
  // side may stay in rx_rst after that, and it leaves reset with rx_rst.
  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      drain_state <= D_CLEAR;
      drain_wait  <= 7'd0;
      wr_block    <= 1'b1;
      ptr_clear   <= 1'b1;
    end else begin
      case (drain_state)
        D_RUN:
          if (rx_down) begin
            drain_state <= D_DRAIN;
            drain_wait  <= 7'd0;
            wr_block    <= 1'b1;
          end
        D_DRAIN:
          if (drain_wait != 7'd127)
            drain_wait <= drain_wait + 7'd1;
          else if (empty) begin
            drain_state <= D_CLEAR;
            drain_wait  <= 7'd0;
            ptr_clear   <= 1'b1;
          end
        D_CLEAR: begin
          drain_wait <= drain_wait + 7'd1;
          if (drain_wait == 7'd7)
            ptr_clear <= 1'b0;
          if (drain_wait == 7'd15) begin
            wr_block    <= 1'b0;
            drain_state <= D_HOLD;
          end
        end
        // wait for the end of the rx_rst that started the drain
        default:
          if (!rx_down)
            drain_state <= D_RUN;
      endcase
    end

endmodule
