// Inbound engine

`include "hv_defs.vh"

module hv_inbound (
    input  wire                core_clk,
    input  wire                core_rst,

    // events from the inbound lookup
    input  wire                ev_valid,
    input  wire [215:0]        ev_data,

    // registers and time
    input  wire [7:0]          cfg_unscheduled,
    input  wire [7:0]          cfg_grant_window,
    input  wire [15:0]         cfg_rx_inactivity,
    input  wire [15:0]         tick_now,

    // control queues of the four ports
    output reg                 cq_valid,
    output reg  [1:0]          cq_port,
    output reg  [`HV_CQ_W-1:0] cq_entry,
    input  wire [3:0]          cq_full,

    // completions
    output reg                 cm_valid,
    output reg  [`HV_CM_W-1:0] cm_record,
    input  wire                cm_full,

    // payload mover
    output reg                 pl_valid,
    output reg  [`HV_PL_W-1:0] pl_command,
    input  wire                pl_full,

    // grant scheduler
    output reg                 gs_valid,
    output reg  [10:0]         gs_slot,
    output reg  [1:0]          gs_port,
    output reg  [15:0]         gs_remaining,
    output reg  [15:0]         gs_grant,
    output reg  [15:0]         gs_base,
    output reg                 gs_eligible,
    input  wire                gs_full,

    // receive timer wheel
    output reg                 tm_valid,
    output reg  [10:0]         tm_slot,
    output reg  [7:0]          tm_gen,
    output reg  [15:0]         tm_deadline,
    input  wire                tm_full,

    // slot release to the lookup and done table
    output reg                 rel_valid,
    output reg  [10:0]         rel_slot,
    output reg  [39:0]         rel_key,
    output reg  [15:0]         rel_count,
    output reg                 rel_abort,
    input  wire                rel_full,

    // counters
    output reg  [31:0]         cnt_beyond,
    output reg  [31:0]         cnt_malformed,
    output reg  [31:0]         cnt_stale,
    output reg  [31:0]         cnt_cq_lost,
    output reg  [31:0]         cnt_cm_lost,
    output reg  [31:0]         cnt_pl_lost,
    output reg  [31:0]         cnt_gs_lost,
    output reg  [31:0]         cnt_tm_lost,
    output reg  [31:0]         cnt_rel_lost
);

    // event record
    localparam E_KIND        = 0;
    localparam E_SLOT        = 3;
    localparam E_PORT        = 14;
    localparam E_ACK_PORT    = 16;
    localparam E_PEER        = 18;
    localparam E_FLAGS       = 26;
    localparam E_RPC         = 34;
    localparam E_IDX         = 66;
    localparam E_LENGTH      = 82;
    localparam E_FIFO_HANDLE = 93;
    localparam E_MSG_PKTS    = 102;
    localparam E_MSG_BYTES   = 118;
    localparam E_BUFFER      = 142;
    localparam E_QUEUE       = 158;
    localparam E_VALUE       = 161;
    localparam E_GEN         = 177;
    localparam E_OUTCOME     = 185;
    localparam E_REJECT      = 186;
    localparam E_OFFSET      = 187;
    localparam E_WIDTH       = 211;

    localparam [2:0] K_DATA        = 3'd1;
    localparam [2:0] K_INSERT      = 3'd2;
    localparam [2:0] K_INSERT_DATA = 3'd3;
    localparam [2:0] K_GRANT       = 3'd4;
    localparam [2:0] K_TIMER       = 3'd5;
    localparam [2:0] K_DONE_HIT    = 3'd6;
    localparam [2:0] K_NO_SLOT     = 3'd7;

    // slot record, one RAM word per slot
    localparam F_LIVE      = 0;
    localparam F_DONE      = F_LIVE + 1;
    localparam F_ABORT     = F_DONE + 1;
    localparam F_PEER      = F_ABORT + 1;
    localparam F_RPC       = F_PEER + 8;
    localparam F_PORT      = F_RPC + 32;
    localparam F_QUEUE     = F_PORT + 2;
    localparam F_BASE      = F_QUEUE + 3;
    localparam F_BITMAP    = F_BASE + 16;
    localparam F_MSG_PKTS  = F_BITMAP + 128;
    localparam F_MSG_BYTES = F_MSG_PKTS + 16;
    localparam F_GRANT     = F_MSG_BYTES + 24;
    localparam F_UNACKED   = F_GRANT + 16;
    localparam F_GEN       = F_UNACKED + 3;
    localparam F_EXPIRIES  = F_GEN + 8;
    localparam F_BUFFER    = F_EXPIRIES + 3;
    localparam F_MOVER_SEQ = F_BUFFER + 16;
    localparam RECORD_W    = F_MOVER_SEQ + 16;

    // Stop elaboration if the event outgrows its port, or if base and bitmap
    // stop being neighbours, which the PM merge relies on.
    generate
        if (F_BITMAP != F_BASE + 16 || E_WIDTH > 216) begin : layout_error
            hv_inbound_layout_mismatch error_layout();
        end
    endgenerate

    // the 8th new packet and the 4th expiry
    localparam [2:0] UNACKED_LAST = 3'd7;
    localparam [2:0] EXPIRY_LAST  = 3'd3;

    // kind flags carried down the pipeline
    localparam T_STATE    = 0;
    localparam T_DATA     = 1;
    localparam T_INSERT   = 2;
    localparam T_GRANT    = 3;
    localparam T_TIMER    = 4;
    localparam T_DONE_HIT = 5;
    localparam T_PLACE    = 6;

    function [6:0] kind_flags;
        input       valid;
        input [2:0] kind;
        begin
            kind_flags = 7'd0;
            if (valid) begin
                kind_flags[T_STATE]    = kind >= K_DATA && kind <= K_TIMER;
                kind_flags[T_DATA]     = kind == K_DATA || kind == K_INSERT_DATA;
                kind_flags[T_INSERT]   = kind == K_INSERT || kind == K_INSERT_DATA;
                kind_flags[T_GRANT]    = kind == K_GRANT;
                kind_flags[T_TIMER]    = kind == K_TIMER;
                kind_flags[T_DONE_HIT] = kind == K_DONE_HIT;
                kind_flags[T_PLACE]    = kind == K_DATA || kind == K_INSERT_DATA ||
                                         kind == K_DONE_HIT || kind == K_NO_SLOT;
            end
        end
    endfunction

    // Ring positions at or above p. Built from the compares of the high three
    // and the low four bits, two LUTs deep, where Yosys would give each
    // position a carry chain of its own.
    function [127:0] at_or_above;
        input [6:0] p;
        integer i;
        reg [7:0]  high_above, high_same;
        reg [15:0] low_at_or_above;
        begin
            for (i = 0; i < 8; i = i + 1) begin
                high_above[i] = i[2:0] > p[6:4];
                high_same[i]  = i[2:0] == p[6:4];
            end
            for (i = 0; i < 16; i = i + 1)
                low_at_or_above[i] = i[3:0] >= p[3:0];
            for (i = 0; i < 128; i = i + 1)
                at_or_above[i] = high_above[i / 16] | (high_same[i / 16] & low_at_or_above[i % 16]);
        end
    endfunction

    // ring positions at or below p, built the same way
    function [127:0] at_or_below;
        input [6:0] p;
        integer i;
        reg [7:0]  high_below, high_same;
        reg [15:0] low_at_or_below;
        begin
            for (i = 0; i < 8; i = i + 1) begin
                high_below[i] = i[2:0] < p[6:4];
                high_same[i]  = i[2:0] == p[6:4];
            end
            for (i = 0; i < 16; i = i + 1)
                low_at_or_below[i] = i[3:0] <= p[3:0];
            for (i = 0; i < 128; i = i + 1)
                at_or_below[i] = high_below[i / 16] | (high_same[i / 16] & low_at_or_below[i % 16]);
        end
    endfunction

    // Window tests against a base that N2 may still move by up to one ring
    // turn. The flags compare the high part of idx, and of idx - W, with the
    // old high part and the two above it.
    function [6:0] ahead_flags;
        input [8:0] idx_high;
        input [9:0] reach_high;
        input [8:0] high;
        begin
            ahead_flags[0] = idx_high == high;
            ahead_flags[1] = idx_high == high + 9'd1;
            ahead_flags[2] = idx_high == high + 9'd2;
            ahead_flags[3] = idx_high < high;
            ahead_flags[4] = reach_high[9] | (reach_high[8:0] < high);
            ahead_flags[5] = ~reach_high[9] & (reach_high[8:0] == high);
            ahead_flags[6] = ~reach_high[9] & (reach_high[8:0] == high + 9'd1);
        end
    endfunction

    // {below base + W, behind, in window} against the base {high + carry,
    // zero}, given ring >= zero and (idx - W)[6:0] < zero
    function [2:0] window_pick;
        input [6:0] flags;
        input       past;
        input       reach_under;
        input       carry;
        reg         same, next, under;
        begin
            same  = carry ? flags[1] : flags[0];
            next  = carry ? flags[2] : flags[1];
            under = carry ? flags[3] | flags[0] : flags[3];
            window_pick[0] = past ? same : next;
            window_pick[1] = under | (same & ~past);
            window_pick[2] = (carry ? flags[4] | flags[5] : flags[4]) |
                             ((carry ? flags[6] : flags[5]) & reach_under);
        end
    endfunction

    function [2:0] window_test;
        input [6:0] flags;
        input [6:0] ring;
        input [6:0] reach_low;
        input       carry;
        input [6:0] zero;
        begin
            window_test = window_pick(flags, ring >= zero, reach_low < zero, carry);
        end
    endfunction

    // Write one ring position of a stored bitmap. Positions hold the
    // received flag XOR bit 7 of the packet index they stand for.
    function [127:0] mark_received;
        input [127:0] map;
        input [127:0] position;
        input         value;
        begin
            mark_received = (map & ~position) | (position & {128{value}});
        end
    endfunction

    // Expand a ring position given as one-hot group of eight and one-hot
    // place in the group. The write of an accepted bit then fans out from
    // 16 group signals instead of one.
    function [127:0] ring_positions;
        input [15:0] group;
        input [7:0]  place;
        integer r;
        begin
            for (r = 0; r < 128; r = r + 1)
                ring_positions[r] = group[r / 8] & place[r % 8];
        end
    endfunction

    // the ring positions 4q + offset of a bitmap, for a lookup cut in two
    function [31:0] every_fourth;
        input [127:0] map;
        input [1:0]   offset;
        integer q;
        begin
            for (q = 0; q < 32; q = q + 1)
                every_fourth[q] = map[4 * q + {30'd0, offset}];
        end
    endfunction

    // tests of an event against an older record
    localparam C_LIVE         = 0;
    localparam C_BELOW_LENGTH = 1;
    localparam C_GEN_MATCH    = 2;
    localparam C_LAST_EXPIRY  = 3;
    localparam C_ACK_DUE      = 4;
    localparam C_SAME_LENGTH  = 5;

    function [5:0] chain_tests;
        input [15:0]         idx;
        input [23:0]         bytes;
        input [7:0]          gen;
        input [RECORD_W-1:0] record;
        begin
            chain_tests[C_LIVE]         = record[F_LIVE];
            chain_tests[C_BELOW_LENGTH] = idx < record[F_MSG_PKTS +: 16];
            chain_tests[C_GEN_MATCH]    = gen == record[F_GEN +: 8];
            chain_tests[C_LAST_EXPIRY]  = record[F_EXPIRIES +: 3] == EXPIRY_LAST;
            chain_tests[C_ACK_DUE]      = record[F_UNACKED +: 3] == UNACKED_LAST;
            chain_tests[C_SAME_LENGTH]  = bytes == record[F_MSG_BYTES +: 24];
        end
    endfunction

    // pipeline state, declared ahead of the slot compares
    reg [6:0]   pm_kind, ex_kind, n1_kind, n2_kind, dc_kind;
    reg [215:0] pm_ev, ex_ev, n1_ev, n2_ev, dc_ev;

    wire [10:0] pm_slot = pm_ev[E_SLOT +: 11];
    wire [10:0] ex_slot = ex_ev[E_SLOT +: 11];
    wire [10:0] n1_slot = n1_ev[E_SLOT +: 11];
    wire [10:0] n2_slot = n2_ev[E_SLOT +: 11];
    wire [10:0] dc_slot = dc_ev[E_SLOT +: 11];

    reg [RECORD_W-1:0] n1_exec, n1_settled, n2_exec, n2_record, dc_record, h1_record;
    reg [143:0]        h2_norm;

    // free positions and grant flag of the record in N1, and N2 results,
    // that PM and EX read
    reg [127:0] n1_free_above, n1_free_below;
    reg         n1_regrant;
    reg         n2_found_above, n2_found_any, n2_regrant;
    reg [5:0]   n2_history_hit, n1_history_hit;
    reg [6:0]   n2_hole_above, n2_hole_any;
    reg [8:0]   n2_high_up;
    wire        n2_carry;
    wire [6:0]  n2_zero, n2_p;
    wire [15:0] n2_newbase, n2_grant_kept;
    wire [127:0] n2_above_hole;
    reg  [127:0] dc_above_base;

    // slots and grants written in the last cycles
    reg [3:0]  history_state;
    reg [43:0] history_slot;
    reg [79:0] history_grant;

    // ---------------------------------------------------------------
    // RA: capture the event and address the slot RAM

    reg         ra_valid;
    reg [215:0] ra_ev;

    always @(posedge core_clk) begin
        ra_valid <= ev_valid & ~core_rst;
        ra_ev    <= ev_data;
    end

    wire [6:0]  ra_kind     = kind_flags(ra_valid, ra_ev[E_KIND +: 3]);
    wire [10:0] ra_slot     = ra_ev[E_SLOT +: 11];
    wire [15:0] ra_msg_pkts = ra_ev[E_MSG_PKTS +: 16];

    // start a new slot with min(U, msg_pkts)
    wire [15:0] ra_unscheduled = {8'd0, cfg_unscheduled};
    wire [15:0] ra_grant_init  = ra_msg_pkts < ra_unscheduled ? ra_msg_pkts : ra_unscheduled;

    // Compare two cycles early for the merge in RD. Each flag names the
    // stage that the older event will have reached when this one is in RD.
    reg rd_merge_n1, rd_merge_n2, rd_merge_dc, rd_merge_h1;

    always @(posedge core_clk) begin
        rd_merge_n1 <= ra_kind[T_STATE] & ex_kind[T_STATE] & (ra_slot == ex_slot);
        rd_merge_n2 <= ra_kind[T_STATE] & n1_kind[T_STATE] & (ra_slot == n1_slot);
        rd_merge_dc <= ra_kind[T_STATE] & n2_kind[T_STATE] & (ra_slot == n2_slot);
        rd_merge_h1 <= ra_kind[T_STATE] & dc_kind[T_STATE] & (ra_slot == dc_slot);
    end

    wire [RECORD_W-1:0] ram_data;
    wire                wr_en;
    wire [10:0]         wr_slot;
    wire [RECORD_W-1:0] wr_record;

    hv_inbound_ram #(
        .WIDTH     (RECORD_W),
        .DEPTH     (`HV_SLOTS),
        .ABITS     (11),
        .EBR_LIMIT (36)
    ) slot_ram (
        .clk     (core_clk),
        .rd_addr (ra_slot),
        .rd_data (ram_data),
        .wr_en   (wr_en),
        .wr_addr (wr_slot),
        .wr_data (wr_record)
    );

    // ---------------------------------------------------------------
    // RD: RAM data arrives, find older events of the same slot

    reg [6:0]   rd_kind;
    reg [215:0] rd_ev;
    reg [15:0]  rd_grant_init;
    reg [16:0]  rd_v;

    always @(posedge core_clk) begin
        rd_kind       <= core_rst ? 7'd0 : ra_kind;
        rd_ev         <= ra_ev;
        rd_grant_init <= ra_grant_init;
        rd_v          <= {1'b0, ra_ev[E_IDX +: 16]} - {9'd0, cfg_grant_window};
    end

    wire [10:0] rd_slot = rd_ev[E_SLOT +: 11];
    wire [6:0]  rd_ring = rd_ev[E_IDX +: 7];

    // Cut the bit lookups of the records bound for DC, H1 and H2 to 32
    // candidates while they are in N1, N2 and DC. The one in N1 still holds
    // its bitmap XOR bit 7 of its base.
    reg [31:0] rd_dc_pick, rd_h1_pick, rd_h2_pick;
    reg        rd_dc_turn;

    always @(posedge core_clk) begin
        rd_dc_pick <= every_fourth(n1_settled[F_BITMAP +: 128], ra_ev[E_IDX +: 2]);
        rd_dc_turn <= n1_settled[F_BASE + 7];
        rd_h1_pick <= every_fourth(n2_record[F_BITMAP +: 128], ra_ev[E_IDX +: 2]);
        rd_h2_pick <= every_fourth(dc_record[F_BITMAP +: 128], ra_ev[E_IDX +: 2]);
    end

    // Each flag names the stage that the older event will have reached when
    // this one is in PM, or in EX for pm_hit_a1.
    reg                pm_hit_a1, pm_hit_n1, pm_hit_n2, pm_hit_dc, pm_hit_h1, pm_hit_h2;
    reg                pm_merged_hit;
    reg [RECORD_W-1:0] pm_merged, pm_ram;
    reg [31:0]         pm_ram_pick;
    reg                pm_dc_bit, pm_h1_bit, pm_h2_bit;
    reg [15:0]         pm_grant_init;
    reg [16:0]         pm_v;
    reg [6:0]          pm_a3_flags;
    reg [31:0]         pm_a3_pick;
    reg                pm_a3_turn;
    reg [127:0]        pm_upto_ring, pm_upto_reach;

    always @(posedge core_clk) begin
        pm_kind       <= core_rst ? 7'd0 : rd_kind;
        pm_ev         <= rd_ev;
        pm_grant_init <= rd_grant_init;
        pm_v          <= rd_v;
        pm_ram        <= ram_data;
        pm_hit_a1     <= rd_kind[T_STATE] & pm_kind[T_STATE] & (rd_slot == pm_slot);
        pm_hit_n1     <= rd_kind[T_STATE] & ex_kind[T_STATE] & (rd_slot == ex_slot);
        pm_hit_n2     <= rd_merge_n1;
        pm_hit_dc     <= rd_merge_n2;
        pm_hit_h1     <= rd_merge_dc;
        pm_hit_h2     <= rd_merge_h1;
    end

    // Merge the records that will sit in N2 to H2 while this event is in PM.
    // The one bound for DC is still being normalized, and its executed copy
    // serves for the carried fields.
    always @(posedge core_clk) begin
        pm_merged_hit <= rd_merge_n1 | rd_merge_n2 | rd_merge_dc | rd_merge_h1;
        pm_merged     <= rd_merge_n1 ? n1_settled :
                         rd_merge_n2 ? n2_exec :
                         rd_merge_dc ? dc_record : h1_record;
    end

    // Finish the ring-bit lookups of the records bound for DC, H1 and H2,
    // and cut the RAM word down to 32 candidates.
    wire [127:0] ram_map = ram_data[F_BITMAP +: 128];

    always @(posedge core_clk) begin
        pm_ram_pick <= every_fourth(ram_map, rd_ring[1:0]);
        pm_dc_bit   <= rd_dc_pick[rd_ring[6:2]] ^ rd_dc_turn;
        pm_h1_bit   <= rd_h1_pick[rd_ring[6:2]];
        pm_h2_bit   <= rd_h2_pick[rd_ring[6:2]];
    end

    // The record now in N1 is normalized in N2 while this event is in PM,
    // and in DC when it reaches EX. Compare with its old base here. Its
    // bitmap does not change in N2.
    wire [127:0] n1_map_now = n1_settled[F_BITMAP +: 128];

    always @(posedge core_clk) begin
        pm_a3_flags <= ahead_flags(rd_ev[E_IDX + 7 +: 9], rd_v[16:7], n1_exec[F_BASE + 7 +: 9]);
        pm_a3_pick  <= every_fourth(n1_map_now, rd_ring[1:0]);
        pm_a3_turn  <= n1_exec[F_BASE + 7];
    end

    // Compare with the grants that are registers one stage early, each
    // named after the grant that it stands for in PM.
    wire [15:0] rd_idx = rd_ev[E_IDX +: 16];

    reg [4:0] pm_below_history;
    reg       pm_below_a3_exec, pm_insert_fits;

    always @(posedge core_clk) begin
        pm_below_history <= {rd_idx < history_grant[63:48], rd_idx < history_grant[47:32],
                             rd_idx < history_grant[31:16], rd_idx < history_grant[15:0],
                             rd_idx < dc_record[F_GRANT +: 16]};
        pm_below_a3_exec <= rd_idx < n1_exec[F_GRANT +: 16];
        pm_insert_fits   <= rd_idx[15:7] == 9'd0 && rd_idx < rd_grant_init &&
                            rd_idx < rd_ev[E_MSG_PKTS +: 16];
    end

    // masks for the hole tests against the record that will be in N2
    always @(posedge core_clk) begin
        pm_upto_ring  <= at_or_below(rd_ring);
        pm_upto_reach <= at_or_below(rd_v[6:0]);
    end

    // ---------------------------------------------------------------
    // PM: carried fields, and the written state for EX
    //
    // A1, A2 and A3 are the events one, two and three cycles ahead of this
    // one in the pipeline. EX takes base and bitmap from the youngest of
    // them that has been normalized (A2 in N2, A3 in DC) or else from the
    // newest written record, and adds the new bit of A1. PM prepares the
    // window and grant tests against each of those sources.

    reg         n1_accept, n1_new;
    reg [15:0]  n1_ring_group;
    reg [7:0]   n1_ring_place;

    // The accepted bit reaches the record in N1, from one register for
    // every eight ring positions.
    reg [15:0]   n1_accept_group;
    reg          n1_accept_value;
    wire [127:0] n1_accept_ring = ring_positions(n1_accept_group, n1_ring_place);

    // youngest older record for the carried fields
    wire [RECORD_W-1:0] pm_chain = pm_hit_n1 ? n1_settled : pm_merged_hit ? pm_merged : pm_ram;

    // youngest written base and bitmap
    wire [143:0] pm_norm = pm_hit_dc ? dc_record[F_BASE +: 144] :
                           pm_hit_h1 ? h1_record[F_BASE +: 144] :
                           pm_hit_h2 ? h2_norm : pm_ram[F_BASE +: 144];

    wire [15:0] pm_idx   = pm_ev[E_IDX +: 16];
    wire [7:0]  pm_gen   = pm_ev[E_GEN +: 8];
    wire [23:0] pm_bytes = pm_ev[E_MSG_BYTES +: 24];
    wire [6:0]  pm_ring  = pm_idx[6:0];
    wire        pm_data  = pm_kind[T_DATA];
    wire [6:0]  ex_ring  = ex_ev[E_IDX +: 7];

    // stored bit of the ring position, and whether the packet was received
    wire pm_ram_bit = pm_ram_pick[pm_ring[6:2]];
    wire pm_bit     = pm_hit_dc ? pm_dc_bit :
                      pm_hit_h1 ? pm_h1_bit :
                      pm_hit_h2 ? pm_h2_bit : pm_ram_bit;
    wire pm_seen    = pm_bit ^ pm_idx[7];

    // test every candidate record, then pick
    wire [5:0] pm_tests_a2     = chain_tests(pm_idx, pm_bytes, pm_gen, n1_settled);
    wire [5:0] pm_tests_merged = chain_tests(pm_idx, pm_bytes, pm_gen, pm_merged);
    wire [5:0] pm_tests_ram    = chain_tests(pm_idx, pm_bytes, pm_gen, pm_ram);
    wire [5:0] pm_tests        = pm_hit_n1 ? pm_tests_a2 : pm_merged_hit ? pm_tests_merged : pm_tests_ram;

    wire near_zero = pm_idx[15:7] == 9'd0;

    // window and reach against the written base
    wire [6:0] pm_written_flags = ahead_flags(pm_idx[15:7], pm_v[16:7], pm_norm[15:7]);
    wire [2:0] pm_written_test  = window_test(pm_written_flags, pm_ring, pm_v[6:0], 1'b0, pm_norm[6:0]);

    // The written grants are exact. The records in H1 and H2 are the last
    // two written, so their grants head the history.
    wire [4:0] below_history = pm_below_history;

    wire below_dc    = pm_idx < dc_record[F_GRANT +: 16];
    wire below_h1    = below_history[0];
    wire below_h2    = below_history[1];
    wire below_ram   = pm_idx < pm_ram[F_GRANT +: 16];
    wire below_written = pm_hit_dc ? below_dc :
                         pm_hit_h1 ? below_h1 :
                         pm_hit_h2 ? below_h2 : below_ram;

    // The record now in N2 is in DC when this event is in EX. Test against
    // each hole, then pick.
    wire [2:0] pm_a3_above = window_test(pm_a3_flags, pm_ring, pm_v[6:0], 1'b0, n2_hole_above);
    wire [2:0] pm_a3_any   = window_test(pm_a3_flags, pm_ring, pm_v[6:0], 1'b1, n2_hole_any);
    wire [2:0] pm_a3_none  = window_test(pm_a3_flags, pm_ring, pm_v[6:0], 1'b1, n2_p);
    wire [2:0] pm_a3_test  = n2_found_above ? pm_a3_above : n2_found_any ? pm_a3_any : pm_a3_none;

    wire pm_a3_bit = pm_a3_pick[pm_ring[6:2]] ^ pm_a3_turn ^ pm_idx[7];

    // Compare with the grants that N2 picks from, then pick, to keep the
    // 16-bit compares off the EX loop.
    wire below_a3_kept = n2_history_hit[0] ? below_dc :
                         n2_history_hit[1] ? below_history[0] :
                         n2_history_hit[2] ? below_history[1] :
                         n2_history_hit[3] ? below_history[2] :
                         n2_history_hit[4] ? below_history[3] :
                         n2_history_hit[5] ? below_history[4] : pm_below_a3_exec;
    wire below_a3      = n2_kind[T_INSERT] ? pm_below_a3_exec :
                         n2_regrant        ? pm_a3_test[2] : below_a3_kept;

    // the same for the record in N1, which is in N2 when this event is in EX
    wire below_a2_exec = pm_idx < n1_exec[F_GRANT +: 16];
    wire below_a2_kept = n1_history_hit[0] ? below_a3 :
                         n1_history_hit[1] ? below_dc :
                         n1_history_hit[2] ? below_history[0] :
                         n1_history_hit[3] ? below_history[1] :
                         n1_history_hit[4] ? below_history[2] :
                         n1_history_hit[5] ? below_history[3] : below_a2_exec;

    // Accept against the record in DC or a written one, without and with a
    // raise in A1. EX only picks.
    wire accept_a3_plain    = pm_a3_test[0] & below_a3;
    wire accept_a3_raised   = pm_a3_test[0] & pm_a3_test[2];
    wire accept_old_plain   = pm_written_test[0] & below_written;
    wire accept_old_raised  = pm_written_test[0] & pm_written_test[2];

    // older records of the slot in N1: the one in N2, the one in DC and the
    // four written before, where they will be when it reaches N2
    integer k;
    always @(*) begin
        n1_history_hit[0] = n1_kind[T_STATE] & n2_kind[T_STATE] & (n1_slot == n2_slot);
        n1_history_hit[1] = n1_kind[T_STATE] & dc_kind[T_STATE] & (n1_slot == dc_slot);
        for (k = 2; k < 6; k = k + 1)
            n1_history_hit[k] = n1_kind[T_STATE] & history_state[k - 2] &
                                (n1_slot == history_slot[11 * (k - 2) +: 11]);
    end

    // The record in N1 gets its holes in this cycle. A free position at or
    // below the ring of this packet, or of idx - W, tells how each compares
    // with the hole without waiting for it.
    wire [127:0] n1_free = n1_free_above | n1_free_below;

    reg [RECORD_W-1:0] ex_older;
    reg [15:0]         ex_written_base;
    reg [127:0]        ex_written_map;
    reg                ex_written_behind, ex_a3_behind, ex_written_bit, ex_a3_bit;
    reg                ex_a2_below, ex_a2_plain_reach, ex_other_plain, ex_other_raised, ex_old_common;
    reg [6:0]          ex_a2_flags;
    reg                ex_a2_bit, ex_a2_at_or_past_p, ex_a2_reach_under_p;
    reg                ex_free_to_ring, ex_free_to_ring_above, ex_free_to_reach, ex_free_to_reach_above;
    reg                ex_hit_a2, ex_hit_a3;
    reg                ex_insert_accept, ex_data_plain, ex_fresh_map;
    reg                ex_old_gen_match, ex_old_last_expiry, ex_old_ack_due, ex_old_same_length;
    reg [7:0]          ex_old_gen_inc;
    reg [15:0]         ex_ring_group;
    reg [7:0]          ex_ring_place;
    reg                ex_hit_n1;
    reg [15:0]         ex_grant_init;

    always @(posedge core_clk) begin
        ex_kind             <= core_rst ? 7'd0 : pm_kind;
        ex_ev               <= pm_ev;
        ex_grant_init       <= pm_grant_init;
        ex_older            <= pm_chain;
        ex_written_base     <= pm_norm[15:0];
        ex_written_map      <= pm_norm[143:16];
        ex_written_behind   <= pm_written_test[1];
        ex_written_bit      <= pm_seen;
        ex_a3_behind        <= pm_a3_test[1];
        ex_a3_bit           <= pm_a3_bit;
        ex_a2_below         <= n1_kind[T_INSERT] ? below_a2_exec : below_a2_kept;
        ex_a2_plain_reach   <= n1_regrant & ~n1_kind[T_INSERT];
        ex_other_plain      <= pm_hit_n2 ? accept_a3_plain : accept_old_plain;
        ex_other_raised     <= pm_hit_n2 ? accept_a3_raised : accept_old_raised;
        ex_old_common       <= pm_tests[C_BELOW_LENGTH] & pm_tests[C_SAME_LENGTH] & pm_tests[C_LIVE];
        ex_a2_flags         <= ahead_flags(pm_idx[15:7], pm_v[16:7], n1_exec[F_BASE + 7 +: 9]);
        ex_a2_bit           <= (n1_exec[F_BITMAP + pm_ring] ^ n1_exec[F_BASE + 7] ^ pm_idx[7]) |
                               (n1_accept & (pm_ring == n1_ev[E_IDX +: 7]));
        ex_a2_at_or_past_p  <= pm_ring >= n1_exec[F_BASE +: 7];
        ex_a2_reach_under_p <= pm_v[6:0] < n1_exec[F_BASE +: 7];
        ex_free_to_ring        <= |(n1_free & pm_upto_ring);
        ex_free_to_ring_above  <= |(n1_free_above & pm_upto_ring);
        ex_free_to_reach       <= |(n1_free & pm_upto_reach);
        ex_free_to_reach_above <= |(n1_free_above & pm_upto_reach);
        ex_hit_a2           <= pm_hit_n1;
        ex_hit_a3           <= pm_hit_n2;
        ex_insert_accept    <= ~core_rst & pm_data & pm_kind[T_INSERT] & pm_insert_fits;
        ex_data_plain       <= ~core_rst & pm_data & ~pm_kind[T_INSERT];
        ex_fresh_map        <= pm_kind[T_INSERT];
        ex_old_same_length  <= pm_tests[C_SAME_LENGTH];
        ex_old_gen_match    <= pm_tests[C_GEN_MATCH];
        ex_old_gen_inc      <= pm_chain[F_GEN +: 8] + 8'd1;
        ex_old_last_expiry  <= pm_tests[C_LAST_EXPIRY];
        ex_old_ack_due      <= pm_tests[C_ACK_DUE];
        ex_ring_group       <= 16'd1 << pm_ring[6:3];
        ex_ring_place       <= 8'd1 << pm_ring[2:0];
        ex_hit_n1           <= pm_hit_a1;
    end

    // ---------------------------------------------------------------
    // EX: the short loop

    reg         n1_new_gen, n1_ack, n1_expiry, n1_probe;
    reg [7:0]   n1_gen_inc;
    reg [15:0]  n1_mover_seq;
    reg         ex_a1_gen_match, ex_a1_last_expiry, ex_a1_ack_due;
    reg         ex_a1_same_length, ex_a1_equal, ex_a1_common, ex_a1_fresh_ok;
    reg [15:0]  mover_seq;

    // count the packet in N1 one cycle late
    wire [15:0] mover_now = mover_seq + {15'd0, n1_new};

    // Settle the fields that EX leaves open. Counters, generation and mover
    // sequence are applied one stage late to keep them off the loop, and so
    // is the accepted bit.
    //
    // A packet with ACK_REQ takes a new generation and clears the expiry
    // count even as a duplicate, because the timeout probe of a sender that
    // waits at its grant is one. It is applied here, not in new_gen, to keep
    // it out of the tests that EX prepares behind accept.
    wire n1_rearm = n1_new_gen | n1_probe;

    always @(*) begin
        n1_settled = n1_exec;
        n1_settled[F_BITMAP +: 128]   = mark_received(n1_exec[F_BITMAP +: 128], n1_accept_ring, n1_accept_value);
        n1_settled[F_UNACKED +: 3]    = n1_ack ? 3'd0 : n1_exec[F_UNACKED +: 3] + {2'd0, n1_new};
        n1_settled[F_GEN +: 8]        = n1_rearm ? n1_gen_inc : n1_exec[F_GEN +: 8];
        n1_settled[F_EXPIRIES +: 3]   = n1_rearm ? 3'd0 : n1_exec[F_EXPIRIES +: 3] + {2'd0, n1_expiry};
        n1_settled[F_MOVER_SEQ +: 16] = n1_new ? n1_mover_seq : n1_exec[F_MOVER_SEQ +: 16];
    end

    wire        ex_insert = ex_kind[T_INSERT];
    wire        is_data   = ex_kind[T_DATA];

    // take the carried fields from A1 when it hits
    wire [RECORD_W-1:0] ex_chain = ex_hit_n1 ? n1_settled : ex_older;

    wire       c_live     = ex_chain[F_LIVE];
    wire [2:0] c_unacked  = ex_chain[F_UNACKED +: 3];
    wire [7:0] c_gen      = ex_chain[F_GEN +: 8];
    wire [2:0] c_expiries = ex_chain[F_EXPIRIES +: 3];
    wire [7:0] c_gen_inc  = ex_hit_n1 ? n1_settled[F_GEN +: 8] + 8'd1 : ex_old_gen_inc;

    // window tests against the record normalized in N2, for each hole
    wire [2:0] a2_test_above = window_pick(ex_a2_flags, ex_free_to_ring_above, ~ex_free_to_reach_above, 1'b0);
    wire [2:0] a2_test_any   = window_pick(ex_a2_flags, ex_free_to_ring, ~ex_free_to_reach, 1'b1);
    wire [2:0] a2_test_none  = window_pick(ex_a2_flags, ex_a2_at_or_past_p, ex_a2_reach_under_p, 1'b1);
    wire       a2_behind     = n2_found_above ? a2_test_above[1] :
                               n2_found_any   ? a2_test_any[1] : a2_test_none[1];

    // Pick the youngest normalized source. N2 leaves the bitmap as it is,
    // so the record there gives its bitmap from a register and only its
    // base from the hole. From here to N2 the bitmap is held XOR bit 7 of
    // base, which reads as received at or above base and as free below it,
    // so a carry past the ring end inverts it.
    wire [15:0]  source_base   = ex_hit_a2 ? n2_newbase :
                                 ex_hit_a3 ? dc_record[F_BASE +: 16] : ex_written_base;
    wire [127:0] source_map    = ex_hit_a2 ? n2_exec[F_BITMAP +: 128] ^ {128{n2_carry}} :
                                 ex_hit_a3 ? dc_record[F_BITMAP +: 128] ^ {128{dc_record[F_BASE + 7]}} :
                                             ex_written_map ^ {128{ex_written_base[7]}};
    wire         source_behind = ex_hit_a2 ? a2_behind : ex_hit_a3 ? ex_a3_behind : ex_written_behind;
    wire         source_bit    = ex_hit_a2 ? ex_a2_bit : ex_hit_a3 ? ex_a3_bit : ex_written_bit;

    // merge A1
    wire fresh_a1 = ex_hit_n1 & n1_kind[T_INSERT];
    wire add_a1   = ex_hit_n1 & n1_new;
    wire restart  = ex_insert | fresh_a1;

    // The bitmap and base take their own copy of the insert flag, so that
    // its flop can sit with the record muxes, away from the accept logic.
    wire restart_map = ex_fresh_map | fresh_a1;

    wire [15:0]  base_in   = restart_map ? 16'd0 : source_base;
    wire [127:0] a1_ring   = ring_positions(add_a1 ? n1_ring_group : 16'd0, n1_ring_place);
    wire         a1_value  = ~n1_ev[E_IDX + 7];
    wire [127:0] map_in    = ex_fresh_map ? 128'd0 :
                             fresh_a1     ? n1_settled[F_BITMAP +: 128] :
                                            mark_received(source_map, a1_ring, a1_value ^ base_in[7]);
    wire         bit_in    = ex_insert ? 1'b0 :
                             fresh_a1  ? n1_accept & ex_a1_equal : source_bit | (add_a1 & ex_a1_equal);
    wire         behind  = ~restart & source_behind;
    wire         live    = ex_insert | c_live;

    // A packet whose message length differs from the slot's is malformed and
    // leaves no trace but its count and a drop command.
    wire same_length  = ex_insert | (ex_hit_n1 ? ex_a1_same_length : ex_old_same_length);
    wire malformed    = is_data & live & ~same_length;
    wire well         = is_data & live & same_length;

    // A raise in A1 sets the grant to base + W from the source base, where
    // the base of A1 itself ends. Only the tests against N2 are formed here,
    // and the rest comes ready from PM.
    wire raise_a1     = ex_hit_n1 & n1_regrant;
    wire a2_reach     = raise_a1 | ex_a2_plain_reach;
    wire common       = ex_hit_n1 ? ex_a1_common : ex_old_common;

    // decide for each hole, then pick
    wire accept_above = a2_test_above[0] & (a2_reach ? a2_test_above[2] : ex_a2_below);
    wire accept_any   = a2_test_any[0] & (a2_reach ? a2_test_any[2] : ex_a2_below);
    wire accept_none  = a2_test_none[0] & (a2_reach ? a2_test_none[2] : ex_a2_below);
    wire accept_a2    = n2_found_above ? accept_above : n2_found_any ? accept_any : accept_none;
    wire accept_other = raise_a1 ? ex_other_raised : ex_other_plain;

    wire accept = ex_insert_accept | (is_data & fresh_a1 & ex_a1_fresh_ok) |
                  (ex_data_plain & ~fresh_a1 & common & (ex_hit_a2 ? accept_a2 : accept_other));
    wire is_new      = accept & ~bit_in;
    wire duplicate   = well & (behind | (accept & bit_in));
    wire beyond      = well & ~behind & ~accept;
    wire dead        = is_data & ~live;
    wire ack_request = well & ex_ev[E_FLAGS + `HV_FLAG_ACK_REQ];

    // Timer expiry of the current generation. A probe one cycle ahead has
    // taken a new generation, so an expiry right behind it is stale.
    wire expiry       = ex_kind[T_TIMER] & live & (ex_hit_n1 ? ex_a1_gen_match & ~n1_probe : ex_old_gen_match);
    wire expire_abort = expiry & (ex_hit_n1 ? ex_a1_last_expiry : ex_old_last_expiry);
    wire expire_ack   = expiry & ~expire_abort;

    // the raise itself is formed in N2 from the normalized base
    wire regrant = ex_kind[T_GRANT] & live;

    wire [2:0] unacked_in = ex_insert ? 3'd0 : c_unacked;
    wire       ack_due    = ~ex_insert & (ex_hit_n1 ? ex_a1_ack_due : ex_old_ack_due);
    wire       ack_exec   = (is_new & ack_due) | ack_request | duplicate | regrant | expire_ack;

    // Re-arm after an expiry with the same generation, so that an expiry
    // voided at DC leaves nothing behind for the next user of the slot.
    wire new_gen = ex_insert | is_new;
    wire arm     = new_gen | expire_ack;

    // Keep the 16 group selects, so that synthesis does not fold accept
    // into each of the 256 LUTs of the free positions.
    (* keep *) wire [15:0] accept_group = accept ? ex_ring_group : 16'd0;
    wire [127:0] accept_ring = ring_positions(accept_group, ex_ring_place);

    // build the executed record
    reg [RECORD_W-1:0] ex_record;
    always @(*) begin
        ex_record = ex_chain;
        if (ex_insert) begin
            ex_record[F_PEER +: 8]         = ex_ev[E_PEER +: 8];
            ex_record[F_RPC +: 32]         = ex_ev[E_RPC +: 32];
            ex_record[F_PORT +: 2]         = ex_ev[E_ACK_PORT +: 2];
            ex_record[F_QUEUE +: 3]        = ex_ev[E_QUEUE +: 3];
            ex_record[F_MSG_PKTS +: 16]    = ex_ev[E_MSG_PKTS +: 16];
            ex_record[F_MSG_BYTES +: 24]   = ex_ev[E_MSG_BYTES +: 24];
            ex_record[F_BUFFER +: 16]      = ex_ev[E_BUFFER +: 16];
            ex_record[F_GRANT +: 16]       = ex_grant_init;
            ex_record[F_DONE]              = 1'b0;
            ex_record[F_ABORT]             = 1'b0;
            ex_record[F_MOVER_SEQ +: 16]   = mover_now - 16'd1;
        end
        if (ex_kind[T_DONE_HIT])
            ex_record[F_MOVER_SEQ +: 16]   = mover_now - 16'd1;
        ex_record[F_LIVE]                  = live & ~expire_abort;
        ex_record[F_ABORT]                 = ex_record[F_ABORT] | expire_abort;
        ex_record[F_BASE +: 16]            = base_in;
        ex_record[F_BITMAP +: 128]         = map_in;
        ex_record[F_UNACKED +: 3]          = unacked_in;
    end

    // Test the event now in PM against what this one leaves behind, so that
    // its loop sees single flags instead of 16-bit compares.
    wire [7:0]  older_gen   = ex_older[F_GEN +: 8];

    wire next_below_length = ex_insert ? pm_idx < ex_ev[E_MSG_PKTS +: 16] :
                             ex_hit_n1 ? pm_idx < n1_settled[F_MSG_PKTS +: 16] :
                                         pm_idx < ex_older[F_MSG_PKTS +: 16];
    wire next_gen_match    = ex_hit_n1 ? (new_gen ? pm_gen == c_gen_inc : pm_gen == c_gen) :
                                         (new_gen ? pm_gen == ex_old_gen_inc : pm_gen == older_gen);
    wire next_same_length  = ex_insert ? pm_bytes == ex_ev[E_MSG_BYTES +: 24] :
                             ex_hit_n1 ? pm_bytes == n1_settled[F_MSG_BYTES +: 24] :
                                         pm_bytes == ex_older[F_MSG_BYTES +: 24];

    wire [2:0] expiries_next    = c_expiries + 3'd1;
    wire       next_last_expiry = ~new_gen & (expiry ? expiries_next == EXPIRY_LAST :
                                                       c_expiries == EXPIRY_LAST);
    wire [2:0] unacked_next     = unacked_in + 3'd1;
    wire       next_ack_due     = ~ack_exec & (is_new ? unacked_next == UNACKED_LAST :
                                                        unacked_in == UNACKED_LAST);

    // mark ring positions at or above base for the hole search
    //
    // Take the mark from the source, as the base itself comes late.
    wire [127:0] ex_above_base = restart_map ? {128{1'b1}} :
                                 ex_hit_a2   ? n2_above_hole :
                                 ex_hit_a3   ? dc_above_base : at_or_above(ex_written_base[6:0]);

    reg         n1_well, n1_malformed;
    reg         n1_dead, n1_beyond, n1_abort, n1_arm;

    always @(posedge core_clk) begin
        if (core_rst)
            mover_seq <= 16'd0;
        else
            mover_seq <= mover_now;

        ex_a1_gen_match    <= next_gen_match;
        ex_a1_last_expiry  <= next_last_expiry;
        ex_a1_ack_due      <= next_ack_due;
        ex_a1_same_length  <= next_same_length;
        ex_a1_common       <= next_below_length & next_same_length & live & ~expire_abort;
        ex_a1_fresh_ok     <= near_zero & (pm_idx < ex_grant_init) & next_below_length & next_same_length;
        ex_a1_equal        <= pm_ring == ex_ring;

        n1_kind       <= core_rst ? 7'd0 : ex_kind;
        n1_ev         <= ex_ev;
        n1_exec       <= ex_record;
        // free positions for the hole search, the accepted one taken out
        n1_free_above <= ~map_in & ex_above_base & ~accept_ring;
        n1_free_below <= map_in & ~ex_above_base & ~accept_ring;
        n1_accept     <= core_rst ? 1'b0 : accept;
        n1_accept_group <= accept_group;
        n1_accept_value <= ex_ev[E_IDX + 7] == base_in[7];
        n1_new        <= core_rst ? 1'b0 : is_new;
        n1_new_gen    <= core_rst ? 1'b0 : new_gen;
        n1_probe      <= core_rst ? 1'b0 : ack_request;
        n1_ack        <= core_rst ? 1'b0 : ack_exec;
        n1_expiry     <= core_rst ? 1'b0 : expiry;
        n1_gen_inc    <= c_gen_inc;
        n1_mover_seq  <= mover_now;
        n1_ring_group <= ex_ring_group;
        n1_ring_place <= ex_ring_place;
        n1_well       <= core_rst ? 1'b0 : well;
        n1_malformed  <= core_rst ? 1'b0 : malformed;
        n1_beyond     <= core_rst ? 1'b0 : beyond;
        n1_dead       <= core_rst ? 1'b0 : dead;
        n1_abort      <= core_rst ? 1'b0 : expire_abort;
        n1_regrant    <= core_rst ? 1'b0 : regrant;
        n1_arm        <= core_rst ? 1'b0 : arm;
    end

    // ---------------------------------------------------------------
    // N1: write the accepted bit, find the first hole at or after base

    wire [15:0]  n1_pkts    = n1_settled[F_MSG_PKTS +: 16];
    wire [8:0]   n1_high    = n1_settled[F_BASE + 7 +: 9];
    wire [8:0]   n1_high_up = n1_high + 9'd1;
    wire         n1_found_above, n1_found_any;
    wire [6:0]   n1_hole_above, n1_hole_any;

    hv_inbound_ffs hole_above (
        .vec   (n1_free_above),
        .found (n1_found_above),
        .index (n1_hole_above)
    );

    hv_inbound_ffs hole_any (
        .vec   (n1_free_below),
        .found (n1_found_any),
        .index (n1_hole_any)
    );

    // The new base is {high, hole} or {high + 1, hole}, so N2 needs no adder
    // for it. The raise limit msg_pkts - W is compared here the same way.
    wire [16:0] n1_limit = {1'b0, n1_pkts} - {9'd0, cfg_grant_window};

    reg         n2_well, n2_malformed;
    reg         n2_dead, n2_beyond, n2_ack, n2_abort, n2_arm, n2_new, n2_probe;
    reg [15:0]  n2_reach_low, n2_reach_high;
    reg         n2_short_low, n2_short_high, n2_edge_low, n2_edge_high;
    reg [6:0]   n2_limit_low;
    reg         n2_end_low, n2_end_high;

    always @(posedge core_clk) begin
        n2_kind        <= core_rst ? 7'd0 : n1_kind;
        n2_ev          <= n1_ev;
        n2_exec        <= n1_settled;
        n2_new         <= core_rst ? 1'b0 : n1_new;
        n2_well        <= core_rst ? 1'b0 : n1_well;
        n2_malformed   <= core_rst ? 1'b0 : n1_malformed;
        n2_beyond      <= core_rst ? 1'b0 : n1_beyond;
        n2_dead        <= core_rst ? 1'b0 : n1_dead;
        n2_ack         <= core_rst ? 1'b0 : n1_ack;
        n2_abort       <= core_rst ? 1'b0 : n1_abort;
        n2_regrant     <= core_rst ? 1'b0 : n1_regrant;
        n2_arm         <= core_rst ? 1'b0 : n1_arm;
        n2_probe       <= core_rst ? 1'b0 : n1_probe;
        n2_found_above <= n1_found_above;
        n2_found_any   <= n1_found_any;
        n2_hole_above  <= n1_hole_above;
        n2_hole_any    <= n1_hole_any;
        n2_high_up     <= n1_high_up;
        n2_reach_low   <= {n1_high, 7'd0} + {8'd0, cfg_grant_window};
        n2_reach_high  <= {n1_high_up, 7'd0} + {8'd0, cfg_grant_window};
        n2_short_low   <= ~n1_limit[16] & (n1_high < n1_limit[15:7]);
        n2_short_high  <= ~n1_limit[16] & (n1_high_up < n1_limit[15:7]);
        n2_edge_low    <= ~n1_limit[16] & (n1_high == n1_limit[15:7]);
        n2_edge_high   <= ~n1_limit[16] & (n1_high_up == n1_limit[15:7]);
        n2_limit_low   <= n1_limit[6:0];
        n2_end_low     <= n1_pkts[15:7] == n1_high;
        n2_end_high    <= n1_pkts[15:7] == n1_high_up;

        n2_history_hit <= n1_history_hit;
    end

    // ---------------------------------------------------------------
    // N2: advance base, test done, raise

    wire [127:0] n2_map   = n2_exec[F_BITMAP +: 128];
    wire [15:0]  n2_base  = n2_exec[F_BASE +: 16];
    wire [15:0]  n2_pkts  = n2_exec[F_MSG_PKTS +: 16];
    assign       n2_p     = n2_base[6:0];

    // ring position of the new base, and whether it passed the ring end
    assign n2_carry = ~n2_found_above;
    assign n2_zero  = n2_found_above ? n2_hole_above :
                      n2_found_any   ? n2_hole_any : n2_p;

    assign n2_above_hole = at_or_above(n2_zero);
    assign n2_newbase    = {n2_carry ? n2_high_up : n2_base[15:7], n2_zero};
    wire         n2_used       = n2_pkts != 16'd0;
    wire         n2_done       = n2_used & (n2_carry ? n2_end_high : n2_end_low) & (n2_zero == n2_pkts[6:0]);

    // A raise sets the grant to min(msg_pkts, base + W) from the new base.
    wire        n2_below_limit = n2_zero < n2_limit_low;
    wire        n2_short = n2_carry ? n2_short_high | (n2_edge_high & n2_below_limit) :
                                      n2_short_low | (n2_edge_low & n2_below_limit);
    wire [15:0] n2_reach = (n2_carry ? n2_reach_high : n2_reach_low) + {9'd0, n2_zero};
    wire [15:0] n2_raise = n2_short ? n2_reach : n2_pkts;

    // Take the grant of the youngest older record of the slot written in the
    // last six cycles, because the carried copy misses a raise that was
    // still in flight when this event left PM.
    wire [15:0] n2_grant_older = n2_history_hit[0] ? dc_record[F_GRANT +: 16] :
                                 n2_history_hit[1] ? history_grant[15:0] :
                                 n2_history_hit[2] ? history_grant[31:16] :
                                 n2_history_hit[3] ? history_grant[47:32] :
                                 n2_history_hit[4] ? history_grant[63:48] :
                                 n2_history_hit[5] ? history_grant[79:64] : n2_exec[F_GRANT +: 16];
    assign      n2_grant_kept  = n2_kind[T_INSERT] ? n2_exec[F_GRANT +: 16] : n2_grant_older;
    wire [15:0] n2_grant       = (n2_regrant & ~n2_done) ? n2_raise : n2_grant_kept;

    always @(*) begin
        n2_record = n2_exec;
        n2_record[F_BASE +: 16]    = n2_newbase;
        n2_record[F_BITMAP +: 128] = n2_map ^ {128{n2_base[7]}};
        n2_record[F_GRANT +: 16]   = n2_grant;
        n2_record[F_DONE]          = n2_done;
        n2_record[F_LIVE]          = n2_exec[F_LIVE] & ~n2_done;
    end

    reg        dc_well, dc_malformed;
    reg        dc_new, dc_dead, dc_beyond, dc_ack, dc_abort, dc_regrant, dc_arm, dc_probe;

    always @(posedge core_clk) begin
        dc_kind      <= core_rst ? 7'd0 : n2_kind;
        dc_ev        <= n2_ev;
        dc_record    <= n2_record;
        dc_above_base <= n2_above_hole;
        dc_new       <= core_rst ? 1'b0 : n2_new;
        dc_well      <= core_rst ? 1'b0 : n2_well;
        dc_malformed <= core_rst ? 1'b0 : n2_malformed;
        dc_beyond    <= core_rst ? 1'b0 : n2_beyond;
        dc_dead      <= core_rst ? 1'b0 : n2_dead;
        dc_ack       <= core_rst ? 1'b0 : n2_ack;
        dc_abort     <= core_rst ? 1'b0 : n2_abort;
        dc_regrant   <= core_rst ? 1'b0 : n2_regrant;
        dc_arm       <= core_rst ? 1'b0 : n2_arm;
        dc_probe     <= core_rst ? 1'b0 : n2_probe;
    end

    // ---------------------------------------------------------------
    // DC: decisions, outputs and write-back

    wire [7:0]   dc_peer     = dc_record[F_PEER +: 8];
    wire [31:0]  dc_rpc      = dc_record[F_RPC +: 32];
    wire [1:0]   dc_port     = dc_record[F_PORT +: 2];
    wire [15:0]  dc_base     = dc_record[F_BASE +: 16];
    wire [15:0]  dc_msg_pkts = dc_record[F_MSG_PKTS +: 16];
    wire [127:0] dc_map      = dc_record[F_BITMAP +: 128];
    wire [15:0]  dc_grant    = dc_record[F_GRANT +: 16];
    wire         dc_done     = dc_record[F_DONE];

    // A ring position at or above base stands for a packet in the turn of
    // base, and one below it for a packet in the next turn.
    wire [127:0] dc_received = dc_map ^ {128{dc_base[7]}} ^ ~dc_above_base;

    // complete only on the packet that fills the last hole
    wire complete = dc_new & dc_done;

    // A timer or grant event that trails the completing packet closely still
    // saw a live slot in EX. Drop its effects here, where done is known, and
    // so the arm of a trailing probe.
    wire void_event = (dc_kind[T_TIMER] | dc_kind[T_GRANT]) & dc_done;
    wire abort      = dc_abort & ~dc_done;
    wire ack        = (dc_ack & ~void_event) | complete;
    wire raise      = dc_regrant & ~void_event;

    assign wr_en     = dc_kind[T_STATE];
    assign wr_slot   = dc_slot;
    assign wr_record = dc_record;

    // written grants for the N2 history
    always @(posedge core_clk) begin
        h1_record     <= dc_record;
        h2_norm       <= h1_record[F_BASE +: 144];
        history_state <= {history_state[2:0], ~core_rst & dc_kind[T_STATE]};
        history_slot  <= {history_slot[32:0], dc_slot};
        history_grant <= {history_grant[63:0], dc_grant};
    end

    // A data event that finds the message done or aborted is answered like a
    // done-table hit, also when it trailed the completing packet too closely
    // to see the slot freed. The completing packet gives the same entry. Done
    // is taken from the normalized base, which is exact even where the
    // carried flags are not.
    wire final_ack = dc_kind[T_DATA] & (dc_done | (dc_dead & dc_record[F_ABORT]));
    wire stale     = dc_dead & ~dc_done & ~dc_record[F_ABORT];

    // acknowledgment entry
    reg         cq_next_valid;
    reg [1:0]   cq_next_port;
    reg [207:0] cq_next;
    always @(*) begin
        cq_next       = 208'd0;
        cq_next_valid = 1'b0;
        cq_next_port  = dc_port;
        if (dc_kind[T_DONE_HIT]) begin
            cq_next_valid                = 1'b1;
            cq_next_port                 = dc_ev[E_ACK_PORT +: 2];
            cq_next[`HV_CQ_PEER]         = dc_ev[E_PEER +: 8];
            cq_next[`HV_CQ_RPC]          = dc_ev[E_RPC +: 32];
            cq_next[`HV_CQ_BASE]         = dc_ev[E_VALUE +: 16];
            cq_next[`HV_CQ_GRANT]        = dc_ev[E_VALUE +: 16];
            cq_next[8 + `HV_ACKF_DONE]   = 1'b1;
            cq_next[8 + `HV_ACKF_ABORT]  = dc_ev[E_OUTCOME];
        end else if (final_ack) begin
            cq_next_valid                = 1'b1;
            cq_next[`HV_CQ_PEER]         = dc_peer;
            cq_next[`HV_CQ_RPC]          = dc_rpc;
            cq_next[`HV_CQ_BASE]         = dc_base;
            cq_next[`HV_CQ_GRANT]        = dc_base;
            cq_next[8 + `HV_ACKF_DONE]   = 1'b1;
            cq_next[8 + `HV_ACKF_ABORT]  = dc_record[F_ABORT] & ~dc_done;
        end else if (ack) begin
            cq_next_valid                = 1'b1;
            cq_next[`HV_CQ_PEER]         = dc_peer;
            cq_next[`HV_CQ_RPC]          = dc_rpc;
            cq_next[`HV_CQ_BASE]         = dc_base;
            cq_next[`HV_CQ_GRANT]        = dc_grant;
            cq_next[`HV_CQ_BITMAP]       = dc_received;
            cq_next[8 + `HV_ACKF_BITMAP] = |dc_received;
            cq_next[8 + `HV_ACKF_DONE]   = dc_done;
        end
    end

    // A done hit flagged as rejected is a new RPC too long for its buffer.
    // It has no slot, and its completion returns the buffer.
    wire reject = dc_kind[T_DONE_HIT] & dc_ev[E_REJECT];

    // completion record
    wire [127:0] cm_next = reject ? {27'd0,
                                     dc_record[F_MOVER_SEQ +: 16],
                                     dc_ev[E_BUFFER +: 16],
                                     dc_ev[E_MSG_BYTES +: 24],
                                     dc_ev[E_RPC +: 32],
                                     dc_ev[E_PEER +: 8],
                                     dc_ev[E_QUEUE +: 3],
                                     `HV_CM_RX_ERR} :
                                    {27'd0,
                                     dc_record[F_MOVER_SEQ +: 16],
                                     dc_record[F_BUFFER +: 16],
                                     dc_record[F_MSG_BYTES +: 24],
                                     dc_rpc,
                                     dc_peer,
                                     dc_record[F_QUEUE +: 3],
                                     abort ? `HV_CM_RX_ERR : `HV_CM_RX_DONE};

    // placement command, one per data event
    wire [95:0] pl_next = {17'd0,
                           dc_new ? {5'd0, dc_slot} : 16'd0,
                           dc_new ? dc_record[F_BUFFER +: 16] : 16'd0,
                           dc_ev[E_OFFSET +: 24],
                           dc_ev[E_LENGTH +: 11],
                           dc_ev[E_FIFO_HANDLE +: 9],
                           dc_ev[E_PORT +: 2],
                           dc_new};

    // Eligible while grant < min(msg_pkts, base + W), never right after a
    // raise, which sets the grant to that limit.
    wire [15:0] dc_granted  = dc_grant - dc_base;
    wire        dc_eligible = ~raise & dc_record[F_LIVE] & (dc_grant < dc_msg_pkts) &
                              (dc_granted < {8'd0, cfg_grant_window});

    always @(posedge core_clk) begin
        cq_valid     <= ~core_rst & cq_next_valid;
        cq_port      <= cq_next_port;
        cq_entry     <= cq_next;

        cm_valid     <= ~core_rst & (complete | abort | reject);
        cm_record    <= cm_next;

        pl_valid     <= ~core_rst & dc_kind[T_PLACE];
        pl_command   <= pl_next;

        gs_valid     <= ~core_rst & (dc_kind[T_INSERT] | (dc_well & (~dc_done | complete)) | abort | raise);
        gs_slot      <= dc_slot;
        gs_port      <= dc_port;
        gs_remaining <= (complete | abort) ? 16'd0 : dc_msg_pkts - dc_base;
        gs_grant     <= dc_grant;
        gs_base      <= dc_base;
        gs_eligible  <= dc_eligible;

        tm_valid     <= ~core_rst & ((dc_arm & ~complete & ~void_event) | (dc_probe & ~dc_done));
        tm_slot      <= dc_slot;
        tm_gen       <= dc_record[F_GEN +: 8];
        tm_deadline  <= tick_now + cfg_rx_inactivity;

        rel_valid    <= ~core_rst & (complete | abort);
        rel_slot     <= dc_slot;
        rel_key      <= {dc_peer, dc_rpc};
        rel_count    <= dc_base;
        rel_abort    <= abort;
    end

    // ---------------------------------------------------------------
    // counters

    always @(posedge core_clk) begin
        if (core_rst) begin
            cnt_beyond    <= 32'd0;
            cnt_malformed <= 32'd0;
            cnt_stale     <= 32'd0;
            cnt_cq_lost   <= 32'd0;
            cnt_cm_lost   <= 32'd0;
            cnt_pl_lost   <= 32'd0;
            cnt_gs_lost   <= 32'd0;
            cnt_tm_lost   <= 32'd0;
            cnt_rel_lost  <= 32'd0;
        end else begin
            cnt_beyond    <= cnt_beyond    + {31'd0, dc_beyond & ~dc_done};
            cnt_malformed <= cnt_malformed + {31'd0, dc_malformed & ~dc_done};
            cnt_stale     <= cnt_stale     + {31'd0, stale};
            cnt_cq_lost   <= cnt_cq_lost   + {31'd0, cq_valid & cq_full[cq_port]};
            cnt_cm_lost   <= cnt_cm_lost   + {31'd0, cm_valid & cm_full};
            cnt_pl_lost   <= cnt_pl_lost   + {31'd0, pl_valid & pl_full};
            cnt_gs_lost   <= cnt_gs_lost   + {31'd0, gs_valid & gs_full};
            cnt_tm_lost   <= cnt_tm_lost   + {31'd0, tm_valid & tm_full};
            cnt_rel_lost  <= cnt_rel_lost  + {31'd0, rel_valid & rel_full};
        end
    end

endmodule
