// Host link transmit half

module hl_tx #(
    parameter INIT_RW     = 256,
    parameter INIT_RRQ    = 256,
    parameter INIT_RC     = 512,
    parameter REPLAY_WAIT = 16383
) (
    input  wire        hl_tx_clk,
    input  wire        hl_tx_rst,
    output reg  [39:0] hl_tx_word,

    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        mw_valid,
    input  wire [63:0] mw_data,
    output wire        mw_ready,
    input  wire        mr_valid,
    input  wire [63:0] mr_data,
    output wire        mr_ready,
    input  wire        rr_valid,
    input  wire [63:0] rr_data,
    output wire        rr_ready,
    input  wire [11:0] rw_pops_gray,
    input  wire [11:0] rrq_pops_gray,
    input  wire [11:0] rc_pops_gray,

    input  wire        rx_locked,
    input  wire        rx_peer_retrain,
    input  wire [7:0]  rx_next_gray,
    input  wire        rx_nak_toggle,
    input  wire        rx_info_req,
    input  wire [56:0] rx_info,
    output reg         rx_info_ack,
    input  wire        rx_alive,
    output reg         clk_lost_req,
    input  wire        clk_lost_ack,
    output wire        count_replay
);

    localparam [1:0] SRC_IDLE  = 2'd0;
    localparam [1:0] SRC_SEQ   = 2'd1;
    localparam [1:0] SRC_TRAIN = 2'd2;

    localparam [1:0] KIND_IDLE  = 2'd0;
    localparam [1:0] KIND_DATA  = 2'd1;
    localparam [1:0] KIND_TRAIN = 2'd2;

    localparam [63:0] TRAIN_FIRST = {8'h00, 40'h5555555555, 16'hCCCC};
    localparam [63:0] TRAIN_REST  = 64'hCCCCCCCCCCCCCCCC;

    // ------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------

    wire core_side_rst;
    wire fence;

    hl_rst_sync core_reset (
        .clk     (core_clk),
        .rst_in  (hl_tx_rst),
        .rst_out (core_side_rst)
    );

    hl_sync fence_sync (
        .clk (core_clk),
        .rst (core_side_rst),
        .d   (core_rst),
        .q   (fence)
    );

    wire core_open = !core_rst && !fence && !core_side_rst;

    // Track memory-write transaction boundaries
    wire       mw_full;
    reg        mw_busy;
    reg  [5:0] mw_left;
    wire       mw_take = mw_valid && mw_ready;
    wire       mw_end  = mw_take && (mw_busy ? (mw_left == 6'd1) : (mw_data[51:46] == 6'd0));

    assign mw_ready = !mw_full && core_open;

    // A core reset drops a write that is only partly queued, so the link
    // never sees a transaction whose data words will not arrive.
    always @(posedge core_clk or posedge core_side_rst)
        if (core_side_rst) begin
            mw_busy <= 1'b0;
            mw_left <= 6'd0;
        end else if (fence) begin
            mw_busy <= 1'b0;
        end else if (mw_take) begin
            if (!mw_busy) begin
                mw_busy <= mw_data[51:46] != 6'd0;
                mw_left <= mw_data[51:46];
            end else begin
                mw_busy <= mw_left != 6'd1;
                mw_left <= mw_left - 6'd1;
            end
        end

    wire        mr_full;
    wire        rr_full;
    wire [2:0]  head_valid;
    wire [63:0] head_mw;
    wire [63:0] head_mr;
    wire [63:0] head_rr;
    wire [2:0]  head_pop;

    assign mr_ready = !mr_full && core_open;
    assign rr_ready = !rr_full && !core_side_rst;

    hl_afifo #(.WIDTH(64), .ADDR(9)) mw_fifo (
        .wr_clk      (core_clk),
        .wr_rst      (core_side_rst),
        .wr_en       (mw_take),
        .wr_data     (mw_data),
        .wr_full     (mw_full),
        .wr_commit   (mw_end),
        .wr_rollback (fence),
        .rd_clk      (hl_tx_clk),
        .rd_rst      (hl_tx_rst),
        .rd_valid    (head_valid[0]),
        .rd_data     (head_mw),
        .rd_ready    (head_pop[0])
    );

    hl_afifo #(.WIDTH(64), .ADDR(4)) mr_fifo (
        .wr_clk      (core_clk),
        .wr_rst      (core_side_rst),
        .wr_en       (mr_valid && mr_ready),
        .wr_data     (mr_data),
        .wr_full     (mr_full),
        .wr_commit   (1'b1),
        .wr_rollback (1'b0),
        .rd_clk      (hl_tx_clk),
        .rd_rst      (hl_tx_rst),
        .rd_valid    (head_valid[1]),
        .rd_data     (head_mr),
        .rd_ready    (head_pop[1])
    );

    hl_afifo #(.WIDTH(64), .ADDR(4)) rr_fifo (
        .wr_clk      (core_clk),
        .wr_rst      (core_side_rst),
        .wr_en       (rr_valid && rr_ready),
        .wr_data     (rr_data),
        .wr_full     (rr_full),
        .wr_commit   (1'b1),
        .wr_rollback (1'b0),
        .rd_clk      (hl_tx_clk),
        .rd_rst      (hl_tx_rst),
        .rd_valid    (head_valid[2]),
        .rd_data     (head_rr),
        .rd_ready    (head_pop[2])
    );

    // ------------------------------------------------------------------
    // Inputs from the receive half
    // ------------------------------------------------------------------

    wire [5:0]  level_sync;
    wire [7:0]  ack_gray_sync;
    wire [35:0] pops_gray_sync;

    hl_sync #(.WIDTH(6)) sync_levels (
        .clk (hl_tx_clk),
        .rst (hl_tx_rst),
        .d   ({rx_locked, rx_peer_retrain, rx_nak_toggle, rx_info_req, rx_alive, clk_lost_ack}),
        .q   (level_sync)
    );

    hl_sync #(.WIDTH(8)) sync_ack (
        .clk (hl_tx_clk),
        .rst (hl_tx_rst),
        .d   (rx_next_gray),
        .q   (ack_gray_sync)
    );

    hl_sync #(.WIDTH(36)) sync_pops (
        .clk (hl_tx_clk),
        .rst (hl_tx_rst),
        .d   ({rw_pops_gray, rrq_pops_gray, rc_pops_gray}),
        .q   (pops_gray_sync)
    );

    wire locked_sync   = level_sync[5];
    wire retrain_sync  = level_sync[4];
    wire nak_sync      = level_sync[3];
    wire info_req_sync = level_sync[2];
    wire alive_sync    = level_sync[1];
    wire lost_ack_sync = level_sync[0];

    wire [7:0]  rx_next;
    wire [11:0] pops [0:2];
    reg  [7:0]  rx_ack;

    hl_gray_decode #(.WIDTH(8)) decode_next (
        .clk    (hl_tx_clk),
        .rst    (hl_tx_rst),
        .gray   (ack_gray_sync),
        .binary (rx_next)
    );

    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : decode_pops
            hl_gray_decode #(.WIDTH(12)) decode (
                .clk    (hl_tx_clk),
                .rst    (hl_tx_rst),
                .gray   (pops_gray_sync[35 - 12 * g -: 12]),
                .binary (pops[g])
            );
        end
    endgenerate

    always @(posedge hl_tx_clk or posedge hl_tx_rst)
        if (hl_tx_rst)
            rx_ack <= 8'hFF;
        else
            rx_ack <= rx_next - 8'd1;

    // Watch the forwarded clock
    reg       alive_last;
    reg [5:0] quiet;
    wire      rx_clock_dead = quiet == 6'd63;

    always @(posedge hl_tx_clk or posedge hl_tx_rst)
        if (hl_tx_rst) begin
            alive_last   <= 1'b0;
            quiet        <= 6'd0;
            clk_lost_req <= 1'b0;
        end else begin
            alive_last <= alive_sync;
            if (alive_sync != alive_last)
                quiet <= 6'd0;
            else if (!rx_clock_dead)
                quiet <= quiet + 6'd1;
            if (rx_clock_dead)
                clk_lost_req <= 1'b1;
            else if (lost_ack_sync)
                clk_lost_req <= 1'b0;
        end

    // Send TRAIN flits only while the partner's receiver is unlocked. While
    // our own receiver retrains, DATA and IDLE flits carry RETRAIN_REQ.
    wire rx_ok      = locked_sync && !clk_lost_req;
    wire train_mode = retrain_sync;

    // Take acknowledgments and credit grants
    reg        info_new;
    reg [56:0] info;

    always @(posedge hl_tx_clk or posedge hl_tx_rst)
        if (hl_tx_rst) begin
            rx_info_ack <= 1'b0;
            info_new    <= 1'b0;
            info        <= 57'd0;
        end else begin
            info_new <= info_req_sync != rx_info_ack;
            if (info_req_sync != rx_info_ack) begin
                rx_info_ack <= info_req_sync;
                info        <= rx_info;
            end
        end

    wire [7:0]  peer_ack = info[56:49];
    wire        peer_nak = info[48];

    // ------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------

    reg  [15:0] spent [0:2];
    reg  [15:0] avail [0:2];
    reg  [11:0] given [0:2];
    reg  [11:0] owed  [0:2];
    reg  [2:0]  owed_any;
    reg  [5:0]  owed_cap [0:2];
    wire [11:0] init_credit [0:2];

    assign init_credit[0] = INIT_RW;
    assign init_credit[1] = INIT_RRQ;
    assign init_credit[2] = INIT_RC;

    // ------------------------------------------------------------------
    // Sequence and replay state
    // ------------------------------------------------------------------

    reg  [3:0]  k;
    reg  [7:0]  next_seq;
    reg  [7:0]  send_seq;
    reg  [7:0]  acked;
    reg  [3:0]  fill;
    reg         replay_req;
    reg         train_last;
    reg  [13:0] replay_timer;
    reg         rx_ok_last;
    reg         replay_toggle;
    wire        replay_start = (info_new && peer_nak) || (train_last && !train_mode) ||
                               (rx_ok && !rx_ok_last) || (replay_timer == REPLAY_WAIT[13:0]);
    reg  [1:0]  credit_turn;
    reg  [1:0]  credit_class;
    reg  [5:0]  credit_amount;

    reg  [7:0] outstanding;
    reg        room;
    wire [7:0] ack_step    = peer_ack - acked;
    reg        ack_moves;
    reg  [7:0] resend_from;
    wire [7:0] lag         = resend_from - send_seq;
    reg        behind;
    reg  [7:0] base;
    reg        replay_used;
    reg        can_close;
    reg        decide;
    wire       close_now   = (fill == 4'd9) ||
                             (decide && !train_mode && (base == next_seq) && can_close);

    // Choose a class for the credit return a cycle ahead
    reg [2:0] close_age;
    reg       closed;
    reg [1:0] closed_class;
    reg [5:0] closed_amount;
    reg [1:0] choose_class;
    reg [5:0] choose_amount;

    always @* begin : pick_credit
        integer step;
        reg [2:0] slot;
        reg [1:0] cls;
        choose_class  = 2'd0;
        choose_amount = 6'd0;
        for (step = 2; step >= 0; step = step - 1) begin
            slot = {1'b0, credit_turn} + step[2:0];
            cls  = (slot >= 3'd3) ? slot[1:0] - 2'd3 : slot[1:0];
            if (owed_any[cls]) begin
                choose_class  = cls;
                choose_amount = owed_cap[cls];
            end
        end
    end

    // Header fields kept per replay slot
    reg  [12:0] slot_info [0:31];
    wire [12:0] slot_out = slot_info[base[4:0]];
    wire [12:0] slot_new = {fill != 4'd0, credit_class, credit_amount, fill};

    always @(posedge hl_tx_clk)
        if (close_now)
            slot_info[next_seq[4:0]] <= slot_new;

    // ------------------------------------------------------------------
    // Transaction mux
    // ------------------------------------------------------------------

    reg        txn_active;
    reg  [2:0] txn_hot;
    reg  [1:0] txn_class;
    reg  [5:0] txn_left;
    reg  [1:0] txn_turn;
    reg        next_ok;
    reg  [1:0] next_class;
    reg  [5:0] next_len;

    // A memory write needs its data words plus the header in credit
    wire [2:0] can_go;

    reg        avail_big;
    wire [15:0] room_next [0:2];

    assign room_next[0] = info[47:32] - spent[0];
    assign room_next[1] = info[31:16] - spent[1];
    assign room_next[2] = info[15:0]  - spent[2];

    assign can_go[0] = head_valid[0] && (avail_big || (avail[0][5:0] > head_mw[51:46]));
    assign can_go[1] = head_valid[1] && (avail[1] != 16'd0);
    assign can_go[2] = head_valid[2] && (avail[2] != 16'd0);

    // Judge credit a cycle ahead. A class whose head was just popped is
    // judged again, because its head and its credit are both changing.
    reg [2:0] fits;

    always @(posedge hl_tx_clk or posedge hl_tx_rst)
        if (hl_tx_rst)
            fits <= 3'd0;
        else
            fits <= can_go & ~head_pop;

    reg [1:0] pick_class;
    reg       pick_any;

    always @* begin : pick_txn
        integer step;
        reg [2:0] slot;
        reg [1:0] cls;
        pick_class = 2'd0;
        pick_any   = 1'b0;
        for (step = 2; step >= 0; step = step - 1) begin
            slot = {1'b0, txn_turn} + step[2:0];
            cls  = (slot >= 3'd3) ? slot[1:0] - 2'd3 : slot[1:0];
            if (fits[cls]) begin
                pick_class = cls;
                pick_any   = 1'b1;
            end
        end
    end

    wire [63:0] txn_word = (txn_class == 2'd0) ? head_mw :
                           (txn_class == 2'd1) ? head_mr : head_rr;
    reg         build_ok;
    wire        take      = |(txn_hot & head_valid) && build_ok;
    wire        start     = !txn_active && next_ok;

    assign head_pop = txn_hot & head_valid & {3{build_ok}};

    // Choose the next transaction a cycle ahead. Nothing pops while the mux
    // is idle and credit only grows, so the choice still holds a cycle later.
    always @(posedge hl_tx_clk or posedge hl_tx_rst)
        if (hl_tx_rst) begin
            next_ok    <= 1'b0;
            next_class <= 2'd0;
            next_len   <= 6'd0;
        end else begin
            next_ok    <= pick_any && !txn_active && !start;
            next_class <= pick_class;
            next_len   <= (pick_class == 2'd0) ? head_mw[51:46] : 6'd0;
        end

    always @(posedge hl_tx_clk or posedge hl_tx_rst)
        if (hl_tx_rst) begin
            txn_active <= 1'b0;
            txn_hot    <= 3'd0;
            txn_class  <= 2'd0;
            txn_left   <= 6'd0;
            txn_turn   <= 2'd0;
        end else if (start) begin
            txn_active <= 1'b1;
            txn_hot    <= 3'd1 << next_class;
            txn_class  <= next_class;
            txn_left   <= next_len + 6'd1;
            txn_turn   <= (next_class == 2'd2) ? 2'd0 : next_class + 2'd1;
        end else if (take) begin
            txn_left   <= txn_left - 6'd1;
            txn_active <= txn_left != 6'd1;
            if (txn_left == 6'd1)
                txn_hot <= 3'd0;
        end

    // Update credit counters
    integer c;
    always @(posedge hl_tx_clk or posedge hl_tx_rst)
        if (hl_tx_rst) begin
            for (c = 0; c < 3; c = c + 1) begin
                spent[c] <= 16'd0;
                avail[c] <= 16'd0;
                given[c] <= 12'd0;
                owed[c]  <= 12'd0;
                owed_cap[c] <= 6'd0;
            end
            owed_any      <= 3'd0;
            avail_big     <= 1'b0;
            credit_turn   <= 2'd0;
            close_age     <= 3'd4;
            closed        <= 1'b0;
            closed_class  <= 2'd0;
            closed_amount <= 6'd0;
            credit_class  <= 2'd0;
            credit_amount <= 6'd0;
        end else begin
            for (c = 0; c < 3; c = c + 1) begin
                if (start && next_class == c[1:0])
                    spent[c] <= spent[c] + {10'd0, next_len} + 16'd1;
                avail[c] <= room_next[c];
                if (closed && closed_class == c[1:0])
                    given[c] <= given[c] + {6'd0, closed_amount};
                owed[c] <= pops[c] + init_credit[c] - given[c];
                owed_any[c] <= owed[c] != 12'd0;
                owed_cap[c] <= (|owed[c][11:6]) ? 6'd63 : owed[c][5:0];
            end
            avail_big <= |room_next[0][15:6];
            if (closed && closed_amount != 6'd0)
                credit_turn <= (closed_class == 2'd2) ? 2'd0 : closed_class + 2'd1;

            // Book the credit of a closed flit a cycle later. The owed counts
            // then trail the close by four cycles, so offer no credit until
            // they have caught up. Two flits never close in consecutive
            // cycles, so the close itself need not be checked.
            closed        <= close_now;
            closed_class  <= credit_class;
            closed_amount <= credit_amount;
            close_age     <= close_now ? 3'd0 : (close_age == 3'd4 ? 3'd4 : close_age + 3'd1);
            credit_class  <= choose_class;
            credit_amount <= (close_age != 3'd4) ? 6'd0 : choose_amount;
        end

    // ------------------------------------------------------------------
    // Replay buffer
    // ------------------------------------------------------------------

    // Read every cycle and use only the scheduled reads. The builder never
    // writes the slot that is being read.
    reg  [8:0]  read_addr;
    wire [63:0] read_q2;

    hl_ram #(.WIDTH(64)) replay (
        .wr_clk  (hl_tx_clk),
        .wr_en   (take),
        .wr_addr ({next_seq[4:0], fill}),
        .wr_data (txn_word),
        .rd_clk  (hl_tx_clk),
        .rd_en   (1'b1),
        .rd_addr (read_addr),
        .out_en  (1'b1),
        .rd_data (read_q2)
    );

    // Advance the sequence state
    reg  [1:0] desc_src;
    reg  [7:0] desc_seq;
    reg  [4:0] desc_slot;
    reg        desc_data;
    reg  [1:0] desc_class;
    reg  [5:0] desc_credits;
    reg  [3:0] desc_count;

    always @(posedge hl_tx_clk or posedge hl_tx_rst)
        if (hl_tx_rst) begin
            k            <= 4'd0;
            decide       <= 1'b0;
            next_seq     <= 8'd0;
            send_seq     <= 8'd0;
            acked        <= 8'hFF;
            resend_from  <= 8'd0;
            behind       <= 1'b0;
            room         <= 1'b1;
            build_ok     <= 1'b0;
            can_close    <= 1'b0;
            ack_moves    <= 1'b0;
            outstanding  <= 8'd0;
            base         <= 8'd0;
            replay_used  <= 1'b0;
            fill         <= 4'd0;
            replay_req   <= 1'b0;
            replay_toggle <= 1'b0;
            train_last   <= 1'b1;
            rx_ok_last   <= 1'b0;
            replay_timer <= 14'd0;
            desc_src     <= SRC_TRAIN;
            desc_seq     <= 8'd0;
            desc_slot    <= 5'd0;
            desc_data    <= 1'b0;
            desc_class   <= 2'd0;
            desc_credits <= 6'd0;
            desc_count   <= 4'd0;
        end else begin
            k          <= k + 4'd1;
            decide     <= k == 4'd10;
            train_last <= train_mode;
            rx_ok_last <= rx_ok;

            // Count the flits in flight, check an acknowledgment against
            // them and take it a cycle later. The count trails by a cycle,
            // which only narrows the range an acknowledgment may cover.
            outstanding <= next_seq - acked - 8'd1;
            ack_moves   <= info_new && (ack_step != 8'd0) && (ack_step <= outstanding);

            // Decide a word early whether the open flit could close. A flit
            // that would carry neither words nor credit must not close,
            // because the far end would take it for an unsequenced IDLE.
            can_close <= room && !close_now &&
                         ((fill != 4'd0) || take ||
                          (close_age == 3'd4 && owed_any != 3'd0));

            // Keep spare slots for the flits that may close before the count
            // and these flags catch up
            room     <= outstanding < 8'd30;
            build_ok <= room && !close_now && (fill < 4'd8 || (fill == 4'd8 && !take)) &&
                        (k != 4'd10);

            // Settle the next sequence number a cycle before the decision. A
            // base made stale by a late acknowledgment only resends a flit
            // that the far end drops as a duplicate.
            behind <= (lag != 8'd0) && !lag[7];
            if (k == 4'd10) begin
                base        <= (replay_req || behind) ? resend_from : send_seq;
                replay_used <= replay_req;
            end

            if (ack_moves) begin
                acked       <= peer_ack;
                resend_from <= peer_ack + 8'd1;
            end

            if (close_now) begin
                next_seq <= next_seq + 8'd1;
                fill     <= 4'd0;
            end else if (take) begin
                fill <= fill + 4'd1;
            end

            // Time out a missing acknowledgment. No acknowledgment can
            // arrive while our own receiver retrains, so the timer waits.
            if (ack_moves || train_mode || !rx_ok || outstanding == 8'd0)
                replay_timer <= 14'd0;
            else if (replay_timer == REPLAY_WAIT[13:0])
                replay_timer <= 14'd0;
            else
                replay_timer <= replay_timer + 14'd1;

            if (decide) begin
                if (train_mode) begin
                    desc_src <= SRC_TRAIN;
                end else if (base != next_seq) begin
                    desc_src     <= SRC_SEQ;
                    desc_seq     <= base;
                    desc_slot    <= base[4:0];
                    desc_data    <= slot_out[12];
                    desc_class   <= slot_out[11:10];
                    desc_credits <= slot_out[9:4];
                    desc_count   <= slot_out[3:0];
                    send_seq     <= base + 8'd1;
                    if (replay_used)
                        replay_req <= 1'b0;
                end else if (can_close) begin
                    desc_src     <= SRC_SEQ;
                    desc_seq     <= next_seq;
                    desc_slot    <= next_seq[4:0];
                    desc_data    <= slot_new[12];
                    desc_class   <= slot_new[11:10];
                    desc_credits <= slot_new[9:4];
                    desc_count   <= slot_new[3:0];
                    send_seq     <= next_seq + 8'd1;
                    if (replay_used)
                        replay_req <= 1'b0;
                end else begin
                    desc_src <= SRC_IDLE;
                    send_seq <= base;
                    if (replay_used)
                        replay_req <= 1'b0;
                end
            end

            // Replay after a NAK, a time-out or a retrain of either direction
            if (replay_start)
                replay_req <= 1'b1;
            if (replay_start && !replay_req)
                replay_toggle <= !replay_toggle;
        end

    // ------------------------------------------------------------------
    // Flit serializer
    // ------------------------------------------------------------------

    // Issue payload reads two cycles ahead of use
    reg [3:0] read_word;
    always @* begin
        read_word = 4'd0;
        case (k)
            4'd12: read_word = 4'd0;
            4'd13: read_word = 4'd1;
            4'd15: read_word = 4'd2;
            4'd1:  read_word = 4'd3;
            4'd2:  read_word = 4'd4;
            4'd4:  read_word = 4'd5;
            4'd5:  read_word = 4'd6;
            4'd7:  read_word = 4'd7;
            4'd9:  read_word = 4'd8;
            default: read_word = 4'd0;
        endcase
        read_addr = {desc_slot, read_word};
    end

    // Map data cycles to payload words
    reg       chunk_load;
    reg       chunk_tail;
    reg [3:0] data_word;
    always @* begin
        chunk_load = 1'b1;
        chunk_tail = 1'b0;
        data_word  = 4'd0;
        case (k)
            4'd14: data_word = 4'd0;
            4'd15: data_word = 4'd1;
            4'd1:  data_word = 4'd2;
            4'd3:  data_word = 4'd3;
            4'd4:  data_word = 4'd4;
            4'd6:  data_word = 4'd5;
            4'd7:  data_word = 4'd6;
            4'd9:  data_word = 4'd7;
            4'd11: data_word = 4'd8;
            4'd12: chunk_tail = 1'b1;
            default: chunk_load = 1'b0;
        endcase
    end

    reg  nak_seen;
    wire nak_pending = nak_sync != nak_seen;

    wire [31:0] header_live =
        (desc_src == SRC_TRAIN) ? {KIND_TRAIN, 8'd0, 8'd0, 1'b0, !rx_ok, 12'd0} :
        (desc_src == SRC_IDLE)  ? {KIND_IDLE, 8'd0, rx_ack, nak_pending, !rx_ok, 12'd0} :
                                  {desc_data ? KIND_DATA : KIND_IDLE, desc_seq, rx_ack,
                                   nak_pending, !rx_ok, desc_class, desc_credits, desc_count};

    wire [63:0] train_word = (data_word == 4'd0) ? TRAIN_FIRST : TRAIN_REST;
    wire [63:0] payload    = (desc_src == SRC_TRAIN) ? train_word :
                             (desc_src == SRC_SEQ && data_word < desc_count) ? read_q2 : 64'd0;

    reg  [31:0] low_hold;
    reg  [63:0] chunk_a;
    reg  [63:0] chunk_b;
    wire [63:0] chunk = chunk_tail           ? {low_hold, 32'd0} :
                        (data_word == 4'd0)  ? {header_live, payload[63:32]} :
                                               {low_hold, payload[63:32]};

    always @(posedge hl_tx_clk or posedge hl_tx_rst)
        if (hl_tx_rst) begin
            nak_seen <= 1'b0;
            low_hold <= 32'd0;
            chunk_a  <= 64'd0;
            chunk_b  <= 64'd0;
        end else if (chunk_load) begin
            if (data_word == 4'd0 && !chunk_tail && desc_src != SRC_TRAIN)
                nak_seen <= nak_sync;
            low_hold <= payload[31:0];
            chunk_a  <= chunk_b;
            chunk_b  <= chunk;
        end

    // Cut the link word out of the chunk window
    wire [95:0] window = {chunk_a, chunk_b[63:32]};
    reg  [39:0] link_word;
    reg  [3:0]  link_index;
    reg         link_first;

    always @(posedge hl_tx_clk or posedge hl_tx_rst)
        if (hl_tx_rst) begin
            link_word  <= 40'd0;
            link_index <= 4'd0;
            link_first <= 1'b0;
        end else begin
            link_index <= k;
            link_first <= k == 4'd0;
            case (k[2:0])
                3'd0: link_word <= window[95:56];
                3'd1: link_word <= window[55:16];
                3'd2: link_word <= window[79:40];
                3'd3: link_word <= window[39:0];
                3'd4: link_word <= window[63:24];
                3'd5: link_word <= window[87:48];
                3'd6: link_word <= window[47:8];
                default: link_word <= window[71:32];
            endcase
        end

    wire [31:0] crc;

    hl_crc40 crc_gen (
        .clk   (hl_tx_clk),
        .word  (link_word),
        .first (link_first),
        .crc   (crc)
    );

    // Delay the words until the CRC is ready
    reg [39:0] delay_1;
    reg [39:0] delay_2;
    reg [3:0]  index_1;
    reg [3:0]  index_2;

    always @(posedge hl_tx_clk or posedge hl_tx_rst)
        if (hl_tx_rst) begin
            delay_1    <= 40'd0;
            delay_2    <= 40'd0;
            index_1    <= 4'd0;
            index_2    <= 4'd0;
            hl_tx_word <= 40'd0;
        end else begin
            delay_1    <= link_word;
            index_1    <= link_index;
            delay_2    <= delay_1;
            index_2    <= index_1;
            hl_tx_word <= (index_2 == 4'd15) ? {delay_2[39:32], crc} : delay_2;
        end

    // Pass replay starts to the counters
    wire replay_sync;
    reg  replay_last;

    hl_sync sync_replay (
        .clk (core_clk),
        .rst (core_side_rst),
        .d   (replay_toggle),
        .q   (replay_sync)
    );

    always @(posedge core_clk or posedge core_side_rst)
        if (core_side_rst)
            replay_last <= 1'b0;
        else
            replay_last <= replay_sync;

    assign count_replay = replay_sync != replay_last;

endmodule
