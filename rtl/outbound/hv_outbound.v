// Outbound engine

`include "hv_defs.vh"

module hv_outbound (
    input  wire                core_clk,
    input  wire                core_rst,

    // acknowledgment entries that the outbound lookup resolved to a slot
    input  wire                ack_valid,
    input  wire [10:0]         ack_slot,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [`HV_EV_W-1:0] ack_event,
    /* verilator lint_on UNUSEDSIGNAL */

    // slot chosen for a port, from the resend queue or the transmit scheduler
    input  wire                send_valid,
    output wire                send_ready,
    input  wire [10:0]         send_slot,
    input  wire [1:0]          send_port,

    // retransmit timer expiries
    input  wire                tmo_valid,
    output wire                tmo_ready,
    input  wire [10:0]         tmo_slot,
    input  wire [7:0]          tmo_gen,
    input  wire                tmo_dep,
    input  wire                tmo_lost,

    // new RPCs
    input  wire                sub_valid,
    output wire                sub_ready,
    input  wire [10:0]         sub_slot,
    input  wire [7:0]          sub_peer,
    input  wire [31:0]         sub_rpc,
    input  wire [1:0]          sub_port,
    input  wire [15:0]         sub_msg_pkts,
    input  wire [23:0]         sub_msg_bytes,
    input  wire [15:0]         sub_buffer,

    // settings, link state and time
    input  wire [7:0]          cfg_unscheduled,
    input  wire [7:0]          cfg_rto,
    input  wire [2:0]          cfg_retry_limit,
    input  wire [3:0]          port_up,
    input  wire [12:0]         tick_now,

    // data packets for the frame builders
    output reg                 tx_valid,
    output reg  [1:0]          tx_port,
    output reg  [10:0]         tx_slot,
    output reg  [7:0]          tx_peer,
    output reg  [31:0]         tx_rpc,
    output reg  [15:0]         tx_idx,
    output reg  [7:0]          tx_flags,
    output reg  [23:0]         tx_offset,
    output reg  [10:0]         tx_len,
    output reg  [23:0]         tx_msg_bytes,
    output reg  [15:0]         tx_msg_pkts,
    output reg  [15:0]         tx_buffer,
    input  wire                tx_full,

    // outcome of every accepted send request
    output reg                 sent_valid,
    output reg  [1:0]          sent_port,
    output reg                 sent_packet,

    // transmit scheduler updates
    output reg                 ts_valid,
    output reg  [10:0]         ts_slot,
    output reg  [1:0]          ts_port,
    output reg  [15:0]         ts_remaining,
    output reg                 ts_eligible,
    input  wire                ts_full,

    // slots to append to the resend queue of their port
    output reg                 rq_valid,
    output reg  [10:0]         rq_slot,
    output reg  [1:0]          rq_port,

    // retransmit timer arms
    output reg                 tm_valid,
    output reg  [10:0]         tm_slot,
    output reg  [7:0]          tm_gen,
    output reg  [12:0]         tm_deadline,
    input  wire                tm_full,

    // completions
    output reg                 cm_valid,
    output reg  [`HV_CM_W-1:0] cm_record,
    input  wire                cm_full,

    // slot release to the outbound lookup
    output reg                 rel_valid,
    output reg  [10:0]         rel_slot,
    output reg  [39:0]         rel_key,
    input  wire                rel_full,

    // counter increments
    output reg                 inc_ack_unknown,
    output reg                 inc_retransmit,
    output reg                 inc_timeout,
    output reg                 inc_abort,
    output reg  [4:0]          inc_lost
);

    localparam [1:0] K_ACK  = 2'd0;
    localparam [1:0] K_SEND = 2'd1;
    localparam [1:0] K_TMO  = 2'd2;
    localparam [1:0] K_SUB  = 2'd3;

    // slot record, one RAM word per slot
    localparam R_DONE  = 0;
    localparam R_RTO   = R_DONE + 1;
    localparam R_RETRY = R_RTO + 1;
    localparam R_GEN   = R_RETRY + 3;
    localparam R_PEER  = R_GEN + 8;
    localparam R_BASE  = R_PEER + 98;
    localparam R_GRANT = R_BASE + 16;
    localparam R_MAP   = R_GRANT + 16;
    localparam R_NEXT  = R_MAP + 128;
    localparam R_MARK  = R_NEXT + 16;
    localparam R_PTR   = R_MARK + 16;
    localparam R_EPOCH = R_PTR + 16;
    localparam REC_W   = R_EPOCH + 5;

    // fixed fields, written by a submission
    localparam S_PEER = 0;
    localparam S_PORT = S_PEER + 8;
    localparam S_RPC  = S_PORT + 2;
    localparam S_MSGP = S_RPC + 32;
    localparam S_MSGB = S_MSGP + 16;
    localparam S_BUF  = S_MSGB + 24;
    localparam ST_W   = S_BUF + 16;

    // merge state: base, grant, bitmap and the thermometer of the base
    localparam M_BASE  = 0;
    localparam M_GRANT = M_BASE + 16;
    localparam M_MAP   = M_GRANT + 16;
    localparam M_THERM = M_MAP + 128;
    localparam MS_W    = M_THERM + 128;

    // send state, settled in stage Z
    localparam C_DONE  = 0;
    localparam C_RTO   = C_DONE + 1;
    localparam C_RETRY = C_RTO + 1;
    localparam C_GEN   = C_RETRY + 3;
    localparam C_BASE  = C_GEN + 8;
    localparam C_NEXT  = C_BASE + 16;
    localparam C_MARK  = C_NEXT + 16;
    localparam C_PTR   = C_MARK + 16;
    localparam SC_W    = C_PTR + 16;

    // Stop elaboration when the record outgrows its 9 columns of EBR.
    generate
        if (REC_W != 324 || ST_W != 98) begin : layout_check
            hv_outbound_record_layout_mismatch layout_error();
        end
    endgenerate

    localparam [127:0] ALL = {128{1'b1}};

    // ring positions below p, built from the upper and lower bits apart
    function [127:0] below;
        input [6:0] p;
        reg   [15:0] low;
        reg   [7:0]  high, same;
        integer i;
        begin
            low  = ~(16'hFFFF << p[3:0]);
            high = ~(8'hFF << p[6:4]);
            same = 8'd1 << p[6:4];
            for (i = 0; i < 128; i = i + 1)
                below[i] = high[i / 16] | (same[i / 16] & low[i % 16]);
        end
    endfunction

    // a ahead of b as serial numbers
    function after16;
        input [15:0] a;
        input [15:0] b;
        reg   [15:0] d;
        begin
            d = a - b;
            after16 = d != 16'd0 && !d[15];
        end
    endfunction

    // Where their base a stands against our base b: {a mod 128 > b mod 128,
    // b at least 128 ahead, a at least 128 ahead, a ahead}.
    function [3:0] relation;
        input [15:0] a;
        input [15:0] b;
        reg   [15:0] d;
        begin
            d = a - b;
            relation = {~(d[7] ^ a[7] ^ b[7]) & (d[6:0] != 7'd0),
                        d[15] & ((d[14:7] != 8'hFF) | (d[6:0] == 7'd0)),
                        ~d[15] & (d[14:7] != 8'd0),
                        ~d[15] & (d != 16'd0)};
        end
    endfunction

    function [SC_W-1:0] rec_send_state;
        input [REC_W-1:0] rec;
        begin
            rec_send_state = {rec[R_PTR +: 16], rec[R_MARK +: 16], rec[R_NEXT +: 16], rec[R_BASE +: 16],
                              rec[R_GEN +: 8], rec[R_RETRY +: 3], rec[R_RTO], rec[R_DONE]};
        end
    endfunction

    // registered settings
    reg [7:0] unscheduled_q;
    reg [7:0] rto_q;
    reg [2:0] retry_limit_q;
    reg [3:0] port_up_q;

    always @(posedge core_clk) begin
        unscheduled_q <= cfg_unscheduled;
        rto_q         <= cfg_rto == 8'd0 ? 8'd1 : cfg_rto;
        retry_limit_q <= cfg_retry_limit;
        port_up_q     <= port_up;
    end

    // stage valid and slot registers, A to W, then the written records
    reg        r_valid, p_valid, s_valid, f_valid, x_valid, v_valid, u_valid, z_valid, w_valid;
    reg [10:0] r_slot, p_slot, s_slot, f_slot, x_slot, v_slot, u_slot, z_slot, w_slot;
    reg [1:0]  r_kind, p_kind, s_kind, f_kind, x_kind, v_kind, u_kind;
    reg        h1_valid;
    reg [10:0] h1_slot;
    reg [REC_W-1:0] h1_rec, h2_rec, h3_rec;
    reg             h1_held_we;
    reg [4:0]       h1_held, h2_held, h3_held;

    // ---------------------------------------------------------------
    // Accept. A send, expiry or submission waits while an older event of
    // its slot has not been written, so it always reads final state and
    // only acknowledgments need forwarding.

    // Stage A keeps the take of each source and its slot apart, so the
    // accept decision drives only four flip-flops and the slot multiplexer
    // is placed after them, in front of the RAM address.
    reg        a_take_ack, a_take_send, a_take_tmo, a_take_sub;
    reg [10:0] a_ack_slot, a_send_slot, a_tmo_slot, a_sub_slot;

    function in_flight;
        input [10:0] slot;
        begin
            in_flight = (a_take_ack & a_ack_slot == slot) | (a_take_send & a_send_slot == slot) |
                        (a_take_tmo & a_tmo_slot == slot) | (a_take_sub & a_sub_slot == slot) |
                        (r_valid & r_slot == slot) |
                        (p_valid & p_slot == slot) | (s_valid & s_slot == slot) |
                        (f_valid & f_slot == slot) | (x_valid & x_slot == slot) |
                        (v_valid & v_slot == slot) | (u_valid & u_slot == slot) |
                        (z_valid & z_slot == slot);
        end
    endfunction

    wire send_busy = in_flight(send_slot);
    wire tmo_busy  = in_flight(tmo_slot);
    wire sub_busy  = in_flight(sub_slot);

    assign send_ready = ~core_rst & ~ack_valid & ~send_busy;
    assign tmo_ready  = ~core_rst & ~ack_valid & ~(send_valid & ~send_busy) & ~tmo_busy;
    // Submissions are spaced so that the last one can stand in for the
    // fixed fields of its slot until every event that read the RAM before
    // its write has passed stage P. The count starts in stage A.
    reg [3:0] sub_gap;

    assign sub_ready  = ~core_rst & ~ack_valid & ~(send_valid & ~send_busy) &
                        ~(tmo_valid & ~tmo_busy) & ~sub_busy & ~a_take_sub & (sub_gap == 4'd0);

    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] ack_flags = ack_event[`HV_EV_FLAGS];
    /* verilator lint_on UNUSEDSIGNAL */
    wire take_ack  = ~core_rst & ack_valid;
    wire take_send = send_ready & send_valid;
    wire take_tmo  = tmo_ready & tmo_valid;
    wire take_sub  = sub_ready & sub_valid;

    reg [39:0]     a_key;
    reg            a_abort, a_done;
    reg [15:0]     a_br, a_grant;
    reg [127:0]    a_map;
    reg [7:0]      a_gen;
    reg            a_dep;
    reg            a_lost;
    reg [1:0]      a_send_port;
    reg [ST_W-1:0] a_new;

    always @(posedge core_clk) begin
        a_take_ack  <= take_ack;
        a_take_send <= take_send;
        a_take_tmo  <= take_tmo;
        a_take_sub  <= take_sub;
        a_ack_slot  <= ack_slot;
        a_send_slot <= send_slot;
        a_tmo_slot  <= tmo_slot;
        a_sub_slot  <= sub_slot;
        a_key       <= {ack_event[`HV_EV_PEER], ack_event[`HV_EV_RPC]};
        a_abort     <= ack_flags[`HV_ACKF_ABORT];
        a_done      <= ack_flags[`HV_ACKF_DONE];
        a_br        <= ack_event[`HV_EV_ACK_BASE];
        a_grant     <= ack_event[`HV_EV_ACK_GRANT];
        a_map       <= ack_flags[`HV_ACKF_BITMAP] ? ack_event[`HV_EV_ACK_BITMAP] : 128'd0;
        a_gen       <= tmo_gen;
        a_dep       <= tmo_dep;
        a_lost      <= tmo_lost;
        a_send_port <= send_port;
        a_new       <= {sub_buffer, sub_msg_bytes, sub_msg_pkts, sub_rpc, sub_port, sub_peer};
    end

    wire        a_valid = a_take_ack | a_take_send | a_take_tmo | a_take_sub;
    wire [1:0]  a_kind  = a_take_ack ? K_ACK : a_take_send ? K_SEND : a_take_tmo ? K_TMO : K_SUB;
    wire [10:0] a_slot  = a_take_ack ? a_ack_slot : a_take_send ? a_send_slot :
                          a_take_tmo ? a_tmo_slot : a_sub_slot;

    // hold the last submission
    reg            last_sub_valid;
    reg [10:0]     last_sub_slot;
    reg [ST_W-1:0] last_sub_st;

    always @(posedge core_clk) begin
        if (core_rst) begin
            sub_gap        <= 4'd0;
            last_sub_valid <= 1'b0;
        end else if (a_take_sub) begin
            sub_gap        <= 4'd10;
            last_sub_valid <= 1'b1;
        end else if (sub_gap != 4'd0) begin
            sub_gap        <= sub_gap - 4'd1;
        end
        if (a_take_sub) begin
            last_sub_slot <= a_sub_slot;
            last_sub_st   <= a_new;
        end
    end

    wire [REC_W-1:0] ram_q;
    wire [REC_W-1:0] wr_rec;

    // an unused slot reads as finished
    localparam [REC_W-1:0] IDLE_REC = {{(REC_W-1){1'b0}}, 1'b1};

    // Count core resets. The RAM keeps its words through a reset, and a word
    // written before the last reset reads as finished. The count starts at
    // configuration, because core_rst must not clear it. A slot left
    // unwritten for 32 resets would read live again, but after a reset no
    // event reaches a slot that was not submitted since.
    /* verilator lint_off PROCASSINIT */
    reg [4:0] epoch       = 5'd0;
    reg       reset_seen  = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge core_clk) begin
        reset_seen <= core_rst;
        if (core_rst && !reset_seen)
            epoch <= epoch + 5'd1;
    end

    hv_outbound_ram #(
        .WIDTH   (REC_W),
        .DEPTH   (`HV_SLOTS),
        .ABITS   (11),
        .COLUMNS (9),
        .BANKS   (4),
        .INIT    (IDLE_REC)
    ) slot_ram (
        .clk     (core_clk),
        .rd_addr (a_slot),
        .rd_data (ram_q),
        .wr_en   (w_valid),
        .wr_addr (w_slot),
        .wr_data (wr_rec)
    );

    // Packets held inside the NIC, in one DP16KD in 2048 x 9 mode. Only
    // sends, expiries, departures, losses and submissions write them, so an
    // acknowledgment never carries them.
    wire [4:0] held_q;
    reg  [4:0] w_held;
    reg        w_held_we;

    hv_outbound_ram #(
        .WIDTH   (5),
        .DEPTH   (`HV_SLOTS),
        .ABITS   (11),
        .COLUMNS (1),
        .BANKS   (4)
    ) held_ram (
        .clk     (core_clk),
        .rd_addr (a_slot),
        .rd_data (held_q),
        .wr_en   (w_valid & w_held_we),
        .wr_addr (w_slot),
        .wr_data (w_held)
    );

    // ---------------------------------------------------------------
    // R: the RAM word is on its way, find the older events of the slot

    reg [39:0]     r_key;
    reg            r_abort, r_done;
    reg [15:0]     r_br, r_grant;
    reg [127:0]    r_map;
    reg [7:0]      r_gen;
    reg            r_dep;
    reg            r_lost;
    reg [1:0]      r_send_port;
    reg [ST_W-1:0] r_new;
    reg [15:0]     r_ginit;

    always @(posedge core_clk) begin
        r_valid     <= a_valid & ~core_rst;
        r_kind      <= a_kind;
        r_slot      <= a_slot;
        r_key       <= a_kind == K_SUB ? {a_new[S_PEER +: 8], a_new[S_RPC +: 32]} : a_key;
        r_abort     <= a_abort;
        r_done      <= a_done;
        r_br        <= a_br;
        r_grant     <= a_grant;
        r_map       <= a_map;
        r_gen       <= a_gen;
        r_dep       <= a_dep;
        r_lost      <= a_lost;
        r_send_port <= a_send_port;
        r_new       <= a_new;
        r_ginit     <= a_new[S_MSGP +: 16] < {8'd0, unscheduled_q} ? a_new[S_MSGP +: 16] : {8'd0, unscheduled_q};
    end

    // The only writer of held packets that the RAM read can miss is one
    // written as this event was taken, now in stage H1.
    wire r_held_hit = r_valid & h1_valid & h1_held_we & (h1_slot == r_slot);

    // bit d-1 is set when the event d places ahead is for the same slot
    wire [9:1] r_hit = {h1_valid & (h1_slot == r_slot),
                        w_valid  & (w_slot  == r_slot),
                        z_valid  & (z_slot  == r_slot),
                        u_valid  & (u_slot  == r_slot),
                        v_valid  & (v_slot  == r_slot),
                        x_valid  & (x_slot  == r_slot),
                        f_valid  & (f_slot  == r_slot),
                        s_valid  & (s_slot  == r_slot),
                        p_valid  & (p_slot  == r_slot)} & {9{r_valid}};

    // ---------------------------------------------------------------
    // P: register the RAM word beside the RAM, fixed fields of the slot

    reg [39:0]       p_key;
    reg              p_abort, p_done;
    reg [15:0]       p_br, p_grant;
    reg [127:0]      p_map, p_br_therm;
    reg [7:0]        p_gen;
    reg            p_dep;
    reg            p_lost;
    reg [1:0]        p_send_port;
    reg [ST_W-1:0]   p_new;
    reg [15:0]       p_ginit;
    reg [9:1]        p_hit;
    reg [REC_W-1:0]  p_ram;
    reg              p_held_hit;
    reg [4:0]        p_held;

    always @(posedge core_clk) begin
        p_valid     <= r_valid & ~core_rst;
        p_kind      <= r_kind;
        p_slot      <= r_slot;
        p_key       <= r_key;
        p_abort     <= r_abort;
        p_done      <= r_done;
        p_br        <= r_br;
        p_grant     <= r_grant;
        p_map       <= r_map;
        p_br_therm  <= below(r_br[6:0]);
        p_gen       <= r_gen;
        p_dep       <= r_dep;
        p_lost      <= r_lost;
        p_send_port <= r_send_port;
        p_new       <= r_new;
        p_ginit     <= r_ginit;
        p_hit       <= r_hit;
        p_ram       <= ram_q;
        p_held_hit  <= r_held_hit;
        p_held      <= held_q;
    end

    // Fixed fields change only with a submission, and nothing of its slot
    // is older than it, so the last submission of the slot overrides the RAM.
    reg [ST_W-1:0] s_st, f_st, x_st, v_st, u_st, z_st, w_st;

    wire            p_last_sub = last_sub_valid & (last_sub_slot == p_slot);
    wire [ST_W-1:0] p_st       = p_kind == K_SUB ? p_new : p_last_sub ? last_sub_st : p_ram[R_PEER +: ST_W];

    // compare the key of an acknowledgment with both sources of the fixed fields
    wire p_key_ram = p_key == {p_ram[R_PEER + S_PEER +: 8], p_ram[R_PEER + S_RPC +: 32]};
    wire p_key_sub = p_key == {last_sub_st[S_PEER +: 8], last_sub_st[S_RPC +: 32]};

    // The low base bits of a source three or more events ahead, or of the
    // RAM, are picked here for the base thermometer, because those bases are
    // registers a cycle before stage S
    wire [6:0] p_late_base7;

    // youngest older source for stage S, merge state and send state
    wire [9:3] p_merge_pick;
    wire [9:6] p_send_pick;

    genvar d;
    generate
        for (d = 3; d <= 9; d = d + 1) begin : merge_pick
            if (d == 3) begin : first
                assign p_merge_pick[d] = p_hit[d];
            end else begin : later
                assign p_merge_pick[d] = p_hit[d] & ~|p_hit[d-1:3];
            end
        end
        for (d = 6; d <= 9; d = d + 1) begin : send_pick
            if (d == 6) begin : first
                assign p_send_pick[d] = p_hit[d];
            end else begin : later
                assign p_send_pick[d] = p_hit[d] & ~|p_hit[d-1:6];
            end
        end
    endgenerate

    reg             s_key_match;
    reg             s_abort, s_done;
    reg [15:0]      s_br, s_grant;
    reg [127:0]     s_map, s_br_therm;
    reg [7:0]       s_gen;
    reg            s_dep;
    reg            s_lost;
    reg [1:0]       s_send_port;
    reg [15:0]      s_ginit;
    reg [2:1]       s_hit;
    reg [2:1]       f_hit;
    reg [15:0]      f_br;
    reg [9:3]       s_merge_pick;
    reg [6:0]       s_late_base7;
    reg [9:6]       s_send_pick;
    reg [5:2]       s_late_hit;
    reg [REC_W-1:0] s_ram;
    reg             s_held_hit;
    reg [4:0]       s_held;
    reg [127:0]     s_ptr_therm, s_mark_therm;

    always @(posedge core_clk) begin
        s_valid      <= p_valid & ~core_rst;
        s_kind       <= p_kind;
        s_slot       <= p_slot;
        s_key_match  <= p_last_sub ? p_key_sub : p_key_ram;
        s_abort      <= p_abort;
        s_done       <= p_done;
        s_br         <= p_br;
        s_grant      <= p_grant;
        s_map        <= p_map;
        s_br_therm   <= p_br_therm;
        s_gen        <= p_gen;
        s_dep        <= p_dep;
        s_lost       <= p_lost;
        s_send_port  <= p_send_port;
        s_ginit      <= p_ginit;
        s_st         <= p_st;
        s_hit        <= p_hit[2:1];
        s_merge_pick <= p_merge_pick;
        s_send_pick  <= p_send_pick;
        s_late_hit   <= p_hit[5:2];
        s_ram        <= {p_ram[REC_W-1:1], p_ram[R_DONE] | (p_ram[R_EPOCH +: 5] != epoch)};
        s_held_hit   <= p_held_hit;
        s_held       <= p_held;
        s_ptr_therm  <= below(p_ram[R_PTR +: 7]);
        s_mark_therm <= below(p_ram[R_MARK +: 7]);
        s_late_base7 <= p_late_base7;
    end

    // ---------------------------------------------------------------
    // S: merge state and send state of the youngest older event

    reg [MS_W-1:0] f_ms, v_ms, u_ms, z_ms, w_ms;
    reg [SC_W-1:0] w_sc;
    reg            x_hit1, x_take_br, x_clear, x_ack_ok;
    reg [15:0]     x_br, x_src_base, z_new_base;

    // late sources of the base thermometer, see stage P
    assign p_late_base7 = ({7{p_merge_pick[7]}} & w_ms[M_BASE +: 7]) |
                          ({7{p_merge_pick[8]}} & h1_rec[R_BASE +: 7]) |
                          ({7{p_merge_pick[9]}} & h2_rec[R_BASE +: 7]) |
                          ({7{~|p_merge_pick}}  & p_ram[R_BASE +: 7]);

    wire            s_ram_pick = ~|s_merge_pick;
    wire [159:0] s_state = ({160{s_merge_pick[3]}} & v_ms[159:0]) | ({160{s_merge_pick[4]}} & u_ms[159:0]) |
                           ({160{s_merge_pick[5]}} & z_ms[159:0]) | ({160{s_merge_pick[6]}} & w_ms[159:0]) |
                           ({160{s_merge_pick[7]}} & h1_rec[R_BASE +: 160]) |
                           ({160{s_merge_pick[8]}} & h2_rec[R_BASE +: 160]) |
                           ({160{s_merge_pick[9]}} & h3_rec[R_BASE +: 160]) |
                           ({160{s_ram_pick}}      & s_ram[R_BASE +: 160]);
    wire [6:0]      s_base7 = ({7{s_merge_pick[3]}} & v_ms[M_BASE +: 7]) | ({7{s_merge_pick[4]}} & u_ms[M_BASE +: 7]) |
                              ({7{s_merge_pick[5]}} & z_ms[M_BASE +: 7]) | ({7{s_merge_pick[6]}} & w_ms[M_BASE +: 7]) |
                              s_late_base7;
    wire [MS_W-1:0] s_ms    = {below(s_base7), s_state};

    wire            s_ram_send = ~|s_send_pick;
    wire [SC_W-1:0] s_sc = ({SC_W{s_send_pick[6]}} & w_sc) |
                           ({SC_W{s_send_pick[7]}} & rec_send_state(h1_rec)) |
                           ({SC_W{s_send_pick[8]}} & rec_send_state(h2_rec)) |
                           ({SC_W{s_send_pick[9]}} & rec_send_state(h3_rec)) |
                           ({SC_W{s_ram_send}}     & rec_send_state(s_ram));

    wire s_ack_ok = s_kind == K_ACK && s_key_match;

    // The event one ahead ends on zero, on its own base or on its source,
    // and that choice is already made in stage F, so the serial compare of
    // the merge is done here and stage F only uses the result. Br is
    // compared in stage P with every base that the events ahead can leave
    // by the next cycle, so stage S only selects among registered results.
    wire [15:0] f_src_base;
    wire [15:0] x_base_out;
    wire        f_ahead;
    wire        f_clear;

    // compare in stage P
    wire [3:0] pre_zero  = relation(p_br, 16'd0);
    wire [3:0] pre_s_br  = relation(p_br, s_br);
    wire [3:0] pre_f_br  = relation(p_br, f_br);
    wire [3:0] pre_x_br  = relation(p_br, x_br);
    wire [3:0] pre_x_src = relation(p_br, x_src_base);
    wire [3:0] pre_v     = relation(p_br, v_ms[M_BASE +: 16]);
    wire [3:0] pre_u     = relation(p_br, u_ms[M_BASE +: 16]);
    wire [3:0] pre_z     = relation(p_br, z_ms[M_BASE +: 16]);
    wire [3:0] pre_z_new = relation(p_br, z_new_base);
    wire [3:0] pre_w     = relation(p_br, w_ms[M_BASE +: 16]);
    wire [3:0] pre_h1    = relation(p_br, h1_rec[R_BASE +: 16]);
    wire [3:0] pre_h2    = relation(p_br, h2_rec[R_BASE +: 16]);
    wire [3:0] pre_h3    = relation(p_br, h3_rec[R_BASE +: 16]);
    wire [3:0] pre_p_ram = relation(p_br, p_ram[R_BASE +: 16]);
    wire [3:0] pre_s_ram = relation(p_br, s_ram[R_BASE +: 16]);
    wire [3:0] pre_f_ms  = relation(p_br, f_ms[M_BASE +: 16]);

    // follow the base that stage X and stage S leave this cycle
    wire [3:0] pre_x_out = x_clear ? pre_zero : x_take_br ? pre_x_br : x_hit1 ? pre_v : pre_x_src;
    wire [3:0] pre_s_ms  = ({4{s_merge_pick[3]}} & pre_v)  | ({4{s_merge_pick[4]}} & pre_u) |
                           ({4{s_merge_pick[5]}} & pre_z)  | ({4{s_merge_pick[6]}} & pre_w) |
                           ({4{s_merge_pick[7]}} & pre_h1) | ({4{s_merge_pick[8]}} & pre_h2) |
                           ({4{s_merge_pick[9]}} & pre_h3) | ({4{s_ram_pick}} & pre_s_ram);
    wire [3:0] pre_f_src = f_hit[2] ? pre_v : pre_f_ms;

    reg [3:0] rel_zero, rel_f_br, rel_x_br, rel_x_src, rel_v, rel_u, rel_z, rel_w;
    reg [3:0] rel_h1, rel_h2, rel_h3, rel_ram, rel_f_ms;

    always @(posedge core_clk) begin
        rel_zero  <= pre_zero;
        rel_f_br  <= pre_s_br;
        rel_x_br  <= pre_f_br;
        rel_x_src <= pre_f_src;
        rel_v     <= pre_x_out;
        rel_u     <= pre_v;
        rel_z     <= pre_u;
        rel_w     <= pre_z_new;
        rel_h1    <= pre_w;
        rel_h2    <= pre_h1;
        rel_h3    <= pre_h2;
        rel_ram   <= pre_p_ram;
        rel_f_ms  <= pre_s_ms;
    end

    // against the base that stage X leaves this cycle
    wire [3:0] rel_x_out = x_clear ? rel_zero : x_take_br ? rel_x_br : x_hit1 ? rel_v : rel_x_src;

    wire [3:0] rel_one = f_clear ? rel_zero : f_ahead ? rel_f_br : f_hit[1] ? rel_x_out :
                         f_hit[2] ? rel_v : rel_f_ms;
    wire [3:0] rel_two = rel_x_out;
    wire [3:0] rel_own = ({4{s_merge_pick[3]}} & rel_v)  | ({4{s_merge_pick[4]}} & rel_u) |
                         ({4{s_merge_pick[5]}} & rel_z)  | ({4{s_merge_pick[6]}} & rel_w) |
                         ({4{s_merge_pick[7]}} & rel_h1) | ({4{s_merge_pick[8]}} & rel_h2) |
                         ({4{s_merge_pick[9]}} & rel_h3) | ({4{s_ram_pick}} & rel_ram);
    wire [3:0] s_rel   = s_hit[1] ? rel_one : s_hit[2] ? rel_two : rel_own;

    // Resend pick of a send or an expiry: unacknowledged packets in
    // [max(pointer, base), mark). These events have nothing older in
    // flight, so the RAM word is their state.
    wire [15:0] d_base  = s_ram[R_BASE +: 16];
    wire [15:0] d_ptr   = s_ram[R_PTR +: 16];
    wire [15:0] d_mark  = s_ram[R_MARK +: 16];
    wire [15:0] d_next  = s_ram[R_NEXT +: 16];
    wire [15:0] d_grant = s_ram[R_GRANT +: 16];
    wire [15:0] d_msgp  = s_st[S_MSGP +: 16];

    wire         d_from_ptr = after16(d_ptr, d_base);
    wire [8:0]   d_start    = d_from_ptr ? d_ptr[15:7] : d_base[15:7];
    wire [15:0]  d_count    = d_from_ptr ? d_mark - d_ptr : d_mark - d_base;
    wire         d_empty    = d_count == 16'd0 || d_count[15];
    wire [15:0]  d_window   = d_next - d_base;
    wire         d_new_ok   = after16(d_grant, d_next) & after16(d_msgp, d_next) & (d_window < 16'd128);

    // at the grant limit the probe is the acknowledged packet below base
    wire         d_at_grant = ~after16(d_grant, d_base) & (d_base != 16'd0);

    reg [SC_W-1:0]  f_sc;
    reg             f_ack_ok;
    reg             f_abort, f_done;
    reg [15:0]      f_grant;
    reg [127:0]     f_map, f_br_therm;
    reg [7:0]       f_gen;
    reg            f_dep;
    reg            f_lost;
    reg [1:0]       f_send_port;
    reg [15:0]      f_ginit;
    reg [5:2]       f_late_hit;
    reg             f_from_ptr;
    reg [127:0]     f_ptr_therm, f_mark_therm;
    reg             f_start_gt, f_empty, f_full, f_new_ok;
    reg [8:0]       f_start_lap;
    reg [15:0]      f_probe;
    reg [4:0]       f_held;

    always @(posedge core_clk) begin
        f_valid       <= s_valid & ~core_rst;
        f_kind        <= s_kind;
        f_slot        <= s_slot;
        f_st          <= s_st;
        f_ms          <= s_ms;
        f_sc          <= s_sc;
        f_ack_ok      <= s_ack_ok;
        f_abort       <= s_abort;
        f_done        <= s_done;
        f_br          <= s_br;
        f_grant       <= s_grant;
        f_map         <= s_map;
        f_br_therm    <= s_br_therm;
        f_gen         <= s_gen;
        f_dep         <= s_dep;
        f_lost        <= s_lost;
        f_send_port   <= s_send_port;
        f_ginit       <= s_ginit;
        f_hit         <= s_hit;
        f_late_hit    <= s_late_hit;
        f_from_ptr    <= d_from_ptr;
        f_ptr_therm   <= s_ptr_therm;
        f_mark_therm  <= s_mark_therm;
        f_start_gt    <= d_from_ptr ? d_ptr[6:0] > d_mark[6:0] : d_base[6:0] > d_mark[6:0];
        f_empty       <= d_empty;
        f_full        <= ~d_empty & (d_count[14:7] != 8'd0);
        f_new_ok      <= d_new_ok;
        f_start_lap   <= d_start;
        f_probe       <= d_at_grant ? d_base - 16'd1 : d_base;
        f_held        <= s_held_hit ? h3_held : s_held;
    end

    // ---------------------------------------------------------------
    // F: both candidate merges prepared a stage early. The event one
    // ahead ends on its own base or on its source, so every compare here
    // starts from registers and stage X only selects.

    wire [127:0]    x_therm_out;
    reg [127:0]     x_br_therm, x_src_therm;

    assign       f_src_base  = f_hit[2] ? v_ms[M_BASE +: 16] : f_ms[M_BASE +: 16];
    wire [127:0] f_src_therm = f_hit[2] ? v_ms[M_THERM +: 128] : f_ms[M_THERM +: 128];
    wire [127:0] f_src_map   = f_hit[2] ? v_ms[M_MAP +: 128] : f_ms[M_MAP +: 128];
    wire [15:0]  f_src_grant = f_hit[2] ? v_ms[M_GRANT +: 16] : f_ms[M_GRANT +: 16];

    wire [127:0] therm_src = f_hit[1] ? x_therm_out : f_src_therm;

    assign       f_clear   = f_kind == K_SUB;

    // each group of 16 bitmap bits takes its own copy of the controls
    wire [127:0] f_keep_s, f_keep_r;
    wire [7:0]   group_ahead;
    wire [7:0]   x_group_hit1, x_group_clear, x_group_take;

    assign f_ahead = group_ahead[0];

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : merge_group
            wire [3:0]  rel;
            wire        ack_ok, clear;
            wire [15:0] between;

            hv_outbound_copy #(.WIDTH(6)) controls (
                .clk (core_clk),
                .d   ({s_kind == K_SUB, s_ack_ok, s_rel}),
                .q   ({clear, ack_ok, rel})
            );

            assign group_ahead[g] = ack_ok & rel[0];

            hv_outbound_copy #(.WIDTH(3)) merge_controls (
                .clk (core_clk),
                .d   ({f_hit[1], clear, group_ahead[g]}),
                .q   ({x_group_hit1[g], x_group_clear[g], x_group_take[g]})
            );
            assign between = f_br_therm[16*g +: 16] ^ therm_src[16*g +: 16] ^ {16{rel[3]}};
            assign f_keep_s[16*g +: 16] = {16{~clear}} & ({16{~group_ahead[g]}} | ({16{~rel[1]}} & between));
            assign f_keep_r[16*g +: 16] = {16{ack_ok}} & ({16{group_ahead[g]}} | ({16{~rel[2]}} & ~between));
        end
    endgenerate

    // the grant is clamped to the message here, the compare stays in X
    wire [15:0] f_msgp    = f_st[S_MSGP +: 16];
    wire [15:0] f_grant_c = after16(f_grant, f_msgp) ? f_msgp : f_grant;

    // pending resends of a send or an expiry
    wire [127:0] f_start_therm = f_from_ptr ? f_ptr_therm : f_ms[M_THERM +: 128];
    wire [127:0] f_span    = f_full ? ALL : f_empty ? 128'd0 : f_start_therm ^ f_mark_therm ^ {128{f_start_gt}};
    wire [127:0] f_pending = ~f_ms[M_MAP +: 128] & f_span;

    reg [127:0]     x_keep, x_theirs, x_src_map, x_pending, x_start_therm;
    reg [15:0]      x_src_grant, x_grant, x_msgp, x_ginit;
    reg [SC_W-1:0]  x_sc;
    reg             x_abort, x_done, x_new_ok;
    reg [7:0]       x_gen;
    reg            x_dep;
    reg            x_lost;
    reg [1:0]       x_send_port;
    reg [5:2]       x_late_hit;
    reg [8:0]       x_start_lap;
    reg [15:0]      x_probe;

    // Held packets of a send, departure, loss, expiry or submission, which
    // read final state, settled here so that stage Z only picks the count
    // after a send
    wire [4:0]      f_count = f_held;
    reg             x_inside;
    reg [4:0]       x_held_kept, x_held_more;

    always @(posedge core_clk) begin
        x_valid       <= f_valid & ~core_rst;
        x_kind        <= f_kind;
        x_slot        <= f_slot;
        x_st          <= f_st;
        x_hit1        <= f_hit[1];
        x_take_br     <= f_ahead;
        x_clear       <= f_clear;
        x_ack_ok      <= f_ack_ok;
        x_br          <= f_br;
        x_br_therm    <= f_br_therm;
        x_src_base    <= f_src_base;
        x_src_therm   <= f_src_therm;
        x_src_map     <= f_src_map;
        x_src_grant   <= f_src_grant;
        x_keep        <= f_keep_s;
        x_theirs      <= f_map & f_keep_r;
        x_grant       <= f_grant_c;
        x_msgp        <= f_msgp;
        x_ginit       <= f_ginit;
        x_sc          <= f_sc;
        x_abort       <= f_abort;
        x_done        <= f_done;
        x_gen         <= f_gen;
        x_dep         <= f_dep;
        x_lost        <= f_lost;
        x_send_port   <= f_send_port;
        x_late_hit    <= f_late_hit;
        x_pending     <= f_pending;
        x_start_therm <= f_start_therm;
        x_start_lap   <= f_start_lap;
        x_probe       <= f_probe;
        x_new_ok      <= f_new_ok;
        x_inside      <= f_count != 5'd0;
        x_held_kept   <= f_kind == K_SUB || f_count == 5'd0 ? 5'd0 :
                         f_kind == K_TMO && f_dep ? f_count - 5'd1 : f_count;
        x_held_more   <= f_count + 5'd1;
    end

    // ---------------------------------------------------------------
    // X: the merge, the one-cycle loop

    wire [15:0]  x_base_in  = x_hit1 ? v_ms[M_BASE +: 16] : x_src_base;
    wire [15:0]  x_grant_in = x_hit1 ? v_ms[M_GRANT +: 16] : x_src_grant;

    wire         x_up       = after16(x_grant, x_grant_in);
    wire         x_raise    = x_ack_ok & x_up & after16(x_msgp, x_grant_in);

    assign       x_base_out  = x_clear ? 16'd0 : x_take_br ? x_br : x_base_in;
    wire [127:0] x_map_out;

    generate
        for (g = 0; g < 8; g = g + 1) begin : loop_group
            wire [15:0] therm_in = x_group_hit1[g] ? v_ms[M_THERM + 16*g +: 16] : x_src_therm[16*g +: 16];
            wire [15:0] map_in   = x_group_hit1[g] ? v_ms[M_MAP + 16*g +: 16] : x_src_map[16*g +: 16];

            assign x_therm_out[16*g +: 16] = x_group_clear[g] ? 16'd0 : x_group_take[g] ? x_br_therm[16*g +: 16] : therm_in;
            assign x_map_out[16*g +: 16]   = (map_in & x_keep[16*g +: 16]) | x_theirs[16*g +: 16];
        end
    endgenerate
    wire [15:0]  x_grant_out = x_clear ? x_ginit : (x_ack_ok & x_up) ? x_grant : x_grant_in;

    // resend pick, group stage inside the encoder
    wire       pick_found;
    wire [7:0] pick_index;

    hv_outbound_lowest pick_first (
        .clk   (core_clk),
        .vec   ({x_pending & x_start_therm, x_pending & ~x_start_therm}),
        .found (pick_found),
        .index (pick_index)
    );

    reg             v_ack_ok, v_raise, v_abort, v_done, v_new_ok;
    reg [SC_W-1:0]  v_sc;
    reg [7:0]       v_gen;
    reg            v_dep;
    reg            v_lost;
    reg [1:0]       v_send_port;
    reg [5:2]       v_late_hit;
    reg             v_hit1;
    reg [8:0]       v_start_lap;
    reg [15:0]      v_probe, v_br;
    reg             v_inside;
    reg [4:0]       v_held_kept, v_held_more;

    always @(posedge core_clk) begin
        v_valid     <= x_valid & ~core_rst;
        v_kind      <= x_kind;
        v_slot      <= x_slot;
        v_st        <= x_st;
        v_ms        <= {x_therm_out, x_map_out, x_grant_out, x_base_out};
        v_ack_ok    <= x_ack_ok;
        v_raise     <= x_raise;
        v_abort     <= x_abort;
        v_done      <= x_done;
        v_sc        <= x_sc;
        v_gen       <= x_gen;
        v_dep       <= x_dep;
        v_lost      <= x_lost;
        v_send_port <= x_send_port;
        v_late_hit  <= x_late_hit;
        v_hit1      <= x_hit1;
        v_start_lap <= x_start_lap;
        v_probe     <= x_probe;
        v_br        <= x_br;
        v_new_ok    <= x_new_ok;
        v_inside    <= x_inside;
        v_held_kept <= x_held_kept;
        v_held_more <= x_held_more;
    end

    // ---------------------------------------------------------------
    // V: first zero and highest set bit from base, in ring order

    wire [127:0] v_map   = v_ms[M_MAP +: 128];
    wire [127:0] v_therm = v_ms[M_THERM +: 128];

    function [255:0] reversed;
        input [255:0] vec;
        integer i;
        begin
            for (i = 0; i < 256; i = i + 1)
                reversed[i] = vec[255 - i];
        end
    endfunction

    wire       zero_found, high_found;
    wire [7:0] zero_index, high_index_rev;

    hv_outbound_lowest zero_first (
        .clk   (core_clk),
        .vec   ({~v_map & v_therm, ~v_map & ~v_therm}),
        .found (zero_found),
        .index (zero_index)
    );

    hv_outbound_lowest high_first (
        .clk   (core_clk),
        .vec   (reversed({v_map & v_therm, v_map & ~v_therm})),
        .found (high_found),
        .index (high_index_rev)
    );

    reg             u_ack_ok, u_raise, u_abort, u_done, u_new_ok, u_at_br;
    reg [SC_W-1:0]  u_sc;
    reg [7:0]       u_gen;
    reg            u_dep;
    reg            u_lost;
    reg [1:0]       u_send_port;
    reg [8:0]       u_lap, u_lap1, u_start_lap, u_start_lap1;
    reg [4:1]       u_send_pick;
    reg             u_hit1;
    reg             u_pick_found;
    reg [7:0]       u_pick_index;
    reg [15:0]      u_probe, u_grant_c;
    reg             u_inside;
    reg [4:0]       u_held_kept, u_held_more;

    // clamp the grant to the message a stage ahead of its compares
    wire [15:0] v_grant = v_ms[M_GRANT +: 16];
    wire [15:0] v_msgp  = v_st[S_MSGP +: 16];

    always @(posedge core_clk) begin
        u_valid      <= v_valid & ~core_rst;
        u_kind       <= v_kind;
        u_slot       <= v_slot;
        u_st         <= v_st;
        u_ms         <= v_ms;
        u_ack_ok     <= v_ack_ok;
        u_raise      <= v_raise;
        u_abort      <= v_abort;
        u_done       <= v_done;
        u_sc         <= v_sc;
        u_gen        <= v_gen;
        u_dep        <= v_dep;
        u_lost       <= v_lost;
        u_send_port  <= v_send_port;
        u_lap        <= v_ms[M_BASE + 7 +: 9];
        u_lap1       <= v_ms[M_BASE + 7 +: 9] + 9'd1;
        u_start_lap  <= v_start_lap;
        u_start_lap1 <= v_start_lap + 9'd1;
        u_send_pick  <= {v_late_hit[5] & ~|v_late_hit[4:2], v_late_hit[4] & ~|v_late_hit[3:2],
                         v_late_hit[3] & ~v_late_hit[2], v_late_hit[2]};
        u_hit1       <= v_hit1;
        u_pick_found <= pick_found;
        u_pick_index <= pick_index;
        u_probe      <= v_probe;
        u_at_br      <= v_br == v_ms[M_BASE +: 16];
        u_new_ok     <= v_new_ok;
        u_grant_c    <= after16(v_grant, v_msgp) ? v_msgp : v_grant;
        u_inside     <= v_inside;
        u_held_kept  <= v_held_kept;
        u_held_more  <= v_held_more;
    end

    // ---------------------------------------------------------------
    // U: new base and highest acknowledged packet, send state of the
    // events two to five ahead

    wire [7:0]  high_index = ~high_index_rev;
    wire [6:0]  u_base7    = u_ms[M_BASE +: 7];
    wire [15:0] u_new_base = zero_found ? {zero_index[7] ? u_lap1 : u_lap, zero_index[6:0]} : {u_lap1, u_base7};
    wire [15:0] u_high     = {high_index[7] ? u_lap1 : u_lap, high_index[6:0]};
    wire [15:0] u_pick     = {u_pick_index[7] ? u_start_lap1 : u_start_lap, u_pick_index[6:0]};
    wire        u_ram_send = ~|u_send_pick;

    wire [SC_W-1:0] u_sc_in = ({SC_W{u_send_pick[1]}} & w_sc) |
                              ({SC_W{u_send_pick[2]}} & rec_send_state(h1_rec)) |
                              ({SC_W{u_send_pick[3]}} & rec_send_state(h2_rec)) |
                              ({SC_W{u_send_pick[4]}} & rec_send_state(h3_rec)) |
                              ({SC_W{u_ram_send}}     & u_sc);

    // A send adds a held packet when it gives one, whatever its port's state,
    // because the mover reports the loss of every frame that the port drops
    wire [1:0]  u_port  = u_st[S_PORT +: 2];
    wire        u_adds  = u_kind == K_SEND && !u_sc_in[C_DONE] && u_send_port == u_port &&
                          (u_sc_in[C_RTO] || u_pick_found || u_new_ok);

    reg             z_ack_ok, z_raise, z_abort, z_new_ok, z_at_br;
    reg             z_is_ack, z_is_send, z_is_tmo, z_is_sub;
    reg             z_ack_stop, z_port_match, z_pick_granted;
    reg [15:0]      z_end_base;
    reg [SC_W-1:0]  z_sc;
    reg [7:0]       z_gen;
    reg            z_dep;
    reg            z_lost;
    reg [1:0]       z_send_port;
    reg             z_hit1;
    reg [15:0]      z_high, z_grant_c, z_pick, z_probe;
    reg             z_high_found, z_zero_found, z_zero_wrap, z_pick_found;
    reg [6:0]       z_zero7;
    reg             z_inside, z_adds;
    reg [4:0]       z_held_kept, z_held_more;

    always @(posedge core_clk) begin
        z_valid      <= u_valid & ~core_rst;
        z_is_ack     <= u_kind == K_ACK;
        z_is_send    <= u_kind == K_SEND;
        z_is_tmo     <= u_kind == K_TMO;
        z_is_sub     <= u_kind == K_SUB;
        z_slot       <= u_slot;
        z_st         <= u_st;
        z_ms         <= u_ms;
        z_ack_ok     <= u_ack_ok;
        z_raise      <= u_raise;
        z_abort      <= u_abort;
        z_ack_stop   <= u_abort | u_done;
        z_port_match <= u_send_port == u_st[S_PORT +: 2];
        z_sc         <= u_sc_in;
        z_gen        <= u_gen;
        z_dep        <= u_dep;
        z_lost       <= u_lost;
        z_send_port  <= u_send_port;
        z_hit1       <= u_hit1;
        z_new_base   <= u_new_base;
        z_high       <= u_high;
        z_high_found <= high_found;
        z_zero_found <= zero_found;
        z_zero_wrap  <= zero_index[7];
        z_zero7      <= zero_index[6:0];
        z_grant_c    <= u_grant_c;
        z_pick       <= u_pick;
        z_pick_granted <= after16(u_grant_c, u_pick);
        z_pick_found <= u_pick_found;
        z_probe      <= u_probe;
        z_at_br      <= u_at_br;
        z_new_ok     <= u_new_ok;
        z_inside     <= u_inside;
        z_adds       <= u_adds;
        z_held_kept  <= u_held_kept;
        z_held_more  <= u_held_more;
    end

    // Keep a copy of the new base for the end test alone. Its reset keeps
    // synthesis from merging it with z_new_base, whose fan-out is wide.
    always @(posedge core_clk)
        z_end_base <= core_rst ? 16'd0 : u_new_base;

    // ---------------------------------------------------------------
    // Z: clear the passed bits, settle the send state, the second loop

    wire [127:0] z_zero_therm = below(z_zero7);
    wire [127:0] z_therm      = z_ms[M_THERM +: 128];
    wire [127:0] z_passed     = z_zero_found ? z_therm ^ z_zero_therm ^ {128{z_zero_wrap}} : ALL;
    wire [127:0] z_map_out    = z_ms[M_MAP +: 128] & ~z_passed;
    wire [127:0] z_therm_out  = z_zero_found ? z_zero_therm : z_therm;

    wire [SC_W-1:0] z_in = z_hit1 ? w_sc : z_sc;

    wire        in_done  = z_in[C_DONE];
    wire        in_rto   = z_in[C_RTO];
    wire [2:0]  in_retry = z_in[C_RETRY +: 3];
    wire [7:0]  in_gen   = z_in[C_GEN +: 8];
    wire [15:0] in_next  = z_in[C_NEXT +: 16];
    wire [15:0] in_mark  = z_in[C_MARK +: 16];
    wire [15:0] in_ptr   = z_in[C_PTR +: 16];
    wire        live     = ~in_done;

    // Make the tests against the send state for both inputs of the loop
    // multiplexer and pick the results with z_hit1, so that no compare or
    // increment waits for the forwarded state.
    wire [15:0] z_test;
    wire [31:0] z_next_inc;
    wire [15:0] z_gen_inc;
    wire [5:0]  z_retry_inc;
    wire [1:0]  z_quiet;
    wire [15:0] z_msgp  = z_st[S_MSGP +: 16];

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : loop_test
            wire [SC_W-1:C_RETRY] sc = k == 1 ? w_sc[SC_W-1:C_RETRY] : z_sc[SC_W-1:C_RETRY];
            wire [15:0] base  = sc[C_BASE +: 16];
            wire [15:0] next  = sc[C_NEXT +: 16];
            wire [15:0] mark  = sc[C_MARK +: 16];
            wire [15:0] ptr   = sc[C_PTR +: 16];
            wire [7:0]  gen   = sc[C_GEN +: 8];
            wire [2:0]  retry = sc[C_RETRY +: 3];
            wire [15:0] gap   = z_high - mark;

            assign z_test[8*k +: 8] = {retry >= retry_limit_q,
                                       next == 16'd0,
                                       gen == z_gen,
                                       z_pick == next,
                                       (ptr == next) & after16(z_grant_c, ptr),
                                       ~gap[15] & (gap != 16'h7FFF),
                                       after16(z_new_base, next),
                                       z_new_base != base};
            assign z_next_inc[16*k +: 16] = next + 16'd1;
            assign z_gen_inc[8*k +: 8]    = gen + 8'd1;
            assign z_retry_inc[3*k +: 3]  = retry + 3'd1;
            assign z_quiet[k]             = next == z_msgp && !after16(mark, ptr);
        end
    endgenerate

    wire [7:0]  z_tests      = z_hit1 ? z_test[15:8] : z_test[7:0];
    wire [15:0] in_next_inc  = z_hit1 ? z_next_inc[31:16] : z_next_inc[15:0];
    wire [7:0]  in_gen_inc   = z_hit1 ? z_gen_inc[15:8] : z_gen_inc[7:0];
    wire [2:0]  in_retry_inc = z_hit1 ? z_retry_inc[5:3] : z_retry_inc[2:0];

    wire        base_moved  = z_tests[0];
    wire        next_behind = z_tests[1];
    wire        mark_below  = z_tests[2];
    wire        ptr_first   = z_tests[3];
    wire        pick_next   = z_tests[4];
    wire        gen_match   = z_tests[5];
    wire        next_zero   = z_tests[6];
    wire        retry_over  = z_tests[7];

    wire [1:0]  z_port  = z_st[S_PORT +: 2];

    // acknowledgment
    wire        ack_ok    = z_is_ack & z_ack_ok & live;
    wire        ack_end   = ack_ok & (z_ack_stop | ~after16(z_msgp, z_end_base));
    // An acknowledgment that ends its RPC still updates the send state like
    // any other, because a finished slot's send state is read again only
    // through its done flag. This keeps the end test off those paths.
    wire        ack_go    = ack_ok;
    wire        progress  = ack_go & (base_moved | z_raise);
    wire        mark_up   = ack_go & z_high_found & after16(z_high, z_new_base) & mark_below;
    wire [15:0] ack_next  = next_behind ? z_new_base : in_next;

    // The merged base stands at Br when the entry is not behind our base.
    // Such an entry answers a probe at the grant limit, so it clears the
    // retry count, but it leaves the timer alone.
    wire        answer    = ack_go & z_at_br;

    // send: timeout resend, then the lowest pending resend, then new data
    wire        send_go   = z_is_send & live & z_port_match;
    wire        use_rto   = send_go & in_rto;
    wire        use_hole  = send_go & ~in_rto & z_pick_found;
    wire        use_new   = send_go & ~in_rto & ~z_pick_found & z_new_ok;
    wire        sent      = use_rto | use_hole | use_new;
    wire [15:0] send_idx  = use_rto ? in_ptr : use_hole ? z_pick : in_next;
    wire [7:0]  send_flag = use_rto ? 8'h03 : use_hole ? 8'h02 : 8'h00;

    // a resend of a packet never sent counts as its first send
    wire        hole_first = pick_next & z_pick_granted;
    wire        next_step  = use_new | (use_rto & ptr_first) | (use_hole & hole_first);

    // Expiry. On a live port it is not counted while nothing was sent, a
    // resend still waits for the wire or a sent packet has not left it, and
    // the timer is only re-armed.
    wire        tmo_hit   = z_is_tmo & ~z_dep & live & gen_match;
    wire        waiting   = next_zero | in_rto | z_pick_found | z_inside;
    wire        counted   = tmo_hit & (~port_up_q[z_port] | ~waiting);
    wire        tmo_fail  = counted & retry_over;
    wire        tmo_rearm = counted & ~tmo_fail;
    wire        tmo_only  = tmo_hit & ~counted;

    wire        finish    = ack_end | tmo_fail;
    // A departure of a packet from the NIC re-arms the timer, a loss does not
    wire        dep_hit   = z_is_tmo & z_dep & ~z_lost & live;
    wire        arm       = progress | sent | tmo_rearm | tmo_only | dep_hit | z_is_sub;

    // settled send state
    wire        out_done  = z_is_sub ? 1'b0 : in_done | finish;
    wire        out_rto   = z_is_sub ? 1'b0 : tmo_rearm ? 1'b1 : use_rto ? 1'b0 : in_rto;
    wire [2:0]  out_retry = z_is_sub ? 3'd0 : tmo_rearm ? in_retry_inc : (progress | answer) ? 3'd0 : in_retry;
    wire [7:0]  out_gen   = arm ? in_gen_inc : in_gen;
    wire [15:0] out_next  = z_is_sub ? 16'd0 : ack_go ? ack_next : next_step ? in_next_inc : in_next;
    wire [15:0] out_mark  = z_is_sub ? 16'd0 : tmo_rearm ? z_new_base : mark_up ? z_high + 16'd1 : in_mark;
    wire [15:0] out_ptr   = z_is_sub ? 16'd0 : tmo_rearm ? z_probe : use_hole ? z_pick + 16'd1 : in_ptr;

    // Outputs that depend on pending resends are settled after the write.
    // An event that concerns its RPC reports the resend state, and some
    // also update the scheduler. An ack that moves nothing can still fill
    // the last pending hole, so it updates the scheduler when the RPC is
    // left with nothing to send, as a send does.
    wire        concerns  = ack_ok | send_go | tmo_hit | z_is_sub;
    wire        upd_now   = (ack_ok & (progress | mark_up)) | counted | z_is_sub | finish;
    wire        upd_idle  = (send_go | ack_go) & ~finish;

    reg             w_concerns, w_upd_now, w_upd_idle, w_sent, w_finish, w_error, w_arm;
    reg             w_unknown, w_retx, w_timeout, w_send_req, w_quiet;
    reg [15:0]      w_idx;
    reg [7:0]       w_flags;
    reg [1:0]       w_send_port;

    always @(posedge core_clk) begin
        w_valid     <= z_valid & ~core_rst;
        w_slot      <= z_slot;
        w_st        <= z_st;
        w_ms        <= {z_therm_out, z_map_out, z_grant_c, z_new_base};
        w_sc        <= {out_ptr, out_mark, out_next, z_new_base, out_gen, out_retry, out_rto, out_done};
        w_concerns  <= z_valid & concerns & ~finish;
        w_upd_now   <= z_valid & upd_now;
        w_upd_idle  <= z_valid & upd_idle;
        w_sent      <= z_valid & sent;
        w_finish    <= z_valid & finish;
        w_error     <= z_valid & ((ack_end & z_abort) | tmo_fail);
        w_arm       <= z_valid & arm & ~finish;
        w_unknown   <= z_valid & z_is_ack & ~ack_ok;
        w_retx      <= z_valid & (use_rto | use_hole);
        w_timeout   <= z_valid & counted;
        w_send_req  <= z_valid & z_is_send;
        w_quiet     <= z_hit1 ? z_quiet[1] : z_quiet[0];
        w_send_port <= z_send_port;
        w_idx       <= send_idx;
        w_flags     <= send_flag;
        w_held      <= z_adds ? z_held_more : z_held_kept;
        w_held_we   <= ~z_is_ack;
    end

    // ---------------------------------------------------------------
    // W: write back, then find the pending resends of the new state

    wire [15:0] w_base = w_ms[M_BASE +: 16];
    wire [15:0] w_next = w_sc[C_NEXT +: 16];
    wire [15:0] w_mark = w_sc[C_MARK +: 16];
    wire [15:0] w_ptr  = w_sc[C_PTR +: 16];
    wire [15:0] w_msgp = w_st[S_MSGP +: 16];

    assign wr_rec = {epoch, w_ptr, w_mark, w_next, w_ms[M_MAP +: 128], w_ms[M_GRANT +: 16], w_base, w_st,
                     w_sc[C_GEN +: 8], w_sc[C_RETRY +: 3], w_sc[C_RTO], w_sc[C_DONE]};

    always @(posedge core_clk) begin
        h1_valid <= w_valid & ~core_rst;
        h1_slot  <= w_slot;
        h1_rec   <= wr_rec;
        h2_rec   <= h1_rec;
        h3_rec   <= h2_rec;
        h1_held_we <= w_valid & w_held_we;
        h1_held    <= w_held;
        h2_held    <= h1_held;
        h3_held    <= h2_held;
    end

    wire        w_from_ptr = after16(w_ptr, w_base);
    wire [15:0] w_window   = w_next - w_base;

    // Skip the update when an acknowledgment ends an RPC that had sent every
    // packet and owed no resend, because its last send already left it
    // ineligible and each update takes a transmit-scheduler issue slot. The
    // test is made in stage Z on the send state before the event.
    wire        w_quiet_end = w_finish & ~w_timeout & ~w_sc[C_RTO] & w_quiet;

    reg             o_valid, o_new_ok, o_rto, o_live, o_from_ptr, o_ptr_gt, o_base_gt;
    reg [127:0]     o_map, o_ptr_therm, o_base_therm, o_mark_therm;
    reg [15:0]      o_ptr_count, o_base_count;
    reg             o_concerns, o_upd_now, o_upd_idle, o_sent, o_finish, o_error, o_arm;
    reg             o_unknown, o_retx, o_timeout, o_send_req;
    reg [1:0]       o_send_port;
    reg [10:0]      o_slot;
    reg [ST_W-1:0]  o_st;
    reg [15:0]      o_idx, o_remaining;
    reg [7:0]       o_flags, o_gen;


    always @(posedge core_clk) begin
        o_valid       <= w_valid & ~core_rst;
        o_from_ptr    <= w_from_ptr;
        o_ptr_therm   <= below(w_ptr[6:0]);
        o_base_therm  <= w_ms[M_THERM +: 128];
        o_mark_therm  <= below(w_mark[6:0]);
        o_ptr_gt      <= w_ptr[6:0] > w_mark[6:0];
        o_base_gt     <= w_base[6:0] > w_mark[6:0];
        o_ptr_count   <= w_mark - w_ptr;
        o_base_count  <= w_mark - w_base;
        o_map         <= w_ms[M_MAP +: 128];
        o_new_ok      <= after16(w_ms[M_GRANT +: 16], w_next) & after16(w_msgp, w_next) & (w_window < 16'd128);
        o_rto         <= w_sc[C_RTO];
        o_live        <= ~w_sc[C_DONE];
        o_concerns    <= w_concerns;
        o_upd_now     <= w_upd_now & ~w_quiet_end;
        o_upd_idle    <= w_upd_idle;
        o_sent        <= w_sent;
        o_finish      <= w_finish;
        o_error       <= w_error;
        o_arm         <= w_arm;
        o_unknown     <= w_unknown;
        o_retx        <= w_retx;
        o_timeout     <= w_timeout;
        o_send_req    <= w_send_req;
        o_send_port   <= w_send_port;
        o_slot        <= w_slot;
        o_st          <= w_st;
        o_idx         <= w_idx;
        o_flags       <= w_flags;
        o_gen         <= w_sc[C_GEN +: 8];
        o_remaining   <= w_msgp - w_base;
    end

    // packet offset is idx * 1456 bytes
    wire [23:0] o_idx24  = {8'd0, o_idx};
    wire [23:0] o_offset = (o_idx24 << 10) + (o_idx24 << 8) + (o_idx24 << 7) +
                           (o_idx24 << 5) + (o_idx24 << 4);

    wire [15:0]  o_count = o_from_ptr ? o_ptr_count : o_base_count;
    wire         o_empty = o_count == 16'd0 || o_count[15];

    reg             n_valid, n_new_ok, n_rto, n_live, n_start_gt, n_empty, n_full;
    reg [127:0]     n_map, n_start_therm, n_mark_therm;
    reg             n_concerns, n_upd_now, n_upd_idle, n_sent, n_finish, n_error, n_arm;
    reg             n_unknown, n_retx, n_timeout, n_send_req;
    reg [1:0]       n_send_port;
    reg [10:0]      n_slot;
    reg [ST_W-1:0]  n_st;
    reg [15:0]      n_idx, n_remaining;
    reg [7:0]       n_flags, n_gen;
    reg [23:0]      n_offset;

    always @(posedge core_clk) begin
        n_valid       <= o_valid & ~core_rst;
        n_new_ok      <= o_new_ok;
        n_rto         <= o_rto;
        n_live        <= o_live;
        n_start_gt    <= o_from_ptr ? o_ptr_gt : o_base_gt;
        n_empty       <= o_empty;
        n_full        <= ~o_empty & (o_count[14:7] != 8'd0);
        n_map         <= o_map;
        n_start_therm <= o_from_ptr ? o_ptr_therm : o_base_therm;
        n_mark_therm  <= o_mark_therm;
        n_concerns    <= o_concerns;
        n_upd_now     <= o_upd_now;
        n_upd_idle    <= o_upd_idle;
        n_sent        <= o_sent;
        n_finish      <= o_finish;
        n_error       <= o_error;
        n_arm         <= o_arm;
        n_unknown     <= o_unknown;
        n_retx        <= o_retx;
        n_timeout     <= o_timeout;
        n_send_req    <= o_send_req;
        n_send_port   <= o_send_port;
        n_slot        <= o_slot;
        n_st          <= o_st;
        n_idx         <= o_idx;
        n_flags       <= o_flags;
        n_gen         <= o_gen;
        n_remaining   <= o_remaining;
        n_offset      <= o_offset;
    end

    wire [127:0] n_span = n_full ? ALL : n_empty ? 128'd0 : n_start_therm ^ n_mark_therm ^ {128{n_start_gt}};

    reg             q_valid, q_new_ok, q_rto, q_live;
    reg [127:0]     q_pending;
    reg             q_concerns, q_upd_now, q_upd_idle, q_sent, q_finish, q_error, q_arm;
    reg             q_unknown, q_retx, q_timeout, q_send_req;
    reg [1:0]       q_send_port;
    reg [10:0]      q_slot;
    reg [ST_W-1:0]  q_st;
    reg [15:0]      q_idx, q_remaining;
    reg [7:0]       q_flags, q_gen;
    reg [23:0]      q_offset;

    always @(posedge core_clk) begin
        q_valid     <= n_valid & ~core_rst;
        q_pending   <= ~n_map & n_span;
        q_new_ok    <= n_new_ok;
        q_rto       <= n_rto;
        q_live      <= n_live;
        q_concerns  <= n_concerns;
        q_upd_now   <= n_upd_now;
        q_upd_idle  <= n_upd_idle;
        q_sent      <= n_sent;
        q_finish    <= n_finish;
        q_error     <= n_error;
        q_arm       <= n_arm;
        q_unknown   <= n_unknown;
        q_retx      <= n_retx;
        q_timeout   <= n_timeout;
        q_send_req  <= n_send_req;
        q_send_port <= n_send_port;
        q_slot      <= n_slot;
        q_st        <= n_st;
        q_idx       <= n_idx;
        q_flags     <= n_flags;
        q_gen       <= n_gen;
        q_remaining <= n_remaining;
        q_offset    <= n_offset;
    end

    // every packet carries MSS bytes except the last
    wire [23:0] q_msgb    = q_st[S_MSGB +: 24];
    wire [24:0] q_left    = {1'b0, q_msgb} - {1'b0, q_offset};
    wire [10:0] q_len     = q_left[24] || q_left == 25'd0 ? 11'd0 :
                            q_left < 25'd1456 ? q_left[10:0] : `HV_MSS;
    wire        q_resend  = q_rto | (|q_pending);
    wire        q_eligible = q_live & (q_resend | q_new_ok);

    wire [127:0] q_cm = {27'd0,
                         16'd0,
                         q_st[S_BUF +: 16],
                         q_msgb,
                         q_st[S_RPC +: 32],
                         q_st[S_PEER +: 8],
                         q_st[S_BUF + 13 +: 3],
                         q_error ? `HV_CM_TX_ERR : `HV_CM_TX_DONE};

    // A core reset voids every event still on its way out
    wire q_go = q_valid & ~core_rst;

    always @(posedge core_clk) begin
        tx_valid     <= q_go & q_sent;
        tx_port      <= q_st[S_PORT +: 2];
        tx_slot      <= q_slot;
        tx_peer      <= q_st[S_PEER +: 8];
        tx_rpc       <= q_st[S_RPC +: 32];
        tx_idx       <= q_idx;
        tx_flags     <= q_flags;
        tx_offset    <= q_offset;
        tx_len       <= q_len;
        tx_msg_bytes <= q_msgb;
        tx_msg_pkts  <= q_st[S_MSGP +: 16];
        tx_buffer    <= q_st[S_BUF +: 16];

        sent_valid   <= q_go & q_send_req;
        sent_port    <= q_send_port;
        sent_packet  <= q_sent;

        ts_valid     <= q_go & (q_upd_now | (q_upd_idle & ~q_eligible));
        ts_slot      <= q_slot;
        ts_port      <= q_st[S_PORT +: 2];
        ts_remaining <= q_remaining;
        ts_eligible  <= q_eligible & ~q_finish;

        rq_valid     <= q_go & q_concerns & q_live & q_resend;
        rq_slot      <= q_slot;
        rq_port      <= q_st[S_PORT +: 2];

        tm_valid     <= q_go & q_arm;
        tm_slot      <= q_slot;
        tm_gen       <= q_gen;
        tm_deadline  <= tick_now + {5'd0, rto_q};

        cm_valid     <= q_go & q_finish;
        cm_record    <= q_cm;

        rel_valid    <= q_go & q_finish;
        rel_slot     <= q_slot;
        rel_key      <= {q_st[S_PEER +: 8], q_st[S_RPC +: 32]};

        inc_ack_unknown <= q_go & q_unknown;
        inc_retransmit  <= q_go & q_retx;
        inc_timeout     <= q_go & q_timeout;
        inc_abort       <= q_go & q_finish & q_error;
        inc_lost        <= core_rst ? 5'd0 : {rel_valid & rel_full, cm_valid & cm_full,
                                              tm_valid & tm_full, ts_valid & ts_full,
                                              tx_valid & tx_full};
    end

endmodule
