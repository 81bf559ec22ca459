// Per-port shortest-remaining-first scheduler

module hv_sched #(
    parameter SERVE_REMOVES = 0
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        upd_valid,
    output wire        upd_ready,
    input  wire [10:0] upd_slot,
    input  wire [1:0]  upd_port,
    input  wire [15:0] upd_remaining,
    input  wire        upd_eligible,

    input  wire [3:0]  port_room,
    output reg         srv_valid,
    output reg  [1:0]  srv_port,
    output reg  [10:0] srv_slot,

    output wire [3:0]  set_nonempty,
    output wire        busy,
    output reg  [15:0] cnt_stale
);

    // Policy
    //
    // State per port p: a sorted set S(p) of at most 8 entries (remaining,
    // slot), ascending on remaining and then on slot, and 16 FIFO lists
    // L(p, c), c = 1..16. Per slot: the stored remaining r(s), and whether s
    // is linked in a list, and in which one. An update with eligible = 0, or
    // with remaining = 0, stores r(s) = 0, and r(s) = 0 means ineligible.
    // The class of an eligible RPC is the bit length of its remaining (1..16).
    // A linked slot is never in a set.
    //
    // Operations take effect one at a time, in this order of priority:
    //   1. Refill. While some S(p) has fewer than 8 entries and some L(p, c)
    //      is not empty, pop the front slot h of the lowest such c (lowest p
    //      first). h is unlinked. If r(h) != 0, (r(h), h) enters S(p);
    //      otherwise h is dropped (stale, counted in cnt_stale).
    //   2. Serve (grant mode, SERVE_REMOVES = 1), or an update from the queue.
    //      When both wait, they alternate, an update first after reset. The
    //      port is chosen round-robin, starting after the port served last,
    //      among ports with port_room set and a non-empty set, and the first
    //      entry of its set is served and leaves the set. Nothing else
    //      changes, so the RPC is back only after its next update.
    //
    // Update (s, q, key), key = eligible ? remaining : 0, in this order:
    //   a. s in S(p) with p != q: s leaves S(p), refills run (rule 1), and the
    //      update then continues as for a slot in no set.
    //   b. s linked in a list of port p != q and key != 0: s is unlinked from
    //      that list, which keeps its other entries in order.
    //   c. r(s) = key.
    //   d. s in S(q): s leaves S(q), and if key != 0 it enters again at its
    //      new place.
    //   e. s linked (same port, or key = 0): s keeps its place in its list.
    //      Its class is not revised, and it leaves lazily (rule 1).
    //   f. otherwise, if key != 0: s enters S(q) if S(q) has fewer than 8
    //      entries, or if (key, s) sorts before the last entry. A full set
    //      then pushes its last entry d to the tail of L(q, class(r(d))).
    //      If s does not enter, s goes to the tail of L(q, class(key)).
    //
    // In transmit mode (SERVE_REMOVES = 0) a serve changes nothing. Each
    // cycle the port is chosen round-robin among ports with port_room set, a
    // non-empty set, and no refill pending, and the first entry of its set is
    // served. The entry stays until an update removes it.
    //
    // An update or grant-mode serve takes effect when stage B writes its set
    // back, and a transmit-mode serve sees the sets as they are at the start
    // of its cycle. Updates are accepted into a 16-entry queue (upd_ready low
    // when full) and issued at one every two cycles. Cases a and b, an update
    // that only removes, a serve on a port with listed slots and every refill
    // stop the issue until they are done, and rule b walks the list. A
    // grant-mode serve samples port_room one cycle before its issue, and
    // srv_valid follows three cycles after that sample. A transmit-mode
    // srv_valid follows one cycle after.

    integer i, p, w, k, v, u, x, y, m, n, j;

    // Reset sweep clears the linked flag of every slot
    reg [11:0] init_count;
    wire       init_busy = ~init_count[11];

    always @(posedge clk or posedge rst) begin
        if (rst)
            init_count <= 12'd0;
        else if (init_busy)
            init_count <= init_count + 12'd1;
    end

    function [3:0] top_bit;
        input [15:0] value;
        integer b;
        begin
            top_bit = 4'd0;
            for (b = 1; b < 16; b = b + 1)
                if (value[b])
                    top_bit = b[3:0];
        end
    endfunction

    // Update queue: eligible key, port, slot
    (* ram_style = "distributed" *) reg [28:0] queue [0:15];
    reg  [3:0]  queue_rd, queue_wr;
    reg  [4:0]  queue_count;
    wire        queue_pop;
    wire [28:0] queue_head = queue[queue_rd];
    wire        queue_any  = queue_count != 5'd0;

    assign upd_ready = ~init_busy & ~queue_count[4];

    always @(posedge clk)
        if (upd_valid & upd_ready)
            queue[queue_wr] <= {upd_port, upd_eligible ? upd_remaining : 16'd0, upd_slot};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            queue_count <= 5'd0;
            queue_rd    <= 4'd0;
            queue_wr    <= 4'd0;
        end else begin
            if (upd_valid & upd_ready)
                queue_wr <= queue_wr + 4'd1;
            if (queue_pop)
                queue_rd <= queue_rd + 4'd1;
            queue_count <= queue_count + {4'd0, upd_valid & upd_ready} - {4'd0, queue_pop};
        end
    end

    // Sorted sets, port p entry j at index 8p + j. Slots stay in flip-flops
    // for the lookup and the serve, remaining counts go to distributed RAM.
    reg  [31:0]  set_valid;
    reg  [351:0] set_slot;
    (* ram_style = "distributed" *) reg [127:0] set_rem [0:3];

    reg [3:0] set_full;
    reg [3:0] set_any;

    always @(*)
        for (p = 0; p < 4; p = p + 1) begin
            set_full[p] = set_valid[8*p + 7];
            set_any[p]  = set_valid[8*p];
        end

    assign set_nonempty = set_any;

    // Slot records in four EBR columns:
    // next[8:0]; {next[10:9], linked, list port, list class}; remaining (two)
    (* no_rw_check *) reg [8:0]  next_low  [0:2047];
    (* no_rw_check *) reg [8:0]  link_info [0:2047];
    (* no_rw_check *) reg [15:0] rem_mem   [0:2047];

    reg        low_we, info_we, rem_we;
    reg [10:0] low_waddr, info_waddr, rem_waddr;
    reg [8:0]  low_wdata, info_wdata;
    reg [15:0] rem_wdata;
    reg [10:0] rd_addr;
    reg [8:0]  rd_low, rd_info;
    reg [15:0] rd_rem;

    always @(posedge clk) begin
        if (low_we)
            next_low[low_waddr] <= low_wdata;
        if (info_we)
            link_info[info_waddr] <= info_wdata;
        if (rem_we)
            rem_mem[rem_waddr] <= rem_wdata;
        rd_low  <= next_low[rd_addr];
        rd_info <= link_info[rd_addr];
        rd_rem  <= rem_mem[rd_addr];
    end

    // Register the EBR outputs once more for the refill and the walk
    reg [10:0] rd_next_q;
    reg [15:0] rd_rem_q;

    always @(posedge clk) begin
        rd_next_q <= {rd_info[8:7], rd_low};
        rd_rem_q  <= rd_rem;
    end

    // List heads and tails (distributed RAM), non-empty flags
    (* ram_style = "distributed" *) reg [10:0] list_head [0:63];
    (* ram_style = "distributed" *) reg [10:0] list_tail [0:63];
    reg  [63:0] list_any;
    reg         head_we, tail_we;
    reg  [5:0]  list_waddr;
    reg  [10:0] head_wdata, tail_wdata;
    reg  [5:0]  list_raddr;
    wire [10:0] head_rd = list_head[list_raddr];
    wire [10:0] tail_rd = list_tail[list_raddr];

    always @(posedge clk) begin
        if (head_we)
            list_head[list_waddr] <= head_wdata;
        if (tail_we)
            list_tail[list_waddr] <= tail_wdata;
    end

    reg [3:0] refill_need;
    reg [3:0] port_lists;

    always @(*)
        refill_need = ~set_full & port_lists;

    // Engine state
    localparam E_RUN   = 3'd0;
    localparam E_PICK  = 3'd1;
    localparam E_POP   = 3'd2;
    localparam E_WALK  = 3'd3;
    localparam E_FIND  = 3'd4;
    localparam E_STEP  = 3'd5;
    localparam E_DONE  = 3'd6;
    localparam E_SEL   = 3'd7;

    localparam K_UPD  = 2'd0;
    localparam K_CUT  = 2'd1;
    localparam K_FILL = 2'd2;

    reg [2:0] engine;
    reg [2:0] wait_count;

    reg [1:0]  fill_port;
    reg [5:0]  fill_list;
    reg [10:0] fill_slot, fill_tail;

    // Stage A: compare and look up
    reg        a_valid;
    reg [1:0]  a_kind;
    reg [10:0] a_slot;
    reg [1:0]  a_port;
    reg [15:0] a_key;

    // Working copy of one port's set
    reg        work_v [0:7];
    reg [10:0] work_s [0:7];
    reg [15:0] work_r [0:7];

    // Stage B: write back
    reg        b_valid;
    reg [1:0]  b_kind;
    reg [10:0] b_slot;
    reg [1:0]  b_port;
    reg [15:0] b_key;
    reg [7:0]  b_same_0, b_next_0, b_prev_0, b_new_0;
    reg [7:0]  b_same_1, b_next_1, b_prev_1, b_new_1;
    reg        b_shift, b_remove, b_live;
    reg        b_displace_raw, b_overflow_raw;
    reg [1:0]  b_hit_port;
    reg        b_linked;
    reg [5:0]  b_list;
    reg [3:0]  b_key_class;
    reg [3:0]  b_last_class;
    reg        b_hold_base;
    reg        b_split_request, b_walk_request;

    // A linked slot keeps its place, so its update leaves the set as it is.
    // Stage A assumes an insert, because the link flag arrives from the EBR
    // too late to steer it. Stage A also prepares the choices for both
    // values of the shift, which is known late.
    wire       b_hold     = b_hold_base | b_walk_request | (b_remove & ~b_live & (b_kind == K_UPD));
    wire       b_frozen   = (b_kind == K_UPD) & b_linked;
    wire [7:0] b_same     = (b_shift ? b_same_1 : b_same_0) | {8{b_frozen}};
    wire [7:0] b_next     = (b_shift ? b_next_1 : b_next_0) & ~{8{b_frozen}};
    wire [7:0] b_prev     = (b_shift ? b_prev_1 : b_prev_0) & ~{8{b_frozen}};
    wire [7:0] b_new      = (b_shift ? b_new_1 : b_new_0) & ~{8{b_frozen}};
    wire       b_displace = b_displace_raw & ~b_frozen;
    wire       b_overflow = b_overflow_raw & ~b_frozen;

    // Stage C: list append; stage D: tail link
    reg        c_valid, c_append, c_keep;
    reg [10:0] c_slot;
    reg [15:0] c_rem;
    reg [5:0]  c_list;
    reg        d_link;
    reg [10:0] d_tail, d_slot;
    reg [5:0]  d_list;

    // Replay after a port move, walk request
    reg        replay_valid, replay_split;
    reg [10:0] replay_slot;
    reg [1:0]  replay_port, replay_from;
    reg [15:0] replay_key;
    reg        walk_request;
    reg [5:0]  walk_list;

    // Serve selection
    reg  [1:0] rr_last;
    reg  [3:0] serve_ok;
    reg        serve_go;
    reg  [1:0] serve_port;
    reg  [1:0] candidate;

    // A serve in flight may empty its set, so its port waits for the write.
    reg  [3:0] cut_busy;

    always @(*)
        for (p = 0; p < 4; p = p + 1)
            cut_busy[p] = (a_valid & (a_kind == K_CUT) & (a_port == p[1:0])) |
                          (b_valid & (b_kind == K_CUT) & (b_port == p[1:0]));

    always @(*) begin
        serve_ok   = port_room & set_any & ~refill_need & ~cut_busy;
        serve_go   = 1'b0;
        serve_port = 2'd0;
        for (i = 4; i >= 1; i = i - 1) begin
            candidate = rr_last + i[1:0];
            if (serve_ok[candidate]) begin
                serve_go   = 1'b1;
                serve_port = candidate;
            end
        end
    end

    // Issue the op chosen in the previous cycle, unless the op ahead of it
    // turned out to be one that stops the issue
    reg        next_valid, next_bypass, next_queue, next_replay;
    reg [1:0]  next_kind, next_port;
    reg [10:0] next_slot;
    reg [15:0] next_key;
    reg        cut_turn;

    wire issue_any    = next_valid & ~(b_valid & b_hold);
    wire issue_queue  = issue_any & next_queue;
    wire issue_replay = issue_any & next_replay;
    wire issue_cut    = issue_any & (next_kind == K_CUT);
    wire pipe_idle    = ~next_valid & ~a_valid & ~b_valid & ~c_valid & ~d_link;

    assign queue_pop = issue_queue;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            a_valid  <= 1'b0;
            cut_turn <= 1'b0;
        end else begin
            a_valid <= issue_any;
            if (issue_cut)
                cut_turn <= 1'b0;
            else if (issue_queue)
                cut_turn <= 1'b1;
        end
    end

    always @(posedge clk)
        if (next_valid) begin
            a_kind <= next_kind;
            a_slot <= next_slot;
            a_port <= next_port;
            a_key  <= next_key;
        end

    // New set contents, computed in stage B
    reg        new_v [0:7];
    reg [10:0] new_s [0:7];
    reg [15:0] new_r [0:7];
    wire [127:0] rem_row = set_rem[next_port];
    reg  [87:0]  slot_row;
    reg  [7:0]   valid_row;

    // Select the port's row with a plain multiplexer
    always @(*)
        case (next_port)
            2'd0: begin slot_row = set_slot[87:0];    valid_row = set_valid[7:0];   end
            2'd1: begin slot_row = set_slot[175:88];  valid_row = set_valid[15:8];  end
            2'd2: begin slot_row = set_slot[263:176]; valid_row = set_valid[23:16]; end
            default: begin slot_row = set_slot[351:264]; valid_row = set_valid[31:24]; end
        endcase

    // Load the working copy at issue, from the set being written back when
    // it is the same port
    always @(posedge clk)
        if (next_valid)
            for (w = 0; w < 8; w = w + 1)
                if (next_bypass) begin
                    work_v[w] <= new_v[w];
                    work_s[w] <= new_s[w];
                    work_r[w] <= new_r[w];
                end else begin
                    work_v[w] <= valid_row[w];
                    work_s[w] <= slot_row[11*w +: 11];
                    work_r[w] <= rem_row[16*w +: 16];
                end

    // Stage A: compare with the working copy, look the slot up in every set
    reg [8:0]  a_before;
    reg [7:0]  a_match;
    reg        a_other;
    reg [1:0]  a_other_port;
    reg [6:0]  a_info;
    reg        a_live;

    always @(*) begin
        a_before[8] = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            a_before[i] = work_v[i] & ({work_r[i], work_s[i]} < {a_key, a_slot});
            if (a_kind == K_CUT)
                a_match[i] = (i == 0) & work_v[0];
            else
                a_match[i] = (a_kind == K_UPD) & work_v[i] & (work_s[i] == a_slot);
        end

        a_other      = 1'b0;
        a_other_port = 2'd0;
        for (i = 0; i < 32; i = i + 1)
            if (set_valid[i] & (set_slot[11*i +: 11] == a_slot) & (i[4:3] != a_port)) begin
                a_other      = 1'b1;
                a_other_port = i[4:3];
            end
    end

    // The link record read at issue misses the append of the op ahead, and
    // a write in the cycle of the read collides inside the EBR. Both matches
    // are found at issue and registered.
    reg [6:0]  prev_info_data;
    reg        fwd_append, fwd_collide;
    reg [6:0]  fwd_append_data;
    wire [10:0] b_append_slot = b_displace ? work_s[7] : b_slot;

    always @(posedge clk) begin
        prev_info_data  <= info_wdata[6:0];
        fwd_append      <= b_valid & (b_displace | b_overflow) & ~b_split_request &
                           (b_append_slot == next_slot);
        fwd_append_data <= {1'b1, b_port, b_displace ? b_last_class : b_key_class};
        fwd_collide     <= info_we & (info_waddr == next_slot);
        a_live          <= next_key != 16'd0;
    end

    always @(*) begin
        if (fwd_append)
            a_info = fwd_append_data;
        else if (fwd_collide)
            a_info = prev_info_data;
        else
            a_info = rd_info[6:0];
    end

    wire a_linked = (a_kind == K_UPD) & a_info[6];
    wire a_split  = (a_kind == K_UPD) & a_other;
    wire a_walk   = a_linked & a_live & (a_info[5:4] != a_port);
    wire a_remove = |a_match;
    wire a_insert = ((a_kind == K_UPD) & a_live) | (a_kind == K_FILL);

    // A serve holds the issue only when its port has listed slots, which a
    // refill must bring in before the next op. An append in stage C is not in
    // port_lists yet.
    wire a_refills = port_lists[a_port] | (c_append & (c_list[5:4] == a_port));

    // Entries before the key, without the one removed: the count drops by
    // one when the removed entry was before the key (the shift)
    wire       a_shift = |(a_before[7:0] & a_match);
    reg  [7:0] a_below_0, a_below_1, a_kept;

    always @(*)
        for (i = 0; i < 8; i = i + 1) begin
            a_below_0[i] = ~a_insert | a_before[i];
            a_below_1[i] = ~a_insert | a_before[i + 1];
            a_kept[i]    = ~|(a_match & ~(8'hFE << i));
        end

    // Choose each new entry: same, next, previous or the key
    always @(posedge clk) begin
        b_same_0[0] <= a_below_0[0] & a_kept[0];
        b_next_0[0] <= a_below_0[0] & ~a_kept[0];
        b_prev_0[0] <= 1'b0;
        b_new_0[0]  <= ~a_below_0[0];
        b_same_1[0] <= a_below_1[0] & a_kept[0];
        b_next_1[0] <= a_below_1[0] & ~a_kept[0];
        b_prev_1[0] <= 1'b0;
        b_new_1[0]  <= ~a_below_1[0];
        for (k = 1; k < 8; k = k + 1) begin
            b_same_0[k] <= (a_below_0[k] & a_kept[k]) | (~a_below_0[k - 1] & ~a_kept[k - 1]);
            b_next_0[k] <= a_below_0[k] & ~a_kept[k];
            b_prev_0[k] <= ~a_below_0[k - 1] & a_kept[k - 1];
            b_new_0[k]  <= ~a_below_0[k] & a_below_0[k - 1];
            b_same_1[k] <= (a_below_1[k] & a_kept[k]) | (~a_below_1[k - 1] & ~a_kept[k - 1]);
            b_next_1[k] <= a_below_1[k] & ~a_kept[k];
            b_prev_1[k] <= ~a_below_1[k - 1] & a_kept[k - 1];
            b_new_1[k]  <= ~a_below_1[k] & a_below_1[k - 1];
        end
        b_shift  <= a_shift;
        b_remove <= a_remove;
        b_live   <= a_live;
        b_displace_raw <= a_insert & ~a_remove & work_v[7] & ~a_below_0[7];
        b_overflow_raw <= a_insert & ~a_remove & work_v[7] & a_below_0[7];
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            b_valid <= 1'b0;
        else
            b_valid <= a_valid;
    end

    always @(posedge clk) begin
        b_kind          <= a_kind;
        b_slot          <= (a_kind == K_CUT) ? work_s[0] : a_slot;
        b_port          <= a_port;
        b_key           <= a_key;
        b_hit_port      <= a_other_port;
        b_linked        <= a_linked;
        b_list          <= {a_info[5:4], a_info[3:0]};
        b_key_class     <= top_bit(a_key);
        b_last_class    <= top_bit(work_r[7]);
        b_hold_base     <= (a_kind == K_FILL) | ((a_kind == K_CUT) & a_refills) | a_split;
        b_split_request <= a_split;
        b_walk_request  <= a_walk;
    end

    // Choose the next op one cycle ahead. Only ops that stop the issue can
    // change a set's size or start a refill, so the state seen now is the
    // one the chosen op will meet, or else the issue is cancelled.
    wire may_decide  = ~init_busy & (engine == E_RUN) & ~next_valid & ~(b_valid & b_hold) &
                       ~(|refill_need) & ~walk_request;
    wire pick_replay = may_decide & replay_valid;
    wire pick_cut    = may_decide & ~replay_valid & (SERVE_REMOVES != 0) & serve_go &
                       (cut_turn | ~queue_any);
    wire pick_queue  = may_decide & ~replay_valid & queue_any & ~pick_cut;
    wire pick_fill;

    reg [1:0]  pick_kind, pick_to;
    reg [10:0] pick_slot;
    reg [15:0] pick_key;

    always @(*) begin
        pick_kind = K_UPD;
        pick_slot = queue_head[10:0];
        pick_key  = queue_head[26:11];
        pick_to   = queue_head[28:27];
        if (pick_fill) begin
            pick_kind = K_FILL;
            pick_slot = fill_slot;
            pick_key  = rd_rem_q;
            pick_to   = fill_port;
        end else if (pick_replay) begin
            pick_slot = replay_slot;
            pick_key  = replay_split ? 16'd0 : replay_key;
            pick_to   = replay_split ? replay_from : replay_port;
        end else if (pick_cut) begin
            pick_kind = K_CUT;
            pick_to   = serve_port;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            next_valid <= 1'b0;
        else
            next_valid <= pick_queue | pick_replay | pick_cut | pick_fill;
    end

    always @(posedge clk) begin
        next_kind   <= pick_kind;
        next_slot   <= pick_slot;
        next_key    <= pick_key;
        next_port   <= pick_to;
        next_queue  <= pick_queue;
        next_replay <= pick_replay;
        next_bypass <= a_valid & (a_port == pick_to);
    end

    // Stage B: shift and write back
    always @(*)
        for (i = 0; i < 8; i = i + 1) begin
            new_v[i] = (b_same[i] & work_v[i]) | (b_next[i] & (i < 7) & work_v[(i + 1) % 8]) |
                       (b_prev[i] & work_v[(i + 7) % 8]) | b_new[i];
            new_s[i] = ({11{b_same[i]}} & work_s[i]) | ({11{b_next[i]}} & work_s[(i + 1) % 8]) |
                       ({11{b_prev[i]}} & work_s[(i + 7) % 8]) | ({11{b_new[i]}} & b_slot);
            new_r[i] = ({16{b_same[i]}} & work_r[i]) | ({16{b_next[i]}} & work_r[(i + 1) % 8]) |
                       ({16{b_prev[i]}} & work_r[(i + 7) % 8]) | ({16{b_new[i]}} & b_key);
        end

    wire b_write = b_valid & ~b_split_request;

    always @(posedge clk or posedge rst) begin
        if (rst)
            set_valid <= 32'd0;
        else if (b_write)
            for (v = 0; v < 4; v = v + 1)
                if (b_port == v[1:0])
                    for (u = 0; u < 8; u = u + 1)
                        set_valid[8*v + u] <= new_v[u];
    end

    always @(posedge clk)
        if (b_write)
            for (x = 0; x < 4; x = x + 1)
                if (b_port == x[1:0])
                    for (y = 0; y < 8; y = y + 1)
                        set_slot[11*(8*x + y) +: 11] <= new_s[y];

    always @(posedge clk)
        if (b_write)
            set_rem[b_port] <= {new_r[7], new_r[6], new_r[5], new_r[4],
                                new_r[3], new_r[2], new_r[1], new_r[0]};

    // Serve
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rr_last   <= 2'd3;
            srv_valid <= 1'b0;
        end else if (SERVE_REMOVES != 0) begin
            srv_valid <= a_valid & (a_kind == K_CUT) & work_v[0];
            if (issue_cut)
                rr_last <= next_port;
        end else begin
            srv_valid <= serve_go;
            if (serve_go)
                rr_last <= serve_port;
        end
    end

    always @(posedge clk)
        if (SERVE_REMOVES != 0) begin
            srv_port <= a_port;
            srv_slot <= work_s[0];
        end else begin
            srv_port <= serve_port;
            case (serve_port)
                2'd0: srv_slot <= set_slot[10:0];
                2'd1: srv_slot <= set_slot[98:88];
                2'd2: srv_slot <= set_slot[186:176];
                default: srv_slot <= set_slot[274:264];
            endcase
        end

    // Stage C and D registers
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            c_valid  <= 1'b0;
            c_append <= 1'b0;
            c_keep   <= 1'b0;
            d_link   <= 1'b0;
        end else begin
            c_valid  <= b_valid;
            c_append <= b_write & (b_displace | b_overflow);
            c_keep   <= b_valid & (b_kind == K_UPD) & b_linked & ~b_hold;
            d_link   <= c_append & list_any[c_list];
        end
    end

    always @(posedge clk) begin
        c_slot <= b_displace ? work_s[7] : b_slot;
        c_rem  <= b_displace ? work_r[7] : b_key;
        c_list <= {b_port, b_displace ? b_last_class : b_key_class};
        d_tail <= tail_rd;
        d_slot <= c_slot;
        d_list <= c_list;
    end

    // Refill and walk sequencer
    reg [1:0]  pick_port;
    reg [3:0]  lowest_class [0:3];
    reg [10:0] walk_slot, walk_next_of_slot, walk_cur, walk_head, walk_tail;

    always @(*) begin
        pick_port = 2'd0;
        for (p = 3; p >= 0; p = p - 1)
            if (refill_need[p])
                pick_port = p[1:0];
    end

    // Register the lowest non-empty class of every port
    always @(posedge clk)
        for (m = 0; m < 4; m = m + 1) begin
            lowest_class[m] <= 4'd0;
            for (n = 15; n >= 0; n = n - 1)
                if (list_any[16*m + n])
                    lowest_class[m] <= n[3:0];
        end

    // Register the list-end tests a cycle ahead of their use
    reg fill_last, walk_at_head, walk_at_tail;

    always @(posedge clk) begin
        fill_last    <= fill_slot == fill_tail;
        walk_at_head <= walk_head == walk_slot;
        walk_at_tail <= walk_slot == walk_tail;
    end

    wire start_fill = ~init_busy & (engine == E_RUN) & pipe_idle & (|refill_need);
    wire start_walk = ~init_busy & (engine == E_RUN) & pipe_idle & ~(|refill_need) & walk_request;
    wire settled    = wait_count == 3'd0;
    wire walk_hit   = rd_next_q == walk_slot;

    assign pick_fill = (engine == E_POP) & settled & (rd_rem_q != 16'd0);

    // Keep E_PICK and E_WALK in flops of their own. The list read address
    // and the captures behind the list RAM then skip the state decode.
    reg picking, walking;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            picking <= 1'b0;
            walking <= 1'b0;
        end else begin
            picking <= engine == E_SEL;
            walking <= ((engine == E_RUN) & ~start_fill & start_walk) | ((engine == E_WALK) & ~settled);
        end
    end

    // Record, list and flag port use. A lookup holds its record address for
    // two cycles and uses the registered EBR output in the third.
    always @(*) begin
        rd_addr    = next_slot;
        list_raddr = picking ? fill_list : walking ? walk_list : c_list;
        low_we     = 1'b0;
        low_waddr  = d_tail;
        low_wdata  = d_slot[8:0];
        info_we    = 1'b0;
        info_waddr = c_slot;
        info_wdata = {2'b00, 1'b1, c_list};
        rem_we     = 1'b0;
        rem_waddr  = c_slot;
        rem_wdata  = c_rem;
        head_we    = 1'b0;
        tail_we    = 1'b0;
        list_waddr = c_list;
        head_wdata = c_slot;
        tail_wdata = c_slot;

        if (init_busy) begin
            info_we    = 1'b1;
            info_waddr = init_count[10:0];
            info_wdata = 9'd0;
        end else begin
            // Append at the tail
            if (c_append) begin
                info_we = 1'b1;
                rem_we  = 1'b1;
                tail_we = 1'b1;
                head_we = ~list_any[c_list];
            end else if (c_keep)
                rem_we = 1'b1;

            // Link the old tail to the appended slot
            if (d_link) begin
                low_we     = 1'b1;
                info_we    = 1'b1;
                info_waddr = d_tail;
                info_wdata = {d_slot[10:9], 1'b1, d_list};
            end

            case (engine)
                E_POP: begin
                    rd_addr = fill_slot;
                    if (settled) begin
                        list_waddr = fill_list;
                        head_we    = ~fill_last;
                        head_wdata = rd_next_q;
                        info_we    = 1'b1;
                        info_waddr = fill_slot;
                        info_wdata = 9'd0;
                    end
                end
                E_WALK:
                    rd_addr = walk_slot;
                E_FIND:
                    if (walk_at_head) begin
                        list_waddr = walk_list;
                        head_we    = ~walk_at_tail;
                        head_wdata = walk_next_of_slot;
                    end
                E_STEP: begin
                    rd_addr = walk_cur;
                    if (settled & walk_hit) begin
                        low_we     = 1'b1;
                        low_waddr  = walk_cur;
                        low_wdata  = walk_next_of_slot[8:0];
                        info_we    = 1'b1;
                        info_waddr = walk_cur;
                        info_wdata = {walk_next_of_slot[10:9], 1'b1, walk_list};
                        list_waddr = walk_list;
                        tail_we    = walk_slot == walk_tail;
                        tail_wdata = walk_cur;
                    end
                end
                E_DONE: begin
                    info_we    = 1'b1;
                    info_waddr = walk_slot;
                    info_wdata = 9'd0;
                end
                default: ;
            endcase
        end
    end

    // Non-empty flags, with a per-port summary registered from the next
    // value so that the refill test stays one gate deep
    reg [63:0] list_any_next;

    always @(*) begin
        list_any_next = list_any;
        if (c_append)
            list_any_next[c_list] = 1'b1;
        else if ((engine == E_POP) & settled & fill_last)
            list_any_next[fill_list] = 1'b0;
        else if ((engine == E_FIND) & walk_at_head & walk_at_tail)
            list_any_next[walk_list] = 1'b0;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            list_any   <= 64'd0;
            port_lists <= 4'd0;
        end else begin
            list_any <= list_any_next;
            for (j = 0; j < 4; j = j + 1)
                port_lists[j] <= |list_any_next[16*j +: 16];
        end
    end

    // Sequencer
    wire b_request = b_valid & (b_split_request | b_walk_request);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            engine       <= E_RUN;
            wait_count   <= 3'd0;
            cnt_stale    <= 16'd0;
            replay_valid <= 1'b0;
            replay_split <= 1'b0;
            walk_request <= 1'b0;
        end else begin
            if (wait_count != 3'd0)
                wait_count <= wait_count - 3'd1;

            // Hold a moved update for replay, first as a removal when it
            // leaves another port's set
            if (b_request) begin
                replay_valid <= 1'b1;
                replay_split <= b_split_request;
                walk_request <= b_walk_request;
            end else if (issue_replay) begin
                if (replay_split)
                    replay_split <= 1'b0;
                else
                    replay_valid <= 1'b0;
            end

            case (engine)
                E_RUN:
                    if (start_fill)
                        engine <= E_SEL;
                    else if (start_walk) begin
                        engine     <= E_WALK;
                        wait_count <= 3'd2;
                    end
                E_SEL:
                    engine <= E_PICK;
                E_PICK: begin
                    engine     <= E_POP;
                    wait_count <= 3'd2;
                end
                E_POP:
                    if (settled) begin
                        engine <= E_RUN;
                        if (rd_rem_q == 16'd0)
                            cnt_stale <= cnt_stale + 16'd1;
                    end
                E_WALK:
                    if (settled)
                        engine <= E_FIND;
                E_FIND:
                    if (walk_at_head)
                        engine <= E_DONE;
                    else begin
                        engine     <= E_STEP;
                        wait_count <= 3'd2;
                    end
                E_STEP:
                    if (settled) begin
                        if (walk_hit | (walk_cur == walk_tail))
                            engine <= E_DONE;
                        else
                            wait_count <= 3'd2;
                    end
                default: begin
                    engine       <= E_RUN;
                    walk_request <= 1'b0;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (engine == E_RUN)
            fill_port <= pick_port;
        if (engine == E_SEL)
            fill_list <= {fill_port, lowest_class[fill_port]};
        if (picking) begin
            fill_slot <= head_rd;
            fill_tail <= tail_rd;
        end

        if (b_request) begin
            replay_slot <= b_slot;
            replay_port <= b_port;
            replay_key  <= b_key;
            replay_from <= b_hit_port;
            walk_slot   <= b_slot;
            walk_list   <= b_list;
        end
        if (walking) begin
            walk_head         <= head_rd;
            walk_tail         <= tail_rd;
            walk_next_of_slot <= rd_next_q;
        end
        if (engine == E_FIND)
            walk_cur <= walk_head;
        else if ((engine == E_STEP) & settled)
            walk_cur <= rd_next_q;
    end

    assign busy = queue_any | next_valid | a_valid | b_valid | c_valid | d_link | (engine != E_RUN) |
                  (|refill_need) | replay_valid | walk_request | init_busy;

endmodule
