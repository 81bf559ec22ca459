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

    // transmit scheduler service
    input  wire                send_valid,
    output wire                send_ready,
    input  wire [10:0]         send_slot,

    // retransmit timer expiries
    input  wire                tmo_valid,
    output wire                tmo_ready,
    input  wire [10:0]         tmo_slot,
    input  wire [7:0]          tmo_gen,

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

    // settings and time
    input  wire [7:0]          cfg_unscheduled,
    input  wire [7:0]          cfg_rto,
    input  wire [2:0]          cfg_retry_limit,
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

    // transmit scheduler updates
    output reg                 ts_valid,
    output reg  [10:0]         ts_slot,
    output reg  [1:0]          ts_port,
    output reg  [15:0]         ts_remaining,
    output reg                 ts_eligible,
    input  wire                ts_full,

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

    // event kinds inside the pipeline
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
    localparam R_PORT  = R_PEER + 8;
    localparam R_RPC   = R_PORT + 2;
    localparam R_MSGP  = R_RPC + 32;
    localparam R_MSGB  = R_MSGP + 16;
    localparam R_BUF   = R_MSGB + 24;
    localparam R_BASE  = R_BUF + 16;
    localparam R_GRANT = R_BASE + 16;
    localparam R_MAP   = R_GRANT + 16;
    localparam R_NEXT  = R_MAP + 128;
    localparam R_MARK  = R_NEXT + 16;
    localparam R_PTR   = R_MARK + 16;
    localparam REC_W   = R_PTR + 16;

    // fixed fields, written only by a submission
    localparam S_PEER = 0;
    localparam S_PORT = S_PEER + 8;
    localparam S_RPC  = S_PORT + 2;
    localparam S_MSGP = S_RPC + 32;
    localparam S_MSGB = S_MSGP + 16;
    localparam S_BUF  = S_MSGB + 24;
    localparam ST_W   = S_BUF + 16;

    // send state, settled in the encoder stage
    localparam G_DONE  = 0;
    localparam G_RTO   = G_DONE + 1;
    localparam G_RETRY = G_RTO + 1;
    localparam G_GEN   = G_RETRY + 3;
    localparam G_BASE  = G_GEN + 8;
    localparam G_NEXT  = G_BASE + 16;
    localparam G_MARK  = G_NEXT + 16;
    localparam G_PTR   = G_MARK + 16;
    localparam EG_W    = G_PTR + 16;

    // Stop elaboration when the record no longer matches its field table or
    // the fixed fields stop being one contiguous run of the record.
    generate
        if (REC_W != 319 || R_BUF + 16 - R_PEER != ST_W || R_MAP != R_GRANT + 16 ||
            R_GRANT != R_BASE + 16) begin : layout_check
            hv_outbound_record_layout_mismatch layout_error();
        end
    endgenerate

    localparam [127:0] ALL = {128{1'b1}};

    // ring positions below p
    function [127:0] below;
        input [6:0] p;
        begin
            below = ~(ALL << p);
        end
    endfunction

    // ring positions of [a, b) mod 128, empty when a equals b
    function [127:0] span7;
        input [6:0] a;
        input [6:0] b;
        begin
            span7 = below(a) ^ below(b) ^ {128{a > b}};
        end
    endfunction

    // ring positions of packets a to b-1 on the 16-bit serial line
    function [127:0] span16;
        input [15:0] a;
        input [15:0] b;
        reg   [15:0] n;
        begin
            n = b - a;
            if (n == 16'd0 || n[15])
                span16 = 128'd0;
            else if (n[14:7] != 8'd0)
                span16 = ALL;
            else
                span16 = span7(a[6:0], b[6:0]);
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

    // packet p acknowledged by a merged state with base b and bitmap s
    function acked16;
        input [15:0]  p;
        input [15:0]  b;
        input [127:0] s;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [15:0]  off;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            off     = p - b;
            acked16 = after16(b, p) | (s[p[6:0]] & off[15:7] == 9'd0);
        end
    endfunction

    // registered settings
    reg [7:0]  unscheduled_q;
    reg [7:0]  rto_q;
    reg [2:0]  retry_limit_q;

    always @(posedge core_clk) begin
        unscheduled_q <= cfg_unscheduled;
        rto_q         <= cfg_rto;
        retry_limit_q <= cfg_retry_limit;
    end

    // ---------------------------------------------------------------
    // A: pick one source and address the slot RAM

    // Hold a SEND for one cycle when the event just taken is for the same
    // slot. The resend pick then always starts from registered state, which
    // keeps the priority encoders out of the one-cycle loop.
    reg        a_valid;
    reg [10:0] a_slot;
    wire       send_clash = a_valid && a_slot == send_slot;

    assign send_ready = ~core_rst & ~ack_valid & ~send_clash;
    assign tmo_ready  = ~core_rst & ~ack_valid & ~(send_valid & ~send_clash);
    assign sub_ready  = tmo_ready & ~tmo_valid;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] ack_flags = ack_event[`HV_EV_FLAGS];
    /* verilator lint_on UNUSEDSIGNAL */

    wire take_ack  = ~core_rst & ack_valid;
    wire take_send = send_ready & send_valid;
    wire take_tmo  = tmo_ready & tmo_valid;
    wire take_sub  = sub_ready & sub_valid;

    reg [1:0]   a_kind;
    reg [7:0]   a_peer;
    reg [31:0]  a_rpc;
    reg         a_abort, a_done;
    reg [15:0]  a_base, a_grant;
    reg [127:0] a_map;
    reg [7:0]   a_gen;
    reg [1:0]   a_port;
    reg [15:0]  a_msgp;
    reg [23:0]  a_msgb;
    reg [15:0]  a_buf;

    always @(posedge core_clk) begin
        a_valid <= take_ack | take_send | take_tmo | take_sub;
        a_kind  <= take_ack ? K_ACK : take_send ? K_SEND : take_tmo ? K_TMO : K_SUB;
        a_slot  <= take_ack ? ack_slot : take_send ? send_slot : take_tmo ? tmo_slot : sub_slot;
        a_peer  <= take_ack ? ack_event[`HV_EV_PEER] : sub_peer;
        a_rpc   <= take_ack ? ack_event[`HV_EV_RPC] : sub_rpc;
        a_abort <= ack_flags[`HV_ACKF_ABORT];
        a_done  <= ack_flags[`HV_ACKF_DONE];
        a_base  <= ack_event[`HV_EV_ACK_BASE];
        a_grant <= ack_event[`HV_EV_ACK_GRANT];
        a_map   <= ack_flags[`HV_ACKF_BITMAP] ? ack_event[`HV_EV_ACK_BITMAP] : 128'd0;
        a_gen   <= tmo_gen;
        a_port  <= sub_port;
        a_msgp  <= sub_msg_pkts;
        a_msgb  <= sub_msg_bytes;
        a_buf   <= sub_buffer;
    end

    wire [REC_W-1:0] ram_q;
    wire             wr_en;
    wire [10:0]      wr_slot;
    wire [REC_W-1:0] wr_rec;

    // an unused slot reads as finished
    localparam [REC_W-1:0] IDLE_REC = {{(REC_W-1){1'b0}}, 1'b1};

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
        .wr_en   (wr_en),
        .wr_addr (wr_slot),
        .wr_data (wr_rec)
    );

    // ---------------------------------------------------------------
    // R: RAM data on its way, compare with the older events in flight

    reg         r_valid;
    reg [1:0]   r_kind;
    reg [10:0]  r_slot;
    reg [7:0]   r_peer;
    reg [31:0]  r_rpc;
    reg         r_abort, r_done;
    reg [15:0]  r_base, r_grant;
    reg [127:0] r_map;
    reg [7:0]   r_gen;
    reg [1:0]   r_port;
    reg [15:0]  r_msgp;
    reg [23:0]  r_msgb;
    reg [15:0]  r_buf;

    always @(posedge core_clk) begin
        r_valid <= a_valid & ~core_rst;
        r_kind  <= a_kind;
        r_slot  <= a_slot;
        r_peer  <= a_peer;
        r_rpc   <= a_rpc;
        r_abort <= a_abort;
        r_done  <= a_done;
        r_base  <= a_base;
        r_grant <= a_grant;
        r_map   <= a_map;
        r_gen   <= a_gen;
        r_port  <= a_port;
        r_msgp  <= a_msgp;
        r_msgb  <= a_msgb;
        r_buf   <= a_buf;
    end

    // stage registers declared ahead for the slot compares
    reg              p_valid, x_valid, m_valid, e_valid, w_valid, h1_valid;
    reg [10:0]       p_slot, x_slot, m_slot, e_slot, w_slot, h1_slot;
    reg [REC_W-1:0]  h1_rec, h2_rec;

    // Bit j-1 is set when the event j places ahead is for the same slot. The
    // flags are taken one cycle early and move down with the event.
    wire [6:1] r_hit = {h1_valid & (h1_slot == r_slot),
                        w_valid  & (w_slot  == r_slot),
                        e_valid  & (e_slot  == r_slot),
                        m_valid  & (m_slot  == r_slot),
                        x_valid  & (x_slot  == r_slot),
                        p_valid  & (p_slot  == r_slot)};

    // ---------------------------------------------------------------
    // P: choose the youngest older state of the slot

    reg [1:0]        p_kind;
    reg [7:0]        p_peer;
    reg [31:0]       p_rpc;
    reg              p_abort, p_done;
    reg [15:0]       p_base, p_grant;
    reg [127:0]      p_map;
    reg [7:0]        p_gen;
    reg [1:0]        p_port;
    reg [15:0]       p_msgp;
    reg [23:0]       p_msgb;
    reg [15:0]       p_buf;
    reg [6:1]        p_hit;
    reg [REC_W-1:0]  p_ram;

    always @(posedge core_clk) begin
        p_valid <= r_valid & ~core_rst;
        p_kind  <= r_kind;
        p_slot  <= r_slot;
        p_peer  <= r_peer;
        p_rpc   <= r_rpc;
        p_abort <= r_abort;
        p_done  <= r_done;
        p_base  <= r_base;
        p_grant <= r_grant;
        p_map   <= r_map;
        p_gen   <= r_gen;
        p_port  <= r_port;
        p_msgp  <= r_msgp;
        p_msgb  <= r_msgb;
        p_buf   <= r_buf;
        p_hit   <= r_hit & {6{r_valid}};
        p_ram   <= ram_q;
    end

    // later stages, declared here for forwarding
    reg [1:0]       x_kind;
    reg [ST_W-1:0]  x_st_in, x_st_new;
    reg [ST_W-1:0]  m_st, e_st, w_st;
    reg [15:0]      m_base, e_base, w_base;
    reg [127:0]     m_map, e_map, w_map;
    reg [15:0]      m_grant, e_grant, w_grant;
    reg [EG_W-1:0]  w_eg;
    reg [127:0]     w_resend, w_pick;

    wire [ST_W-1:0] ram_st = p_ram[R_PEER +: ST_W];
    wire [ST_W-1:0] h1_st  = h1_rec[R_PEER +: ST_W];
    wire [ST_W-1:0] h2_st  = h2_rec[R_PEER +: ST_W];

    // fixed fields as the event one place ahead leaves them
    wire [ST_W-1:0] x_st_out = x_kind == K_SUB ? x_st_new : x_st_in;

    wire [ST_W-1:0] p_st = p_hit[1] ? x_st_out :
                           p_hit[2] ? m_st :
                           p_hit[3] ? e_st :
                           p_hit[4] ? w_st :
                           p_hit[5] ? h1_st :
                           p_hit[6] ? h2_st : ram_st;

    // base, bitmap and grant, any pair of base and bitmap that belong together
    wire [159:0] p_xg = p_hit[2] ? {m_map, m_grant, m_base} :
                        p_hit[3] ? {e_map, e_grant, e_base} :
                        p_hit[4] ? {w_map, w_grant, w_base} :
                        p_hit[5] ? h1_rec[R_BASE +: 160] :
                        p_hit[6] ? h2_rec[R_BASE +: 160] : p_ram[R_BASE +: 160];

    function [EG_W-1:0] send_state;
        input [REC_W-1:0] rec;
        begin
            send_state = {rec[R_PTR +: 16], rec[R_MARK +: 16], rec[R_NEXT +: 16],
                          rec[R_BASE +: 16], rec[R_GEN +: 8], rec[R_RETRY +: 3],
                          rec[R_RTO], rec[R_DONE]};
        end
    endfunction

    // send state from events that have left the encoder stage
    wire [EG_W-1:0] p_eg = p_hit[5] ? send_state(h1_rec) :
                           p_hit[6] ? send_state(h2_rec) : send_state(p_ram);

    // An acknowledged base beyond the message length is not bounded here,
    // because it finishes the RPC with TX_DONE either way.
    wire        p_key_ok  = p_st[S_PEER +: 8] == p_peer && p_st[S_RPC +: 32] == p_rpc;
    wire [15:0] p_unsched = {8'd0, unscheduled_q};
    wire [15:0] p_ginit   = p_msgp < p_unsched ? p_msgp : p_unsched;

    reg         x_ack, x_abort, x_done;
    reg [15:0]  x_ev_base, x_ev_grant, x_ginit;
    reg [127:0] x_ev_map;
    reg [7:0]   x_gen;
    reg [159:0] x_xg;
    reg [EG_W-1:0] x_eg;
    reg [4:1]   x_hit;

    always @(posedge core_clk) begin
        x_valid    <= p_valid & ~core_rst;
        x_kind     <= p_kind;
        x_slot     <= p_slot;
        x_ack      <= p_kind == K_ACK && p_key_ok;
        x_abort    <= p_abort;
        x_done     <= p_done;
        x_ev_base  <= p_base;
        x_ev_grant <= p_grant;
        x_ev_map   <= p_map;
        x_gen      <= p_gen;
        x_ginit    <= p_ginit;
        x_st_in    <= p_st;
        x_st_new   <= {p_buf, p_msgb, p_msgp, p_rpc, p_port, p_peer};
        x_xg       <= p_xg;
        x_eg       <= p_eg;
        x_hit      <= p_hit[4:1];
    end

    // ---------------------------------------------------------------
    // X: merge the acknowledgment, the short loop

    wire [15:0]  xs_base  = x_hit[1] ? m_base  : x_xg[15:0];
    wire [15:0]  xs_grant = x_hit[1] ? m_grant : x_xg[31:16];
    wire [127:0] xs_map   = x_hit[1] ? m_map   : x_xg[159:32];

    wire [15:0]  x_up     = x_ev_base - xs_base;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0]  x_down   = xs_base - x_ev_base;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         x_ahead  = x_up != 16'd0 && !x_up[15];
    wire         x_same   = x_up == 16'd0;
    wire         x_far_up = x_up[14:7] != 8'd0;
    wire         x_far_dn = x_down[15:7] != 9'd0;

    // positions of packets [their base, our base) on the ring
    wire [127:0] x_between = span7(x_ev_base[6:0], xs_base[6:0]);

    // keep each side's bits only inside its own window from the new base
    wire [127:0] x_keep_s = x_ahead ? (x_far_up ? 128'd0 : x_between) : ALL;
    wire [127:0] x_keep_r = (x_ahead | x_same) ? ALL : (x_far_dn ? 128'd0 : ~x_between);

    // grant bounded by the message length, both compares side by side
    wire [15:0]  x_msgp    = x_st_in[S_MSGP +: 16];
    wire         x_g_over  = x_ev_grant > x_msgp;
    wire [15:0]  x_grant_c = x_g_over ? x_msgp : x_ev_grant;
    wire         x_raise   = x_ack & (x_g_over ? after16(x_msgp, xs_grant) : after16(x_ev_grant, xs_grant));

    reg [15:0]  x_base_out, x_grant_out;
    reg [127:0] x_map_out;

    always @(*) begin
        x_base_out  = xs_base;
        x_grant_out = xs_grant;
        x_map_out   = xs_map;
        if (x_kind == K_SUB) begin
            x_base_out  = 16'd0;
            x_grant_out = x_ginit;
            x_map_out   = 128'd0;
        end else if (x_ack) begin
            x_base_out  = x_ahead ? x_ev_base : xs_base;
            x_map_out   = (xs_map & x_keep_s) | (x_ev_map & x_keep_r);
            if (x_raise)
                x_grant_out = x_grant_c;
        end
    end

    // Send state of the event four ahead, taken here so that the next
    // stage starts from registers.
    wire [EG_W-1:0] x_eg_old  = x_hit[4] ? send_state(h1_rec) : x_eg;
    wire [127:0]    x_pending = span16(x_eg_old[G_PTR +: 16], x_eg_old[G_MARK +: 16]);

    // Requested region [base, mark) of an older state four or more places
    // ahead, for the next stage to build from. It is measured from the base
    // that this stage merged into and cut by the merge's own mask, so the
    // next stage needs no subtract from the new base. It is only used when
    // the event one ahead is for another slot, and then the merge source is
    // the registered one.
    wire [127:0]    x_asked    = span16(x_xg[15:0], x_eg_old[G_MARK +: 16]) & (x_ack ? x_keep_s : ALL);

    reg [15:0]     e_new_base;
    reg            w_restarted;
    reg [1:0]      m_kind;
    reg [127:0]    m_upper;
    reg            m_ack, m_abort, m_done, m_raise;
    reg [7:0]      m_gen;
    reg [EG_W-1:0] m_eg;
    reg [127:0]    m_pending, m_asked_old, m_keep;
    reg [3:1]      m_hit;

    always @(posedge core_clk) begin
        m_valid <= x_valid & ~core_rst;
        m_kind  <= x_kind;
        m_slot  <= x_slot;
        m_ack   <= x_ack;
        m_abort <= x_abort;
        m_done  <= x_done;
        m_raise <= x_raise;
        m_gen   <= x_gen;
        m_st    <= x_st_out;
        m_base  <= x_base_out;
        m_upper <= ~below(x_base_out[6:0]);
        m_grant <= x_grant_out;
        m_map   <= x_map_out;
        m_eg      <= x_eg_old;
        m_pending <= x_pending;
        m_asked_old <= x_asked;
        m_keep      <= x_ack ? x_keep_s : ALL;
        m_hit     <= x_hit[3:1];
    end

    // ---------------------------------------------------------------
    // M: window advance, highest acknowledged packet, resend candidates

    wire [8:0]   m_lap   = m_base[15:7];
    wire [8:0]   m_lap1  = m_lap + 9'd1;
    wire [8:0]   m_lap2  = m_lap + 9'd2;

    wire       m_zero_hi_found, m_zero_lo_found, m_set_hi_found, m_set_lo_found;
    wire [6:0] m_zero_hi, m_zero_lo, m_set_hi_rev, m_set_lo_rev;

    // first zero at or after base, wrapping once
    hv_outbound_lowest zero_upper (
        .vec   (~m_map & m_upper),
        .found (m_zero_hi_found),
        .index (m_zero_hi)
    );

    hv_outbound_lowest zero_lower (
        .vec   (~m_map & ~m_upper),
        .found (m_zero_lo_found),
        .index (m_zero_lo)
    );

    // highest set bit in ring order, the wrapped part comes last
    function [127:0] reversed;
        input [127:0] v;
        integer i;
        begin
            for (i = 0; i < 128; i = i + 1)
                reversed[i] = v[127 - i];
        end
    endfunction

    hv_outbound_lowest set_upper (
        .vec   (reversed(m_map & m_upper)),
        .found (m_set_hi_found),
        .index (m_set_hi_rev)
    );

    hv_outbound_lowest set_lower (
        .vec   (reversed(m_map & ~m_upper)),
        .found (m_set_lo_found),
        .index (m_set_lo_rev)
    );

    wire [6:0] m_set_hi = ~m_set_hi_rev;
    wire [6:0] m_set_lo = ~m_set_lo_rev;

    wire [15:0] m_new_base   = m_zero_hi_found ? {m_lap, m_zero_hi} :
                               m_zero_lo_found ? {m_lap1, m_zero_lo} : {m_lap1, m_base[6:0]};
    wire [15:0] m_window_end = m_zero_hi_found ? {m_lap1, m_zero_hi} :
                               m_zero_lo_found ? {m_lap2, m_zero_lo} : {m_lap2, m_base[6:0]};

    wire [15:0] m_high  = m_set_lo_found ? {m_lap1, m_set_lo} : {m_lap, m_set_hi};

    reg [127:0] w_req, h1_resend, h1_req;

    // send state of the youngest older event that is not one place ahead
    wire [EG_W-1:0] m_eg3    = send_state(h1_rec);
    wire [EG_W-1:0] m_eg_alt = m_hit[2] ? w_eg : m_hit[3] ? m_eg3 : m_eg;

    // The base moves exactly when this event acknowledges the packet at
    // the previous base, and a pending timeout resend is dropped when its
    // packet is acknowledged. Both are tested here for each possible
    // source of the send state, the event one ahead included. A pending
    // timeout resend never follows a hole resend, so its pointer is the raw
    // one and needs no fix-up from the write-back stage.
    wire [15:0] e_ptr_in;
    wire m_rto_acked  = acked16(m_eg_alt[G_PTR +: 16], m_base, m_map);
    wire m_base_moved = acked16(m_eg_alt[G_BASE +: 16], m_base, m_map);
    wire m_moved1     = acked16(e_new_base, m_base, m_map);
    wire m_rto_acked1 = acked16(e_ptr_in, m_base, m_map);

    // Pending resends are the unacknowledged packets in [pointer, mark) and
    // the requested region is [base, mark). Events two and three ahead hand
    // both over as vectors, older ones as pointer and mark. The merge source
    // of this event is the same older event, so the positions passed since
    // are those outside the merge's keep mask.
    wire [127:0] m_passed = ~m_keep;
    wire [127:0] m_resend = m_hit[2] ? (w_resend & ~w_pick & ~m_map & ~m_passed) :
                            m_hit[3] ? (h1_resend & ~m_map & ~m_passed) :
                                       (~m_map & m_pending & m_asked_old);
    wire [127:0] m_asked  = m_hit[2] ? (w_req & ~m_passed) :
                            m_hit[3] ? (h1_req & ~m_passed) : m_asked_old;

    reg [1:0]       e_kind;
    reg             e_ack, e_abort, e_done, e_raise, e_hit1, e_hit2, e_rto_acked_alt;
    reg             e_base_moved, e_moved1, e_rto_acked1;
    reg [7:0]       e_gen;
    reg [127:0]     e_upper;
    reg [8:0]       e_lap, e_lap1;
    reg             e_zero_found, e_high_any;
    reg [15:0]      e_high, e_window_end;
    reg [EG_W-1:0]  e_eg_alt;
    reg [127:0]     e_resend_alt, e_asked_alt, e_passed1;

    always @(posedge core_clk) begin
        e_valid         <= m_valid & ~core_rst;
        e_kind          <= m_kind;
        e_slot          <= m_slot;
        e_ack           <= m_ack;
        e_abort         <= m_abort;
        e_done          <= m_done;
        e_raise         <= m_raise;
        e_gen           <= m_gen;
        e_hit1          <= m_hit[1];
        e_hit2          <= m_hit[2];
        e_st            <= m_st;
        e_base          <= m_base;
        e_map           <= m_map;
        e_grant         <= m_grant;
        e_new_base      <= m_new_base;
        e_window_end    <= m_window_end;
        e_upper         <= m_upper;
        e_lap           <= m_lap;
        e_lap1          <= m_lap1;
        e_zero_found    <= m_zero_hi_found | m_zero_lo_found;
        e_high_any      <= m_set_hi_found | m_set_lo_found;
        e_high          <= m_high;
        e_eg_alt        <= m_eg_alt;
        e_rto_acked_alt <= m_rto_acked;
        e_base_moved    <= m_base_moved;
        e_moved1        <= m_moved1;
        e_rto_acked1    <= m_rto_acked1;
        e_resend_alt    <= m_resend;
        e_asked_alt     <= m_asked;
        e_passed1       <= m_passed;
    end

    // ---------------------------------------------------------------
    // E: resend list, retries, completion, the second loop

    wire [EG_W-1:0] eg_in     = e_hit1 ? w_eg : e_eg_alt;
    assign          e_ptr_in  = eg_in[G_PTR +: 16];
    wire [127:0]    resend_in = e_hit1 ? (w_resend & ~w_pick & ~e_map & ~e_passed1) : e_resend_alt;
    wire [127:0]    asked_in  = e_hit1 ? (w_req & ~e_passed1) : e_asked_alt;

    wire        in_done  = eg_in[G_DONE];
    wire        in_rto   = eg_in[G_RTO];
    wire [2:0]  in_retry = eg_in[G_RETRY +: 3];
    wire [7:0]  in_gen   = eg_in[G_GEN +: 8];
    wire [15:0] in_next  = eg_in[G_NEXT +: 16];
    wire [15:0] in_mark  = eg_in[G_MARK +: 16];
    wire        live     = ~in_done;

    wire [15:0] e_msgp = e_st[S_MSGP +: 16];

    // clear the packets that the base passed
    wire [127:0] e_passed   = e_zero_found ? span7(e_base[6:0], e_new_base[6:0]) : ALL;
    wire [127:0] e_map_norm = e_map & ~e_passed;

    // holes and the requested region up to the highest acknowledged packet
    wire         e_high_ok   = e_high_any & after16(e_high, e_new_base);
    wire [127:0] e_high_bit  = ~(ALL << e_high[6:0]) ^ ~(ALL << (e_high[6:0] + 7'd1)) ^ {128{&e_high[6:0]}};
    wire [127:0] e_upto_high = (span7(e_base[6:0], e_high[6:0]) | e_high_bit) & {128{e_high_ok}};
    wire [127:0] e_holes     = ~e_map & e_upto_high;

    // acknowledgment: request the holes outside the requested region
    wire [127:0] ack_resend = resend_in | (e_holes & ~asked_in);
    wire [127:0] ack_asked  = asked_in | e_upto_high;
    // the mark moves to one past the highest acknowledged packet
    wire [15:0]  high_gap   = e_high - in_mark;
    wire         mark_up    = e_high_ok && !high_gap[15] && high_gap != 16'h7FFF;
    wire [15:0]  ack_mark   = mark_up ? e_high + 16'd1 : in_mark;
    wire         progress   = (e_hit1 ? e_moved1 : e_base_moved) | e_raise;
    wire [15:0]  ack_next   = after16(e_new_base, in_next) ? e_new_base : in_next;
    wire         finished   = !after16(e_msgp, e_new_base);

    // The timeout resend is dropped once its packet is acknowledged. After
    // a timer restart one ahead, that packet is the previous base.
    wire         rto_live   = in_rto & ~(e_hit1 ? (w_restarted ? e_moved1 : e_rto_acked1) : e_rto_acked_alt);

    // send: timeout resend, then the lowest pending resend, then new data
    wire [127:0] resend_hi = e_resend_alt & e_upper;
    wire [127:0] resend_lo = e_resend_alt & ~e_upper;
    wire [127:0] below_hi, below_lo;

    hv_outbound_prefix lower_hi (
        .vec       (resend_hi),
        .below_any (below_hi)
    );

    hv_outbound_prefix lower_lo (
        .vec       (resend_lo),
        .below_any (below_lo)
    );

    wire         any_hi     = below_hi[127] | resend_hi[127];
    wire         any_resend = |e_resend_alt;
    wire [127:0] pick       = any_hi ? (resend_hi & ~below_hi) : (resend_lo & ~below_lo);

    // Find the position of the pick alongside it for the packet index. A
    // hole resend always has its candidate in one of the two halves.
    wire         first_hi_found;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         first_lo_found;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0]   first_hi, first_lo;

    hv_outbound_lowest first_upper (
        .vec   (resend_hi),
        .found (first_hi_found),
        .index (first_hi)
    );

    hv_outbound_lowest first_lower (
        .vec   (resend_lo),
        .found (first_lo_found),
        .index (first_lo)
    );

    wire [15:0] hole_idx = first_hi_found ? {e_lap, first_hi} : {e_lap1, first_lo};

    // A SEND never follows an event of its own slot, so it decides from
    // the registered state alone.
    wire        alt_live = ~e_eg_alt[G_DONE];
    wire [15:0] alt_next = e_eg_alt[G_NEXT +: 16];
    wire [15:0] alt_ptr  = e_eg_alt[G_PTR +: 16];
    wire [7:0]  alt_gen  = e_eg_alt[G_GEN +: 8];
    wire        new_ok   = after16(e_grant, alt_next) & after16(e_msgp, alt_next) & after16(e_window_end, alt_next);
    wire        use_rto  = e_eg_alt[G_RTO] & ~e_rto_acked_alt;
    wire        use_hole = ~use_rto & any_resend;
    wire        use_new  = ~use_rto & ~any_resend & new_ok;

    // a timeout resend of a packet never sent counts as its first send
    wire rto_first = alt_ptr == alt_next && after16(e_grant, alt_ptr);

    // timer expiry of the current generation
    wire tmo_hit  = live & (e_gen == in_gen);
    wire tmo_fail = tmo_hit & (in_retry >= retry_limit_q);

    localparam [1:0] HOW_NEW  = 2'd0;
    localparam [1:0] HOW_HOLE = 2'd1;
    localparam [1:0] HOW_RTO  = 2'd2;

    // decisions of the event kinds
    wire is_ack    = e_kind == K_ACK;
    wire is_send   = e_kind == K_SEND;
    wire is_sub    = e_kind == K_SUB;
    wire ack_ok    = is_ack & e_ack & live;
    wire ack_end   = ack_ok & (e_abort | e_done | finished);
    wire ack_go    = ack_ok & ~ack_end;
    wire send_any  = is_send & alt_live & (use_rto | use_hole | use_new);
    wire hole_go   = is_send & alt_live & use_hole;
    wire tmo_live  = e_kind == K_TMO && tmo_hit;
    wire tmo_rearm = tmo_live & ~tmo_fail;
    wire restart   = tmo_rearm | is_sub;
    wire finish    = ack_end | (tmo_live & tmo_fail);

    // The vectors of a slot that finishes are left as they are, because
    // nothing reads them before the next submission clears them.
    // A hole resend leaves its bit in the vector. The consumers clear it
    // with the registered pick, which keeps the encoders short.
    wire [127:0] resend_out = is_send ? e_resend_alt :
                              ack_ok  ? ack_resend :
                              restart ? 128'd0 : resend_in;
    wire [127:0] asked_out  = is_send ? e_asked_alt :
                              ack_ok  ? ack_asked :
                              restart ? 128'd0 : asked_in;

    // send state written back
    wire        out_done  = is_sub ? 1'b0 : is_send ? e_eg_alt[G_DONE] : (in_done | finish);
    wire        out_rto   = is_sub ? 1'b0 : is_send ? 1'b0 : tmo_rearm ? 1'b1 : ack_ok ? rto_live : in_rto;
    wire [2:0]  out_retry = restart   ? (is_sub ? 3'd0 : in_retry + 3'd1) :
                            is_send   ? e_eg_alt[G_RETRY +: 3] :
                            (ack_go & progress) ? 3'd0 : in_retry;
    wire [7:0]  out_gen   = is_send ? (send_any ? alt_gen + 8'd1 : alt_gen) :
                            (restart | (ack_go & progress)) ? in_gen + 8'd1 : in_gen;
    wire        next_step = send_any & (use_rto ? rto_first : ~use_hole);
    wire [15:0] out_next  = is_sub ? 16'd0 : is_send ? (next_step ? alt_next + 16'd1 : alt_next) :
                            ack_ok ? ack_next : in_next;
    wire [15:0] out_mark  = is_sub ? 16'd0 : tmo_rearm ? e_new_base : is_send ? e_eg_alt[G_MARK +: 16] :
                            ack_ok ? ack_mark : in_mark;
    wire [15:0] out_ptr   = is_sub ? 16'd0 : tmo_rearm ? e_new_base : is_send ? alt_ptr : e_ptr_in;

    wire [EG_W-1:0] eg_out = {out_ptr, out_mark, out_next, e_new_base, out_gen, out_retry, out_rto, out_done};

    // outputs
    wire        arm         = (ack_go & progress) | send_any | restart;
    wire        update      = (ack_go & (progress | (in_rto & ~rto_live) | mark_up)) | is_send | restart | finish;
    wire        finish_err  = (ack_end & e_abort) | (tmo_live & tmo_fail);
    wire        cnt_unknown = is_ack & ~(e_ack & live);
    wire        cnt_retx    = send_any & (use_rto | use_hole);
    wire        cnt_timeout = tmo_live;
    wire [1:0]  send_how    = use_rto ? HOW_RTO : use_hole ? HOW_HOLE : HOW_NEW;
    wire [15:0] send_idx    = use_rto ? alt_ptr : alt_next;

    reg [1:0]   w_kind;
    reg         w_send, w_arm, w_finish, w_finish_err, w_update;
    reg [1:0]   w_ptr_from;
    reg         w_unknown, w_retx, w_timeout;
    reg [1:0]   w_how;
    reg [15:0]  w_idx, w_hole_idx;

    always @(posedge core_clk) begin
        w_valid      <= e_valid & ~core_rst;
        w_kind       <= e_kind;
        w_slot       <= e_slot;
        w_st         <= e_st;
        w_base       <= e_new_base;
        w_map        <= e_map_norm;
        w_grant      <= e_grant;
        w_eg         <= eg_out;
        w_resend     <= resend_out;
        w_req        <= asked_out & ~e_passed;
        w_send       <= e_valid & send_any;
        w_arm        <= e_valid & arm;
        w_finish     <= e_valid & finish;
        w_finish_err <= finish_err;
        w_update     <= e_valid & update;
        w_restarted  <= tmo_rearm;
        w_ptr_from   <= restart ? 2'd0 : e_hit1 ? 2'd1 : e_hit2 ? 2'd2 : 2'd0;
        w_unknown    <= e_valid & cnt_unknown;
        w_retx       <= e_valid & cnt_retx;
        w_timeout    <= e_valid & cnt_timeout;
        w_how        <= send_how;
        w_idx        <= send_idx;
        w_hole_idx   <= hole_idx;
        w_pick       <= pick & {128{hole_go}};
    end

    // ---------------------------------------------------------------
    // W: write back and decide the outputs

    wire        w_hole     = w_send && w_how == HOW_HOLE;

    // The pointer is a lower bound that moves past each hole resend. The
    // move is only settled here, so an event one or two places behind its
    // own slot took the old pointer and picks up the new one from the
    // record written one or two cycles earlier.
    wire [15:0] w_ptr = w_hole            ? w_hole_idx + 16'd1 :
                        w_ptr_from == 2'd1 ? h1_rec[R_PTR +: 16] :
                        w_ptr_from == 2'd2 ? h2_rec[R_PTR +: 16] : w_eg[G_PTR +: 16];

    assign wr_en   = w_valid;
    assign wr_slot = w_slot;
    assign wr_rec  = {w_ptr, w_eg[G_MARK +: 16], w_eg[G_NEXT +: 16],
                      w_map, w_grant, w_base, w_st,
                      w_eg[G_GEN +: 8], w_eg[G_RETRY +: 3], w_eg[G_RTO], w_eg[G_DONE]};

    always @(posedge core_clk) begin
        h1_valid <= w_valid & ~core_rst;
        h1_slot  <= w_slot;
        h1_rec    <= wr_rec;
        h1_resend <= w_resend & ~w_pick;
        h1_req    <= w_req;
        h2_rec   <= h1_rec;
    end

    wire [15:0] w_tx_idx   = w_how == HOW_HOLE ? w_hole_idx : w_idx;
    wire [7:0]  w_tx_flags = w_how == HOW_RTO  ? 8'h03 : w_how == HOW_HOLE ? 8'h02 : 8'h00;

    wire [15:0] w_msgp     = w_st[S_MSGP +: 16];
    wire [15:0] w_next     = w_eg[G_NEXT +: 16];
    wire [15:0] w_win_end  = {w_base[15:7] + 9'd1, w_base[6:0]};
    wire        w_eligible = ~w_eg[G_DONE] &
                             (w_eg[G_RTO] | (|(w_resend & ~w_pick)) |
                              (after16(w_grant, w_next) & after16(w_msgp, w_next) & after16(w_win_end, w_next)));

    // packet header fields, offset and length follow one stage later
    reg         o_send;
    reg [1:0]   o_port;
    reg [10:0]  o_slot;
    reg [7:0]   o_peer;
    reg [31:0]  o_rpc;
    reg [15:0]  o_idx;
    reg [7:0]   o_flags;
    reg [23:0]  o_msgb;
    reg [15:0]  o_msgp;
    reg [15:0]  o_buf;

    always @(posedge core_clk) begin
        o_send  <= w_send & ~core_rst;
        o_port  <= w_st[S_PORT +: 2];
        o_slot  <= w_slot;
        o_peer  <= w_st[S_PEER +: 8];
        o_rpc   <= w_st[S_RPC +: 32];
        o_idx   <= w_tx_idx;
        o_flags <= w_tx_flags;
        o_msgb  <= w_st[S_MSGB +: 24];
        o_msgp  <= w_msgp;
        o_buf   <= w_st[S_BUF +: 16];
    end

    // place packet idx at idx * 1456 bytes
    wire [23:0] o_idx24  = {8'd0, o_idx};
    wire [23:0] o_offset = (o_idx24 << 10) + (o_idx24 << 8) + (o_idx24 << 7) +
                           (o_idx24 << 5) + (o_idx24 << 4);

    reg         q_send;
    reg [1:0]   q_port;
    reg [10:0]  q_slot;
    reg [7:0]   q_peer;
    reg [31:0]  q_rpc;
    reg [15:0]  q_idx;
    reg [7:0]   q_flags;
    reg [23:0]  q_offset;
    reg [23:0]  q_msgb;
    reg [15:0]  q_msgp;
    reg [15:0]  q_buf;

    always @(posedge core_clk) begin
        q_send   <= o_send & ~core_rst;
        q_port   <= o_port;
        q_slot   <= o_slot;
        q_peer   <= o_peer;
        q_rpc    <= o_rpc;
        q_idx    <= o_idx;
        q_flags  <= o_flags;
        q_offset <= o_offset;
        q_msgb   <= o_msgb;
        q_msgp   <= o_msgp;
        q_buf    <= o_buf;
    end

    // every packet carries MSS bytes except the last
    wire [24:0] q_left = {1'b0, q_msgb} - {1'b0, q_offset};
    wire [10:0] q_len  = q_left[24] || q_left == 25'd0 ? 11'd0 :
                         q_left < 25'd1456 ? q_left[10:0] : `HV_MSS;

    always @(posedge core_clk) begin
        tx_valid     <= q_send & ~core_rst;
        tx_port      <= q_port;
        tx_slot      <= q_slot;
        tx_peer      <= q_peer;
        tx_rpc       <= q_rpc;
        tx_idx       <= q_idx;
        tx_flags     <= q_flags;
        tx_offset    <= q_offset;
        tx_len       <= q_len;
        tx_msg_bytes <= q_msgb;
        tx_msg_pkts  <= q_msgp;
        tx_buffer    <= q_buf;
    end

    // scheduler, timer, completion and release
    wire [127:0] w_cm = {27'd0,
                         16'd0,
                         w_st[S_BUF +: 16],
                         w_st[S_MSGB +: 24],
                         w_st[S_RPC +: 32],
                         w_st[S_PEER +: 8],
                         w_st[S_BUF + 13 +: 3],
                         w_finish_err ? `HV_CM_TX_ERR : `HV_CM_TX_DONE};

    always @(posedge core_clk) begin
        ts_valid     <= ~core_rst & w_update & ~(w_kind == K_SEND && w_eligible);
        ts_slot      <= w_slot;
        ts_port      <= w_st[S_PORT +: 2];
        ts_remaining <= w_msgp - w_base;
        ts_eligible  <= w_eligible;

        tm_valid     <= ~core_rst & w_arm;
        tm_slot      <= w_slot;
        tm_gen       <= w_eg[G_GEN +: 8];
        tm_deadline  <= tick_now + {5'd0, rto_q};

        cm_valid     <= ~core_rst & w_finish;
        cm_record    <= w_cm;

        rel_valid    <= ~core_rst & w_finish;
        rel_slot     <= w_slot;
        rel_key      <= {w_st[S_PEER +: 8], w_st[S_RPC +: 32]};

        inc_ack_unknown <= ~core_rst & w_unknown;
        inc_retransmit  <= ~core_rst & w_retx;
        inc_timeout     <= ~core_rst & w_timeout;
        inc_abort       <= ~core_rst & w_finish & w_finish_err;
        inc_lost        <= core_rst ? 5'd0 : {rel_valid & rel_full, cm_valid & cm_full,
                                              tm_valid & tm_full, ts_valid & ts_full,
                                              tx_valid & tx_full};
    end

endmodule
