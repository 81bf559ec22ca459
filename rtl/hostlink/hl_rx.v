// Host link receive half

module hl_rx #(
    parameter SETTLE  = 24,
    parameter DWELL   = 128,
    parameter HOLDOFF = 1024,
    parameter MIN_EYE = 8
) (
    input  wire        hl_rx_clk,
    input  wire        hl_rx_rst,
    input  wire        hl_rx_train_rst,
    input  wire [39:0] hl_rx_word,
    output wire [9:0]  delay_loadn,
    output wire [9:0]  delay_move,
    output wire [9:0]  delay_direction,
    input  wire [9:0]  delay_cflag,
    output wire [9:0]  align,

    output wire        rx_locked,
    output reg         rx_peer_retrain,
    output reg  [7:0]  rx_next_gray,
    output reg         rx_nak_toggle,
    output reg         rx_info_req,
    output reg  [56:0] rx_info,
    input  wire        rx_info_ack,
    output reg         rx_alive,
    input  wire        clk_lost_req,
    output reg         clk_lost_ack,

    input  wire        core_clk,
    input  wire        core_rst,
    input  wire [1:0]  rc_epoch,
    output wire        rc_header,
    output wire [5:0]  rc_header_index,
    input  wire        rc_header_live,
    output wire        rc_valid,
    output wire [7:0]  rc_tag,
    output wire [63:0] rc_data,
    output wire        rc_last,
    input  wire        rc_ready,
    output wire        rb_req_valid,
    output wire        rb_req_write,
    output wire [15:0] rb_req_addr,
    output wire [31:0] rb_req_wdata,
    output wire [7:0]  rb_req_tag,
    input  wire        rb_req_ready,
    input  wire        rb_rsp_valid,
    input  wire [31:0] rb_rsp_data,
    input  wire [7:0]  rb_rsp_tag,
    output wire        rb_rsp_ready,
    output wire        rr_valid,
    output wire [63:0] rr_data,
    input  wire        rr_ready,
    output wire [11:0] rw_pops_gray,
    output wire [11:0] rrq_pops_gray,
    output reg  [11:0] rc_pops_gray,
    output wire        locked_core,
    output wire        partner_locked_core,
    output wire        fault_core,
    output wire        count_crc,
    output wire        count_retrain,
    output wire        count_stale
);

    localparam [1:0] KIND_IDLE  = 2'd0;
    localparam [1:0] KIND_DATA  = 2'd1;
    localparam [1:0] KIND_TRAIN = 2'd2;

    localparam [3:0] TYPE_REG_WRITE  = 4'd8;
    localparam [3:0] TYPE_REG_READ   = 4'd9;
    localparam [3:0] TYPE_READ_COMPL = 4'd10;

    wire clk = hl_rx_clk;
    wire rst = hl_rx_rst;

    // A training reset restarts lane training and framing, and leaves the
    // sequence numbers, credits and FIFOs to the device reset, because the
    // partner keeps its own and a mismatch would stall the link for good.
    wire line_rst;

    hl_rst_sync line_reset (
        .clk     (clk),
        .rst_in  (hl_rx_rst || hl_rx_train_rst),
        .rst_out (line_rst)
    );

    // ------------------------------------------------------------------
    // Training and deskew
    // ------------------------------------------------------------------

    wire [39:0] word;
    wire [3:0]  index;
    wire        word_marker;
    wire        word_pattern;
    wire        framed;
    wire        flit_end;
    wire        flit_good_train;
    wire        lose_lock;
    wire        lost_sync;

    hl_sync sync_lost (
        .clk (clk),
        .rst (rst),
        .d   (clk_lost_req),
        .q   (lost_sync)
    );

    hl_rx_train #(
        .SETTLE  (SETTLE),
        .DWELL   (DWELL),
        .HOLDOFF (HOLDOFF),
        .MIN_EYE (MIN_EYE)
    ) train (
        .clk             (clk),
        .rst             (line_rst),
        .lanes_in        (hl_rx_word),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .delay_cflag     (delay_cflag),
        .align           (align),
        .word            (word),
        .word_index      (index),
        .word_marker     (word_marker),
        .word_pattern    (word_pattern),
        .framed          (framed),
        .locked          (rx_locked),
        .flit_end        (flit_end),
        .flit_good_train (flit_good_train),
        .lose_lock       (lose_lock),
        .clock_lost      (lost_sync)
    );

    // Toggle for the clock monitor and answer a clock-loss report
    reg [1:0] lost_delay;

    always @(posedge clk or posedge rst)
        if (rst) begin
            rx_alive     <= 1'b0;
            lost_delay   <= 2'd0;
            clk_lost_ack <= 1'b0;
        end else begin
            rx_alive     <= !rx_alive;
            lost_delay   <= {lost_delay[0], lost_sync};
            clk_lost_ack <= lost_delay[1];
        end

    // ------------------------------------------------------------------
    // Flit fields
    // ------------------------------------------------------------------

    reg  [39:0] word_1;
    reg  [15:0] word_2;
    reg  [31:0] header;
    reg  [31:4] header_done;
    reg  [31:0] crc_rx;
    reg         marker_ok;
    reg         pattern_ok;
    reg         marker_done;
    reg         pattern_done;
    reg         whole;
    reg         whole_done;
    reg         crc_ok;
    reg         verdict;
    wire [31:0] crc;

    always @(posedge clk or posedge line_rst)
        if (line_rst) begin
            word_1       <= 40'd0;
            word_2       <= 16'd0;
            header       <= 32'd0;
            header_done  <= 28'd0;
            crc_rx       <= 32'd0;
            marker_ok    <= 1'b0;
            pattern_ok   <= 1'b0;
            marker_done  <= 1'b0;
            pattern_done <= 1'b0;
            whole        <= 1'b0;
            whole_done   <= 1'b0;
            crc_ok       <= 1'b0;
            verdict      <= 1'b0;
        end else begin
            word_1 <= word;
            word_2 <= word_1[15:0];

            // Close one flit and open the next
            if (index == 4'd0) begin
                header       <= word[39:8];
                header_done  <= header[31:4];
                marker_done  <= marker_ok;
                pattern_done <= pattern_ok;
                whole_done   <= whole;
                whole        <= framed;
            end else if (!framed) begin
                whole <= 1'b0;
            end

            // Check the training words one cycle behind
            if (index == 4'd2)
                marker_ok <= word_marker;
            if (index == 4'd4)
                pattern_ok <= word_pattern;
            else if (index > 4'd4)
                pattern_ok <= pattern_ok && word_pattern;
            if (index == 4'd15)
                crc_rx <= word[31:0];
            verdict <= framed && whole_done && index == 4'd1;
            if (index == 4'd1)
                crc_ok <= crc == crc_rx;
        end

    // Flag word 0 a cycle ahead for the CRC
    reg word_first;

    always @(posedge clk or posedge line_rst)
        if (line_rst)
            word_first <= 1'b0;
        else
            word_first <= index == 4'd15;

    hl_crc40 crc_check (
        .clk   (clk),
        .word  (word),
        .first (word_first),
        .crc   (crc)
    );

    // ------------------------------------------------------------------
    // Flit verdict
    // ------------------------------------------------------------------

    reg  [7:0] expected;
    reg        candidate;

    wire [1:0] done_kind    = header_done[31:30];
    wire [7:0] done_seq     = header_done[29:22];
    wire [7:0] done_ack     = header_done[21:14];
    wire       done_nak     = header_done[13];
    wire       done_retrain = header_done[12];
    wire [1:0] done_class   = header_done[11:10];
    wire [5:0] done_credits = header_done[9:4];
    wire [7:0] done_lag     = expected - done_seq;

    wire done_sequenced = done_kind == KIND_DATA || (done_kind == KIND_IDLE && done_credits != 6'd0);
    wire good           = verdict && crc_ok;
    wire accept         = good && rx_locked && candidate;
    reg  duplicate;
    wire gap            = good && rx_locked && done_sequenced && !candidate && !duplicate;
    wire crc_bad        = verdict && !crc_ok;
    wire lost_marker    = verdict && rx_locked && done_kind == KIND_TRAIN && pattern_done && !marker_done;

    wire [1:0] head_kind    = header[31:30];
    wire       head_sequenced = head_kind == KIND_DATA || (head_kind == KIND_IDLE && header[9:4] != 6'd0);

    reg  [2:0] error_live;
    wire       burst = crc_bad && rx_locked && error_live[2];
    reg        verdict_seen;
    reg        good_train_seen;
    reg        lose_seen;

    // Report flit events to the training FSM a cycle later
    always @(posedge clk or posedge line_rst)
        if (line_rst) begin
            verdict_seen    <= 1'b0;
            good_train_seen <= 1'b0;
            lose_seen       <= 1'b0;
        end else begin
            verdict_seen    <= verdict;
            good_train_seen <= good && done_kind == KIND_TRAIN;
            lose_seen       <= burst || lost_marker;
        end

    assign flit_end        = verdict_seen;
    assign flit_good_train = good_train_seen;
    assign lose_lock       = lose_seen;

    // Judge the current flit once the previous verdict is in, and the
    // finished flit against the sequence it is judged by
    always @(posedge clk or posedge line_rst)
        if (line_rst) begin
            candidate <= 1'b0;
            duplicate <= 1'b0;
        end else begin
            if (index == 4'd3)
                candidate <= rx_locked && head_sequenced && header[29:22] == expected;
            duplicate <= done_lag != 8'd0 && !done_lag[7];
        end

    // Watch for a burst of CRC errors
    reg [7:0] error_age [0:2];


    integer e;
    always @(posedge clk or posedge line_rst)
        if (line_rst) begin
            error_live <= 3'd0;
            for (e = 0; e < 3; e = e + 1)
                error_age[e] <= 8'd0;
        end else if (!rx_locked) begin
            error_live <= 3'd0;
        end else if (verdict) begin
            for (e = 0; e < 3; e = e + 1) begin
                error_age[e] <= error_age[e] + 8'd1;
                if (error_age[e] == 8'd254)
                    error_live[e] <= 1'b0;
            end
            if (crc_bad) begin
                error_age[0]  <= 8'd0;
                error_age[1]  <= error_age[0] + 8'd1;
                error_age[2]  <= error_age[1] + 8'd1;
                error_live    <= {error_live[1] && error_age[1] != 8'd254,
                                  error_live[0] && error_age[0] != 8'd254, 1'b1};
            end
        end

    // Time a loss of lock up to 16,384 flit times
    reg  [17:0] unlocked_time;
    wire        unlocked_long = &unlocked_time;

    always @(posedge clk or posedge line_rst)
        if (line_rst)
            unlocked_time <= 18'd0;
        else if (rx_locked)
            unlocked_time <= 18'd0;
        else if (!unlocked_long)
            unlocked_time <= unlocked_time + 18'd1;

    // Flag CRC errors and losses of lock for the counters
    reg locked_last;
    reg crc_toggle;
    reg retrain_toggle;

    always @(posedge clk or posedge rst)
        if (rst) begin
            locked_last    <= 1'b0;
            crc_toggle     <= 1'b0;
            retrain_toggle <= 1'b0;
        end else begin
            locked_last <= rx_locked;
            if (crc_bad && rx_locked)
                crc_toggle <= !crc_toggle;
            if (locked_last && !rx_locked)
                retrain_toggle <= !retrain_toggle;
        end

    // Keep order and request replays
    reg        nak_armed;
    reg  [4:0] nak_wait;
    reg        nak_flag;
    reg  [7:0] peer_ack;
    reg  [15:0] granted [0:2];
    wire       info_ack_sync;

    hl_sync sync_info_ack (
        .clk (clk),
        .rst (rst),
        .d   (rx_info_ack),
        .q   (info_ack_sync)
    );

    integer g;
    always @(posedge clk or posedge rst)
        if (rst) begin
            expected        <= 8'd0;
            rx_next_gray    <= 8'd0;
            rx_nak_toggle   <= 1'b0;
            nak_armed       <= 1'b1;
            nak_wait        <= 5'd0;
            nak_flag        <= 1'b0;
            peer_ack        <= 8'hFF;
            rx_info_req     <= 1'b0;
            rx_info         <= {8'hFF, 49'd0};
            for (g = 0; g < 3; g = g + 1)
                granted[g] <= 16'd0;
        end else begin
            rx_next_gray <= expected ^ (expected >> 1);

            if (accept) begin
                expected <= expected + 8'd1;
                if (done_class != 2'd3)
                    granted[done_class] <= granted[done_class] + {10'd0, done_credits};
            end

            // Send one NAK per loss, and again if no replay shows up
            if (accept) begin
                nak_armed <= 1'b1;
            end else if ((crc_bad || gap) && rx_locked && nak_armed) begin
                rx_nak_toggle <= !rx_nak_toggle;
                nak_armed     <= 1'b0;
                nak_wait      <= 5'd0;
            end else if (verdict && !nak_armed) begin
                nak_wait <= nak_wait + 5'd1;
                if (nak_wait == 5'd31)
                    nak_armed <= 1'b1;
            end

            // Pass acknowledgments and grants to the transmit half
            if (info_ack_sync == rx_info_req) begin
                rx_info_req <= !rx_info_req;
                rx_info     <= {peer_ack, nak_flag, granted[0], granted[1], granted[2]};
                nak_flag    <= 1'b0;
            end
            if (good && rx_locked && done_kind != KIND_TRAIN) begin
                peer_ack <= done_ack;
                if (done_nak)
                    nak_flag <= 1'b1;
            end
        end

    // Take the partner's lock state from every good header, and forget it
    // after a long loss of lock or a training reset
    always @(posedge clk or posedge line_rst)
        if (line_rst)
            rx_peer_retrain <= 1'b1;
        else if (good)
            rx_peer_retrain <= done_retrain;
        else if (unlocked_long)
            rx_peer_retrain <= 1'b1;

    // ------------------------------------------------------------------
    // Payload words
    // ------------------------------------------------------------------

    wire [95:0]  window = {word_2, word_1, word};
    reg  [63:0]  extract;
    reg          extract_on;
    reg  [3:0]   extract_word;

    always @* begin
        extract_on   = 1'b1;
        extract_word = 4'd0;
        extract      = window[87:24];
        case (index)
            4'd2:  begin extract_word = 4'd0; extract = window[87:24]; end
            4'd3:  begin extract_word = 4'd1; extract = window[63:0];  end
            4'd5:  begin extract_word = 4'd2; extract = window[79:16]; end
            4'd7:  begin extract_word = 4'd3; extract = window[95:32]; end
            4'd8:  begin extract_word = 4'd4; extract = window[71:8];  end
            4'd10: begin extract_word = 4'd5; extract = window[87:24]; end
            4'd11: begin extract_word = 4'd6; extract = window[63:0];  end
            4'd13: begin extract_word = 4'd7; extract = window[79:16]; end
            4'd15: begin extract_word = 4'd8; extract = window[95:32]; end
            default: extract_on = 1'b0;
        endcase
    end

    reg [63:0] stage_1;
    reg        stage_1_on;
    reg [63:0] stage_2;
    reg        stage_2_on;

    always @(posedge clk or posedge line_rst)
        if (line_rst) begin
            stage_1    <= 64'd0;
            stage_1_on <= 1'b0;
            stage_2    <= 64'd0;
            stage_2_on <= 1'b0;
        end else begin
            stage_1    <= extract;
            stage_1_on <= extract_on && extract_word < header[3:0];
            stage_2    <= stage_1;
            stage_2_on <= stage_1_on;
        end

    // Split the stream into transactions
    reg        in_compl;
    reg  [5:0] compl_left;
    reg        in_compl_kept;
    reg  [5:0] compl_left_kept;

    wire       parse    = stage_2_on && candidate;
    wire [3:0] txn_type = stage_2[63:60];
    wire [5:0] txn_len  = stage_2[51:46];
    wire       reg_put  = parse && !in_compl && (txn_type == TYPE_REG_WRITE || txn_type == TYPE_REG_READ);
    wire       rc_put   = parse && (in_compl || txn_type == TYPE_READ_COMPL);
    wire       keep     = accept;
    wire       drop     = (verdict && !accept) || !framed;

    wire [56:0] reg_entry = {txn_type == TYPE_REG_WRITE, stage_2[59:52], stage_2[47:32],
                             (txn_type == TYPE_REG_WRITE) ? stage_2[31:0] : 32'd0};
    wire [64:0] rc_entry  = {!in_compl, stage_2};

    // Register the FIFO writes. The last word of a flit then lands in the
    // verdict cycle, which commit and rollback both take into account.
    reg        reg_push;
    reg        rc_push;
    reg        odd_push;
    reg [56:0] reg_word;
    reg [64:0] rc_word;

    always @(posedge clk or posedge line_rst)
        if (line_rst) begin
            reg_push <= 1'b0;
            rc_push  <= 1'b0;
            odd_push <= 1'b0;
            reg_word <= 57'd0;
            rc_word  <= 65'd0;
        end else begin
            reg_push <= reg_put;
            rc_push  <= rc_put;
            odd_push <= parse && !reg_put && !rc_put;
            reg_word <= reg_entry;
            rc_word  <= rc_entry;
        end

    // Note a kept flit that broke the credit rules or carried an unknown type
    wire reg_full;
    wire rc_full;
    wire misfit = odd_push || (reg_push && reg_full) || (rc_push && rc_full);
    reg  flit_fault;
    reg  fault;

    always @(posedge clk or posedge rst)
        if (rst) begin
            flit_fault <= 1'b0;
            fault      <= 1'b0;
        end else begin
            if (keep && (flit_fault || misfit))
                fault <= 1'b1;
            if (keep || drop)
                flit_fault <= 1'b0;
            else if (misfit)
                flit_fault <= 1'b1;
        end

    // Words are written as they arrive and kept only if their flit passes
    always @(posedge clk or posedge rst)
        if (rst) begin
            in_compl        <= 1'b0;
            compl_left      <= 6'd0;
            in_compl_kept   <= 1'b0;
            compl_left_kept <= 6'd0;
        end else if (drop) begin
            in_compl   <= in_compl_kept;
            compl_left <= compl_left_kept;
        end else begin
            if (keep) begin
                in_compl_kept   <= in_compl;
                compl_left_kept <= compl_left;
            end
            if (parse) begin
                if (in_compl) begin
                    compl_left <= compl_left - 6'd1;
                    in_compl   <= compl_left != 6'd1;
                end else if (txn_type == TYPE_READ_COMPL) begin
                    compl_left <= txn_len;
                    in_compl   <= txn_len != 6'd0;
                end
            end
        end

    // ------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------

    wire core_side_rst;
    wire fence;

    hl_rst_sync core_reset (
        .clk     (core_clk),
        .rst_in  (hl_rx_rst),
        .rst_out (core_side_rst)
    );

    hl_sync sync_fence (
        .clk (core_clk),
        .rst (core_side_rst),
        .d   (core_rst),
        .q   (fence)
    );

    wire [1:0] event_sync;
    reg  [1:0] event_last;

    hl_sync #(.WIDTH(5)) sync_status (
        .clk (core_clk),
        .rst (core_side_rst),
        .d   ({rx_locked, !rx_peer_retrain, fault, crc_toggle, retrain_toggle}),
        .q   ({locked_core, partner_locked_core, fault_core, event_sync})
    );

    // Turn the event toggles into counter pulses. Events are at least a
    // flit apart, far longer than the synchronizer.
    always @(posedge core_clk or posedge core_side_rst)
        if (core_side_rst)
            event_last <= 2'd0;
        else
            event_last <= event_sync;

    assign count_crc     = event_sync[1] != event_last[1];
    assign count_retrain = event_sync[0] != event_last[0];

    wire        reg_head_valid;
    wire [56:0] reg_head;
    wire        reg_pop;
    wire        rc_head_valid;
    wire [64:0] rc_head;
    wire        rc_pop;

    hl_afifo #(.WIDTH(57), .ADDR(9)) reg_fifo (
        .wr_clk      (clk),
        .wr_rst      (rst),
        .wr_en       (reg_push),
        .wr_data     (reg_word),
        .wr_full     (reg_full),
        .wr_commit   (keep),
        .wr_rollback (drop),
        .rd_clk      (core_clk),
        .rd_rst      (core_side_rst),
        .rd_valid    (reg_head_valid),
        .rd_data     (reg_head),
        .rd_ready    (reg_pop)
    );

    hl_afifo #(.WIDTH(65), .ADDR(9)) rc_fifo (
        .wr_clk      (clk),
        .wr_rst      (rst),
        .wr_en       (rc_push),
        .wr_data     (rc_word),
        .wr_full     (rc_full),
        .wr_commit   (keep),
        .wr_rollback (drop),
        .rd_clk      (core_clk),
        .rd_rst      (core_side_rst),
        .rd_valid    (rc_head_valid),
        .rd_data     (rc_head),
        .rd_ready    (rc_pop)
    );

    hl_regbus regbus (
        .clk           (core_clk),
        .rst           (core_side_rst),
        .core_rst      (core_rst),
        .fence         (fence),
        .req_valid     (reg_head_valid),
        .req_entry     (reg_head),
        .req_pop       (reg_pop),
        .rb_req_valid  (rb_req_valid),
        .rb_req_write  (rb_req_write),
        .rb_req_addr   (rb_req_addr),
        .rb_req_wdata  (rb_req_wdata),
        .rb_req_tag    (rb_req_tag),
        .rb_req_ready  (rb_req_ready),
        .rb_rsp_valid  (rb_rsp_valid),
        .rb_rsp_data   (rb_rsp_data),
        .rb_rsp_tag    (rb_rsp_tag),
        .rb_rsp_ready  (rb_rsp_ready),
        .rr_valid      (rr_valid),
        .rr_data       (rr_data),
        .rr_ready      (rr_ready),
        .rw_pops_gray  (rw_pops_gray),
        .rrq_pops_gray (rrq_pops_gray)
    );

    // Deliver read completions of reads issued since the last core reset
    reg        compl_open;
    reg        compl_live;
    reg  [7:0] compl_tag;
    reg  [5:0] compl_count;
    reg  [11:0] rc_pops;

    wire core_open = !core_rst && !fence && !core_side_rst;
    wire is_head   = rc_head[64];
    wire current   = compl_open && compl_live;

    assign rc_valid = rc_head_valid && !is_head && current && core_open;
    assign rc_tag   = compl_tag;
    assign rc_data  = rc_head[63:0];
    assign rc_last  = compl_count == 6'd1;
    assign rc_pop   = rc_head_valid && core_open && (is_head || !current || rc_ready);

    // Deliver a completion only while its index is live in the tag table
    wire head_live = rc_header_live && rc_head[59:58] == rc_epoch;
    wire head_pop  = rc_pop && is_head;

    assign rc_header       = head_pop;
    assign rc_header_index = rc_head[57:52];

    // Count each stale completion once, at its header
    assign count_stale = head_pop && !head_live;

    always @(posedge core_clk or posedge core_side_rst)
        if (core_side_rst) begin
            compl_open   <= 1'b0;
            compl_live   <= 1'b0;
            compl_tag    <= 8'd0;
            compl_count  <= 6'd0;
            rc_pops      <= 12'd0;
            rc_pops_gray <= 12'd0;
        end else begin
            rc_pops_gray <= rc_pops ^ (rc_pops >> 1);
            if (rc_pop) begin
                rc_pops <= rc_pops + 12'd1;
                if (is_head) begin
                    compl_open  <= rc_head[51:46] != 6'd0;
                    compl_live  <= head_live;
                    compl_tag   <= rc_head[59:52];
                    compl_count <= rc_head[51:46];
                end else begin
                    compl_open  <= compl_count != 6'd1;
                    compl_count <= compl_count - 6'd1;
                end
            end
            if (core_rst)
                compl_live <= 1'b0;
        end

endmodule
