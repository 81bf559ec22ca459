// Host-link transaction arbiter

module hv_core_txn (
    input  wire         clk,
    input  wire         rst,

    // memory writes: payload mover and queue engines
    input  wire         mover_mw_valid,
    input  wire [63:0]  mover_mw_data,
    output wire         mover_mw_ready,
    input  wire         queue_mw_valid,
    input  wire [63:0]  queue_mw_data,
    output wire         queue_mw_ready,

    // memory reads: payload fetcher and queue engines
    input  wire         fetch_mr_valid,
    input  wire [63:0]  fetch_mr_data,
    output wire         fetch_mr_ready,
    input  wire         queue_mr_valid,
    input  wire [63:0]  queue_mr_data,
    output wire         queue_mr_ready,

    // read completions, tag index bit 5 set for the queue engines
    output wire         fetch_rc_valid,
    input  wire         fetch_rc_ready,
    output wire         queue_rc_valid,
    input  wire         queue_rc_ready,

    // host link core side
    output wire         hl_mw_valid,
    output wire [63:0]  hl_mw_data,
    input  wire         hl_mw_ready,
    output wire         hl_mr_valid,
    output wire [63:0]  hl_mr_data,
    input  wire         hl_mr_ready,
    input  wire [63:0]  hl_rc_owed,
    input  wire         hl_rc_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   hl_rc_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         hl_rc_ready
);

    // Writes pass straight through and change source only between
    // transactions. Nothing is buffered here, so a source's word has entered
    // the link FIFO when it is taken, and the mover's sent sequence holds.
    reg       write_busy;
    reg       write_owner;
    reg [5:0] write_left;
    reg       write_last;

    wire write_pick  = write_busy ? write_owner :
                       (mover_mw_valid & queue_mw_valid) ? ~write_last : queue_mw_valid;
    wire [63:0] write_word = write_pick ? queue_mw_data : mover_mw_data;

    assign hl_mw_valid    = write_pick ? queue_mw_valid : mover_mw_valid;
    assign hl_mw_data     = write_word;
    assign mover_mw_ready = hl_mw_ready & ~write_pick;
    assign queue_mw_ready = hl_mw_ready & write_pick;

    wire write_take = hl_mw_valid & hl_mw_ready;

    always @(posedge clk or posedge rst)
        if (rst) begin
            write_busy  <= 1'b0;
            write_owner <= 1'b0;
            write_left  <= 6'd0;
            write_last  <= 1'b1;
        end else if (write_take) begin
            if (!write_busy) begin
                write_busy  <= write_word[51:46] != 6'd0;
                write_left  <= write_word[51:46];
                write_owner <= write_pick;
                write_last  <= write_pick;
            end else begin
                write_busy <= write_left != 6'd1;
                write_left <= write_left - 6'd1;
            end
        end

    // Read requests are one word each and alternate when both can go. A
    // read waits while a completion for its tag index is still owed, which
    // after a core reset can be one for a read issued before it.
    reg read_last;

    wire fetch_go  = fetch_mr_valid & ~hl_rc_owed[fetch_mr_data[57:52]];
    wire queue_go  = queue_mr_valid & ~hl_rc_owed[queue_mr_data[57:52]];
    wire read_pick = (fetch_go & queue_go) ? ~read_last : queue_go;

    assign hl_mr_valid    = read_pick ? queue_go : fetch_go;
    assign hl_mr_data     = read_pick ? queue_mr_data : fetch_mr_data;
    assign fetch_mr_ready = hl_mr_ready & ~read_pick & fetch_go;
    assign queue_mr_ready = hl_mr_ready & read_pick;

    always @(posedge clk or posedge rst)
        if (rst)
            read_last <= 1'b1;
        else if (hl_mr_valid && hl_mr_ready)
            read_last <= read_pick;

    // Completions go by tag
    assign fetch_rc_valid = hl_rc_valid & ~hl_rc_tag[5];
    assign queue_rc_valid = hl_rc_valid & hl_rc_tag[5];
    assign hl_rc_ready    = hl_rc_tag[5] ? queue_rc_ready : fetch_rc_ready;

endmodule
