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
    input  wire [12:0]      linger,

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
    output reg  [4:0]       stash_used,
    output reg  [4:0]       stash_peak,
    output reg  [11:0]      free_slots
);

    localparam HAS_DONE = (DONE_TABLE != 0);

    localparam OP_FIND   = 2'd0;
    localparam OP_INSERT = 2'd1;
    localparam OP_DELETE = 2'd2;
    localparam OP_SPARE  = 2'd3;

    localparam K_HIT   = 3'd0;
    localparam K_NEW   = 3'd1;
    localparam K_DONE  = 3'd2;
    localparam K_DROP  = 3'd3;
    localparam K_FREED = 3'd4;

    localparam R_MISS   = 2'd0;
    localparam R_NOSLOT = 2'd1;
    localparam R_FULL   = 2'd2;

    // Name the relations between two operations
    localparam SAME_LIVE0 = 0;
    localparam SAME_LIVE1 = 1;
    localparam SAME_DONE0 = 2;
    localparam SAME_DONE1 = 3;
    localparam SAME_KEY   = 4;

    // Start with every done way invalid and ranked by its number
    localparam [11:0] META_INIT = 12'b11_10_01_00_0000;

    // Give the sweep bucket number the layout of a CRC. All four tables then
    // see a permutation of it, and the bucket compares work unchanged.
    function [31:0] sweep_crc;
        input [8:0] n;
        begin
            sweep_crc = {n[8:7], n[4:0], n[6:5], n[4:0], n, n};
        end
    endfunction

    function [3:0] lowest4;
        input [3:0] v;
        begin
            lowest4 = v & ~{v[2:0] | {v[1:0], 1'b0} | {v[0], 2'b00}, 1'b0};
        end
    endfunction

    function [15:0] lowest16;
        input [15:0] v;
        integer i;
        reg seen;
        begin
            seen = 1'b0;
            for (i = 0; i < 16; i = i + 1) begin
                lowest16[i] = v[i] & ~seen;
                seen = seen | v[i];
            end
        end
    endfunction

    function [2:0] count4;
        input [3:0] v;
        begin
            count4 = {2'd0, v[0]} + {2'd0, v[1]} + {2'd0, v[2]} + {2'd0, v[3]};
        end
    endfunction

    function [4:0] count16;
        input [15:0] v;
        begin
            count16 = {2'd0, count4(v[3:0])} + {2'd0, count4(v[7:4])} +
                      {2'd0, count4(v[11:8])} + {2'd0, count4(v[15:12])};
        end
    endfunction

    function [3:0] rank_is;
        input [11:0] meta;
        input [1:0]  rank;
        integer way;
        begin
            for (way = 0; way < 4; way = way + 1)
                rank_is[way] = meta[4 + 2*way +: 2] == rank;
        end
    endfunction

    function [11:0] meta_rotate;
        input [11:0] meta;
        integer way;
        begin
            meta_rotate = meta;
            for (way = 0; way < 4; way = way + 1)
                meta_rotate[4 + 2*way +: 2] = meta[4 + 2*way +: 2] - 2'd1;
        end
    endfunction

    integer w, i;

    // Pace the clear and the sweep
    reg        init_busy;
    reg  [8:0] sweep_bucket;
    reg  [3:0] ticks_unswept;

    wire sweep_force = HAS_DONE && ticks_unswept[3];
    wire scrub_go    = HAS_DONE && ~init_busy && (~req_valid || sweep_force);
    wire accept      = req_valid & req_ready;

    assign req_ready = ~init_busy & ~sweep_force;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            init_busy     <= 1'b1;
            sweep_bucket  <= 9'd0;
            ticks_unswept <= 4'd0;
        end else begin
            if (init_busy | scrub_go)
                sweep_bucket <= sweep_bucket + 9'd1;
            if (init_busy && sweep_bucket == 9'd511)
                init_busy <= 1'b0;
            // Drop ticks during the clear, which leaves nothing to age, so
            // that a forced sweep cannot hold req_ready low past cycle 512.
            if (init_busy | scrub_go)
                ticks_unswept <= 4'd0;
            else if (tick & ~ticks_unswept[3])
                ticks_unswept <= ticks_unswept + 4'd1;
        end
    end

    // Count ticks and sample LINGER
    reg [14:0] now_tick;
    reg [12:0] linger_q;

    always @(posedge clk or posedge rst) begin
        if (rst)
            now_tick <= 15'd0;
        else if (tick)
            now_tick <= now_tick + 15'd1;
    end

    always @(posedge clk)
        linger_q <= linger;

    // Take a request, a sweep or a clear
    reg             s1_valid, s1_keyed, s1_init;
    reg [1:0]       s1_op;
    reg [7:0]       s1_peer;
    reg [31:0]      s1_rpc;
    reg [8:0]       s1_bucket;
    reg [15:0]      s1_count;
    reg             s1_abort, s1_record;
    reg [TAG_W-1:0] s1_tag;
    reg [14:0]      s1_now;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s1_keyed <= 1'b0;
            s1_init  <= 1'b0;
        end else begin
            s1_valid <= accept | scrub_go | init_busy;
            s1_keyed <= accept;
            s1_init  <= init_busy;
        end
    end

    always @(posedge clk) begin
        s1_op     <= req_op;
        s1_peer   <= req_peer;
        s1_rpc    <= req_rpc;
        s1_bucket <= sweep_bucket;
        s1_count  <= req_count;
        s1_abort  <= req_abort;
        s1_record <= req_record;
        s1_tag    <= req_tag;
        s1_now    <= now_tick;
    end

    // Hash the key
    wire [31:0] s1_hash;

    hv_lookup_hash u_hash (.key({s1_peer, s1_rpc}), .crc(s1_hash));

    reg             s2_valid, s2_keyed, s2_init;
    reg [1:0]       s2_op;
    reg [7:0]       s2_peer;
    reg [31:0]      s2_rpc;
    reg [31:0]      s2_crc;
    reg [15:0]      s2_count;
    reg             s2_abort, s2_record;
    reg [TAG_W-1:0] s2_tag;
    reg [14:0]      s2_now;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s2_valid <= 1'b0;
            s2_keyed <= 1'b0;
            s2_init  <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_keyed <= s1_keyed;
            s2_init  <= s1_init;
        end
    end

    always @(posedge clk) begin
        s2_op     <= s1_op;
        s2_peer   <= s1_peer;
        s2_rpc    <= s1_rpc;
        s2_crc    <= s1_keyed ? s1_hash : sweep_crc(s1_bucket);
        s2_count  <= s1_count;
        s2_abort  <= s1_abort;
        s2_record <= s1_record;
        s2_tag    <= s1_tag;
        s2_now    <= s1_now;
    end

    // Carry the operation through stages 3 to 5
    reg             s3_valid, s4_valid, s5_valid;
    reg             s3_keyed, s4_keyed, s5_keyed;
    reg             s3_init, s4_init, s5_init;
    reg [1:0]       s3_op, s4_op, s5_op;
    reg [7:0]       s3_peer, s4_peer, s5_peer;
    reg [31:0]      s3_rpc, s4_rpc, s5_rpc;
    reg [31:0]      s3_crc, s4_crc, s5_crc;
    reg [15:0]      s3_count, s4_count, s5_count;
    reg             s3_abort, s4_abort, s5_abort;
    reg             s3_record, s4_record, s5_record;
    reg [TAG_W-1:0] s3_tag, s4_tag, s5_tag;
    reg [14:0]      s3_now, s4_now, s5_now;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s3_valid <= 1'b0; s4_valid <= 1'b0; s5_valid <= 1'b0;
            s3_keyed <= 1'b0; s4_keyed <= 1'b0; s5_keyed <= 1'b0;
            s3_init  <= 1'b0; s4_init  <= 1'b0; s5_init  <= 1'b0;
        end else begin
            s3_valid <= s2_valid; s4_valid <= s3_valid; s5_valid <= s4_valid;
            s3_keyed <= s2_keyed; s4_keyed <= s3_keyed; s5_keyed <= s4_keyed;
            s3_init  <= s2_init;  s4_init  <= s3_init;  s5_init  <= s4_init;
        end
    end

    always @(posedge clk) begin
        s3_op     <= s2_op;     s4_op     <= s3_op;     s5_op     <= s4_op;
        s3_peer   <= s2_peer;   s4_peer   <= s3_peer;   s5_peer   <= s4_peer;
        s3_rpc    <= s2_rpc;    s4_rpc    <= s3_rpc;    s5_rpc    <= s4_rpc;
        s3_crc    <= s2_crc;    s4_crc    <= s3_crc;    s5_crc    <= s4_crc;
        s3_count  <= s2_count;  s4_count  <= s3_count;  s5_count  <= s4_count;
        s3_abort  <= s2_abort;  s4_abort  <= s3_abort;  s5_abort  <= s4_abort;
        s3_record <= s2_record; s4_record <= s3_record; s5_record <= s4_record;
        s3_tag    <= s2_tag;    s4_tag    <= s3_tag;    s5_tag    <= s4_tag;
        s3_now    <= s2_now;    s4_now    <= s3_now;    s5_now    <= s4_now;
    end

    // An entry stamped s is younger than LINGER when bit 14 of
    // s + (LINGER - now - 1) is clear. The test needs every valid entry below
    // an age of 16,385 ticks, also just after LINGER was lowered, and the
    // sweep keeps that with 15-bit stamps.
    reg [14:0] s3_young_offset, s4_young_offset;
    reg        s3_linger_high, s4_linger_high;
    reg [2:0]  s3_linger_low, s4_linger_low;

    always @(posedge clk) begin
        s3_young_offset <= {2'b00, linger_q} + ~s2_now;
        s3_linger_high  <= |linger_q[12:3];
        s3_linger_low   <= linger_q[2:0];
        s4_young_offset <= s3_young_offset;
        s4_linger_high  <= s3_linger_high;
        s4_linger_low   <= s3_linger_low;
    end

    // Keep three write records. rec1 is written in this cycle, and rec2 and
    // rec3 were written in the two cycles before, after the bucket read of the
    // operation now in stage 4. A done bucket's meta holds the valid bits in
    // 3:0 and the rank of way w in 5+2w to 4+2w.
    reg        rec1_lnew, rec2_lnew, rec3_lnew;
    reg        rec1_lany, rec2_lany, rec3_lany;
    // Enable table 0 ways in 3:0, table 1 ways in 7:4 and the stash in 23:8
    reg [23:0] rec1_lwe, rec2_lwe, rec3_lwe;
    reg [10:0] rec1_lslot, rec2_lslot, rec3_lslot;
    reg        rec1_push;
    reg        rec1_dwe, rec2_dwe, rec3_dwe;
    reg [11:0] rec1_meta0, rec2_meta0, rec3_meta0;
    reg [11:0] rec1_meta1, rec2_meta1, rec3_meta1;
    reg [7:0]  rec1_dsel, rec2_dsel, rec3_dsel;
    reg [15:0] rec1_count, rec2_count, rec3_count;
    reg        rec1_abort, rec2_abort, rec3_abort;
    reg [14:0] rec1_now, rec2_now, rec3_now;
    reg [31:0] rec1_crc;
    reg [7:0]  rec1_peer;
    reg        rec1_keyed;

    // Relate stage 2 to the four operations that write after its read
    wire [159:0] ahead_key   = {rec1_peer, rec1_crc, s5_peer, s5_crc, s4_peer, s4_crc, s3_peer, s3_crc};
    wire [3:0]   ahead_keyed = {rec1_keyed, s5_keyed, s4_keyed, s3_keyed};
    wire [19:0]  s2_same;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_relate
            wire [39:0] other = ahead_key[40*g +: 40];
            wire low, mid, b16, b18, b23, high, peer;
            hv_lookup_equal #(.WIDTH(9)) u_low  (.a(s2_crc[8:0]),   .b(other[8:0]),   .equal(low));
            hv_lookup_equal #(.WIDTH(7)) u_mid  (.a(s2_crc[15:9]),  .b(other[15:9]),  .equal(mid));
            hv_lookup_equal #(.WIDTH(2)) u_b16  (.a(s2_crc[17:16]), .b(other[17:16]), .equal(b16));
            hv_lookup_equal #(.WIDTH(5)) u_b18  (.a(s2_crc[22:18]), .b(other[22:18]), .equal(b18));
            hv_lookup_equal #(.WIDTH(2)) u_b23  (.a(s2_crc[24:23]), .b(other[24:23]), .equal(b23));
            hv_lookup_equal #(.WIDTH(7)) u_high (.a(s2_crc[31:25]), .b(other[31:25]), .equal(high));
            hv_lookup_equal #(.WIDTH(8)) u_peer (.a(s2_peer),       .b(other[39:32]), .equal(peer));
            assign s2_same[5*g + SAME_LIVE0] = low;
            assign s2_same[5*g + SAME_LIVE1] = b16 & b18 & b23;
            assign s2_same[5*g + SAME_DONE0] = mid & b16;
            assign s2_same[5*g + SAME_DONE1] = b23 & high;
            assign s2_same[5*g + SAME_KEY]   = s2_keyed & ahead_keyed[g] & low & mid & b16 & b18 & b23 & high & peer;
        end
    endgenerate

    reg [4:0] s3_same1, s3_same2, s3_same3, s3_same4;
    reg [4:0] s4_same1, s4_same2, s4_same3, s4_same4;
    reg [4:0] s5_same1;

    always @(posedge clk) begin
        s3_same1 <= s2_same[4:0];
        s3_same2 <= s2_same[9:5];
        s3_same3 <= s2_same[14:10];
        s3_same4 <= s2_same[19:15];
        s4_same1 <= s3_same1;
        s4_same2 <= s3_same2;
        s4_same3 <= s3_same3;
        s4_same4 <= s3_same4;
        s5_same1 <= s4_same1;
    end

    // Store 45 bits a live way (valid, peer, 23 hash bits, slot and 2 spare
    // bits). For a fixed peer the CRC is a bijection of the RPC id, so the
    // peer and the hash bits outside the bucket number identify the key.
    (* no_rw_check *) reg [179:0] live0 [0:511];
    (* no_rw_check *) reg [179:0] live1 [0:511];

    /* verilator lint_off UNUSEDSIGNAL */
    // The spare bits of every way are never read.
    reg [179:0] live0_q, live1_q;
    reg [179:0] s4_live0, s4_live1;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [44:0] live0_wdata = {2'b00, rec1_lslot, rec1_crc[31:9], rec1_peer, rec1_lnew};
    wire [44:0] live1_wdata = {2'b00, rec1_lslot, rec1_crc[31:25], rec1_crc[15:0], rec1_peer, rec1_lnew};

    always @(posedge clk) begin : live_write
        integer way;
        for (way = 0; way < 4; way = way + 1) begin
            if (rec1_lwe[way])
                live0[rec1_crc[8:0]][45*way +: 45] <= live0_wdata;
            if (rec1_lwe[4 + way])
                live1[rec1_crc[24:16]][45*way +: 45] <= live1_wdata;
        end
        live0_q <= live0[s2_crc[8:0]];
        live1_q <= live1[s2_crc[24:16]];
    end

    // Store 72 bits a done way, a lane of valid and rank and seven lanes of
    // peer, 23 hash bits, count, abort and stamp.
    /* verilator lint_off UNUSEDSIGNAL */
    // These stay zero without the done table, and spare bits are never read.
    wire [287:0] done0_q, done1_q;
    reg  [287:0] s4_done0, s4_done1;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        if (HAS_DONE) begin : g_done
            (* no_rw_check *) reg [287:0] done0 [0:511];
            (* no_rw_check *) reg [287:0] done1 [0:511];
            reg [287:0] done0_rd, done1_rd;
            wire [62:0] done0_entry = {rec1_now, rec1_abort, rec1_count, rec1_crc[31:18], rec1_crc[8:0], rec1_peer};
            wire [62:0] done1_entry = {rec1_now, rec1_abort, rec1_count, rec1_crc[22:0], rec1_peer};
            always @(posedge clk) begin : done_write
                integer way;
                for (way = 0; way < 4; way = way + 1) begin
                    if (rec1_dwe) begin
                        done0[rec1_crc[17:9]][72*way +: 9] <= {6'd0, rec1_meta0[4 + 2*way +: 2], rec1_meta0[way]};
                        done1[rec1_crc[31:23]][72*way +: 9] <= {6'd0, rec1_meta1[4 + 2*way +: 2], rec1_meta1[way]};
                    end
                    if (rec1_dsel[way])
                        done0[rec1_crc[17:9]][72*way + 9 +: 63] <= done0_entry;
                    if (rec1_dsel[4 + way])
                        done1[rec1_crc[31:23]][72*way + 9 +: 63] <= done1_entry;
                end
                done0_rd <= done0[s2_crc[17:9]];
                done1_rd <= done1[s2_crc[31:23]];
            end
            assign done0_q = done0_rd;
            assign done1_q = done1_rd;
        end else begin : g_no_done
            assign done0_q = 288'd0;
            assign done1_q = 288'd0;
        end
    endgenerate

    // Register the bucket words
    always @(posedge clk) begin
        s4_live0 <= live0_q;
        s4_live1 <= live1_q;
        s4_done0 <= done0_q;
        s4_done1 <= done1_q;
    end

    // Hold 16 stash entries of peer, CRC and slot
    reg [15:0]  stash_valid;
    reg [639:0] stash_key;
    reg [175:0] stash_slot;

    // Compare keys in stage 4
    wire [7:0]  live_equal, done_equal;
    wire [15:0] stash_equal;
    wire [22:0] s4_tag0  = s4_crc[31:9];
    wire [22:0] s4_tag1  = {s4_crc[31:25], s4_crc[15:0]};
    wire [22:0] s4_dtag0 = {s4_crc[31:18], s4_crc[8:0]};
    wire [22:0] s4_dtag1 = s4_crc[22:0];

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_way_compare
            hv_lookup_equal #(.WIDTH(31)) u_live0 (
                .a(s4_live0[45*g + 1 +: 31]), .b({s4_tag0, s4_peer}), .equal(live_equal[g]));
            hv_lookup_equal #(.WIDTH(31)) u_live1 (
                .a(s4_live1[45*g + 1 +: 31]), .b({s4_tag1, s4_peer}), .equal(live_equal[4 + g]));
            hv_lookup_equal #(.WIDTH(31)) u_done0 (
                .a(s4_done0[72*g + 9 +: 31]), .b({s4_dtag0, s4_peer}), .equal(done_equal[g]));
            hv_lookup_equal #(.WIDTH(31)) u_done1 (
                .a(s4_done1[72*g + 9 +: 31]), .b({s4_dtag1, s4_peer}), .equal(done_equal[4 + g]));
        end
        for (g = 0; g < 16; g = g + 1) begin : g_stash_compare
            hv_lookup_equal #(.WIDTH(40)) u_stash (
                .a(stash_key[40*g +: 40]), .b({s4_peer, s4_crc}), .equal(stash_equal[g]));
        end
    endgenerate

    // Build the live view in stage 4
    reg [3:0]  lfree0, lfree1;
    reg [23:0] lplace;
    reg        fwd1, fwd2, fwd3;
    reg        t1, t2, t3;
    reg        way_valid;

    always @(*) begin
        for (w = 0; w < 4; w = w + 1) begin
            t1 = rec1_lwe[w] & s4_same2[SAME_LIVE0];
            t2 = rec2_lwe[w] & s4_same3[SAME_LIVE0];
            t3 = rec3_lwe[w] & s4_same4[SAME_LIVE0];
            way_valid = s4_live0[45*w];
            lfree0[w] = t1 ? ~rec1_lnew : t2 ? ~rec2_lnew : t3 ? ~rec3_lnew : ~way_valid;
            lplace[w] = way_valid & ~(t1 | t2 | t3) & live_equal[w];

            t1 = rec1_lwe[4 + w] & s4_same2[SAME_LIVE1];
            t2 = rec2_lwe[4 + w] & s4_same3[SAME_LIVE1];
            t3 = rec3_lwe[4 + w] & s4_same4[SAME_LIVE1];
            way_valid = s4_live1[45*w];
            lfree1[w] = t1 ? ~rec1_lnew : t2 ? ~rec2_lnew : t3 ? ~rec3_lnew : ~way_valid;
            lplace[4 + w] = way_valid & ~(t1 | t2 | t3) & live_equal[4 + w];
        end
        lplace[23:8] = stash_valid & stash_equal;

        fwd1 = s4_same2[SAME_KEY] & rec1_lany;
        fwd2 = s4_same3[SAME_KEY] & rec2_lany;
        fwd3 = s4_same4[SAME_KEY] & rec3_lany;
    end

    // Build the done view in stage 4
    reg [11:0] dmeta0, dmeta1;
    reg [7:0]  dhit, dyoung;
    reg [14:0] stamp_old0, stamp_next0, stamp_old1, stamp_next1;
    reg        young_r1, young_r2, young_r3;
    reg        dfwd1, dfwd2, dfwd3;
    reg        e1, e2, e3;
    reg [14:0] entry_stamp;
    /* verilator lint_off UNUSEDSIGNAL */
    // Only the top bit of the youth sum is used.
    reg [14:0] entry_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [3:0]  rank0_way, rank1_way;

    always @(*) begin
        young_r1 = s4_linger_high | (s4_linger_low > (s4_now[2:0] - rec1_now[2:0]));
        young_r2 = s4_linger_high | (s4_linger_low > (s4_now[2:0] - rec2_now[2:0]));
        young_r3 = s4_linger_high | (s4_linger_low > (s4_now[2:0] - rec3_now[2:0]));

        for (w = 0; w < 4; w = w + 1) begin
            dmeta0[w] = s4_done0[72*w];
            dmeta0[4 + 2*w +: 2] = s4_done0[72*w + 1 +: 2];
            dmeta1[w] = s4_done1[72*w];
            dmeta1[4 + 2*w +: 2] = s4_done1[72*w + 1 +: 2];
        end
        if (rec1_dwe & s4_same2[SAME_DONE0])
            dmeta0 = rec1_meta0;
        else if (rec2_dwe & s4_same3[SAME_DONE0])
            dmeta0 = rec2_meta0;
        else if (rec3_dwe & s4_same4[SAME_DONE0])
            dmeta0 = rec3_meta0;
        if (rec1_dwe & s4_same2[SAME_DONE1])
            dmeta1 = rec1_meta1;
        else if (rec2_dwe & s4_same3[SAME_DONE1])
            dmeta1 = rec2_meta1;
        else if (rec3_dwe & s4_same4[SAME_DONE1])
            dmeta1 = rec3_meta1;

        for (w = 0; w < 4; w = w + 1) begin
            e1 = rec1_dsel[w] & s4_same2[SAME_DONE0];
            e2 = rec2_dsel[w] & s4_same3[SAME_DONE0];
            e3 = rec3_dsel[w] & s4_same4[SAME_DONE0];
            entry_stamp = s4_done0[72*w + 57 +: 15];
            entry_sum   = entry_stamp + s4_young_offset;
            dyoung[w]  = e1 ? young_r1 : e2 ? young_r2 : e3 ? young_r3 : ~entry_sum[14];
            dhit[w]    = ~(e1 | e2 | e3) & dmeta0[w] & dyoung[w] & done_equal[w];

            e1 = rec1_dsel[4 + w] & s4_same2[SAME_DONE1];
            e2 = rec2_dsel[4 + w] & s4_same3[SAME_DONE1];
            e3 = rec3_dsel[4 + w] & s4_same4[SAME_DONE1];
            entry_stamp = s4_done1[72*w + 57 +: 15];
            entry_sum   = entry_stamp + s4_young_offset;
            dyoung[4 + w] = e1 ? young_r1 : e2 ? young_r2 : e3 ? young_r3 : ~entry_sum[14];
            dhit[4 + w]   = ~(e1 | e2 | e3) & dmeta1[w] & dyoung[4 + w] & done_equal[4 + w];
        end

        // Only a way that no record wrote can hold rank 0, and rank 1 only
        // when three records in a row wrote the bucket.
        rank0_way = rank_is(dmeta0, 2'd0);
        rank1_way = rank_is(dmeta0, 2'd1);
        stamp_old0  = 15'd0;
        stamp_next0 = 15'd0;
        for (w = 0; w < 4; w = w + 1) begin
            stamp_old0  = stamp_old0  | ({15{rank0_way[w]}} & s4_done0[72*w + 57 +: 15]);
            stamp_next0 = stamp_next0 | ({15{rank1_way[w]}} & s4_done0[72*w + 57 +: 15]);
        end
        if ((|rec1_dsel[3:0]) & s4_same2[SAME_DONE0] & (|rec2_dsel[3:0]) & s4_same3[SAME_DONE0] &
            (|rec3_dsel[3:0]) & s4_same4[SAME_DONE0])
            stamp_next0 = rec3_now;

        rank0_way = rank_is(dmeta1, 2'd0);
        rank1_way = rank_is(dmeta1, 2'd1);
        stamp_old1  = 15'd0;
        stamp_next1 = 15'd0;
        for (w = 0; w < 4; w = w + 1) begin
            stamp_old1  = stamp_old1  | ({15{rank0_way[w]}} & s4_done1[72*w + 57 +: 15]);
            stamp_next1 = stamp_next1 | ({15{rank1_way[w]}} & s4_done1[72*w + 57 +: 15]);
        end
        if ((|rec1_dsel[7:4]) & s4_same2[SAME_DONE1] & (|rec2_dsel[7:4]) & s4_same3[SAME_DONE1] &
            (|rec3_dsel[7:4]) & s4_same4[SAME_DONE1])
            stamp_next1 = rec3_now;

        // A done entry that a record wrote for this key stays for at least
        // four more inserts, so it cannot have been replaced yet.
        dfwd1 = s4_same2[SAME_KEY] & (|rec1_dsel);
        dfwd2 = s4_same3[SAME_KEY] & (|rec2_dsel);
        dfwd3 = s4_same4[SAME_KEY] & (|rec3_dsel);
    end

    // Register the views for stage 5
    reg        s5_lfwd, s5_lfwd_new;
    reg [2:0]  s5_lany;
    reg [10:0] s5_fwd_slot;
    reg [23:0] s5_fwd_place, s5_lplace;
    reg [87:0] s5_way_slot;
    reg [3:0]  s5_lfree0, s5_lfree1;
    reg [11:0] s5_dmeta0, s5_dmeta1;
    reg [7:0]  s5_dhit, s5_dyoung;
    reg        s5_dfwd, s5_dfwd_hit;
    reg [15:0] s5_dfwd_count;
    reg        s5_dfwd_abort;
    reg [135:0] s5_way_result;
    reg [14:0] s5_stamp_old0, s5_stamp_next0, s5_stamp_old1, s5_stamp_next1;
    reg        s5_young_b;

    always @(posedge clk) begin
        s5_lfree0 <= lfree0;
        s5_lfree1 <= lfree1;
        s5_lfwd   <= fwd1 | fwd2 | fwd3;
        s5_lfwd_new <= fwd1 ? rec1_lnew : fwd2 ? rec2_lnew : rec3_lnew;
        s5_lany     <= {|lplace[23:8], |lplace[7:4], |lplace[3:0]};
        s5_lplace <= lplace;
        if (fwd1) begin
            s5_fwd_slot  <= rec1_lslot;
            s5_fwd_place <= rec1_lwe;
        end else if (fwd2) begin
            s5_fwd_slot  <= rec2_lslot;
            s5_fwd_place <= rec2_lwe;
        end else begin
            s5_fwd_slot  <= rec3_lslot;
            s5_fwd_place <= rec3_lwe;
        end

        s5_dmeta0 <= dmeta0;
        s5_dmeta1 <= dmeta1;
        s5_dhit   <= dhit;
        s5_dyoung <= dyoung;
        s5_dfwd     <= dfwd1 | dfwd2 | dfwd3;
        s5_dfwd_hit <= dfwd1 ? young_r1 : dfwd2 ? young_r2 : dfwd3 & young_r3;
        if (dfwd1) begin
            s5_dfwd_count <= rec1_count;
            s5_dfwd_abort <= rec1_abort;
        end else if (dfwd2) begin
            s5_dfwd_count <= rec2_count;
            s5_dfwd_abort <= rec2_abort;
        end else begin
            s5_dfwd_count <= rec3_count;
            s5_dfwd_abort <= rec3_abort;
        end
        s5_stamp_old0  <= stamp_old0;
        s5_stamp_next0 <= stamp_next0;
        s5_stamp_old1  <= stamp_old1;
        s5_stamp_next1 <= stamp_next1;
        s5_young_b     <= s4_linger_high | (s4_linger_low > (s4_now[2:0] - s5_now[2:0]));
    end

    // Keep way slots and done results for stage 5
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_way_capture
            always @(posedge clk) begin
                s5_way_slot[11*g +: 11]         <= s4_live0[45*g + 32 +: 11];
                s5_way_slot[11*(4 + g) +: 11]   <= s4_live1[45*g + 32 +: 11];
                s5_way_result[17*g +: 17]       <= s4_done0[72*g + 40 +: 17];
                s5_way_result[17*(4 + g) +: 17] <= s4_done1[72*g + 40 +: 17];
            end
        end
    endgenerate

    // Supply free slots
    reg [10:0] slot_buffer [0:3];
    reg [1:0]  buffer_head, buffer_tail;
    reg [2:0]  buffer_count;
    wire       slot_ready = buffer_count != 3'd0;
    wire [10:0] slot_next = slot_buffer[buffer_head];

    // Apply the live write of the operation one ahead
    wire s5_find   = s5_valid & s5_keyed & (s5_op == OP_FIND || s5_op == OP_SPARE);
    wire s5_insert = s5_valid & s5_keyed & (s5_op == OP_INSERT);
    wire s5_delete = s5_valid & s5_keyed & (s5_op == OP_DELETE);
    wire s5_scrub  = s5_valid & ~s5_keyed & ~s5_init;

    wire live_fwd = s5_same1[SAME_KEY] & rec1_lany;

    // The stash slot is read a cycle after the compare. An entry that matched
    // can only change by a record of the same key, which takes precedence.
    reg [10:0] table_slot;

    always @(*) begin
        table_slot = 11'd0;
        for (i = 0; i < 8; i = i + 1)
            table_slot = table_slot | ({11{s5_lplace[i]}} & s5_way_slot[11*i +: 11]);
        for (i = 0; i < 16; i = i + 1)
            table_slot = table_slot | ({11{s5_lplace[8 + i]}} & stash_slot[11*i +: 11]);
    end

    wire        live_hit  = live_fwd ? rec1_lnew : s5_lfwd ? s5_lfwd_new : |s5_lany;
    wire [10:0] hit_slot  = live_fwd ? rec1_lslot : s5_lfwd ? s5_fwd_slot : table_slot;
    wire [23:0] hit_place = live_fwd ? rec1_lwe : s5_lfwd ? s5_fwd_place : s5_lplace;

    reg [3:0]  free0, free1;
    reg [15:0] stash_free;
    reg        to_table1, full0, room;
    reg [23:0] new_place;

    always @(*) begin
        for (w = 0; w < 4; w = w + 1) begin
            free0[w] = (rec1_lwe[w] & s5_same1[SAME_LIVE0]) ? ~rec1_lnew : s5_lfree0[w];
            free1[w] = (rec1_lwe[4 + w] & s5_same1[SAME_LIVE1]) ? ~rec1_lnew : s5_lfree1[w];
        end
        for (i = 0; i < 16; i = i + 1)
            stash_free[i] = rec1_lwe[8 + i] ? ~rec1_lnew : ~stash_valid[i];

        // Pick the bucket with fewer valid ways, table 0 on a tie
        to_table1 = count4(free1) > count4(free0);
        full0 = ~|free0;
        room  = to_table1 | ~full0 | (|stash_free);
        if (to_table1)
            new_place = {16'd0, lowest4(free1), 4'd0};
        else if (~full0)
            new_place = {20'd0, lowest4(free0)};
        else
            new_place = {lowest16(stash_free), 8'd0};
    end

    // Apply the done write of the operation one ahead
    wire b_meta0 = rec1_dwe & s5_same1[SAME_DONE0];
    wire b_meta1 = rec1_dwe & s5_same1[SAME_DONE1];
    wire [7:0] b_entry = rec1_dsel & {{4{s5_same1[SAME_DONE1]}}, {4{s5_same1[SAME_DONE0]}}};
    wire [11:0] meta0 = b_meta0 ? rec1_meta0 : s5_dmeta0;
    wire [11:0] meta1 = b_meta1 ? rec1_meta1 : s5_dmeta1;
    wire [7:0]  young = (b_entry & {8{s5_young_b}}) | (~b_entry & s5_dyoung);
    wire [7:0]  live  = {meta1[3:0], meta0[3:0]} & young;
    wire        b_same_done = s5_same1[SAME_KEY] & (|rec1_dsel);

    wire done_hit = HAS_DONE &&
                    ((|(s5_dhit & ~b_entry)) | (b_same_done ? s5_young_b : s5_dfwd_hit));
    reg [16:0] table_result;

    always @(*) begin
        table_result = 17'd0;
        for (i = 0; i < 8; i = i + 1)
            table_result = table_result | ({17{s5_dhit[i]}} & s5_way_result[17*i +: 17]);
    end

    wire [15:0] done_count = b_same_done ? rec1_count : s5_dfwd ? s5_dfwd_count : table_result[15:0];
    wire        done_abort = b_same_done ? rec1_abort : s5_dfwd ? s5_dfwd_abort : table_result[16];

    // Compare the oldest entries of the two buckets, table 0 on a tie. An
    // insert one ahead into a bucket moves its rank 1 entry to rank 0.
    /* verilator lint_off UNUSEDSIGNAL */
    // Only the sign bits of the differences are used.
    wire [14:0] diff_old_old  = s5_stamp_old1  - s5_stamp_old0;
    wire [14:0] diff_old_next = s5_stamp_old1  - s5_stamp_next0;
    wire [14:0] diff_next_old = s5_stamp_next1 - s5_stamp_old0;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        b_insert0 = |b_entry[3:0];
    wire        b_insert1 = |b_entry[7:4];
    wire        evict_table0 = b_insert0 ? ~diff_old_next[14] :
                               b_insert1 ? ~diff_next_old[14] : ~diff_old_old[14];

    // Decide
    wire d_hit    = (s5_find | s5_insert) & live_hit;
    wire d_done   = (s5_find | s5_insert) & ~live_hit & done_hit;
    wire d_try    = s5_insert & ~live_hit & ~done_hit;
    wire d_new    = d_try & slot_ready & room;
    wire d_noslot = d_try & ~slot_ready;
    wire d_full   = d_try & slot_ready & ~room;
    wire d_freed  = s5_delete & live_hit;
    wire d_miss   = s5_delete & ~live_hit;
    wire d_dins   = HAS_DONE && d_freed && s5_record;

    // Insert a done entry into the rank 0 way of the less loaded bucket, table
    // 0 on a tie. That way is free whenever the bucket has a free way, because
    // live ways always hold the highest ranks. When both buckets are full, the
    // older of the two rank 0 entries is replaced.
    reg        dfull0, dfull1, d_early, pick1;
    reg [3:0]  victim0, victim1;
    reg [11:0] meta_next0, meta_next1;
    reg [7:0]  dsel_next;

    always @(*) begin
        dfull0  = &live[3:0];
        dfull1  = &live[7:4];
        d_early = d_dins & dfull0 & dfull1;
        pick1   = (dfull0 & dfull1) ? ~evict_table0 : (count4(live[7:4]) < count4(live[3:0]));
        victim0 = rank_is(meta0, 2'd0);
        victim1 = rank_is(meta1, 2'd0);

        if (s5_scrub) begin
            meta_next0 = {meta0[11:4], live[3:0]};
            meta_next1 = {meta1[11:4], live[7:4]};
        end else if (pick1) begin
            meta_next0 = meta0;
            meta_next1 = meta_rotate(meta1) | {8'd0, victim1};
        end else begin
            meta_next0 = meta_rotate(meta0) | {8'd0, victim0};
            meta_next1 = meta1;
        end
        dsel_next = {8{d_dins}} & (pick1 ? {victim1, 4'd0} : {4'd0, victim0});
    end

    // Record the decision for the write stage
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rec1_lnew  <= 1'b0;
            rec1_lany  <= 1'b0;
            rec1_lwe   <= 24'd0;
            rec1_push  <= 1'b0;
            rec1_dwe   <= 1'b0;
            rec1_dsel  <= 8'd0;
            rec1_keyed <= 1'b0;
        end else begin
            rec1_lnew  <= d_new;
            rec1_lany  <= d_new | d_freed;
            rec1_push  <= d_freed;
            rec1_dsel  <= dsel_next;
            rec1_keyed <= s5_valid & s5_keyed;
            if (s5_init) begin
                rec1_lwe <= 24'h0000FF;
                rec1_dwe <= 1'b1;
            end else begin
                rec1_lwe <= d_new ? new_place : d_freed ? hit_place : 24'd0;
                rec1_dwe <= d_dins | s5_scrub;
            end
        end
    end

    always @(posedge clk) begin
        rec1_lslot <= d_new ? slot_next : hit_slot;
        rec1_meta0 <= s5_init ? META_INIT : meta_next0;
        rec1_meta1 <= s5_init ? META_INIT : meta_next1;
        rec1_count <= s5_count;
        rec1_abort <= s5_abort;
        rec1_now   <= s5_now;
        rec1_crc   <= s5_crc;
        rec1_peer  <= s5_peer;
    end

    // Age the records
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rec2_lany <= 1'b0;
            rec2_lwe  <= 24'd0;
            rec2_dwe  <= 1'b0;
            rec2_dsel <= 8'd0;
            rec3_lany <= 1'b0;
            rec3_lwe  <= 24'd0;
            rec3_dwe  <= 1'b0;
            rec3_dsel <= 8'd0;
        end else begin
            rec2_lany <= rec1_lany;
            rec2_lwe  <= rec1_lwe;
            rec2_dwe  <= rec1_dwe;
            rec2_dsel <= rec1_dsel;
            rec3_lany <= rec2_lany;
            rec3_lwe  <= rec2_lwe;
            rec3_dwe  <= rec2_dwe;
            rec3_dsel <= rec2_dsel;
        end
    end

    always @(posedge clk) begin
        rec2_lnew  <= rec1_lnew;  rec3_lnew  <= rec2_lnew;
        rec2_lslot <= rec1_lslot; rec3_lslot <= rec2_lslot;
        rec2_meta0 <= rec1_meta0; rec3_meta0 <= rec2_meta0;
        rec2_meta1 <= rec1_meta1; rec3_meta1 <= rec2_meta1;
        rec2_count <= rec1_count; rec3_count <= rec2_count;
        rec2_abort <= rec1_abort; rec3_abort <= rec2_abort;
        rec2_now   <= rec1_now;   rec3_now   <= rec2_now;
    end

    // Write the stash
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_stash
            always @(posedge clk or posedge rst) begin
                if (rst)
                    stash_valid[g] <= 1'b0;
                else if (rec1_lwe[8 + g])
                    stash_valid[g] <= rec1_lnew;
            end

            always @(posedge clk)
                if (rec1_lwe[8 + g] & rec1_lnew) begin
                    stash_key[40*g +: 40]  <= {rec1_peer, rec1_crc};
                    stash_slot[11*g +: 11] <= rec1_lslot;
                end
        end
    endgenerate

    // Return the result
    always @(posedge clk or posedge rst) begin
        if (rst)
            res_valid <= 1'b0;
        else
            res_valid <= s5_valid & s5_keyed;
    end

    always @(posedge clk) begin
        res_kind   <= d_new ? K_NEW : d_hit ? K_HIT : d_done ? K_DONE : d_freed ? K_FREED : K_DROP;
        res_reason <= d_noslot ? R_NOSLOT : d_full ? R_FULL : R_MISS;
        res_slot   <= d_new ? slot_next : hit_slot;
        res_count  <= done_count;
        res_abort  <= done_abort;
        res_peer   <= s5_peer;
        res_rpc    <= s5_rpc;
        res_tag    <= s5_tag;
    end

    // Count a cycle behind the decision
    reg ev_full, ev_noslot, ev_miss, ev_early;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ev_full         <= 1'b0;
            ev_noslot       <= 1'b0;
            ev_miss         <= 1'b0;
            ev_early        <= 1'b0;
            cnt_drop_full   <= 16'd0;
            cnt_drop_noslot <= 16'd0;
            cnt_delete_miss <= 16'd0;
            cnt_early_evict <= 16'd0;
        end else begin
            ev_full   <= d_full;
            ev_noslot <= d_noslot;
            ev_miss   <= d_miss;
            ev_early  <= d_early;
            cnt_drop_full   <= cnt_drop_full   + {15'd0, ev_full};
            cnt_drop_noslot <= cnt_drop_noslot + {15'd0, ev_noslot};
            cnt_delete_miss <= cnt_delete_miss + {15'd0, ev_miss};
            cnt_early_evict <= cnt_early_evict + {15'd0, ev_early};
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            stash_used <= 5'd0;
            stash_peak <= 5'd0;
        end else begin
            stash_used <= count16(stash_valid);
            if (stash_used > stash_peak)
                stash_peak <= stash_used;
        end
    end

    // Hand out unused slots from a counter and freed ones from a FIFO
    (* no_rw_check *) reg [10:0] free_mem [0:2047];
    reg [11:0] fresh_next;
    reg [11:0] free_wr, free_rd;
    reg [10:0] free_rdata;
    reg        fill_pending, fill_fresh;
    reg [10:0] fill_slot;

    wire fresh_left = ~fresh_next[11];
    wire fifo_ready = free_wr != free_rd;
    wire fetch = (fresh_left | fifo_ready) & ({1'b0, buffer_count} + {3'd0, fill_pending} <= 4'd2);

    always @(posedge clk) begin
        if (rec1_push)
            free_mem[free_wr[10:0]] <= rec1_lslot;
        free_rdata <= free_mem[free_rd[10:0]];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fresh_next   <= 12'd0;
            free_wr      <= 12'd0;
            free_rd      <= 12'd0;
            fill_pending <= 1'b0;
            fill_fresh   <= 1'b0;
            buffer_head  <= 2'd0;
            buffer_tail  <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            if (rec1_push)
                free_wr <= free_wr + 12'd1;
            fill_pending <= fetch;
            fill_fresh   <= fresh_left;
            if (fetch & fresh_left)
                fresh_next <= fresh_next + 12'd1;
            if (fetch & ~fresh_left)
                free_rd <= free_rd + 12'd1;
            if (fill_pending)
                buffer_tail <= buffer_tail + 2'd1;
            if (d_new)
                buffer_head <= buffer_head + 2'd1;
            buffer_count <= buffer_count + {2'd0, fill_pending} - {2'd0, d_new};
        end
    end

    always @(posedge clk) begin
        fill_slot <= fresh_next[10:0];
        if (fill_pending)
            slot_buffer[buffer_tail] <= fill_fresh ? fill_slot : free_rdata;
    end

    // Count free slots a cycle behind the decision
    reg taken, returned;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            taken      <= 1'b0;
            returned   <= 1'b0;
            free_slots <= 12'd2048;
        end else begin
            taken      <= d_new;
            returned   <= d_freed;
            free_slots <= free_slots - {11'd0, taken} + {11'd0, returned};
        end
    end

endmodule
