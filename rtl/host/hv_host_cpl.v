// Completion store and write-out

module hv_host_cpl #(
    parameter POOL_LOG2 = 7
) (
    input  wire                 core_clk,
    input  wire                 core_rst,

    // completion records, one a cycle at most
    input  wire                 rec_valid,
    input  wire [1:0]           rec_kind,
    input  wire [2:0]           rec_queue,
    input  wire [7:0]           rec_peer,
    input  wire [31:0]          rec_rpc,
    input  wire [23:0]          rec_bytes,
    input  wire [8:0]           rec_entry,
    input  wire [15:0]          rec_seq,
    output reg  [POOL_LOG2:0]   free_count,
    input  wire [15:0]          sent,

    // inline payloads, {queue, entry}
    input  wire                 il_valid,
    input  wire [11:0]          il_handle,
    input  wire [127:0]         il_data,
    output wire                 il_ready,

    // batches
    output reg  [7:0]           waiting,
    input  wire [2:0]           count_queue,
    output reg  [7:0]           count_value,
    input  wire                 batch_valid,
    input  wire [2:0]           batch_queue,
    input  wire [3:0]           batch_n,
    input  wire [39:0]          batch_addr,
    input  wire                 batch_phase,
    output reg                  busy,

    // buffer table, cookie two cycles after the grant
    output wire                 cookie_req,
    output wire [11:0]          cookie_handle,
    input  wire                 cookie_gnt,
    input  wire [31:0]          cookie,
    output reg                  free_valid,
    output reg  [11:0]          free_handle,
    input  wire                 free_ready,

    // memory writes
    output reg                  mw_valid,
    output reg  [63:0]          mw_data,
    input  wire                 mw_ready
);

    localparam       SIZE           = 1 << POOL_LOG2;
    localparam [3:0] TYPE_MEM_WRITE = 4'd1;
    localparam [1:0] KIND_RX_DONE   = 2'd0;

    // ------------------------------------------------------------------
    // Pool in arrival order
    // ------------------------------------------------------------------

    // Records are kept in arrival order and become ready in that order.
    // Ready records are linked into a list per queue, and a slot is given
    // back once every slot before it has been written out.
    (* ram_style = "distributed" *)
    reg  [19:0]          meta_mem [0:SIZE-1];
    (* ram_style = "distributed" *)
    reg  [74:0]          body_mem [0:SIZE-1];
    reg  [POOL_LOG2-1:0] next_mem [0:SIZE-1];
    reg  [SIZE-1:0]      freed;

    reg  [POOL_LOG2:0]   write_ptr;
    reg  [POOL_LOG2:0]   ready_ptr;
    reg  [POOL_LOG2:0]   reclaim_ptr;

    always @(posedge core_clk)
        if (rec_valid) begin
            meta_mem[write_ptr[POOL_LOG2-1:0]] <= {rec_queue, rec_kind[0], rec_seq};
            body_mem[write_ptr[POOL_LOG2-1:0]] <= {rec_entry, rec_bytes, rec_rpc, rec_peer, rec_kind};
        end

    // ------------------------------------------------------------------
    // Sequence wait
    // ------------------------------------------------------------------

    // A TX record is ready at once. An RX record waits until the mover has
    // reported its sequence as sent. The oldest record is read, then judged
    // against the report of the next cycle, so one record joins its list at
    // most every third cycle.
    reg                  meta_valid;
    reg  [19:0]          meta_held;
    reg                  cand_valid;
    reg                  cand_ready;
    reg  [POOL_LOG2:0]   cand_ptr;
    reg  [2:0]           cand_queue;

    wire                 promote = cand_valid && cand_ready;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0]          behind  = sent - meta_held[15:0];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge core_clk)
        meta_held <= meta_mem[cand_ptr[POOL_LOG2-1:0]];

    always @(posedge core_clk)
        if (core_rst) begin
            meta_valid <= 1'b0;
            cand_valid <= 1'b0;
            cand_ready <= 1'b0;
            cand_ptr   <= {POOL_LOG2+1{1'b0}};
            cand_queue <= 3'd0;
        end else begin
            if (promote)
                cand_ptr <= cand_ptr + 1'b1;
            meta_valid <= cand_ptr != write_ptr && !promote;
            cand_valid <= meta_valid && !promote;
            cand_ready <= meta_held[16] || !behind[15];
            cand_queue <= meta_held[19:17];
        end

    // ------------------------------------------------------------------
    // Lists of ready records
    // ------------------------------------------------------------------

    reg  [POOL_LOG2-1:0] head   [0:7];
    reg  [POOL_LOG2-1:0] tail   [0:7];
    reg  [POOL_LOG2:0]   linked [0:7];

    // write-out walk
    wire                 take;
    reg  [2:0]           out_queue;
    reg  [3:0]           walk_left;
    reg  [POOL_LOG2-1:0] walk_slot;
    wire [POOL_LOG2-1:0] take_slot = walk_slot;
    wire [POOL_LOG2-1:0] take_next = next_mem[take_slot];
    wire [74:0]          take_body = body_mem[take_slot];

    wire [POOL_LOG2-1:0] cand_slot = cand_ptr[POOL_LOG2-1:0];

    always @(posedge core_clk)
        if (promote && linked[cand_queue] != {POOL_LOG2+1{1'b0}})
            next_mem[tail[cand_queue]] <= cand_slot;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : list
            wire join_here = promote && cand_queue == g;
            wire take_here = take && out_queue == g;

            // Records not yet claimed by a batch. The flag and the count
            // are a cycle late, which only delays a batch.
            always @(posedge core_clk)
                waiting[g] <= linked[g] != {POOL_LOG2+1{1'b0}} &&
                              !(busy && out_queue == g && linked[g] == {{POOL_LOG2-3{1'b0}}, walk_left});

            always @(posedge core_clk)
                if (core_rst) begin
                    head[g]   <= {POOL_LOG2{1'b0}};
                    tail[g]   <= {POOL_LOG2{1'b0}};
                    linked[g] <= {POOL_LOG2+1{1'b0}};
                end else begin
                    if (join_here)
                        tail[g] <= cand_slot;
                    if (take_here)
                        head[g] <= (join_here && linked[g] == 1) ? cand_slot : take_next;
                    else if (join_here && linked[g] == 0)
                        head[g] <= cand_slot;
                    linked[g] <= linked[g] + {{POOL_LOG2{1'b0}}, join_here} - {{POOL_LOG2{1'b0}}, take_here};
                end
        end
    endgenerate

    wire [POOL_LOG2:0] count_sel = linked[count_queue] -
                                   ((busy && out_queue == count_queue) ? {{POOL_LOG2-3{1'b0}}, walk_left}
                                                                        : {POOL_LOG2+1{1'b0}});
    always @(posedge core_clk)
        count_value <= {{7-POOL_LOG2{1'b0}}, count_sel};

    // ------------------------------------------------------------------
    // Slots given back in arrival order
    // ------------------------------------------------------------------

    wire reclaim = reclaim_ptr != ready_ptr && freed[reclaim_ptr[POOL_LOG2-1:0]];

    integer i;
    always @(posedge core_clk)
        if (core_rst) begin
            write_ptr   <= {POOL_LOG2+1{1'b0}};
            ready_ptr   <= {POOL_LOG2+1{1'b0}};
            reclaim_ptr <= {POOL_LOG2+1{1'b0}};
            freed       <= {SIZE{1'b0}};
            free_count  <= SIZE[POOL_LOG2:0];
        end else begin
            if (rec_valid)
                write_ptr <= write_ptr + 1'b1;
            if (promote)
                ready_ptr <= ready_ptr + 1'b1;
            if (reclaim)
                reclaim_ptr <= reclaim_ptr + 1'b1;
            for (i = 0; i < SIZE; i = i + 1) begin
                if (reclaim && reclaim_ptr[POOL_LOG2-1:0] == i[POOL_LOG2-1:0])
                    freed[i] <= 1'b0;
                if (take && take_slot == i[POOL_LOG2-1:0])
                    freed[i] <= 1'b1;
            end
            free_count <= SIZE[POOL_LOG2:0] - (write_ptr - reclaim_ptr)
                          - {{POOL_LOG2{1'b0}}, rec_valid};
        end

    // ------------------------------------------------------------------
    // Inline payloads
    // ------------------------------------------------------------------

    reg  [127:0] il_mem [0:7];
    reg  [11:0]  il_key [0:7];
    reg  [7:0]   il_used;
    reg  [2:0]   il_free_slot;
    reg          il_free_any;

    assign il_ready = il_free_any;

    integer f;
    always @(*) begin
        il_free_slot = 3'd0;
        il_free_any  = 1'b0;
        for (f = 7; f >= 0; f = f - 1)
            if (!il_used[f]) begin
                il_free_slot = f[2:0];
                il_free_any  = 1'b1;
            end
    end

    always @(posedge core_clk)
        if (il_valid && il_ready) begin
            il_mem[il_free_slot] <= il_data;
            il_key[il_free_slot] <= il_handle;
        end

    // ------------------------------------------------------------------
    // Write-out
    // ------------------------------------------------------------------

    // Each record goes through the walk (list and pool read), the cookie
    // read of the buffer table and a two-entry stage. The stage is filled
    // while earlier entries go out, so a batch leaves without gaps unless
    // the mover holds the table.
    reg  [3:0]   out_left;
    reg          out_phase;
    reg  [39:0]  out_addr;
    reg          header_due;

    reg          p1_valid;
    reg  [74:0]  p1_body;
    reg          p2_valid;
    reg  [74:0]  p2_body;
    reg          p2_inline;
    reg  [2:0]   p2_il_slot;
    reg          p3_valid;
    reg  [74:0]  p3_body;
    reg          p3_inline;
    reg  [2:0]   p3_il_slot;

    reg  [63:0]  stage_w0 [0:1];
    reg  [63:0]  stage_w1 [0:1];
    reg  [1:0]   stage_inline;
    reg  [2:0]   stage_il_slot [0:1];
    reg  [8:0]   stage_entry [0:1];
    reg          stage_wp;
    reg          stage_rp;
    reg  [1:0]   stage_fill;
    reg  [1:0]   word;

    wire [1:0]   in_flight = {1'b0, p1_valid} + {1'b0, p2_valid} + {1'b0, p3_valid};
    wire [2:0]   stage_use = {1'b0, stage_fill} + {1'b0, in_flight};

    assign take = busy && walk_left != 4'd0 && (!p1_valid || cookie_gnt) && stage_use < 3'd2;

    assign cookie_req    = p1_valid;
    assign cookie_handle = {out_queue, p1_body[74:66]};

    // inline payload of the record whose cookie was granted
    reg  [2:0]   match_slot;
    reg          match_any;
    integer m;
    integer n;
    always @(*) begin
        match_slot = 3'd0;
        match_any  = 1'b0;
        for (m = 0; m < 8; m = m + 1)
            if (il_used[m] && il_key[m] == {out_queue, p1_body[74:66]}) begin
                match_slot = m[2:0];
                match_any  = 1'b1;
            end
    end

    wire [1:0]   p3_kind   = p3_body[1:0];
    wire [7:0]   p3_peer   = p3_body[9:2];
    wire [31:0]  p3_rpc    = p3_body[41:10];
    wire [23:0]  p3_bytes  = p3_body[65:42];
    wire         p3_small  = p3_kind == KIND_RX_DONE && p3_bytes <= 24'd16;

    wire         top_inline = stage_inline[stage_rp];
    wire [127:0] top_il     = il_mem[stage_il_slot[stage_rp]];
    wire         out_step   = !mw_valid || mw_ready;
    wire         word_go    = busy && !header_due && out_left != 4'd0 && stage_fill != 2'd0 &&
                              (word != 2'd3 || !free_valid);
    wire         entry_done = out_step && word_go && word == 2'd3;

    reg  [63:0]  word_data;
    always @(*)
        case (word)
            2'd0:    word_data = stage_w0[stage_rp];
            2'd1:    word_data = stage_w1[stage_rp];
            2'd2:    word_data = top_inline ? top_il[63:0] : 64'd0;
            default: word_data = top_inline ? top_il[127:64] : 64'd0;
        endcase

    always @(posedge core_clk) begin
        if (take)
            p1_body <= take_body;
        if (p1_valid && cookie_gnt) begin
            p2_body    <= p1_body;
            p2_inline  <= match_any;
            p2_il_slot <= match_slot;
        end
        p3_body    <= p2_body;
        p3_inline  <= p2_inline;
        p3_il_slot <= p2_il_slot;
        if (p3_valid) begin
            stage_w0[stage_wp]      <= {p3_rpc, 11'd0, p3_small ? p3_bytes[4:0] : 5'd0,
                                        p3_peer, 5'd0, out_phase, p3_kind};
            stage_w1[stage_wp]      <= {cookie, 8'd0, p3_bytes};
            stage_inline[stage_wp]  <= p3_inline && p3_small;
            stage_il_slot[stage_wp] <= p3_il_slot;
            stage_entry[stage_wp]   <= p3_body[74:66];
        end
    end

    always @(posedge core_clk)
        if (core_rst) begin
            busy        <= 1'b0;
            out_queue   <= 3'd0;
            walk_left   <= 4'd0;
            walk_slot   <= {POOL_LOG2{1'b0}};
            out_left    <= 4'd0;
            out_phase   <= 1'b0;
            out_addr    <= 40'd0;
            header_due  <= 1'b0;
            p1_valid    <= 1'b0;
            p2_valid    <= 1'b0;
            p3_valid    <= 1'b0;
            stage_wp    <= 1'b0;
            stage_rp    <= 1'b0;
            stage_fill  <= 2'd0;
            word        <= 2'd0;
            mw_valid    <= 1'b0;
            mw_data     <= 64'd0;
            free_valid  <= 1'b0;
            free_handle <= 12'd0;
            il_used     <= 8'd0;
        end else begin
            // A batch starts on a list with records, so no join moves the
            // head in this cycle.
            if (batch_valid) begin
                busy       <= 1'b1;
                walk_slot  <= head[batch_queue];
                out_queue  <= batch_queue;
                walk_left  <= batch_n;
                out_left   <= batch_n;
                out_phase  <= batch_phase;
                out_addr   <= batch_addr;
                header_due <= 1'b1;
            end

            // walk and cookie read
            if (take) begin
                walk_left <= walk_left - 4'd1;
                walk_slot <= take_next;
            end
            if (take)
                p1_valid <= 1'b1;
            else if (cookie_gnt)
                p1_valid <= 1'b0;
            p2_valid <= p1_valid && cookie_gnt;
            p3_valid <= p2_valid;
            if (p3_valid)
                stage_wp <= !stage_wp;

            // header, then four words an entry
            if (out_step) begin
                if (header_due && busy && stage_fill != 2'd0) begin
                    mw_valid   <= 1'b1;
                    mw_data    <= {TYPE_MEM_WRITE, 8'd0, out_left, 2'd0, 3'd0, 3'd7, out_addr};
                    header_due <= 1'b0;
                end else if (word_go) begin
                    mw_valid <= 1'b1;
                    mw_data  <= word_data;
                    word     <= word + 2'd1;
                end else begin
                    mw_valid <= 1'b0;
                end
            end

            if (entry_done) begin
                stage_rp <= !stage_rp;
                out_left <= out_left - 4'd1;
                free_valid  <= 1'b1;
                free_handle <= {out_queue, stage_entry[stage_rp]};
            end else if (free_ready) begin
                free_valid <= 1'b0;
            end
            stage_fill <= stage_fill + {1'b0, p3_valid} - {1'b0, entry_done};

            if (busy && !header_due && out_left == 4'd0 && out_step)
                busy <= 1'b0;

            // inline slots
            for (n = 0; n < 8; n = n + 1) begin
                if (il_valid && il_ready && il_free_slot == n[2:0])
                    il_used[n] <= 1'b1;
                if (entry_done && top_inline && stage_il_slot[stage_rp] == n[2:0])
                    il_used[n] <= 1'b0;
            end
        end

endmodule
