// Timer wheel, one entry per slot

module hv_timer_wheel (
    input  wire        clk,
    input  wire        rst,

    input  wire [15:0] tick_div,
    output reg         tick,
    output reg  [12:0] now_tick,

    input  wire        arm_valid,
    output wire        arm_ready,
    input  wire [10:0] arm_slot,
    input  wire [7:0]  arm_gen,
    input  wire [12:0] arm_deadline,
    input  wire        arm_cancel,

    output reg         exp_valid,
    input  wire        exp_ready,
    output reg  [10:0] exp_slot,
    output reg  [7:0]  exp_gen,
    output reg  [12:0] exp_deadline,

    output wire [12:0] scan_lag,
    output reg  [11:0] entries_linked
);

    // Policy
    //
    // Every slot owns exactly one table entry: deadline (13 bits), generation
    // (8), armed, linked, home and a next pointer. The table is split by slot parity
    // into an even and an odd bank, each in its own memory with its own 256
    // bucket heads, so every bucket is two lists. A list is threaded through
    // the entries of its bank and ends at the entry whose next pointer is its
    // own index. An arm can therefore never be refused for lack of space.
    //
    // Arm (slot, gen, D) of an unlinked slot pushes the entry onto the front
    // of its bank's list of bucket D mod 256. Arm of a linked slot rewrites
    // deadline and generation in place and sets armed, and the entry keeps
    // its list position. Cancel clears armed, and the entry stays linked until
    // its bucket is walked.
    //
    // Tick T is walked once now_tick has reached T, in tick order, and no
    // tick is skipped when a walk overruns. The walk detaches both lists of
    // bucket T mod 256 and visits them in turn: even front, odd front, second
    // even, second odd and so on, and the rest of the longer list once the
    // shorter one has ended. Each visited entry is handled as follows:
    //   not armed:                 unlinked, no event
    //   armed and deadline == T:   fires (slot, generation, T), unlinked
    //   otherwise:                 pushed onto the front of its bank's list of
    //                              bucket deadline mod 256, which is bucket
    //                              T mod 256 itself when it waits another lap
    // Expiries of one tick leave in visit order. Within a list, pushes come
    // from arms of unlinked slots (in arm order) and from walks, and the
    // newest push is at the front. An in-place arm does not move an entry.
    //
    // Deadlines are monotone per slot: a slot uses one fixed timeout, so an arm
    // of a linked slot never carries a deadline before the one it replaces.
    // An arm must also carry a deadline after now_tick (timeouts are 1 to
    // 4,095 ticks). Both rules are checked by the assertions at the end of
    // this module, because a violation delays the expiry by a full 8,192-tick
    // turn of the deadline counter.
    //
    // Each bank runs a pipeline (issue, read, decide, write) that starts one
    // operation a cycle: a walk visit, an arm, or a start, which detaches a
    // bucket's list when no visit could take it on the way. The walk follows a list by reading the
    // next entry in the decide stage of the previous one, so each bank visits
    // at most every second cycle and the two banks together once a cycle.
    // Arms are never refused. An arm waits in a four-entry queue of its bank
    // for a cycle the walk leaves free, and a full queue takes the next cycle
    // from the walk.

    // Tick divider
    reg  [15:0] div_count;
    wire        tick_step = div_count + 16'd1 >= tick_div;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            div_count <= 16'd0;
            tick      <= 1'b0;
            now_tick  <= 13'd0;
        end else begin
            tick <= tick_step;
            if (tick_step) begin
                div_count <= 16'd0;
                now_tick  <= now_tick + 13'd1;
            end else
                div_count <= div_count + 16'd1;
        end
    end

    // Reset sweep of both banks and their bucket heads
    reg  [10:0] init_count;
    wire        init_busy = ~init_count[10];

    always @(posedge clk or posedge rst) begin
        if (rst)
            init_count <= 11'd0;
        else if (init_busy)
            init_count <= init_count + 11'd1;
    end

    assign arm_ready = ~init_busy;

    wire arm_take = arm_valid & ~init_busy;

    // Scan position: scan_tick is the tick walked now or next. No arm is
    // taken during the reset sweep, so the scan follows the tick count there
    // instead of walking the cleared buckets afterwards.
    reg  [12:0] scan_tick;
    reg  [7:0]  scan_bucket_next;
    wire        advance;
    wire [12:0] scan_tick_new = init_busy ? now_tick + 13'd1 : scan_tick + {12'd0, advance};

    assign scan_lag = now_tick + 13'd1 - scan_tick;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            scan_tick        <= 13'd1;
            scan_bucket_next <= 8'd2;
        end else begin
            scan_tick        <= scan_tick_new;
            scan_bucket_next <= scan_tick_new[7:0] + 8'd1;
        end
    end

    // Count how far the scan is behind (now_tick - scan_tick) with the
    // registered tick pulse, one cycle late, and flag whether scan_tick and
    // the tick after it are due. This keeps the divider and the scan adders
    // out of the issue decision. The flags drop for a cycle at an advance.
    reg [12:0] behind;
    reg        due_current, due_following;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            behind        <= 13'h1FFF;
            due_current   <= 1'b0;
            due_following <= 1'b0;
        end else begin
            if (init_busy)
                behind <= 13'h1FFF;
            else
                behind <= behind + {12'd0, tick} - {12'd0, advance};
            due_current   <= ~behind[12] & ~advance;
            due_following <= ~behind[12] & (behind != 13'd0) & ~advance;
        end
    end

    // Operation kinds
    localparam OP_NONE  = 2'd0;
    localparam OP_WALK  = 2'd1;
    localparam OP_ARM   = 2'd2;
    localparam OP_START = 2'd3;

    // Entry fields
    localparam E_HOME   = 33;
    localparam E_LINKED = 32;
    localparam E_ARMED  = 31;
    localparam E_NEXT   = 21;
    localparam E_GEN    = 13;

    // Shared walk order and expiry room
    reg        turn;
    wire [1:0] walk_go, walk_replay, walk_hit, walk_issued, walk_pending;
    wire [1:0] finished, fire;
    wire [1:0] push_count, unlink_count;
    wire [63:0] fire_record;
    wire       expiry_room;

    assign advance = finished[0] & finished[1];

    // Banks
    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : half
            localparam [0:0] PARITY = bank;

            // Arm queue
            reg  [31:0] queue_mem [0:3];
            reg  [3:0]  queue_used;
            reg  [1:0]  queue_wr, queue_rd;
            reg  [2:0]  queue_count;
            wire        queue_push = arm_take & (arm_slot[0] == bank);
            wire [31:0] queue_head = queue_mem[queue_rd];
            wire        arm_force  = queue_count[2];
            wire        arm_wait   = queue_count != 3'd0;

            // Walk state of this bank for tick scan_tick (or scan_tick + 1 when ahead)
            reg        listed, ended, ahead, captured;
            reg        chase_valid;
            reg [9:0]  chase_index;

            // Pipeline registers
            reg  [1:0]  s1_kind, s2_kind;
            reg  [9:0]  s1_index, s2_index;
            reg         s1_cancel, s2_cancel;
            reg  [7:0]  s1_gen, s2_gen;
            reg  [12:0] s1_deadline, s2_deadline;
            reg         s2_last, s2_hit1, s2_hit2, s2_hit3, s2_squash;
            reg  [33:0] s2_rec;

            // Entry memory
            (* no_rw_check *) reg [33:0] table_mem [0:1023];
            reg         table_we;
            reg  [9:0]  table_waddr;
            reg  [33:0] table_wdata;
            wire [9:0]  table_raddr;
            reg  [33:0] table_rd;

            always @(posedge clk) begin
                if (table_we)
                    table_mem[table_waddr] <= table_wdata;
                table_rd <= table_mem[table_raddr];
            end

            // Bucket heads: valid and first index. The head of an operation
            // is read and written in its decide stage, and the entry that
            // takes the old head as its next pointer is written a stage later.
            // This keeps the head RAM out of the entry memory's data path.
            reg  [7:0]  s2_bucket;
            reg         s2_use_rec;
            wire [7:0]  head_raddr = s2_use_rec ? s2_rec[7:0] : s2_bucket;
            wire [7:0]  head_waddr = init_busy ? init_count[7:0] : head_raddr;
            reg         head_we;
            reg  [10:0] head_wdata;

            // Block RAM reads the head at the read stage's address, a cycle
            // ahead. The decide stage's own head write lands at the same edge
            // and is not seen by that read, so it is taken from a bypass.
            wire [7:0]  bucket_next  = ((s1_kind == OP_ARM) | (s1_kind == OP_START)) ?
                                       s1_deadline[7:0] : scan_bucket_next;
            wire        use_rec_next = (s1_kind == OP_WALK) & table_rd[E_ARMED] & ~table_rd[E_HOME];
            wire [7:0]  head_ahead   = use_rec_next ? table_rd[7:0] : bucket_next;

            (* ram_style = "block", no_rw_check *) reg [10:0] heads [0:255];
            reg  [10:0] head_q;
            reg  [10:0] head_bypass;
            reg         head_hit;
            wire [10:0] head_rd = head_hit ? head_bypass : head_q;

            always @(posedge clk) begin
                if (head_we)
                    heads[head_waddr] <= head_wdata;
                head_q      <= heads[head_ahead];
                head_hit    <= head_we & (head_waddr == head_ahead);
                head_bypass <= head_wdata;
            end

            // Write stage record
            reg         s3_we, s3_home, s3_linked, s3_armed, s3_use_head;
            reg  [9:0]  s3_index, s3_next;
            reg  [20:0] s3_timer;
            reg  [10:0] s3_head;
            wire [9:0]  s3_pointer = ~s3_use_head ? s3_next : (s3_head[10] ? s3_head[9:0] : s3_index);
            wire [33:0] s3_record  = {s3_home, s3_linked, s3_armed, s3_pointer, s3_timer};

            always @(*) begin
                table_we    = s3_we;
                table_waddr = s3_index;
                table_wdata = s3_record;
                if (init_busy) begin
                    table_we    = 1'b1;
                    table_waddr = init_count[9:0];
                    table_wdata = 34'd0;
                end
            end

            // Last two table writes. An entry read at edge n misses the writes
            // made at edges n (they collide inside the memory), n + 1 and
            // n + 2, so the decide stage takes the newest of those instead.
            reg         last1_we, last2_we;
            reg  [9:0]  last1_addr;
            reg  [33:0] last1_data, last2_data;

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    last1_we <= 1'b0;
                    last2_we <= 1'b0;
                end else begin
                    last1_we <= s3_we & ~init_busy;
                    last2_we <= last1_we;
                end
            end

            always @(posedge clk) begin
                last1_addr <= s3_index;
                last1_data <= s3_record;
                last2_data <= last1_data;
            end

            // Decide stage
            wire s2_walk  = s2_kind == OP_WALK;
            wire s2_arm   = s2_kind == OP_ARM;
            wire s2_start = s2_kind == OP_START;
            wire s2_keep  = s2_rec[E_ARMED] & (s2_rec[12:0] != scan_tick);
            wire s2_fire  = s2_rec[E_ARMED] & (s2_rec[12:0] == scan_tick);
            wire hit1     = s2_hit1 & s3_we;
            wire hit2     = s2_hit2 & last1_we;
            wire hit3     = s2_hit3 & last2_we;

            // A walk visit that read an entry under an arm's write is dropped
            // and read again. The visit of the other bank issued after it is
            // dropped too, and that bank waits its turn, because a bank that
            // got one visit ahead would change the order of later expiries.
            // A visit dropped this way drops nothing itself, since the visit
            // read again is ahead of it.
            wire hit_replay = s2_walk & ~s2_squash & (hit1 | hit2 | hit3);
            wire replay   = hit_replay | (s2_walk & s2_squash);
            wire visit    = s2_walk & ~replay;
            wire keep     = visit & s2_keep;
            wire drop     = visit & ~s2_keep;

            wire [33:0] view = hit1 ? s3_record : (hit2 ? last1_data : (hit3 ? last2_data : s2_rec));
            wire        arm_push    = s2_arm & ~s2_cancel & ~view[E_LINKED];
            wire        arm_inplace = s2_arm & ~s2_cancel & view[E_LINKED];
            wire        arm_unarm   = s2_arm & s2_cancel & view[E_LINKED];

            // Start of the following tick. The list is taken in the decide
            // stage of the last visit when that visit is not armed, else in
            // the next decide stage with no operation, else by a start
            // operation. An armed visit reads the head of its own deadline's
            // bucket unless it is home (see below), which fires and so reads
            // the following bucket instead.
            wire start_now   = s2_deadline[0] == scan_tick[0];
            wire start_valid = s2_start & ~ahead &
                               (start_now ? ~listed : (listed & ended));
            reg  block_current, block_following;
            wire take_next   = due_following & ~block_following;
            wire piggyback   = drop & s2_last & ~s2_use_rec & take_next;
            wire idle_take   = (s2_kind == OP_NONE) & listed & ended & ~ahead & take_next;
            wire capture     = start_valid | piggyback | idle_take;
            wire capture_ahead = piggyback | idle_take | ~start_now;

            // Head writes
            always @(*) begin
                head_we    = 1'b0;
                head_wdata = {1'b1, s2_index};
                if (init_busy) begin
                    head_we    = 1'b1;
                    head_wdata = 11'd0;
                end else if (keep | arm_push)
                    head_we    = 1'b1;
                else if (capture) begin
                    head_we    = 1'b1;
                    head_wdata = 11'd0;
                end
            end

            // An entry is home when its deadline is the next visit of the
            // bucket it is listed in, so that it fires there. The walk uses
            // this to pick a head address before comparing the deadline,
            // which is too slow straight from the memory output.
            wire        rec_home  = (s2_rec[12:0] - scan_tick) < 13'd256;
            wire        arm_home  = (s2_deadline - scan_tick) < 13'd256;
            wire        same_home = view[E_HOME] & (s2_deadline == view[12:0]);

            // Table write a stage later
            always @(posedge clk or posedge rst) begin
                if (rst)
                    s3_we <= 1'b0;
                else
                    s3_we <= visit | arm_push | arm_inplace | arm_unarm;
            end

            always @(posedge clk) begin
                s3_index    <= s2_index;
                s3_head     <= head_rd;
                s3_use_head <= keep | arm_push;
                s3_linked   <= keep | s2_arm;
                s3_armed    <= keep | (s2_arm & ~s2_cancel);
                s3_next     <= view[E_NEXT +: 10];
                s3_timer    <= (s2_arm & ~s2_cancel) ? {s2_gen, s2_deadline} : view[20:0];
                s3_home     <= keep ? rec_home : (arm_push ? arm_home : (arm_inplace ? same_home : view[E_HOME]));
            end

            assign fire[bank]         = drop & s2_fire;
            assign fire_record[32*bank +: 32] = {s2_index, PARITY, s2_rec[E_GEN +: 8], s2_rec[12:0]};
            assign push_count[bank]   = arm_push;
            assign walk_replay[bank]  = replay;
            assign walk_hit[bank]     = hit_replay;
            assign unlink_count[bank] = drop;

            // Next entry to visit
            // A list taken in the decide stage is used from the registered
            // head a cycle later, to keep the head RAM out of the chase.
            wire       chase_now   = s2_walk ? (replay | ~s2_last) : (captured ? s3_head[10] : chase_valid);
            wire [9:0] chase_where = s2_walk ? (replay ? s2_index : s2_rec[E_NEXT +: 10]) :
                                               (captured ? s3_head[9:0] : chase_index);
            wire       ended_now   = ended | (captured & ~s3_head[10]);

            // Issue: a full arm queue first, then the walk, a start, a waiting arm
            // The even list starts every tick
            wire my_turn    = advance ? (PARITY == 1'b0) : ((turn == PARITY) | finished[1 - bank]);
            wire walk_ready = listed & ~ended & (~ahead | advance) & chase_now & my_turn &
                              expiry_room & ~walk_hit[1 - bank];
            wire start_busy = (s1_kind == OP_START) | s2_start;
            wire start_here = ~listed & ~ahead & due_current & ~block_current;
            wire start_next = listed & ended & ~ahead & due_following & ~block_following;
            wire start_ready = ~init_busy & ~start_busy & (start_here | start_next);

            assign walk_go[bank] = walk_ready & ~arm_force;
            wire   start_go      = start_ready & ~arm_force & ~walk_go[bank];
            wire   arm_go        = arm_wait & ~walk_go[bank] & ~start_go;

            assign table_raddr = arm_go ? queue_head[9:0] : chase_where;

            // Arm queue
            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    queue_wr      <= 2'd0;
                    queue_rd      <= 2'd0;
                    queue_count   <= 3'd0;
                    queue_used <= 4'd0;
                end else begin
                    if (queue_push)
                        queue_wr <= queue_wr + 2'd1;
                    if (arm_go)
                        queue_rd <= queue_rd + 2'd1;
                    queue_count <= queue_count + {2'd0, queue_push} - {2'd0, arm_go};
                    queue_used <= (queue_used & ~({3'd0, arm_go} << queue_rd)) |
                                     ({3'd0, queue_push} << queue_wr);
                end
            end

            always @(posedge clk)
                if (queue_push)
                    queue_mem[queue_wr] <= {arm_cancel, arm_deadline, arm_gen, arm_slot[10:1]};

            // Hold a start back while a queued arm may still push onto its bucket
            wire [3:0] queued_current, queued_following;
            genvar entry;
            for (entry = 0; entry < 4; entry = entry + 1) begin : queued
                assign queued_current[entry]   = queue_used[entry] &
                                                 (queue_mem[entry][25:18] == scan_tick[7:0]);
                assign queued_following[entry] = queue_used[entry] &
                                                 (queue_mem[entry][25:18] == scan_bucket_next);
            end

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    block_current   <= 1'b1;
                    block_following <= 1'b1;
                end else begin
                    block_current   <= advance | (|queued_current) |
                                       (queue_push & (arm_deadline[7:0] == scan_tick[7:0]));
                    block_following <= advance | (|queued_following) |
                                       (queue_push & (arm_deadline[7:0] == scan_bucket_next));
                end
            end

            // Issue stage
            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    s1_kind <= OP_NONE;
                    s2_kind <= OP_NONE;
                end else begin
                    s1_kind <= walk_go[bank] ? OP_WALK : (start_go ? OP_START : (arm_go ? OP_ARM : OP_NONE));
                    s2_kind <= s1_kind;
                end
            end

            always @(posedge clk) begin
                s1_index    <= table_raddr;
                s1_cancel   <= queue_head[31];
                s1_gen      <= queue_head[17:10];
                s1_deadline <= start_go ? (start_here ? scan_tick : scan_tick + 13'd1) : queue_head[30:18];
            end

            // Read stage: the walk's decision is prepared here from the memory output
            wire s1_reads = (s1_kind == OP_WALK) | (s1_kind == OP_ARM);
            wire s2_reads = s2_walk | s2_arm;

            always @(posedge clk) begin
                s2_index    <= s1_index;
                s2_cancel   <= s1_cancel;
                s2_gen      <= s1_gen;
                s2_deadline <= s1_deadline;
                s2_rec      <= table_rd;
                s2_last     <= table_rd[E_NEXT +: 10] == s1_index;
                s2_hit1     <= s1_reads & s2_reads & (s1_index == s2_index);
                s2_hit2     <= s1_reads & s3_we & (s1_index == s3_index);
                s2_hit3     <= s1_reads & last1_we & (s1_index == last1_addr);
                s2_bucket   <= bucket_next;
                s2_use_rec  <= use_rec_next;
                s2_squash   <= (s1_kind == OP_WALK) & walk_hit[1 - bank];
            end

            // Walk state
            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    listed      <= 1'b0;
                    ended       <= 1'b0;
                    ahead       <= 1'b0;
                    captured    <= 1'b0;
                    chase_valid <= 1'b0;
                end else begin
                    if (capture) begin
                        listed <= 1'b1;
                        ended  <= 1'b0;
                        ahead  <= capture_ahead & ~advance;
                    end else if (advance) begin
                        if (ahead) begin
                            ahead <= 1'b0;
                            ended <= ended_now;
                        end else begin
                            listed <= 1'b0;
                            ended  <= 1'b0;
                        end
                    end else if ((visit & s2_last) | ended_now)
                        ended <= 1'b1;

                    captured    <= capture;
                    chase_valid <= chase_now & ~walk_go[bank];
                end
            end

            always @(posedge clk)
                chase_index <= chase_where;

            assign finished[bank]     = ahead | (listed & ended_now);
            assign walk_issued[bank]  = s1_kind == OP_WALK;
            assign walk_pending[bank] = s2_walk;

`ifndef SYNTHESIS
            // Check that an arm in place never moves the deadline earlier,
            // and that a home entry fires where it is visited
            wire [12:0] ahead_of_old = s2_deadline - view[12:0];

            always @(posedge clk) begin
                if (arm_inplace & (ahead_of_old > 13'd4095)) begin
                    $display("hv_timer_wheel: slot %0d re-armed for %0d before its deadline %0d",
                             {s2_index, PARITY}, s2_deadline, view[12:0]);
                    $stop;
                end
                if (visit & s2_rec[E_HOME] & s2_rec[E_ARMED] & (s2_rec[12:0] != scan_tick)) begin
                    $display("hv_timer_wheel: slot %0d is home but due at %0d in tick %0d",
                             {s2_index, PARITY}, s2_rec[12:0], scan_tick);
                    $stop;
                end
            end
`endif
        end
    endgenerate

    // Banks take turns, and a bank whose visit is read again goes next
    always @(posedge clk or posedge rst) begin
        if (rst)
            turn <= 1'b0;
        else if (walk_go[0])
            turn <= 1'b1;
        else if (walk_go[1])
            turn <= 1'b0;
        else if (walk_replay[0])
            turn <= 1'b0;
        else if (walk_replay[1])
            turn <= 1'b1;
        else if (advance)
            turn <= 1'b0;
    end

    // Expiry queue. A visit is issued only while the queue has room for
    // every visit in flight, so exp_ready low stalls the walk.
    reg  [31:0] expiry_mem [0:3];
    reg  [1:0]  expiry_wr, expiry_rd;
    reg  [2:0]  expiry_count;
    wire        expiry_push = fire[0] | fire[1];
    wire        expiry_pop  = (expiry_count != 3'd0) & (~exp_valid | exp_ready);
    wire [1:0]  in_flight   = {1'b0, walk_issued[0] | walk_issued[1]} + {1'b0, walk_pending[0] | walk_pending[1]};

    assign expiry_room = {1'b0, expiry_count} + {2'd0, in_flight} <= 4'd3;

    always @(posedge clk)
        if (expiry_push)
            expiry_mem[expiry_wr] <= fire[1] ? fire_record[63:32] : fire_record[31:0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            expiry_wr    <= 2'd0;
            expiry_rd    <= 2'd0;
            expiry_count <= 3'd0;
            exp_valid    <= 1'b0;
        end else begin
            if (expiry_push)
                expiry_wr <= expiry_wr + 2'd1;
            if (expiry_pop)
                expiry_rd <= expiry_rd + 2'd1;
            expiry_count <= expiry_count + {2'd0, expiry_push} - {2'd0, expiry_pop};
            if (expiry_pop)
                exp_valid <= 1'b1;
            else if (exp_ready)
                exp_valid <= 1'b0;
        end
    end

    always @(posedge clk)
        if (expiry_pop)
            {exp_slot, exp_gen, exp_deadline} <= expiry_mem[expiry_rd];

    // Count linked entries
    always @(posedge clk or posedge rst) begin
        if (rst)
            entries_linked <= 12'd0;
        else
            entries_linked <= entries_linked + {11'd0, push_count[0]} + {11'd0, push_count[1]} -
                              {11'd0, unlink_count[0]} - {11'd0, unlink_count[1]};
    end

`ifndef SYNTHESIS
    // Check that every arm carries a deadline 1 to 4,095 ticks ahead
    wire [12:0] arm_ahead = arm_deadline - now_tick;

    always @(posedge clk)
        if (arm_take & ~arm_cancel & ((arm_ahead == 13'd0) | (arm_ahead > 13'd4095))) begin
            $display("hv_timer_wheel: slot %0d armed for %0d at tick %0d", arm_slot, arm_deadline, now_tick);
            $stop;
        end
`endif

endmodule
