// Host link receive training

module hl_rx_train #(
    parameter SETTLE  = 24,
    parameter DWELL   = 128,
    parameter HOLDOFF = 1024,
    parameter MIN_EYE = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [39:0] lanes_in,
    output reg  [9:0]  delay_loadn,
    output reg  [9:0]  delay_move,
    output reg  [9:0]  delay_direction,
    input  wire [9:0]  delay_cflag,
    output reg  [9:0]  align,
    output reg  [39:0] word,
    output reg  [3:0]  word_index,
    output reg         word_marker,
    output reg         word_pattern,
    output reg         framed,
    output reg         locked,
    input  wire        flit_end,
    input  wire        flit_good_train,
    input  wire        lose_lock,
    input  wire        clock_lost
);

    localparam [39:0] MARKER  = 40'h5555555555;
    localparam [39:0] PATTERN = 40'hCCCCCCCCCC;

    localparam [3:0] S_HOLD    = 4'd0;
    localparam [3:0] S_LOAD    = 4'd1;
    localparam [3:0] S_SETTLE  = 4'd2;
    localparam [3:0] S_DWELL   = 4'd3;
    localparam [3:0] S_MOVE    = 4'd4;
    localparam [3:0] S_EVAL    = 4'd5;
    localparam [3:0] S_CENTRE  = 4'd6;
    localparam [3:0] S_ASETTLE = 4'd7;
    localparam [3:0] S_ACOUNT  = 4'd8;
    localparam [3:0] S_SLIP    = 4'd9;
    localparam [3:0] S_DQUIET  = 4'd10;
    localparam [3:0] S_DMEAS   = 4'd11;
    localparam [3:0] S_FRAME   = 4'd12;
    localparam [3:0] S_LOCKING = 4'd13;
    localparam [3:0] S_LOCKED  = 4'd14;

    reg  [3:0]  state;
    reg  [11:0] timer;
    reg  [6:0]  tap;
    reg         second;
    reg  [2:0]  tries;
    reg         started;
    reg         measured;
    reg  [3:0]  stamp;
    reg  [5:0]  good_run;
    reg  [10:0] flits;
    reg         quick;
    reg  [11:0] budget;
    reg  [5:0]  search;

    wire [9:0]  lane_clean;
    wire [9:0]  lane_eye;
    wire [9:0]  lane_aligned;
    wire [9:0]  lane_marker;
    wire [9:0]  lane_seen;
    wire [9:0]  lane_same;
    wire [9:0]  lane_down;
    wire [39:0] lane_out;

    // Lane commands, registered so that the FSM decode does not reach the
    // lane registers in the same cycle. Every lane step trails its state by
    // one cycle, and the centring steps keep their order.
    reg  dwell_last;
    reg  budget_out;
    reg  search_out;
    wire dwell_end  = state == S_DWELL && dwell_last;
    reg  all_clean;
    reg  all_eye;
    reg  all_aligned;
    reg  all_seen;
    reg  all_same;
    reg  any_marker;
    reg  sweep_clear;
    reg  sampling;
    reg  first_mark;
    reg  commit;
    reg  aim;
    reg  step_down;
    reg  count_clear;
    reg  counting;

    // Compare the counters a cycle ahead. The timer counts up through a
    // dwell, and the budget counts up while quick is set, so each flag is
    // right whenever the state that reads it is still in force.
    always @(posedge clk or posedge rst)
        if (rst) begin
            dwell_last <= 1'b0;
            budget_out <= 1'b0;
        end else begin
            dwell_last <= state == S_DWELL && timer == DWELL - 2;
            budget_out <= quick && budget == 12'h7FE;
        end

    // Limit the wait for a quiet gap and the first marker to 64 cycles. The
    // count restarts after each measurement and after each time-out.
    wire searching = state == S_DQUIET || (state == S_DMEAS && !started);

    always @(posedge clk or posedge rst)
        if (rst) begin
            search     <= 6'd0;
            search_out <= 1'b0;
        end else begin
            search     <= (searching && !search_out) ? search + 6'd1 : 6'd0;
            search_out <= searching && !search_out && search == 6'd62;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            sweep_clear <= 1'b0;
            sampling    <= 1'b0;
            first_mark  <= 1'b0;
            commit      <= 1'b0;
            aim         <= 1'b0;
            step_down   <= 1'b0;
            count_clear <= 1'b0;
            counting    <= 1'b0;
            all_clean   <= 1'b0;
            all_eye     <= 1'b0;
            all_aligned <= 1'b0;
            all_seen    <= 1'b0;
            all_same    <= 1'b0;
            any_marker  <= 1'b0;
        end else begin
            all_clean   <= &lane_clean;
            all_eye     <= &lane_eye;
            all_aligned <= &lane_aligned;
            all_seen    <= &lane_seen;
            all_same    <= &lane_same;
            any_marker  <= |lane_marker;
            sweep_clear <= state == S_LOAD;
            sampling    <= state == S_DWELL;
            first_mark  <= dwell_end && !second && !all_clean;
            commit      <= dwell_end && (second || all_clean);
            aim         <= state == S_EVAL && timer == 12'd3;
            step_down   <= state == S_CENTRE && timer == 12'd0;
            count_clear <= state == S_ASETTLE;
            counting    <= state == S_ACOUNT;
        end

    wire meas_clear = state == S_DQUIET;
    wire meas_step  = state == S_DMEAS && stamp < 4'd8;
    wire meas_keep  = state == S_DMEAS && stamp == 4'd10 && !measured;
    wire apply      = state == S_DMEAS && stamp == 4'd10 && measured && all_seen && all_same;

    genvar l;
    generate
        for (l = 0; l < 10; l = l + 1) begin : lane
            reg [67:0] chain;
            reg        err;
            reg        pass_first;
            reg        done;
            reg        wide;
            reg [6:0]  run_start;
            reg [7:0]  run_len;
            reg [6:0]  best_start;
            reg [7:0]  best_len;
            reg        seen;
            reg [2:0]  arrive;
            reg [2:0]  arrive_first;
            reg [2:0]  skew;
            reg [3:0]  skewed;

            reg        marked;
            reg        run_empty;
            reg        run_is_best;
            reg        run_hits_eye;
            wire       mismatch = chain[3:0] != chain[67:64];
            wire       pass     = !err || pass_first;
            wire [7:0] run_next = run_len + 8'd1;

            // Shift the lane history
            always @(posedge clk or posedge rst)
                if (rst)
                    chain <= 68'd0;
                else
                    chain <= {chain[63:0], lanes_in[4*l+3:4*l]};

            // Delay the lane by the deskew count, one binary stage per bit
            reg  [3:0]  hop_1;
            reg  [7:0]  hop_2;
            reg  [15:0] hop_4;
            wire [3:0]  after_1 = skew[0] ? hop_1       : chain[3:0];
            wire [3:0]  after_2 = skew[1] ? hop_2[7:4]  : after_1;
            wire [3:0]  after_4 = skew[2] ? hop_4[15:12] : after_2;

            always @(posedge clk) begin
                hop_1 <= chain[3:0];
                hop_2 <= {hop_2[3:0], after_1};
                hop_4 <= {hop_4[11:0], after_2};
            end

            always @* skewed = after_4;

            // The sweep, count and measure steps clear these registers
            // before they are read, so they carry no reset and their clears
            // fit in the flip-flops.
            always @(posedge clk) begin
                // Sweep the delay and keep the widest passing run. A run
                // never outgrows the best one by more than a tap, so the
                // two lengths are compared for equality only.
                if (sweep_clear) begin
                    err        <= 1'b0;
                    pass_first <= 1'b0;
                    wide       <= 1'b0;
                    run_len    <= 8'd0;
                    best_len   <= 8'd0;
                    best_start <= 7'd0;
                end else if (first_mark) begin
                    pass_first <= !err;
                    err        <= 1'b0;
                end else if (commit) begin
                    err        <= 1'b0;
                    pass_first <= 1'b0;
                    if (pass) begin
                        run_len <= run_next;
                        if (run_empty)
                            run_start <= tap;
                        if (run_is_best) begin
                            best_len   <= run_next;
                            best_start <= run_empty ? tap : run_start;
                            if (run_hits_eye)
                                wide <= 1'b1;
                        end
                    end else begin
                        run_len <= 8'd0;
                    end
                end else if (sampling) begin
                    err <= err | mismatch;
                end

                // Walk back and stop in the middle of the run
                if (aim) begin
                    best_start <= best_start + best_len[7:1];
                    done       <= 1'b0;
                end
                if (step_down && tap == best_start)
                    done <= 1'b1;

                // Count aligned training nibbles
                if (count_clear)
                    run_len <= 8'd0;
                else if (counting && chain[3:0] == 4'hC)
                    run_len <= run_next;

                // Time the marker on this lane
                if (meas_clear) begin
                    seen <= 1'b0;
                end else if (meas_step && lane_marker[l] && !seen) begin
                    seen   <= 1'b1;
                    arrive <= started ? stamp[2:0] : 3'd0;
                end
                if (meas_keep)
                    arrive_first <= arrive;
            end

            // Compare the arrivals a cycle early. They settle at stamp 8,
            // and the decision reads all_same at stamp 10.
            reg same;
            always @(posedge clk)
                same <= arrive == arrive_first;

            // Compare the run a cycle early, because commits are far apart
            always @(posedge clk) begin
                run_empty    <= run_len == 8'd0;
                run_is_best  <= run_len == best_len;
                run_hits_eye <= run_next == MIN_EYE;
            end

            // Flag the marker and the training nibble that follows it
            always @(posedge clk or posedge rst)
                if (rst) begin
                    skew   <= 3'd0;
                    marked <= 1'b0;
                end else begin
                    marked <= chain[7:4] == 4'h5 && chain[3:0] == 4'hC;
                    if (apply)
                        skew <= 3'd7 - arrive;
                end

            assign lane_clean[l]     = !err;
            assign lane_eye[l]       = wide;
            assign lane_down[l]      = !done && tap != best_start;
            assign lane_aligned[l]   = run_len[7:5] != 3'd0;
            assign lane_marker[l]    = marked;
            assign lane_seen[l]      = seen;
            assign lane_same[l]      = same;
            assign lane_out[4*l+3:4*l] = skewed;
        end
    endgenerate

    // Drive the delay lines and word aligners
    always @(posedge clk or posedge rst)
        if (rst) begin
            delay_loadn     <= 10'h3FF;
            delay_move      <= 10'd0;
            delay_direction <= 10'd0;
            align           <= 10'd0;
        end else begin
            delay_loadn     <= sweep_clear ? 10'd0 : 10'h3FF;
            delay_move      <= (state == S_MOVE) ? 10'h3FF :
                               step_down ? lane_down : 10'd0;
            delay_direction <= (state == S_EVAL || state == S_CENTRE) ? 10'h3FF : 10'd0;
            align           <= (state == S_SLIP) ? ~lane_aligned : 10'd0;
        end

    // Present the deskewed word and classify the one before it
    always @(posedge clk or posedge rst)
        if (rst) begin
            word         <= 40'd0;
            word_index   <= 4'd0;
            word_marker  <= 1'b0;
            word_pattern <= 1'b0;
        end else begin
            word         <= lane_out;
            word_marker  <= word == MARKER;
            word_pattern <= word == PATTERN;
            if (state == S_FRAME && word_marker)
                word_index <= 4'd3;
            else
                word_index <= word_index + 4'd1;
        end

    // Sequence the training steps
    always @(posedge clk or posedge rst)
        if (rst) begin
            state    <= S_HOLD;
            timer    <= 12'd0;
            tap      <= 7'd0;
            second   <= 1'b0;
            tries    <= 3'd0;
            started  <= 1'b0;
            measured <= 1'b0;
            stamp    <= 4'd0;
            good_run <= 6'd0;
            flits    <= 11'd0;
            quick    <= 1'b0;
            budget   <= 12'd0;
        end else if (clock_lost) begin
            // Try the old settings first after a clock stop as well
            timer  <= 12'd0;
            budget <= 12'd0;
            if (state == S_LOCKED || quick) begin
                state <= S_FRAME;
                quick <= 1'b1;
            end else begin
                state <= S_HOLD;
            end
        end else if (quick && budget_out) begin
            // The old settings gave no lock within 128 flit times. Keep the
            // taps and find the nibble boundary and the skew again, which
            // a clock stop can shift.
            state <= S_ASETTLE;
            timer <= 12'd0;
            tries <= 3'd0;
            quick <= 1'b0;
        end else begin
            if (quick)
                budget <= budget + 12'd1;

            case (state)
                S_HOLD: begin
                    timer <= timer + 12'd1;
                    if (timer == HOLDOFF - 1) begin
                        state <= S_LOAD;
                        timer <= 12'd0;
                    end
                end

                // Hold LOADN low for four cycles
                S_LOAD: begin
                    tap   <= 7'd0;
                    timer <= timer + 12'd1;
                    if (timer == 12'd3) begin
                        state <= S_SETTLE;
                        timer <= 12'd0;
                    end
                end

                S_SETTLE: begin
                    timer <= timer + 12'd1;
                    if (timer == SETTLE - 1) begin
                        state  <= S_DWELL;
                        timer  <= 12'd0;
                        second <= 1'b0;
                    end
                end

                // Give a failing tap a second dwell so that a one-off
                // change in the far end's training flits cannot split an eye.
                S_DWELL: begin
                    timer <= timer + 12'd1;
                    if (dwell_end) begin
                        timer <= 12'd0;
                        if (!second && !all_clean)
                            second <= 1'b1;
                        else
                            state <= (tap == 7'd127) ? S_EVAL : S_MOVE;
                    end
                end

                // A delay line that reports its end early is not the
                // 128-tap line that the sweep assumes, so start again.
                S_MOVE: begin
                    tap   <= tap + 7'd1;
                    state <= (|delay_cflag) ? S_HOLD : S_SETTLE;
                end

                // Wait for the last run update to reach all_eye
                S_EVAL: begin
                    timer <= timer + 12'd1;
                    if (timer == 12'd3) begin
                        timer <= 12'd0;
                        state <= all_eye ? S_CENTRE : S_HOLD;
                    end
                end

                // Step down once every four cycles
                S_CENTRE: begin
                    timer <= (timer == 12'd3) ? 12'd0 : timer + 12'd1;
                    if (timer == 12'd3) begin
                        tap <= tap - 7'd1;
                        if (tap == 7'd0) begin
                            state <= S_ASETTLE;
                            tries <= 3'd0;
                        end
                    end
                end

                S_ASETTLE: begin
                    timer <= timer + 12'd1;
                    if (timer == SETTLE - 1) begin
                        state <= S_ACOUNT;
                        timer <= 12'd0;
                    end
                end

                S_ACOUNT: begin
                    timer <= timer + 12'd1;
                    if (timer == 12'd63) begin
                        timer <= 12'd0;
                        if (all_aligned) begin
                            state    <= S_DQUIET;
                            tries    <= 3'd0;
                            measured <= 1'b0;
                        end else if (tries == 3'd7) begin
                            state <= S_HOLD;
                        end else begin
                            state <= S_SLIP;
                        end
                    end
                end

                S_SLIP: begin
                    tries <= tries + 3'd1;
                    state <= S_ASETTLE;
                end

                // Wait for a gap between marker clusters
                S_DQUIET: begin
                    started <= 1'b0;
                    stamp   <= 4'd0;
                    timer   <= any_marker ? 12'd0 : timer + 12'd1;
                    if (search_out) begin
                        timer <= 12'd0;
                        tries <= tries + 3'd1;
                        state <= (tries == 3'd7) ? S_HOLD : S_DQUIET;
                    end else if (timer >= 12'd6 && !any_marker && !(|lane_marker)) begin
                        state <= S_DMEAS;
                    end
                end

                // Time stamp each lane's marker against the first one. A
                // marker that does not come fails the measurement, so that
                // a tap set on the wrong data cannot hold the link here.
                S_DMEAS: begin
                    if (!started) begin
                        if (|lane_marker) begin
                            started <= 1'b1;
                            stamp   <= 4'd1;
                        end else if (search_out) begin
                            timer <= 12'd0;
                            tries <= tries + 3'd1;
                            state <= (tries == 3'd7) ? S_HOLD : S_DQUIET;
                        end
                    end else if (stamp != 4'd10) begin
                        stamp <= stamp + 4'd1;
                    end else begin
                        timer <= 12'd0;
                        if (!all_seen) begin
                            tries <= tries + 3'd1;
                            state <= (tries == 3'd7) ? S_HOLD : S_DQUIET;
                        end else if (!measured) begin
                            measured <= 1'b1;
                            state    <= S_DQUIET;
                        end else if (all_same) begin
                            state <= S_FRAME;
                        end else begin
                            measured <= 1'b0;
                            tries    <= tries + 3'd1;
                            state    <= (tries == 3'd7) ? S_HOLD : S_DQUIET;
                        end
                    end
                end

                // Find the marker word once the taps have settled. A quick
                // relock waits for it until its budget runs out, because the
                // partner needs a few flit times to answer RETRAIN_REQ.
                S_FRAME: begin
                    timer <= timer + 12'd1;
                    if ((quick || timer > 12'd16) && word_marker) begin
                        state    <= S_LOCKING;
                        good_run <= 6'd0;
                        flits    <= 11'd0;
                    end else if (!quick && timer == 12'd63) begin
                        state <= S_HOLD;
                        timer <= 12'd0;
                    end
                end

                S_LOCKING: begin
                    if (lose_lock) begin
                        state <= S_HOLD;
                        timer <= 12'd0;
                    end else if (flit_end) begin
                        flits <= flits + 11'd1;
                        if (!flit_good_train) begin
                            good_run <= 6'd0;
                            if (quick) begin
                                state <= S_FRAME;
                                timer <= 12'd0;
                            end
                        end else if (good_run == 6'd63) begin
                            state <= S_LOCKED;
                            quick <= 1'b0;
                        end else begin
                            good_run <= good_run + 6'd1;
                        end
                        if (flits == 11'd2047) begin
                            state <= S_HOLD;
                            timer <= 12'd0;
                        end
                    end
                end

                // Keep the taps, the word alignment and the deskew, and
                // look for the marker again
                S_LOCKED: begin
                    if (lose_lock) begin
                        state  <= S_FRAME;
                        timer  <= 12'd0;
                        quick  <= 1'b1;
                        budget <= 12'd0;
                    end
                end

                default: begin
                    state <= S_HOLD;
                    timer <= 12'd0;
                end
            endcase
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            framed <= 1'b0;
            locked <= 1'b0;
        end else begin
            framed <= state == S_LOCKING || state == S_LOCKED;
            locked <= state == S_LOCKED;
        end

endmodule
