// Host queue memory arbiter

module hv_host_arb #(
    parameter READ_SPACE = 128
) (
    input  wire         core_clk,
    input  wire         core_rst,

    // engine memory reads
    input  wire [7:0]   mr_req,
    input  wire [511:0] mr_word,
    output wire [7:0]   mr_gnt,

    // engine memory writes
    input  wire [7:0]   mw_req,
    output wire [7:0]   mw_gnt,
    input  wire [7:0]   mw_valid,
    input  wire [511:0] mw_data,
    input  wire [7:0]   mw_last,
    output wire [7:0]   mw_ready,

    // read data to the engines
    output reg          rd_valid,
    output reg  [4:0]   rd_dest,
    output reg          rd_last,
    output reg  [63:0]  rd_data,

    // host link
    output reg          hl_mr_valid,
    output reg  [63:0]  hl_mr_data,
    input  wire         hl_mr_ready,
    output reg          hl_mw_valid,
    output reg  [63:0]  hl_mw_data,
    input  wire         hl_mw_ready,
    input  wire         hl_rc_valid,
    // the host link has already dropped completions of a stale epoch
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   hl_rc_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [63:0]  hl_rc_data,
    input  wire         hl_rc_last,
    output wire         hl_rc_ready
);

    // first requester after the last one served
    function [3:0] round_robin(input [7:0] req, input [2:0] last);
        integer k;
        reg [2:0] index;
        begin
            round_robin = 4'd0;
            for (k = 8; k >= 1; k = k - 1) begin
                index = last + k[2:0];
                if (req[index])
                    round_robin = {1'b1, index};
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Memory reads
    // ------------------------------------------------------------------

    // The pick and its word are registered before the fit test, so a
    // grant never depends on the request vector of the same cycle.
    reg  [2:0]  mr_last_served;
    reg  [2:0]  mr_pick;
    reg         mr_pick_on;
    reg  [63:0] mr_cand;
    reg         mr_cand_on;
    reg  [2:0]  mr_cand_from;
    reg  [8:0]  reserved;

    wire [3:0]  mr_next = round_robin(mr_req, mr_last_served);
    wire [9:0]  mr_need = {4'd0, mr_cand[51:46]} + 10'd1;
    wire        mr_fits = {1'b0, reserved} + mr_need <= READ_SPACE;
    wire        mr_take = mr_cand_on && mr_req[mr_cand_from] && mr_fits && (!hl_mr_valid || hl_mr_ready);

    assign mr_gnt = {7'd0, mr_take} << mr_cand_from;

    wire       rc_mine  = hl_rc_valid && hl_rc_tag[5];
    wire [1:0] rc_freed = rc_mine ? (hl_rc_last ? 2'd2 : 2'd1) : 2'd0;

    always @(posedge core_clk)
        if (core_rst) begin
            mr_last_served <= 3'd7;
            mr_pick        <= 3'd0;
            mr_pick_on     <= 1'b0;
            mr_cand        <= 64'd0;
            mr_cand_on     <= 1'b0;
            mr_cand_from   <= 3'd0;
            reserved       <= 9'd0;
            hl_mr_valid    <= 1'b0;
            hl_mr_data     <= 64'd0;
        end else begin
            // a candidate stays until it is taken or withdrawn
            if (!mr_cand_on) begin
                mr_pick    <= mr_next[2:0];
                mr_pick_on <= mr_next[3];
            end
            if (mr_cand_on && (mr_take || !mr_req[mr_cand_from])) begin
                mr_cand_on <= 1'b0;
            end else if (!mr_cand_on && mr_pick_on) begin
                mr_cand_on   <= mr_req[mr_pick];
                mr_cand_from <= mr_pick;
                mr_cand      <= mr_word[64*mr_pick +: 64];
            end
            if (mr_take) begin
                mr_last_served <= mr_cand_from;
                hl_mr_valid    <= 1'b1;
                hl_mr_data     <= mr_cand;
            end else if (hl_mr_ready) begin
                hl_mr_valid <= 1'b0;
            end
            reserved <= reserved + (mr_take ? mr_need[8:0] : 9'd0) - {7'd0, rc_freed};
        end

    // ------------------------------------------------------------------
    // Read completions
    // ------------------------------------------------------------------

    assign hl_rc_ready = hl_rc_tag[5];

    always @(posedge core_clk) begin
        rd_valid <= rc_mine && !core_rst;
        rd_dest  <= hl_rc_tag[4:0];
        rd_last  <= hl_rc_last;
        rd_data  <= hl_rc_data;
    end

    // ------------------------------------------------------------------
    // Memory writes
    // ------------------------------------------------------------------

    reg         mw_busy;
    reg  [2:0]  mw_sel;
    reg  [2:0]  mw_last_served;
    reg  [63:0] skid_data;
    reg         skid_valid;

    // An engine holds its request until it is granted, so a pick made a
    // cycle earlier is still good while the channel is idle.
    reg  [2:0]  mw_pick;
    reg         mw_pick_on;
    wire [3:0]  mw_next  = round_robin(mw_req, mw_last_served);
    wire        mw_start = !mw_busy && mw_pick_on;

    assign mw_gnt = {7'd0, mw_start} << mw_pick;

    wire        in_ready = !skid_valid;
    wire        in_valid = mw_busy && mw_valid[mw_sel];
    wire [63:0] in_data  = mw_data[64*mw_sel +: 64];
    wire        in_take  = in_valid && in_ready;

    assign mw_ready = {7'd0, mw_busy && in_ready} << mw_sel;

    always @(posedge core_clk)
        if (core_rst) begin
            mw_busy        <= 1'b0;
            mw_sel         <= 3'd0;
            mw_pick        <= 3'd0;
            mw_pick_on     <= 1'b0;
            mw_last_served <= 3'd7;
            skid_valid     <= 1'b0;
            skid_data      <= 64'd0;
            hl_mw_valid    <= 1'b0;
            hl_mw_data     <= 64'd0;
        end else begin
            mw_pick    <= mw_next[2:0];
            mw_pick_on <= mw_next[3] && !mw_start;
            if (mw_start) begin
                mw_busy        <= 1'b1;
                mw_sel         <= mw_pick;
                mw_last_served <= mw_pick;
            end else if (in_take && mw_last[mw_sel]) begin
                mw_busy <= 1'b0;
            end

            // two-register pipeline, so neither valid nor ready crosses it
            if (!hl_mw_valid || hl_mw_ready) begin
                if (skid_valid) begin
                    hl_mw_valid <= 1'b1;
                    hl_mw_data  <= skid_data;
                    skid_valid  <= 1'b0;
                end else begin
                    hl_mw_valid <= in_take;
                    if (in_take)
                        hl_mw_data <= in_data;
                end
            end else if (in_take) begin
                skid_valid <= 1'b1;
                skid_data  <= in_data;
            end
        end

endmodule
