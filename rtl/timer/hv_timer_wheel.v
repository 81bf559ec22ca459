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
    // (8), armed, linked, and a next pointer. A bucket is a list threaded
    // through the table, and a list ends at the entry whose next pointer is
    // its own slot. An arm can therefore never be refused for lack of space.
    //
    // Arm (slot, gen, D) of an unlinked slot pushes the entry onto the front
    // of bucket D mod 256. Arm of a linked slot rewrites deadline and
    // generation in place and sets armed, and the entry keeps its list
    // position. Cancel clears armed, and the entry stays linked until its
    // bucket is walked.
    //
    // Tick T is walked once now_tick has reached T, in tick order, and no
    // tick is skipped when a walk overruns. The walk detaches the whole list
    // of bucket T mod 256 and visits it front to back:
    //   not armed:                 unlinked, no event
    //   armed and deadline == T:   fires (slot, generation, T), unlinked
    //   otherwise:                 pushed onto the front of bucket
    //                              deadline mod 256, which is bucket T mod 256
    //                              itself when the entry waits another lap
    // Within one tick, expiries therefore leave in list order, which is newest
    // push first. Pushes come from arms of unlinked slots (in arm order), from
    // walks of earlier ticks that moved the entry here, and from the previous
    // walk of this bucket, which pushed its waiting entries in visit order and
    // so reversed them. An in-place arm does not move an entry.
    //
    // Deadlines are monotone per slot: a slot uses one fixed timeout, so an arm
    // of a linked slot never carries a deadline before the one it replaces.
    // The entry is visited at the earlier deadline at the latest and then
    // moves on to the later one. An arm must also carry a deadline after
    // now_tick (timeouts are 1 to 4,095 ticks), so never one whose walk has
    // begun. Both rules are checked by the assertions at the end of this
    // module, because a violation delays the expiry by a full 8,192-tick turn
    // of the deadline counter.
    //
    // Arms have priority on the table. An arm reads its entry in the cycle it
    // is accepted and writes it two cycles later, and the walk only uses the
    // cycles that arms leave free. No arm queue is needed, so arm_ready is low
    // only during the reset sweep. A long walk, or exp_ready held low, delays
    // expiries (scan_lag grows) but never an arm.

    // Tick divider
    reg [15:0] div_count;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            div_count <= 16'd0;
            tick      <= 1'b0;
            now_tick  <= 13'd0;
        end else begin
            tick <= 1'b0;
            if (div_count + 16'd1 >= tick_div) begin
                div_count <= 16'd0;
                tick      <= 1'b1;
                now_tick  <= now_tick + 13'd1;
            end else
                div_count <= div_count + 16'd1;
        end
    end

    // Reset sweep of the table and the bucket heads
    reg [11:0] init_count;
    wire       init_busy = ~init_count[11];

    always @(posedge clk or posedge rst) begin
        if (rst)
            init_count <= 12'd0;
        else if (init_busy)
            init_count <= init_count + 12'd1;
    end

    assign arm_ready = ~init_busy;

    // Entry table: linked, armed, next, generation, deadline
    localparam E_LINKED = 33;
    localparam E_ARMED  = 32;
    localparam E_NEXT   = 21;
    localparam E_GEN    = 13;

    (* no_rw_check *) reg [33:0] table_mem [0:2047];
    reg        table_we;
    reg [10:0] table_waddr;
    reg [33:0] table_wdata;
    reg [10:0] table_raddr;
    reg [33:0] table_rd;

    always @(posedge clk) begin
        if (table_we)
            table_mem[table_waddr] <= table_wdata;
        table_rd <= table_mem[table_raddr];
    end

    // Bucket heads: valid, first slot. A head is read a cycle ahead of its use
    // and registered, and the head write of that cycle is applied at the use.
    // This keeps the distributed RAM out of the table write path. The mask
    // with init_busy stops Yosys from moving the register to the read address.
    (* ram_style = "distributed" *) reg [11:0] heads [0:255];
    reg         head_we;
    reg  [7:0]  head_waddr;
    reg  [11:0] head_wdata;
    reg  [7:0]  head_raddr;
    reg  [11:0] head_q;
    reg  [7:0]  head_q_addr;
    reg         head_last_we;
    reg  [7:0]  head_last_addr;
    reg  [11:0] head_last_data;
    wire [11:0] head_rd = heads[head_raddr];

    always @(posedge clk) begin
        if (head_we)
            heads[head_waddr] <= head_wdata;
        head_q         <= head_rd & {12{~init_busy}};
        head_q_addr    <= head_raddr;
        head_last_we   <= head_we;
        head_last_addr <= head_waddr;
        head_last_data <= head_wdata;
    end

    wire [11:0] head_now = (head_last_we & (head_last_addr == head_q_addr)) ? head_last_data : head_q;

    // Walk state
    localparam W_IDLE = 2'd0;
    localparam W_READ = 2'd1;
    localparam W_WAIT = 2'd2;
    localparam W_HOLD = 2'd3;

    reg [1:0]  walk_state;
    reg [12:0] scan_tick;
    reg [10:0] walk_cur;
    reg [33:0] walk_rec;

    // Register the lag so that the walk start does not wait on the subtraction
    reg scan_behind;

    assign scan_lag = now_tick + 13'd1 - scan_tick;

    // Pipeline: issue (read), data, work (arms only)
    wire arm_go    = arm_valid & ~init_busy;
    wire walk_read = (walk_state == W_READ) & ~arm_go;

    reg        d_valid, d_arm;
    reg [10:0] d_slot;
    reg [7:0]  d_gen;
    reg [12:0] d_deadline;
    reg        d_cancel;

    reg        w_valid;
    reg [10:0] w_slot;
    reg [7:0]  w_gen;
    reg [12:0] w_deadline;
    reg        w_cancel;
    reg [33:0] w_rec;
    reg [33:0] walk_view;

    always @(*)
        table_raddr = arm_go ? arm_slot : walk_cur;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            d_valid <= 1'b0;
            d_arm   <= 1'b0;
            w_valid <= 1'b0;
        end else begin
            d_valid <= arm_go | walk_read;
            d_arm   <= arm_go;
            w_valid <= d_valid & d_arm;
        end
    end

    always @(posedge clk) begin
        d_slot     <= table_raddr;
        d_gen      <= arm_gen;
        d_deadline <= arm_deadline;
        d_cancel   <= arm_cancel;
        w_slot     <= d_slot;
        w_gen      <= d_gen;
        w_deadline <= d_deadline;
        w_cancel   <= d_cancel;
    end

    // Keep the last two table writes. An entry read at edge n misses the
    // writes made at edges n (they collide inside the EBR) and n + 1. Their
    // address matches are registered one stage early, and the work stage
    // takes the newest matching write instead of the EBR data.
    reg        last1_we;
    reg [10:0] last1_addr;
    reg [33:0] last1_data, last2_data;
    reg        w_hit1, w_hit2;
    reg [33:0] w_raw;

    always @(posedge clk or posedge rst) begin
        if (rst)
            last1_we <= 1'b0;
        else
            last1_we <= table_we;
    end

    always @(posedge clk) begin
        last1_addr <= table_waddr;
        last1_data <= table_wdata;
        last2_data <= last1_data;
        w_raw      <= table_rd;
        w_hit1     <= table_we & (table_waddr == d_slot);
        w_hit2     <= last1_we & (last1_addr == d_slot);
    end

    always @(*)
        w_rec = w_hit1 ? last1_data : (w_hit2 ? last2_data : w_raw);

    // Arm decision
    wire        w_linked   = w_rec[E_LINKED];
    wire        w_push     = w_valid & ~w_cancel & ~w_linked;
    wire        w_in_place = w_valid & ~w_cancel & w_linked;
    wire        w_unarm    = w_valid & w_cancel & w_linked;

    // Walk decision on the held entry
    reg walk_hit1, walk_hit2;

    always @(*)
        walk_view = walk_hit1 ? last1_data : (walk_hit2 ? last2_data : walk_rec);

    // Decide on the registered copy, one cycle after it has settled
    reg         walk_due, walk_keep, walk_settled, walk_aimed;
    wire [10:0] walk_next   = walk_rec[E_NEXT +: 11];

    always @(posedge clk) begin
        walk_due     <= walk_view[E_ARMED] & (walk_view[12:0] == scan_tick);
        walk_keep    <= walk_view[E_ARMED] & (walk_view[12:0] != scan_tick);
        walk_aimed   <= head_raddr == walk_view[7:0];
        walk_settled <= (walk_state == W_HOLD) & ~walk_hit1 & ~walk_hit2;
    end

    wire        walk_last   = walk_next == walk_cur;
    wire        out_free    = ~exp_valid | exp_ready;
    wire        walk_start  = (walk_state == W_IDLE) & scan_behind & ~w_valid & ~init_busy &
                              (head_q_addr == scan_tick[7:0]);
    wire        walk_exec   = (walk_state == W_HOLD) & walk_settled & ~walk_hit1 & ~walk_hit2 &
                              ~w_valid & walk_aimed & (~walk_due | out_free);
    wire        walk_found  = head_now[11];
    wire        scan_step   = (walk_start & ~walk_found) | (walk_exec & walk_last);

    always @(posedge clk or posedge rst) begin
        if (rst)
            scan_behind <= 1'b0;
        else
            scan_behind <= (scan_lag != 13'd0) & ~scan_step;
    end

    // Head reads: arms in the data stage first, else the walk
    always @(*) begin
        if (d_valid & d_arm)
            head_raddr = d_deadline[7:0];
        else if (walk_state == W_IDLE)
            head_raddr = scan_tick[7:0];
        else
            head_raddr = walk_rec[7:0];
    end

    // Table and head writes
    always @(*) begin
        table_we    = 1'b0;
        table_waddr = w_slot;
        table_wdata = {1'b1, 1'b1, w_rec[E_NEXT +: 11], w_gen, w_deadline};
        head_we     = 1'b0;
        head_waddr  = w_deadline[7:0];
        head_wdata  = {1'b1, w_slot};

        if (init_busy) begin
            table_we    = 1'b1;
            table_waddr = init_count[10:0];
            table_wdata = 34'd0;
            head_we     = 1'b1;
            head_waddr  = init_count[7:0];
            head_wdata  = 12'd0;
        end else if (w_valid) begin
            if (w_push) begin
                table_we    = 1'b1;
                table_wdata = {1'b1, 1'b1, head_now[11] ? head_now[10:0] : w_slot, w_gen, w_deadline};
                head_we     = 1'b1;
            end else if (w_in_place) begin
                table_we    = 1'b1;
            end else if (w_unarm) begin
                table_we    = 1'b1;
                table_wdata = {1'b1, 1'b0, w_rec[31:0]};
            end
        end else if (walk_start) begin
            head_we     = 1'b1;
            head_waddr  = scan_tick[7:0];
            head_wdata  = 12'd0;
        end else if (walk_exec) begin
            table_we    = 1'b1;
            table_waddr = walk_cur;
            head_waddr  = walk_rec[7:0];
            head_wdata  = {1'b1, walk_cur};
            if (walk_keep) begin
                table_wdata = {1'b1, 1'b1, head_now[11] ? head_now[10:0] : walk_cur, walk_rec[20:0]};
                head_we     = 1'b1;
            end else
                table_wdata = {1'b0, 1'b0, walk_rec[31:0]};
        end
    end

    // Walk the bucket of scan_tick, one entry every four cycles
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            walk_state <= W_IDLE;
            scan_tick  <= 13'd1;
        end else begin
            case (walk_state)
                W_IDLE:
                    if (walk_start) begin
                        if (walk_found)
                            walk_state <= W_READ;
                        else
                            scan_tick <= scan_tick + 13'd1;
                    end
                W_READ:
                    if (walk_read)
                        walk_state <= W_WAIT;
                W_WAIT:
                    walk_state <= W_HOLD;
                default:
                    if (walk_exec) begin
                        if (walk_last) begin
                            walk_state <= W_IDLE;
                            scan_tick  <= scan_tick + 13'd1;
                        end else
                            walk_state <= W_READ;
                    end
            endcase
        end
    end

    // Hold the visited entry and follow every write made to it meanwhile
    always @(posedge clk) begin
        if (walk_start)
            walk_cur <= head_now[10:0];
        else if (walk_exec)
            walk_cur <= walk_next;

        if (walk_state == W_WAIT) begin
            walk_rec  <= table_rd;
            walk_hit1 <= table_we & (table_waddr == walk_cur);
            walk_hit2 <= last1_we & (last1_addr == walk_cur);
        end else begin
            walk_rec  <= walk_view;
            walk_hit1 <= table_we & (table_waddr == walk_cur) & ~walk_exec;
            walk_hit2 <= 1'b0;
        end
    end

    // Expiry output
    always @(posedge clk or posedge rst) begin
        if (rst)
            exp_valid <= 1'b0;
        else if (walk_exec & walk_due)
            exp_valid <= 1'b1;
        else if (exp_ready)
            exp_valid <= 1'b0;
    end

    always @(posedge clk)
        if (walk_exec & walk_due) begin
            exp_slot     <= walk_cur;
            exp_gen      <= walk_rec[E_GEN +: 8];
            exp_deadline <= scan_tick;
        end

    // Count linked entries
    wire walk_unlink = walk_exec & ~walk_keep;

    always @(posedge clk or posedge rst) begin
        if (rst)
            entries_linked <= 12'd0;
        else
            entries_linked <= entries_linked + {11'd0, w_push} - {11'd0, walk_unlink};
    end

`ifndef SYNTHESIS
    // Check the deadline rules on every arm
    wire [12:0] ahead_of_old  = w_deadline - w_rec[12:0];
    wire [12:0] ahead_of_scan = w_deadline - scan_tick;

    always @(posedge clk)
        if (w_valid & ~w_cancel) begin
            if (w_linked & (ahead_of_old > 13'd4095)) begin
                $display("hv_timer_wheel: slot %0d re-armed for %0d before its deadline %0d",
                         w_slot, w_deadline, w_rec[12:0]);
                $stop;
            end
            if ((ahead_of_scan > 13'd4095) | ((ahead_of_scan == 13'd0) & (walk_state != W_IDLE))) begin
                $display("hv_timer_wheel: slot %0d armed for %0d while tick %0d is walked",
                         w_slot, w_deadline, scan_tick);
                $stop;
            end
        end
`endif

endmodule
