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

    // ring positions at or above p
    function [127:0] at_or_above;
        input [6:0] p;
        integer i;
        begin
            for (i = 0; i < 128; i = i + 1)
                at_or_above[i] = i[6:0] >= p;
        end
    endfunction

    // {behind, near} of packet idx against base
    function [1:0] window;
        input [15:0] idx;
        input [15:0] base;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [16:0] distance;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            distance = {1'b0, idx} - {1'b0, base};
            window = {distance[16], distance[15:7] == 9'd0};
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

    reg [RECORD_W-1:0] n1_exec, n1_settled, n2_exec, dc_record, h1_record;
    reg [143:0]        h2_norm;
    reg [15:0]         h2_grant;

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

    always @(posedge core_clk) begin
        rd_kind       <= core_rst ? 7'd0 : ra_kind;
        rd_ev         <= ra_ev;
        rd_grant_init <= ra_grant_init;
    end

    wire [10:0] rd_slot = rd_ev[E_SLOT +: 11];
    wire [6:0]  rd_ring = rd_ev[E_IDX +: 7];

    // Each flag names the stage that the older event will have reached when
    // this one is in PM, or in EX for pm_hit_a1.
    reg                pm_hit_a1, pm_hit_n1, pm_hit_n2, pm_hit_dc, pm_hit_h1, pm_hit_h2;
    reg                pm_merged_hit;
    reg [RECORD_W-1:0] pm_merged, pm_ram;
    reg [31:0]         pm_ram_pick;
    reg                pm_dc_bit, pm_h1_bit, pm_h2_bit;
    reg [15:0]         pm_grant_init;

    always @(posedge core_clk) begin
        pm_kind       <= core_rst ? 7'd0 : rd_kind;
        pm_ev         <= rd_ev;
        pm_grant_init <= rd_grant_init;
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

    // Start the ring-bit lookups here. The records bound for H1 and H2 are
    // already registers, and the RAM word is cut down to 32 candidates.
    wire [127:0] ram_map    = ram_data[F_BITMAP +: 128];
    wire [127:0] dc_map_now = dc_record[F_BITMAP +: 128];
    wire [127:0] h1_map_now = h1_record[F_BITMAP +: 128];

    integer q;
    always @(posedge core_clk) begin
        for (q = 0; q < 32; q = q + 1)
            pm_ram_pick[q] <= ram_map[4 * q + {30'd0, rd_ring[1:0]}];
        pm_h1_bit <= dc_map_now[rd_ring];
        pm_h2_bit <= h1_map_now[rd_ring];
    end

    // ---------------------------------------------------------------
    // PM: merge everything older than the event one cycle ahead
    //
    // A1, A2 and A3 are the events one, two and three cycles ahead of this
    // one in the pipeline. A2 and A3 are handled here, A1 in EX.

    reg         n1_accept, n1_new;
    reg [127:0] n1_ring_bit;
    reg         n2_accept, n2_new;
    reg [127:0] n2_ring_bit;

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
    wire [6:0]  n1_ring  = n1_ev[E_IDX +: 7];
    wire [6:0]  n2_ring  = n2_ev[E_IDX +: 7];

    // compare against every candidate base, then pick
    wire [1:0] pm_window_dc  = window(pm_idx, dc_record[F_BASE +: 16]);
    wire [1:0] pm_window_h1  = window(pm_idx, h1_record[F_BASE +: 16]);
    wire [1:0] pm_window_h2  = window(pm_idx, h2_norm[15:0]);
    wire [1:0] pm_window_ram = window(pm_idx, pm_ram[F_BASE +: 16]);
    wire [1:0] pm_window     = pm_hit_dc ? pm_window_dc :
                               pm_hit_h1 ? pm_window_h1 :
                               pm_hit_h2 ? pm_window_h2 : pm_window_ram;

    wire pm_ram_bit = pm_ram_pick[pm_ring[6:2]];
    wire pm_bit     = pm_hit_dc ? pm_dc_bit :
                      pm_hit_h1 ? pm_h1_bit :
                      pm_hit_h2 ? pm_h2_bit : pm_ram_bit;

    // Add the new bits of A2 and A3, which are not written yet. An insert
    // among them starts the slot afresh.
    wire fresh_a2  = pm_hit_n1 & n1_kind[T_INSERT];
    wire fresh_a3  = pm_hit_n2 & n2_kind[T_INSERT];
    wire add_a2    = pm_hit_n1 & n1_new;
    wire add_a3    = pm_hit_n2 & n2_new;
    wire eq_a2     = pm_ring == n1_ring;
    wire eq_a3     = pm_ring == n2_ring;
    wire fresh_old = fresh_a2 | fresh_a3;

    wire [127:0] map_a3  = fresh_a3 ? n2_exec[F_BITMAP +: 128] :
                                      (pm_norm[143:16] | (add_a3 ? n2_ring_bit : 128'd0));
    wire [127:0] map_old = fresh_a2 ? n1_settled[F_BITMAP +: 128] :
                                      (map_a3 | (add_a2 ? n1_ring_bit : 128'd0));
    wire         bit_a3  = fresh_a3 ? (n2_accept & eq_a3) : (pm_bit | (add_a3 & eq_a3));
    wire         bit_old = fresh_a2 ? (n1_accept & eq_a2) : (bit_a3 | (add_a2 & eq_a2));

    // test every candidate record, then pick
    wire [5:0] pm_tests_a2     = chain_tests(pm_idx, pm_bytes, pm_gen, n1_settled);
    wire [5:0] pm_tests_merged = chain_tests(pm_idx, pm_bytes, pm_gen, pm_merged);
    wire [5:0] pm_tests_ram    = chain_tests(pm_idx, pm_bytes, pm_gen, pm_ram);
    wire [5:0] pm_tests        = pm_hit_n1 ? pm_tests_a2 : pm_merged_hit ? pm_tests_merged : pm_tests_ram;

    wire near_zero = pm_idx[15:7] == 9'd0;
    wire near_old  = fresh_old ? near_zero : pm_window[0];

    // Test the grant of the newest written record, or of an insert still in
    // flight. A raise still in flight is ignored, because its entry has not
    // left yet and no peer can send against it. Taking the grant from the
    // carried fields instead could leave a raise unseen for as long as the
    // slot gets an event every cycle.
    wire fresh_a4     = pm_hit_dc & dc_kind[T_INSERT];
    wire below_a2     = pm_idx < n1_settled[F_GRANT +: 16];
    wire below_a3     = pm_idx < n2_exec[F_GRANT +: 16];
    wire below_a4     = pm_idx < dc_record[F_GRANT +: 16];
    wire below_h1     = pm_idx < h1_record[F_GRANT +: 16];
    wire below_h2     = pm_idx < h2_grant;
    wire below_ram    = pm_idx < pm_ram[F_GRANT +: 16];
    wire below_grant  = fresh_a2  ? below_a2 :
                        fresh_a3  ? below_a3 :
                        fresh_a4  ? below_a4 :
                        pm_hit_h1 ? below_h1 :
                        pm_hit_h2 ? below_h2 : below_ram;

    reg [RECORD_W-1:0] ex_older;
    reg [15:0]         ex_base_old;
    reg [127:0]        ex_map_old;
    reg                ex_bit_old, ex_behind_old;
    reg                ex_accept_insert, ex_accept_old;
    reg                ex_old_gen_match, ex_old_last_expiry, ex_old_ack_due, ex_old_same_length;
    reg [7:0]          ex_old_gen_inc;
    reg [127:0]        ex_ring_bit;
    reg                ex_hit_n1;
    reg [15:0]         ex_grant_init;

    always @(posedge core_clk) begin
        ex_kind            <= core_rst ? 7'd0 : pm_kind;
        ex_ev              <= pm_ev;
        ex_grant_init      <= pm_grant_init;
        ex_older           <= pm_chain;
        ex_base_old        <= fresh_old ? 16'd0 : pm_norm[15:0];
        ex_map_old         <= map_old;
        ex_bit_old         <= bit_old;
        ex_behind_old      <= ~fresh_old & pm_window[1];
        ex_accept_insert   <= pm_data & near_zero & (pm_idx < pm_grant_init) &
                              (pm_idx < pm_ev[E_MSG_PKTS +: 16]);
        ex_accept_old      <= pm_data & near_old & pm_tests[C_LIVE] & below_grant &
                              pm_tests[C_BELOW_LENGTH] & pm_tests[C_SAME_LENGTH];
        ex_old_same_length <= pm_tests[C_SAME_LENGTH];
        ex_old_gen_match   <= pm_tests[C_GEN_MATCH];
        ex_old_gen_inc     <= pm_chain[F_GEN +: 8] + 8'd1;
        ex_old_last_expiry <= pm_tests[C_LAST_EXPIRY];
        ex_old_ack_due     <= pm_tests[C_ACK_DUE];
        ex_ring_bit        <= 128'd1 << pm_ring;
        ex_hit_n1          <= pm_hit_a1;
    end

    // ---------------------------------------------------------------
    // EX: the short loop

    reg         n1_new_gen, n1_ack, n1_expiry;
    reg [7:0]   n1_gen_inc;
    reg [15:0]  n1_mover_seq;
    reg         ex_a1_accept, ex_a1_bit, ex_a1_gen_match, ex_a1_last_expiry, ex_a1_ack_due;
    reg         ex_a1_same_length;
    reg [15:0]  mover_seq;

    // Settle the fields that EX leaves open. Counters, generation and mover
    // sequence are applied one stage late to keep them off the loop.
    always @(*) begin
        n1_settled = n1_exec;
        n1_settled[F_UNACKED +: 3]    = n1_ack ? 3'd0 : n1_exec[F_UNACKED +: 3] + {2'd0, n1_new};
        n1_settled[F_GEN +: 8]        = n1_new_gen ? n1_gen_inc : n1_exec[F_GEN +: 8];
        n1_settled[F_EXPIRIES +: 3]   = n1_new_gen ? 3'd0 : n1_exec[F_EXPIRIES +: 3] + {2'd0, n1_expiry};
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

    // merge A1
    wire fresh_a1 = ex_hit_n1 & n1_kind[T_INSERT];
    wire add_a1   = ex_hit_n1 & n1_new;
    wire restart  = ex_insert | fresh_a1;

    wire [127:0] map_in  = ex_insert ? 128'd0 :
                           fresh_a1  ? n1_exec[F_BITMAP +: 128] :
                                       (ex_map_old | (add_a1 ? n1_ring_bit : 128'd0));
    wire         bit_in  = ex_insert ? 1'b0 : ex_hit_n1 ? ex_a1_bit : ex_bit_old;
    wire [15:0]  base_in = restart ? 16'd0 : ex_base_old;
    wire         behind  = ~restart & ex_behind_old;
    wire         live    = ex_insert | c_live;

    // A packet whose message length differs from the slot's is malformed and
    // leaves no trace but its count and a drop command.
    wire same_length = ex_insert | (ex_hit_n1 ? ex_a1_same_length : ex_old_same_length);
    wire malformed   = is_data & live & ~same_length;
    wire well        = is_data & live & same_length;

    // window, grant and length, settled before EX
    wire accept      = is_data & (ex_insert ? ex_accept_insert : ex_hit_n1 ? ex_a1_accept : ex_accept_old);
    wire is_new      = accept & ~bit_in;
    wire duplicate   = well & (behind | (accept & bit_in));
    wire beyond      = well & ~behind & ~accept;
    wire dead        = is_data & ~live;
    wire ack_request = well & ex_ev[E_FLAGS + `HV_FLAG_ACK_REQ];

    // timer expiry of the current generation
    wire expiry       = ex_kind[T_TIMER] & live & (ex_hit_n1 ? ex_a1_gen_match : ex_old_gen_match);
    wire expire_abort = expiry & (ex_hit_n1 ? ex_a1_last_expiry : ex_old_last_expiry);
    wire expire_ack   = expiry & ~expire_abort;

    // Raise the grant at DC, from the normalized base. The events just behind
    // still test against the old grant, which is safe because no peer can
    // have seen the new one yet.
    wire regrant = ex_kind[T_GRANT] & live;

    wire [2:0] unacked_in = ex_insert ? 3'd0 : c_unacked;
    wire       ack_due    = ~ex_insert & (ex_hit_n1 ? ex_a1_ack_due : ex_old_ack_due);
    wire       ack_exec   = (is_new & ack_due) | ack_request | duplicate | regrant | expire_ack;

    // Re-arm after an expiry with the same generation, so that an expiry
    // voided at DC leaves nothing behind for the next user of the slot.
    wire new_gen = ex_insert | is_new;
    wire arm     = new_gen | expire_ack;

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
            ex_record[F_MOVER_SEQ +: 16]   = mover_seq - 16'd1;
        end
        if (ex_kind[T_DONE_HIT])
            ex_record[F_MOVER_SEQ +: 16]   = mover_seq - 16'd1;
        ex_record[F_LIVE]                  = live & ~expire_abort;
        ex_record[F_ABORT]                 = ex_record[F_ABORT] | expire_abort;
        ex_record[F_BASE +: 16]            = base_in;
        ex_record[F_BITMAP +: 128]         = map_in | (accept ? ex_ring_bit : 128'd0);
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
    wire next_accept       = (ex_insert ? pm_data & near_zero & (pm_idx < ex_grant_init) :
                                          pm_data & near_old & below_grant) &
                             next_below_length & next_same_length & live & ~expire_abort;
    wire eq_next           = pm_ring == ex_ring;
    wire next_bit          = ex_insert ? accept & eq_next : bit_old | (is_new & eq_next);

    wire [2:0] expiries_next    = c_expiries + 3'd1;
    wire       next_last_expiry = ~new_gen & (expiry ? expiries_next == EXPIRY_LAST :
                                                       c_expiries == EXPIRY_LAST);
    wire [2:0] unacked_next     = unacked_in + 3'd1;
    wire       next_ack_due     = ~ack_exec & (is_new ? unacked_next == UNACKED_LAST :
                                                        unacked_in == UNACKED_LAST);

    // mark ring positions at or above base for the hole search
    wire [127:0] ex_above_base = at_or_above(base_in[6:0]);

    reg         n1_well, n1_malformed;
    reg         n1_dead, n1_beyond, n1_abort, n1_regrant, n1_arm;
    reg [127:0] n1_above_base;

    always @(posedge core_clk) begin
        if (core_rst)
            mover_seq <= 16'd0;
        else if (is_new)
            mover_seq <= mover_seq + 16'd1;

        ex_a1_accept      <= next_accept;
        ex_a1_bit         <= next_bit;
        ex_a1_gen_match   <= next_gen_match;
        ex_a1_last_expiry <= next_last_expiry;
        ex_a1_ack_due     <= next_ack_due;
        ex_a1_same_length <= next_same_length;

        n1_kind       <= core_rst ? 7'd0 : ex_kind;
        n1_ev         <= ex_ev;
        n1_exec       <= ex_record;
        n1_accept     <= core_rst ? 1'b0 : accept;
        n1_new        <= core_rst ? 1'b0 : is_new;
        n1_new_gen    <= core_rst ? 1'b0 : new_gen;
        n1_ack        <= core_rst ? 1'b0 : ack_exec;
        n1_expiry     <= core_rst ? 1'b0 : expiry;
        n1_gen_inc    <= c_gen_inc;
        n1_mover_seq  <= mover_seq;
        n1_ring_bit   <= ex_ring_bit;
        n1_above_base <= ex_above_base;
        n1_well       <= core_rst ? 1'b0 : well;
        n1_malformed  <= core_rst ? 1'b0 : malformed;
        n1_beyond     <= core_rst ? 1'b0 : beyond;
        n1_dead       <= core_rst ? 1'b0 : dead;
        n1_abort      <= core_rst ? 1'b0 : expire_abort;
        n1_regrant    <= core_rst ? 1'b0 : regrant;
        n1_arm        <= core_rst ? 1'b0 : arm;
    end

    // ---------------------------------------------------------------
    // N1: find the first hole at or after base

    wire [127:0] n1_map  = n1_settled[F_BITMAP +: 128];
    wire [15:0]  n1_base = n1_settled[F_BASE +: 16];
    wire         n1_found_above, n1_found_any;
    wire [6:0]   n1_hole_above, n1_hole_any;

    hv_inbound_ffs hole_above (
        .vec   (~n1_map & n1_above_base),
        .found (n1_found_above),
        .index (n1_hole_above)
    );

    hv_inbound_ffs hole_any (
        .vec   (~n1_map),
        .found (n1_found_any),
        .index (n1_hole_any)
    );

    reg         n2_well, n2_malformed;
    reg         n2_dead, n2_beyond, n2_ack, n2_abort, n2_regrant, n2_arm;
    reg [127:0] n2_above_base;
    reg         n2_found_above, n2_found_any;
    reg [6:0]   n2_hole_above, n2_hole_any;
    reg [15:0]  n2_remaining;
    reg [15:0]  n2_reach;
    reg [16:0]  n2_room;

    always @(posedge core_clk) begin
        n2_kind        <= core_rst ? 7'd0 : n1_kind;
        n2_ev          <= n1_ev;
        n2_exec        <= n1_settled;
        n2_accept      <= core_rst ? 1'b0 : n1_accept;
        n2_new         <= core_rst ? 1'b0 : n1_new;
        n2_ring_bit    <= n1_ring_bit;
        n2_above_base  <= n1_above_base;
        n2_well        <= core_rst ? 1'b0 : n1_well;
        n2_malformed   <= core_rst ? 1'b0 : n1_malformed;
        n2_beyond      <= core_rst ? 1'b0 : n1_beyond;
        n2_dead        <= core_rst ? 1'b0 : n1_dead;
        n2_ack         <= core_rst ? 1'b0 : n1_ack;
        n2_abort       <= core_rst ? 1'b0 : n1_abort;
        n2_regrant     <= core_rst ? 1'b0 : n1_regrant;
        n2_arm         <= core_rst ? 1'b0 : n1_arm;
        n2_found_above <= n1_found_above;
        n2_found_any   <= n1_found_any;
        n2_hole_above  <= n1_hole_above;
        n2_hole_any    <= n1_hole_any;
        n2_remaining   <= n1_settled[F_MSG_PKTS +: 16] - n1_base;
        n2_reach       <= n1_base + {8'd0, cfg_grant_window};
        n2_room        <= {1'b0, n1_settled[F_MSG_PKTS +: 16] - n1_base} - {9'd0, cfg_grant_window};
    end

    // ---------------------------------------------------------------
    // N2: advance base, clear the passed bits, test done

    wire [127:0] n2_map        = n2_exec[F_BITMAP +: 128];
    wire [15:0]  n2_base       = n2_exec[F_BASE +: 16];
    wire [6:0]   n2_p          = n2_base[6:0];
    wire         n2_found      = n2_found_above | n2_found_any;
    wire [6:0]   n2_z          = n2_found_above ? n2_hole_above : n2_hole_any;
    wire [127:0] n2_above_hole = at_or_above(n2_z);

    // clear [p, z) on the ring, or everything when no hole is left
    wire [127:0] n2_clear = ~n2_found      ? {128{1'b1}} :
                            n2_found_above ? (n2_above_base & ~n2_above_hole) :
                                             (n2_above_base | ~n2_above_hole);

    // subtract before the pick to keep the raise below off a second chain
    wire [6:0]  n2_step_above = n2_hole_above - n2_p;
    wire [6:0]  n2_step_any   = n2_hole_any - n2_p;
    wire [7:0]  n2_step       = n2_found_above ? {1'b0, n2_step_above} :
                                n2_found_any   ? {1'b0, n2_step_any} : 8'd128;
    wire [15:0] n2_newbase   = n2_base + {8'd0, n2_step};
    wire        n2_used      = n2_exec[F_MSG_PKTS +: 16] != 16'd0;

    // A raise sets the grant to min(msg_pkts, base + W) from the new base,
    // which is base + W while step < msg_pkts - base - W.
    wire [15:0] n2_reach_new = n2_reach + {8'd0, n2_step};
    wire        n2_short     = ~n2_room[16] & ((n2_room[15:8] != 8'd0) | (n2_step < n2_room[7:0]));
    wire [15:0] n2_raise     = n2_short ? n2_reach_new : n2_exec[F_MSG_PKTS +: 16];
    wire        n2_done      = n2_used & (n2_remaining == {8'd0, n2_step});

    // Look up the normalized bit for the event now in RD. It meets this
    // record in PM once the record has moved to DC.
    wire rd_ge_p  = rd_ring >= n2_p;
    wire rd_lt_z  = rd_ring < n2_z;
    wire rd_clear = ~n2_found | (n2_found_above ? (rd_ge_p & rd_lt_z) : (rd_ge_p | rd_lt_z));

    always @(posedge core_clk)
        pm_dc_bit <= n2_map[rd_ring] & ~rd_clear;

    reg [RECORD_W-1:0] n2_record;
    always @(*) begin
        n2_record = n2_exec;
        n2_record[F_BASE +: 16]    = n2_newbase;
        n2_record[F_BITMAP +: 128] = n2_map & ~n2_clear;
        n2_record[F_DONE]          = n2_done;
        n2_record[F_LIVE]          = n2_exec[F_LIVE] & ~n2_done;
    end

    reg        dc_well, dc_malformed;
    reg        dc_new, dc_dead, dc_beyond, dc_ack, dc_abort, dc_regrant, dc_arm;
    reg [15:0] dc_raise;

    // Grants of the last five records written. An event up to five behind a
    // raise took the old grant into its record and picks up the new one at DC.
    reg [4:0]  history_state;
    reg [54:0] history_slot;
    reg [79:0] history_grant;
    reg [4:0]  dc_history_hit;

    integer k;
    always @(posedge core_clk) begin
        dc_history_hit[0] <= n2_kind[T_STATE] & dc_kind[T_STATE] & (n2_slot == dc_slot);
        for (k = 1; k < 5; k = k + 1)
            dc_history_hit[k] <= n2_kind[T_STATE] & history_state[k - 1] &
                                 (n2_slot == history_slot[11 * (k - 1) +: 11]);
    end

    always @(posedge core_clk) begin
        dc_kind      <= core_rst ? 7'd0 : n2_kind;
        dc_ev        <= n2_ev;
        dc_record    <= n2_record;
        dc_new       <= core_rst ? 1'b0 : n2_new;
        dc_well      <= core_rst ? 1'b0 : n2_well;
        dc_malformed <= core_rst ? 1'b0 : n2_malformed;
        dc_beyond    <= core_rst ? 1'b0 : n2_beyond;
        dc_dead      <= core_rst ? 1'b0 : n2_dead;
        dc_ack       <= core_rst ? 1'b0 : n2_ack;
        dc_abort     <= core_rst ? 1'b0 : n2_abort;
        dc_regrant   <= core_rst ? 1'b0 : n2_regrant;
        dc_raise     <= n2_raise;
        dc_arm       <= core_rst ? 1'b0 : n2_arm;
    end

    // ---------------------------------------------------------------
    // DC: decisions, outputs and write-back

    wire [7:0]   dc_peer     = dc_record[F_PEER +: 8];
    wire [31:0]  dc_rpc      = dc_record[F_RPC +: 32];
    wire [1:0]   dc_port     = dc_record[F_PORT +: 2];
    wire [15:0]  dc_base     = dc_record[F_BASE +: 16];
    wire [15:0]  dc_msg_pkts = dc_record[F_MSG_PKTS +: 16];
    wire [127:0] dc_map      = dc_record[F_BITMAP +: 128];
    wire         dc_done     = dc_record[F_DONE];

    // complete only on the packet that fills the last hole
    wire complete = dc_new & dc_done;

    // A timer or grant event that trails the completing packet closely still
    // saw a live slot in EX. Drop its effects here, where done is known.
    wire void_event = (dc_kind[T_TIMER] | dc_kind[T_GRANT]) & dc_done;
    wire abort      = dc_abort & ~dc_done;
    wire ack        = (dc_ack & ~void_event) | complete;

    // take the grant of the youngest older record, or raise it
    wire [15:0] grant_older = dc_history_hit[0] ? history_grant[15:0] :
                              dc_history_hit[1] ? history_grant[31:16] :
                              dc_history_hit[2] ? history_grant[47:32] :
                              dc_history_hit[3] ? history_grant[63:48] :
                              dc_history_hit[4] ? history_grant[79:64] : dc_record[F_GRANT +: 16];
    wire [15:0] grant_keep  = dc_kind[T_INSERT] ? dc_record[F_GRANT +: 16] : grant_older;
    wire        raise       = dc_regrant & ~void_event;
    wire [15:0] dc_grant    = raise ? dc_raise : grant_keep;

    reg [RECORD_W-1:0] dc_written;
    always @(*) begin
        dc_written = dc_record;
        dc_written[F_GRANT +: 16] = dc_grant;
    end

    assign wr_en     = dc_kind[T_STATE];
    assign wr_slot   = dc_slot;
    assign wr_record = dc_written;

    always @(posedge core_clk) begin
        h1_record     <= dc_written;
        h2_norm       <= h1_record[F_BASE +: 144];
        h2_grant      <= h1_record[F_GRANT +: 16];
        history_state <= {history_state[3:0], ~core_rst & dc_kind[T_STATE]};
        history_slot  <= {history_slot[43:0], dc_slot};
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
            cq_next[`HV_CQ_BITMAP]       = dc_map;
            cq_next[8 + `HV_ACKF_BITMAP] = |dc_map;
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
    wire [15:0] dc_granted  = grant_keep - dc_base;
    wire        dc_eligible = ~raise & dc_record[F_LIVE] & (grant_keep < dc_msg_pkts) &
                              (dc_granted < {8'd0, cfg_grant_window});

    always @(posedge core_clk) begin
        cq_valid     <= ~core_rst & cq_next_valid;
        cq_port      <= cq_next_port;
        cq_entry     <= cq_next;

        cm_valid     <= ~core_rst & (complete | abort | reject);
        cm_record    <= cm_next;

        pl_valid     <= ~core_rst & dc_kind[T_PLACE];
        pl_command   <= pl_next;

        gs_valid     <= ~core_rst & (dc_kind[T_INSERT] | (dc_well & (~dc_done | complete)) | abort);
        gs_slot      <= dc_slot;
        gs_port      <= dc_port;
        gs_remaining <= (complete | abort) ? 16'd0 : dc_msg_pkts - dc_base;
        gs_grant     <= dc_grant;
        gs_base      <= dc_base;
        gs_eligible  <= dc_eligible;

        tm_valid     <= ~core_rst & dc_arm & ~complete & ~void_event;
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
