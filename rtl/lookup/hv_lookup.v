// RPC lookup

module hv_lookup #(
    parameter DONE_TABLE = 1,
    parameter TAG_W      = 16
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             req_valid,
    output wire             req_ready,
    input  wire [1:0]       req_op,
    input  wire [7:0]       req_peer,
    input  wire [31:0]      req_rpc,
    input  wire [15:0]      req_count,
    input  wire             req_abort,
    input  wire             req_record,
    input  wire [TAG_W-1:0] req_tag,

    input  wire             tick,
    input  wire [10:0]      linger,

    output reg              res_valid,
    output reg  [2:0]       res_kind,
    output reg  [1:0]       res_reason,
    output reg  [10:0]      res_slot,
    output reg  [15:0]      res_count,
    output reg              res_abort,
    output reg  [7:0]       res_peer,
    output reg  [31:0]      res_rpc,
    output reg  [TAG_W-1:0] res_tag,

    output reg  [15:0]      cnt_drop_full,
    output reg  [15:0]      cnt_drop_noslot,
    output reg  [15:0]      cnt_delete_miss,
    output reg  [15:0]      cnt_early_evict,
    output reg  [3:0]       stash_used,
    output reg  [3:0]       stash_peak,
    output wire [11:0]      free_slots
);

    // Operation and result codes
    localparam OP_FIND   = 2'd0;
    localparam OP_INSERT = 2'd1;
    localparam OP_DELETE = 2'd2;
    localparam OP_SCRUB  = 2'd3;

    localparam K_HIT   = 3'd0;
    localparam K_NEW   = 3'd1;
    localparam K_DONE  = 3'd2;
    localparam K_DROP  = 3'd3;
    localparam K_FREED = 3'd4;

    localparam R_MISS   = 2'd0;
    localparam R_NOSLOT = 2'd1;
    localparam R_FULL   = 2'd2;

    // Location of a live entry
    localparam L_T0    = 2'd0;
    localparam L_T1    = 2'd1;
    localparam L_STASH = 2'd2;

    function [31:0] key_crc;
        input [39:0] key;
        integer i;
        reg [31:0] c;
        reg fb;
        begin
            c = 32'hFFFF_FFFF;
            for (i = 39; i >= 0; i = i - 1) begin
                fb = c[31] ^ key[i];
                c = {c[30:0], 1'b0} ^ (fb ? 32'h04C1_1DB7 : 32'h0);
            end
            key_crc = c;
        end
    endfunction

    function [1:0] low_way;
        input [2:0] v;
        begin
            low_way = v[0] ? 2'd0 : v[1] ? 2'd1 : v[2] ? 2'd2 : 2'd3;
        end
    endfunction

    function [2:0] low_index8;
        input [6:0] v;
        begin
            low_index8 = v[0] ? 3'd0 : v[1] ? 3'd1 : v[2] ? 3'd2 : v[3] ? 3'd3 :
                         v[4] ? 3'd4 : v[5] ? 3'd5 : v[6] ? 3'd6 : 3'd7;
        end
    endfunction

    function [3:0] count8;
        input [7:0] v;
        integer i;
        begin
            count8 = 4'd0;
            for (i = 0; i < 8; i = i + 1)
                count8 = count8 + {3'd0, v[i]};
        end
    endfunction

    integer i, w;

    // Reset sweep: clears both tables and the done table, fills the free list
    reg  [11:0] init_count;
    reg         init_busy;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            init_count <= 12'd0;
            init_busy  <= 1'b1;
        end else if (init_busy) begin
            init_count <= init_count + 12'd1;
            if (init_count == 12'd2047)
                init_busy <= 1'b0;
        end
    end

    assign req_ready = ~init_busy;

    // Tick count and linger setting
    reg [11:0] now_tick;
    reg [10:0] linger_q;
    reg        linger_nonzero;
    reg        linger_over_one;

    always @(posedge clk or posedge rst) begin
        if (rst)
            now_tick <= 12'd0;
        else if (tick)
            now_tick <= now_tick + 12'd1;
    end

    always @(posedge clk) begin
        linger_q        <= linger;
        linger_nonzero  <= |linger;
        linger_over_one <= |linger[10:1];
    end

    // Stage 1: accept request or inject a scrub of the done table
    reg [8:0] scrub_ptr;
    wire      accept = req_valid & ~init_busy;
    wire      scrub_go = (DONE_TABLE != 0) & ~init_busy & ~req_valid;

    always @(posedge clk or posedge rst) begin
        if (rst)
            scrub_ptr <= 9'd0;
        else if (scrub_go)
            scrub_ptr <= scrub_ptr + 9'd1;
    end

    reg             s1_valid;
    reg [1:0]       s1_op;
    reg [39:0]      s1_key;
    reg [8:0]       s1_scrub_bucket;
    reg [15:0]      s1_count;
    reg             s1_abort;
    reg             s1_record;
    reg [TAG_W-1:0] s1_tag;
    reg [11:0]      s1_now;

    always @(posedge clk or posedge rst) begin
        if (rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= accept | scrub_go;
    end

    always @(posedge clk) begin
        s1_op           <= accept ? req_op : OP_SCRUB;
        s1_key          <= {req_peer, req_rpc};
        s1_scrub_bucket <= scrub_ptr;
        s1_count        <= req_count;
        s1_abort        <= req_abort;
        s1_record       <= req_record;
        s1_tag          <= req_tag;
        s1_now          <= now_tick;
    end

    // Stage 2: hash
    wire [31:0] s1_crc = key_crc(s1_key);

    reg             s2_valid;
    reg [1:0]       s2_op;
    reg [39:0]      s2_key;
    reg [31:0]      s2_crc;
    reg [8:0]       s2_bucket0, s2_bucket1, s2_bucketd;
    reg [15:0]      s2_count;
    reg             s2_abort;
    reg             s2_record;
    reg [TAG_W-1:0] s2_tag;
    reg [11:0]      s2_now;

    always @(posedge clk or posedge rst) begin
        if (rst)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    always @(posedge clk) begin
        s2_op      <= s1_op;
        s2_key     <= s1_key;
        s2_crc     <= s1_crc;
        s2_bucket0 <= s1_crc[8:0];
        s2_bucket1 <= s1_crc[24:16];
        s2_bucketd <= (s1_op == OP_SCRUB) ? s1_scrub_bucket : s1_crc[17:9];
        s2_count   <= s1_count;
        s2_abort   <= s1_abort;
        s2_record  <= s1_record;
        s2_tag     <= s1_tag;
        s2_now     <= s1_now;
    end

    // Stages 3 to 5 carry the operation
    reg             s3_valid, s4_valid, s5_valid;
    reg [1:0]       s3_op, s4_op, s5_op;
    reg [39:0]      s3_key, s4_key, s5_key;
    reg [31:0]      s3_crc, s4_crc, s5_crc;
    reg [8:0]       s3_bucket0, s4_bucket0, s5_bucket0;
    reg [8:0]       s3_bucket1, s4_bucket1, s5_bucket1;
    reg [8:0]       s3_bucketd, s4_bucketd, s5_bucketd;
    reg [15:0]      s3_count, s4_count, s5_count;
    reg             s3_abort, s4_abort, s5_abort;
    reg             s3_record, s4_record, s5_record;
    reg [TAG_W-1:0] s3_tag, s4_tag, s5_tag;
    reg [11:0]      s3_now, s4_now, s5_now;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
        end
    end

    always @(posedge clk) begin
        s3_op <= s2_op;         s4_op <= s3_op;         s5_op <= s4_op;
        s3_key <= s2_key;       s4_key <= s3_key;       s5_key <= s4_key;
        s3_crc <= s2_crc;       s4_crc <= s3_crc;       s5_crc <= s4_crc;
        s3_bucket0 <= s2_bucket0; s4_bucket0 <= s3_bucket0; s5_bucket0 <= s4_bucket0;
        s3_bucket1 <= s2_bucket1; s4_bucket1 <= s3_bucket1; s5_bucket1 <= s4_bucket1;
        s3_bucketd <= s2_bucketd; s4_bucketd <= s3_bucketd; s5_bucketd <= s4_bucketd;
        s3_count <= s2_count;   s4_count <= s3_count;   s5_count <= s4_count;
        s3_abort <= s2_abort;   s4_abort <= s3_abort;   s5_abort <= s4_abort;
        s3_record <= s2_record; s4_record <= s3_record; s5_record <= s4_record;
        s3_tag <= s2_tag;       s4_tag <= s3_tag;       s5_tag <= s4_tag;
        s3_now <= s2_now;       s4_now <= s3_now;       s5_now <= s4_now;
    end

    // Relate the operation in stage 2 to the three ahead of it.
    // An operation reads its buckets at the end of stage 2 and writes at the end
    // of stage 5, so the three operations ahead may have written the same bucket
    // after the read. Their writes are patched in at stages 4 and 5.
    wire s2_keyed = s2_valid & (s2_op != OP_SCRUB);
    wire s3_keyed = s3_valid & (s3_op != OP_SCRUB);
    wire s4_keyed = s4_valid & (s4_op != OP_SCRUB);
    wire s5_keyed = s5_valid & (s5_op != OP_SCRUB);

    reg s3_same_key1, s3_same_key2, s3_same_key3;
    reg s3_same_b0_1, s3_same_b0_2, s3_same_b0_3;
    reg s3_same_b1_1, s3_same_b1_2, s3_same_b1_3;
    reg s3_same_bd_1, s3_same_bd_2, s3_same_bd_3;
    reg s3_same_now1, s3_same_now2, s3_same_now3;

    always @(posedge clk) begin
        s3_same_key1 <= s2_keyed & s3_keyed & (s2_key == s3_key);
        s3_same_key2 <= s2_keyed & s4_keyed & (s2_key == s4_key);
        s3_same_key3 <= s2_keyed & s5_keyed & (s2_key == s5_key);
        s3_same_b0_1 <= s2_bucket0 == s3_bucket0;
        s3_same_b0_2 <= s2_bucket0 == s4_bucket0;
        s3_same_b0_3 <= s2_bucket0 == s5_bucket0;
        s3_same_b1_1 <= s2_bucket1 == s3_bucket1;
        s3_same_b1_2 <= s2_bucket1 == s4_bucket1;
        s3_same_b1_3 <= s2_bucket1 == s5_bucket1;
        s3_same_bd_1 <= s2_bucketd == s3_bucketd;
        s3_same_bd_2 <= s2_bucketd == s4_bucketd;
        s3_same_bd_3 <= s2_bucketd == s5_bucketd;
        s3_same_now1 <= s2_now == s3_now;
        s3_same_now2 <= s2_now == s4_now;
        s3_same_now3 <= s2_now == s5_now;
    end

    reg s4_same_key1, s4_same_key2, s4_same_key3;
    reg s4_same_b0_1, s4_same_b0_2, s4_same_b0_3;
    reg s4_same_b1_1, s4_same_b1_2, s4_same_b1_3;
    reg s4_same_bd_1, s4_same_bd_2, s4_same_bd_3;
    reg s4_same_now1, s4_same_now2, s4_same_now3;

    always @(posedge clk) begin
        s4_same_key1 <= s3_same_key1; s4_same_key2 <= s3_same_key2; s4_same_key3 <= s3_same_key3;
        s4_same_b0_1 <= s3_same_b0_1; s4_same_b0_2 <= s3_same_b0_2; s4_same_b0_3 <= s3_same_b0_3;
        s4_same_b1_1 <= s3_same_b1_1; s4_same_b1_2 <= s3_same_b1_2; s4_same_b1_3 <= s3_same_b1_3;
        s4_same_bd_1 <= s3_same_bd_1; s4_same_bd_2 <= s3_same_bd_2; s4_same_bd_3 <= s3_same_bd_3;
        s4_same_now1 <= s3_same_now1; s4_same_now2 <= s3_same_now2; s4_same_now3 <= s3_same_now3;
    end

    // Bucket memories
    // Live entry, 45 bits a way: valid, peer, 23 hash bits, slot, 2 spare.
    // Done entry, 63 bits a way: peer, 23 hash bits, count[15:5], stamp, then a
    // meta lane of valid, abort, rank and count[4:0]. Lane writes are 9 bits wide.
    // The stored peer and hash bits identify the key, because for a fixed peer
    // the CRC is a bijection of the 32-bit RPC id.
    (* no_rw_check *) reg [179:0] table0 [0:511];
    (* no_rw_check *) reg [179:0] table1 [0:511];
    reg [179:0] table0_rd, table1_rd;

    reg  [3:0]  t0_we, t1_we;
    reg  [8:0]  t0_waddr, t1_waddr;
    reg  [44:0] t0_wdata, t1_wdata;

    always @(posedge clk) begin
        for (w = 0; w < 4; w = w + 1) begin
            if (t0_we[w]) table0[t0_waddr][45*w +: 45] <= t0_wdata;
            if (t1_we[w]) table1[t1_waddr][45*w +: 45] <= t1_wdata;
        end
        table0_rd <= table0[s2_bucket0];
        table1_rd <= table1[s2_bucket1];
    end

    // Without the done table these drive nothing.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [251:0] doneram_rd;
    reg  [27:0]  d_we;
    reg  [8:0]   d_waddr;
    reg  [251:0] d_wdata;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        if (DONE_TABLE != 0) begin : g_done_ram
            (* no_rw_check *) reg [251:0] done_mem [0:511];
            reg [251:0] done_rd;
            integer l;
            always @(posedge clk) begin
                for (l = 0; l < 28; l = l + 1)
                    if (d_we[l]) done_mem[d_waddr][9*l +: 9] <= d_wdata[9*l +: 9];
                done_rd <= done_mem[s2_bucketd];
            end
            assign doneram_rd = done_rd;
        end else begin : g_no_done_ram
            assign doneram_rd = 252'd0;
        end
    endgenerate

    // Stage 4: raw bucket words
    reg [179:0] s4_raw0, s4_raw1;
    reg [251:0] s4_rawd;

    always @(posedge clk) begin
        s4_raw0 <= table0_rd;
        s4_raw1 <= table1_rd;
        s4_rawd <= doneram_rd;
    end

    // Write records of the last two decisions
    reg        rec1_new, rec1_freed;
    reg [1:0]  rec1_loc;
    reg [2:0]  rec1_idx;
    reg [10:0] rec1_slot;
    reg        rec1_dwe, rec1_dins;
    reg [1:0]  rec1_dway;
    reg [35:0] rec1_meta;
    reg [15:0] rec1_count;
    reg        rec1_abort;

    reg        rec2_new, rec2_freed;
    reg [1:0]  rec2_loc;
    reg [1:0]  rec2_idx;
    reg [10:0] rec2_slot;
    reg        rec2_dwe, rec2_dins;
    reg [1:0]  rec2_dway;
    reg [35:0] rec2_meta;
    reg [10:0] rec2_count_hi;

    // Stash
    reg [7:0]  stash_valid;
    reg [39:0] stash_key  [0:7];
    reg [10:0] stash_slot [0:7];

    // Stage 4 work: patch the two older writes and compare
    wire [22:0] s4_tag0 = s4_crc[31:9];
    wire [22:0] s4_tag1 = {s4_crc[31:25], s4_crc[15:0]};
    wire [22:0] s4_tagd = {s4_crc[31:18], s4_crc[8:0]};

    wire rec1_live = (rec1_new | rec1_freed) & (rec1_loc != L_STASH);
    wire rec2_live = (rec2_new | rec2_freed) & (rec2_loc != L_STASH);

    reg [3:0]  v_valid0, v_valid1, v_match0, v_match1;
    reg [10:0] v_slot0 [0:3];
    reg [10:0] v_slot1 [0:3];
    reg [7:0]  v_smatch;
    reg        p2_hit, p3_hit;
    reg [42:0] entry;

    always @(*) begin
        for (w = 0; w < 4; w = w + 1) begin
            entry  = s4_raw0[45*w +: 43];
            p2_hit = rec1_live & (rec1_loc == L_T0) & (rec1_idx[1:0] == w[1:0]) & s4_same_b0_2;
            p3_hit = rec2_live & (rec2_loc == L_T0) & (rec2_idx == w[1:0]) & s4_same_b0_3;
            if (p2_hit) begin
                v_valid0[w] = rec1_new;
                v_match0[w] = rec1_new & s4_same_key2;
                v_slot0[w]  = rec1_slot;
            end else if (p3_hit) begin
                v_valid0[w] = rec2_new;
                v_match0[w] = rec2_new & s4_same_key3;
                v_slot0[w]  = rec2_slot;
            end else begin
                v_valid0[w] = entry[0];
                v_match0[w] = entry[0] & (entry[8:1] == s4_key[39:32]) & (entry[31:9] == s4_tag0);
                v_slot0[w]  = entry[42:32];
            end

            entry  = s4_raw1[45*w +: 43];
            p2_hit = rec1_live & (rec1_loc == L_T1) & (rec1_idx[1:0] == w[1:0]) & s4_same_b1_2;
            p3_hit = rec2_live & (rec2_loc == L_T1) & (rec2_idx == w[1:0]) & s4_same_b1_3;
            if (p2_hit) begin
                v_valid1[w] = rec1_new;
                v_match1[w] = rec1_new & s4_same_key2;
                v_slot1[w]  = rec1_slot;
            end else if (p3_hit) begin
                v_valid1[w] = rec2_new;
                v_match1[w] = rec2_new & s4_same_key3;
                v_slot1[w]  = rec2_slot;
            end else begin
                v_valid1[w] = entry[0];
                v_match1[w] = entry[0] & (entry[8:1] == s4_key[39:32]) & (entry[31:9] == s4_tag1);
                v_slot1[w]  = entry[42:32];
            end
        end

        for (i = 0; i < 8; i = i + 1)
            v_smatch[i] = stash_valid[i] & (stash_key[i] == s4_key);
    end

    // Select the live hit
    reg        v_hit;
    reg [10:0] v_hit_slot;
    reg [1:0]  v_hit_loc;
    reg [2:0]  v_hit_idx;

    always @(*) begin
        v_hit      = 1'b0;
        v_hit_slot = 11'd0;
        v_hit_loc  = L_T0;
        v_hit_idx  = 3'd0;
        for (i = 7; i >= 0; i = i - 1)
            if (v_smatch[i]) begin
                v_hit = 1'b1;
                v_hit_slot = stash_slot[i];
                v_hit_loc = L_STASH;
                v_hit_idx = i[2:0];
            end
        for (w = 3; w >= 0; w = w - 1)
            if (v_match1[w]) begin
                v_hit = 1'b1;
                v_hit_slot = v_slot1[w];
                v_hit_loc = L_T1;
                v_hit_idx = {1'b0, w[1:0]};
            end
        for (w = 3; w >= 0; w = w - 1)
            if (v_match0[w]) begin
                v_hit = 1'b1;
                v_hit_slot = v_slot0[w];
                v_hit_loc = L_T0;
                v_hit_idx = {1'b0, w[1:0]};
            end
    end

    // Done table view: meta lanes patch by bucket, entry fields by way
    reg [35:0] v_meta;
    reg [3:0]  v_dmatch_young, v_dyoung;
    reg [15:0] v_dcount;
    reg        v_dabort;
    reg [53:0] dentry;
    reg [11:0] dage;
    reg        p2_dhit, p3_dhit, dkey, dyoung;
    reg [10:0] dcount_hi;
    wire young_rec2 = s4_same_now2 ? linger_nonzero : linger_over_one;
    wire young_rec3 = s4_same_now3 ? linger_nonzero : linger_over_one;

    always @(*) begin
        v_meta = 36'd0;
        for (w = 0; w < 4; w = w + 1)
            v_meta[9*w +: 9] = s4_rawd[63*w + 54 +: 9];
        if (rec1_dwe & s4_same_bd_2)
            v_meta = rec1_meta;
        else if (rec2_dwe & s4_same_bd_3)
            v_meta = rec2_meta;

        v_dcount       = 16'd0;
        v_dabort       = 1'b0;
        v_dmatch_young = 4'd0;
        v_dyoung       = 4'd0;
        for (w = 0; w < 4; w = w + 1) begin
            dentry  = s4_rawd[63*w +: 54];
            dage    = s4_now - dentry[53:42];
            p2_dhit = rec1_dwe & rec1_dins & (rec1_dway == w[1:0]) & s4_same_bd_2;
            p3_dhit = rec2_dwe & rec2_dins & (rec2_dway == w[1:0]) & s4_same_bd_3;
            if (p2_dhit) begin
                dkey      = s4_same_key2;
                dyoung    = young_rec2;
                dcount_hi = rec1_count[15:5];
            end else if (p3_dhit) begin
                dkey      = s4_same_key3;
                dyoung    = young_rec3;
                dcount_hi = rec2_count_hi;
            end else begin
                dkey      = (dentry[7:0] == s4_key[39:32]) & (dentry[30:8] == s4_tagd);
                dyoung    = dage < {1'b0, linger_q};
                dcount_hi = dentry[41:31];
            end
            v_dyoung[w]       = dyoung;
            v_dmatch_young[w] = v_meta[9*w] & dkey & dyoung;
            if (v_dmatch_young[w]) begin
                v_dcount = {dcount_hi, v_meta[9*w + 4 +: 5]};
                v_dabort = v_meta[9*w + 1];
            end
        end
    end

    // Stage 5 registers
    reg [3:0]  s5_free0, s5_free1;
    reg        s5_hit;
    reg [10:0] s5_hit_slot;
    reg [1:0]  s5_hit_loc;
    reg [2:0]  s5_hit_idx;
    reg [35:0] s5_meta;
    reg [3:0]  s5_dmatch_young, s5_dyoung;
    reg [15:0] s5_dcount;
    reg        s5_dabort;
    reg        s5_same_key1, s5_same_b0_1, s5_same_b1_1, s5_same_bd_1, s5_young1;

    always @(posedge clk) begin
        s5_free0        <= ~v_valid0;
        s5_free1        <= ~v_valid1;
        s5_hit          <= v_hit;
        s5_hit_slot     <= v_hit_slot;
        s5_hit_loc      <= v_hit_loc;
        s5_hit_idx      <= v_hit_idx;
        s5_meta         <= v_meta;
        s5_dmatch_young <= v_dmatch_young;
        s5_dyoung       <= v_dyoung;
        s5_dcount       <= v_dcount;
        s5_dabort       <= v_dabort;
        s5_same_key1    <= s4_same_key1;
        s5_same_b0_1    <= s4_same_b0_1;
        s5_same_b1_1    <= s4_same_b1_1;
        s5_same_bd_1    <= s4_same_bd_1;
        s5_young1       <= s4_same_now1 ? linger_nonzero : linger_over_one;
    end

    // Free-slot prefetch buffer, refilled from the free-list FIFO
    reg [10:0] prefetch [0:3];
    reg [2:0]  prefetch_count;
    wire       slot_ready = prefetch_count != 3'd0;
    wire [10:0] slot_next = prefetch[0];

    // Stage 5 work: apply the write of the operation one ahead, then decide
    wire p1_live  = (rec1_new | rec1_freed) & (rec1_loc != L_STASH);

    reg        live_hit;
    reg [10:0] hit_slot;
    reg [1:0]  hit_loc;
    reg [2:0]  hit_idx;
    reg [3:0]  free0, free1;
    reg [7:0]  stash_free;
    reg [35:0] meta_c;
    reg [3:0]  dmatch_c, young_c, valid_c, free_d;
    reg        done_hit;
    reg [15:0] done_count;
    reg        done_abort;

    always @(*) begin
        live_hit = s5_hit;
        hit_slot = s5_hit_slot;
        hit_loc  = s5_hit_loc;
        hit_idx  = s5_hit_idx;
        if (s5_same_key1 & rec1_new) begin
            live_hit = 1'b1;
            hit_slot = rec1_slot;
            hit_loc  = rec1_loc;
            hit_idx  = rec1_idx;
        end else if (s5_same_key1 & rec1_freed) begin
            live_hit = 1'b0;
        end

        free0 = s5_free0;
        free1 = s5_free1;
        for (w = 0; w < 4; w = w + 1) begin
            if (p1_live & (rec1_loc == L_T0) & (rec1_idx[1:0] == w[1:0]) & s5_same_b0_1)
                free0[w] = rec1_freed;
            if (p1_live & (rec1_loc == L_T1) & (rec1_idx[1:0] == w[1:0]) & s5_same_b1_1)
                free1[w] = rec1_freed;
        end
        stash_free = ~stash_valid;

        meta_c   = (rec1_dwe & s5_same_bd_1) ? rec1_meta : s5_meta;
        dmatch_c = s5_dmatch_young;
        young_c  = s5_dyoung;
        for (w = 0; w < 4; w = w + 1)
            if (rec1_dwe & rec1_dins & (rec1_dway == w[1:0]) & s5_same_bd_1) begin
                dmatch_c[w] = s5_same_key1 & s5_young1;
                young_c[w]  = s5_young1;
            end
        for (w = 0; w < 4; w = w + 1)
            valid_c[w] = meta_c[9*w];
        free_d = ~valid_c | ~young_c;

        done_hit   = (DONE_TABLE != 0) & ~live_hit & (|dmatch_c);
        done_count = s5_dcount;
        done_abort = s5_dabort;
        if (s5_same_key1 & rec1_dwe & rec1_dins & s5_same_bd_1) begin
            done_count = rec1_count;
            done_abort = rec1_abort;
        end
    end

    // Decide
    reg        d_new, d_freed, d_drop, d_done_hit, d_hit;
    reg [1:0]  d_reason;
    reg [1:0]  new_loc;
    reg [2:0]  new_idx;
    reg        d_dins, d_scrub_write, d_early, d_delete_miss;
    reg [1:0]  victim;
    reg [3:0]  scrub_clear;
    reg [35:0] meta_new;
    reg [1:0]  rank_v;

    wire s5_find   = s5_valid & (s5_op == OP_FIND);
    wire s5_insert = s5_valid & (s5_op == OP_INSERT);
    wire s5_delete = s5_valid & (s5_op == OP_DELETE);
    wire s5_scrub  = s5_valid & (s5_op == OP_SCRUB);

    always @(*) begin
        d_hit = 1'b0;
        d_new = 1'b0;
        d_freed = 1'b0;
        d_drop = 1'b0;
        d_done_hit = 1'b0;
        d_reason = R_MISS;
        d_delete_miss = 1'b0;

        if (|free0) begin
            new_loc = L_T0;
            new_idx = {1'b0, low_way(free0[2:0])};
        end else if (|free1) begin
            new_loc = L_T1;
            new_idx = {1'b0, low_way(free1[2:0])};
        end else begin
            new_loc = L_STASH;
            new_idx = low_index8(stash_free[6:0]);
        end

        if (s5_find | s5_insert) begin
            if (live_hit)
                d_hit = 1'b1;
            else if (done_hit)
                d_done_hit = 1'b1;
            else if (s5_find)
                d_drop = 1'b1;
            else if (~slot_ready) begin
                d_drop = 1'b1;
                d_reason = R_NOSLOT;
            end else if ((|free0) | (|free1) | (|stash_free))
                d_new = 1'b1;
            else begin
                d_drop = 1'b1;
                d_reason = R_FULL;
            end
        end

        if (s5_delete) begin
            if (live_hit)
                d_freed = 1'b1;
            else begin
                d_drop = 1'b1;
                d_delete_miss = 1'b1;
            end
        end

        // Done insert: lowest free way, else the way inserted longest ago (rank 0)
        d_dins = (DONE_TABLE != 0) & d_freed & s5_record;
        victim = low_way(free_d[2:0]);
        if (~|free_d)
            for (w = 3; w >= 0; w = w - 1)
                if (meta_c[9*w + 2 +: 2] == 2'd0)
                    victim = w[1:0];
        d_early = d_dins & ~|free_d;
        rank_v  = meta_c[9*victim + 2 +: 2];

        scrub_clear   = valid_c & ~young_c;
        d_scrub_write = (DONE_TABLE != 0) & s5_scrub & (|scrub_clear);

        meta_new = meta_c;
        for (w = 0; w < 4; w = w + 1) begin
            if (d_dins) begin
                if (victim == w[1:0])
                    meta_new[9*w +: 9] = {s5_count[4:0], 2'd3, s5_abort, 1'b1};
                else if (meta_c[9*w + 2 +: 2] > rank_v)
                    meta_new[9*w + 2 +: 2] = meta_c[9*w + 2 +: 2] - 2'd1;
            end else if (scrub_clear[w])
                meta_new[9*w] = 1'b0;
        end
    end

    // Table writes
    wire [22:0] s5_tag0 = s5_crc[31:9];
    wire [22:0] s5_tag1 = {s5_crc[31:25], s5_crc[15:0]};
    wire [22:0] s5_tagd = {s5_crc[31:18], s5_crc[8:0]};
    wire [1:0]  wr_loc  = d_new ? new_loc : hit_loc;
    wire [2:0]  wr_idx  = d_new ? new_idx : hit_idx;
    wire        wr_live = d_new | d_freed;

    always @(*) begin
        if (init_busy) begin
            t0_we    = 4'hF;
            t1_we    = 4'hF;
            t0_waddr = init_count[8:0];
            t1_waddr = init_count[8:0];
            t0_wdata = 45'd0;
            t1_wdata = 45'd0;
        end else begin
            for (w = 0; w < 4; w = w + 1) begin
                t0_we[w] = wr_live & (wr_loc == L_T0) & (wr_idx[1:0] == w[1:0]);
                t1_we[w] = wr_live & (wr_loc == L_T1) & (wr_idx[1:0] == w[1:0]);
            end
            t0_waddr = s5_bucket0;
            t1_waddr = s5_bucket1;
            t0_wdata = {2'b00, slot_next, s5_tag0, s5_key[39:32], d_new};
            t1_wdata = {2'b00, slot_next, s5_tag1, s5_key[39:32], d_new};
        end
    end

    always @(*) begin
        d_we    = 28'd0;
        d_waddr = s5_bucketd;
        d_wdata = 252'd0;
        if (init_busy) begin
            d_we    = {28{1'b1}};
            d_waddr = init_count[8:0];
            for (w = 0; w < 4; w = w + 1)
                d_wdata[63*w + 56 +: 2] = w[1:0];
        end else begin
            for (w = 0; w < 4; w = w + 1) begin
                d_wdata[63*w +: 54] = {s5_now, s5_count[15:5], s5_tagd, s5_key[39:32]};
                d_wdata[63*w + 54 +: 9] = meta_new[9*w +: 9];
                if (d_dins | d_scrub_write)
                    d_we[7*w + 6] = 1'b1;
                if (d_dins & (victim == w[1:0]))
                    d_we[7*w +: 6] = 6'h3F;
            end
        end
    end

    // Stash update
    always @(posedge clk or posedge rst) begin
        if (rst)
            stash_valid <= 8'd0;
        else if (~init_busy) begin
            if (d_new & (new_loc == L_STASH))
                stash_valid[new_idx] <= 1'b1;
            if (d_freed & (hit_loc == L_STASH))
                stash_valid[hit_idx] <= 1'b0;
        end
    end

    always @(posedge clk)
        if (d_new & (new_loc == L_STASH)) begin
            stash_key[new_idx]  <= s5_key;
            stash_slot[new_idx] <= slot_next;
        end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            stash_used <= 4'd0;
            stash_peak <= 4'd0;
        end else begin
            stash_used <= count8(stash_valid);
            if (stash_used > stash_peak)
                stash_peak <= stash_used;
        end
    end

    // Records for the next operations
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rec1_new <= 1'b0;
            rec1_freed <= 1'b0;
            rec1_dwe <= 1'b0;
            rec2_new <= 1'b0;
            rec2_freed <= 1'b0;
            rec2_dwe <= 1'b0;
        end else begin
            rec1_new   <= d_new;
            rec1_freed <= d_freed;
            rec1_dwe   <= d_dins | d_scrub_write;
            rec2_new   <= rec1_new;
            rec2_freed <= rec1_freed;
            rec2_dwe   <= rec1_dwe;
        end
    end

    always @(posedge clk) begin
        rec1_loc   <= wr_loc;
        rec1_idx   <= wr_idx;
        rec1_slot  <= d_new ? slot_next : hit_slot;
        rec1_dins  <= d_dins;
        rec1_dway  <= victim;
        rec1_meta  <= meta_new;
        rec1_count <= s5_count;
        rec1_abort <= s5_abort;

        rec2_loc   <= rec1_loc;
        rec2_idx   <= rec1_idx[1:0];
        rec2_slot  <= rec1_slot;
        rec2_dins  <= rec1_dins;
        rec2_dway  <= rec1_dway;
        rec2_meta  <= rec1_meta;
        rec2_count_hi <= rec1_count[15:5];
    end

    // Result
    always @(posedge clk or posedge rst) begin
        if (rst)
            res_valid <= 1'b0;
        else
            res_valid <= s5_valid & ~s5_scrub;
    end

    always @(posedge clk) begin
        res_kind   <= d_new ? K_NEW : d_hit ? K_HIT : d_done_hit ? K_DONE : d_freed ? K_FREED : K_DROP;
        res_reason <= d_reason;
        res_slot   <= d_new ? slot_next : hit_slot;
        res_count  <= done_count;
        res_abort  <= done_abort;
        res_peer   <= s5_key[39:32];
        res_rpc    <= s5_key[31:0];
        res_tag    <= s5_tag;
    end

    // Counters
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cnt_drop_full   <= 16'd0;
            cnt_drop_noslot <= 16'd0;
            cnt_delete_miss <= 16'd0;
            cnt_early_evict <= 16'd0;
        end else begin
            if (d_drop & (d_reason == R_FULL))
                cnt_drop_full <= cnt_drop_full + 16'd1;
            if (d_drop & (d_reason == R_NOSLOT))
                cnt_drop_noslot <= cnt_drop_noslot + 16'd1;
            if (d_delete_miss)
                cnt_delete_miss <= cnt_delete_miss + 16'd1;
            if (d_early)
                cnt_early_evict <= cnt_early_evict + 16'd1;
        end
    end

    // Free list: FIFO in block RAM, filled by the reset sweep
    (* no_rw_check *) reg [10:0] free_mem [0:2047];
    reg  [11:0] free_wr, free_rd;
    reg         push_valid;
    reg  [10:0] push_slot;
    reg  [10:0] free_rdata;
    reg         fill_valid;
    wire [11:0] free_level = free_wr - free_rd;
    wire        fetch = ~init_busy & (free_level != 12'd0) &
                        ({1'b0, prefetch_count} + {3'd0, fill_valid} < 4'd4);

    always @(posedge clk) begin
        if (init_busy)
            free_mem[init_count[10:0]] <= init_count[10:0];
        else if (push_valid)
            free_mem[free_wr[10:0]] <= push_slot;
        free_rdata <= free_mem[free_rd[10:0]];
    end

    always @(posedge clk) begin
        push_slot <= hit_slot;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            free_wr    <= 12'd0;
            free_rd    <= 12'd0;
            push_valid <= 1'b0;
            fill_valid <= 1'b0;
        end else begin
            push_valid <= d_freed;
            fill_valid <= fetch;
            if (init_busy | push_valid)
                free_wr <= free_wr + 12'd1;
            if (fetch)
                free_rd <= free_rd + 12'd1;
        end
    end

    // Pop on NEW, append the word fetched last cycle
    wire [1:0] fill_index = prefetch_count[1:0] - {1'b0, d_new};

    always @(posedge clk or posedge rst) begin
        if (rst)
            prefetch_count <= 3'd0;
        else
            prefetch_count <= prefetch_count - {2'd0, d_new} + {2'd0, fill_valid};
    end

    always @(posedge clk) begin
        if (d_new) begin
            prefetch[0] <= prefetch[1];
            prefetch[1] <= prefetch[2];
            prefetch[2] <= prefetch[3];
        end
        if (fill_valid)
            prefetch[fill_index] <= free_rdata;
    end

    assign free_slots = free_level + {9'd0, prefetch_count};

endmodule
