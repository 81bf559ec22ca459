// Retransmit timer wheel

// Firing rule. An arm (slot, gen, D) goes to bucket D mod 256. When the tick
// counter has reached T, bucket T mod 256 is walked once, and every entry in it
// whose stored deadline equals T (13 bits) is emitted and freed. Other entries
// are later laps and stay. Ticks are scanned in order, never skipped, even
// when a walk overruns the next tick. An arm accepted while the tick counter
// reads N must carry D != N, and fires at the first scanned T with T == D.
//
// Order. Each bucket is a stack: an arm goes to the front, and a walk visits
// front to back. An entry kept for a later lap is pushed back to the front of
// the bucket when it is visited, so kept entries reverse their order each lap.
//
// Capacity is 2,048 entries. An arm that finds no free entry is dropped and
// counted in cnt_overflow.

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

    output reg         exp_valid,
    input  wire        exp_ready,
    output reg  [10:0] exp_slot,
    output reg  [7:0]  exp_gen,
    output reg  [12:0] exp_deadline,

    output wire [12:0] scan_lag,
    output reg  [11:0] entries_used,
    output reg  [15:0] cnt_overflow
);

    integer i;

    reg [12:0] scan_tick;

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

    // Reset sweep of the bucket heads
    reg [8:0] init_count;
    wire      init_busy = ~init_count[8];

    always @(posedge clk or posedge rst) begin
        if (rst)
            init_count <= 9'd0;
        else if (init_busy)
            init_count <= init_count + 9'd1;
    end

    // Entry memory: has_next, next, slot, gen, lap (deadline bits 12:8)
    localparam N_HAS  = 35;
    localparam N_NEXT = 24;
    localparam N_SLOT = 13;
    localparam N_GEN  = 5;

    (* no_rw_check *) reg [35:0] node_mem [0:2047];
    reg        node_we;
    reg [10:0] node_waddr;
    reg [35:0] node_wdata;
    reg        node_re;
    reg [10:0] node_raddr;
    reg [35:0] node_rd;

    always @(posedge clk) begin
        if (node_we)
            node_mem[node_waddr] <= node_wdata;
        if (node_re)
            node_rd <= node_mem[node_raddr];
    end

    // Bucket heads in distributed RAM: valid, first entry.
    // Arms and the walk read through separate ports to keep the arm decision
    // out of the read address.
    reg  [11:0] heads [0:255];
    reg         head_we;
    reg  [7:0]  head_waddr;
    reg  [11:0] head_wdata;
    wire [11:0] head_arm  = heads[arm_deadline[7:0]];
    wire [11:0] head_scan = heads[scan_tick[7:0]];

    always @(posedge clk)
        if (head_we)
            heads[head_waddr] <= head_wdata;

    // Free entries: never used, staged, or chained through the memory
    reg [11:0] virgin;
    reg [10:0] staged [0:7];
    reg [3:0]  staged_count;
    reg        chain_valid;
    reg [10:0] chain_head;
    reg        refill_wait;

    wire have_virgin = ~virgin[11];
    wire have_staged = staged_count != 4'd0;
    wire wheel_full  = ~have_staged & ~have_virgin & ~chain_valid & ~refill_wait;

    // Hold arms off only while a free entry is on its way out of the chain
    assign arm_ready = ~init_busy & (have_staged | have_virgin | wheel_full);

    wire arm_go   = arm_valid & arm_ready;
    wire arm_take = arm_go & ~wheel_full;
    wire [10:0] arm_node = have_staged ? staged[0] : virgin[10:0];

    // Scan state
    localparam S_IDLE  = 2'd0;
    localparam S_READ  = 2'd1;
    localparam S_WAIT  = 2'd2;
    localparam S_WORK  = 2'd3;

    reg [1:0]  scan_state;
    reg [10:0] scan_cur;
    reg [35:0] scan_node;
    wire       scan_behind = scan_tick != now_tick + 13'd1;
    wire       scan_due    = scan_node[4:0] == scan_tick[12:8];
    wire       out_free    = ~exp_valid | exp_ready;

    assign scan_lag = now_tick + 13'd1 - scan_tick;

    // Work on the held entry only in a cycle without an arm. A due entry needs
    // the output register and a free place (staging queue, else the chain).
    wire stage_room = (staged_count + {3'd0, refill_wait}) < 4'd8;
    wire can_chain  = ~refill_wait;
    wire work_go    = (scan_state == S_WORK) & ~arm_go & ~init_busy &
                      (~scan_due | (out_free & (stage_room | can_chain)));
    wire free_stage = work_go & scan_due & stage_room;
    wire free_chain = work_go & scan_due & ~stage_room;
    wire keep_go    = work_go & ~scan_due;
    wire start_go   = (scan_state == S_IDLE) & scan_behind & ~arm_go & ~init_busy;

    wire scan_reads  = (scan_state == S_READ);
    wire refill_go   = ~scan_reads & chain_valid & ~refill_wait & ~free_chain &
                       ((staged_count + 4'd1) < 4'd8);

    // Memory and head port use
    always @(*) begin
        node_we    = 1'b0;
        node_waddr = arm_node;
        node_wdata = {1'b0, 11'd0, arm_slot, arm_gen, arm_deadline[12:8]};
        head_we    = 1'b0;
        head_waddr = arm_deadline[7:0];
        head_wdata = {1'b1, arm_node};

        if (init_busy) begin
            head_we    = 1'b1;
            head_waddr = init_count[7:0];
            head_wdata = 12'd0;
        end else if (arm_take) begin
            node_we    = 1'b1;
            node_wdata = {head_arm, arm_slot, arm_gen, arm_deadline[12:8]};
            head_we    = 1'b1;
        end else begin
            head_waddr = scan_tick[7:0];
            if (start_go) begin
                head_we    = 1'b1;
                head_wdata = 12'd0;
            end else if (keep_go) begin
                node_we    = 1'b1;
                node_waddr = scan_cur;
                node_wdata = {head_scan, scan_node[N_SLOT +: 11], scan_node[N_GEN +: 8], scan_node[4:0]};
                head_we    = 1'b1;
                head_wdata = {1'b1, scan_cur};
            end else if (free_chain) begin
                node_we    = 1'b1;
                node_waddr = scan_cur;
                node_wdata = {chain_valid, chain_head, 24'd0};
            end
        end

        node_re    = scan_reads | refill_go;
        node_raddr = scan_reads ? scan_cur : chain_head;
    end

    // Walk the bucket, one entry every two cycles
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            scan_state <= S_IDLE;
            scan_tick  <= 13'd1;
        end else begin
            case (scan_state)
                S_IDLE:
                    if (start_go) begin
                        if (head_scan[11])
                            scan_state <= S_READ;
                        else
                            scan_tick <= scan_tick + 13'd1;
                    end
                S_READ:
                    scan_state <= S_WAIT;
                S_WAIT:
                    scan_state <= S_WORK;
                default:
                    if (work_go) begin
                        if (scan_node[N_HAS])
                            scan_state <= S_READ;
                        else begin
                            scan_state <= S_IDLE;
                            scan_tick  <= scan_tick + 13'd1;
                        end
                    end
            endcase
        end
    end

    always @(posedge clk) begin
        if (start_go)
            scan_cur <= head_scan[10:0];
        else if (work_go)
            scan_cur <= scan_node[N_NEXT +: 11];
        if (scan_state == S_WAIT)
            scan_node <= node_rd;
    end

    // Expiry output
    always @(posedge clk or posedge rst) begin
        if (rst)
            exp_valid <= 1'b0;
        else if (work_go & scan_due)
            exp_valid <= 1'b1;
        else if (exp_ready)
            exp_valid <= 1'b0;
    end

    always @(posedge clk)
        if (work_go & scan_due) begin
            exp_slot     <= scan_node[N_SLOT +: 11];
            exp_gen      <= scan_node[N_GEN +: 8];
            exp_deadline <= scan_tick;
        end

    // Free entry bookkeeping
    wire       pop = arm_take & have_staged;
    wire [3:0] after_pop = staged_count - {3'd0, pop};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            virgin       <= 12'd0;
            staged_count <= 4'd0;
            chain_valid  <= 1'b0;
            refill_wait  <= 1'b0;
            entries_used <= 12'd0;
            cnt_overflow <= 16'd0;
        end else begin
            if (arm_take & ~have_staged)
                virgin <= virgin + 12'd1;
            staged_count <= after_pop + {3'd0, free_stage} + {3'd0, refill_wait};
            refill_wait  <= refill_go;
            if (free_chain)
                chain_valid <= 1'b1;
            else if (refill_wait)
                chain_valid <= node_rd[N_HAS];
            entries_used <= entries_used + {11'd0, arm_take} - {11'd0, work_go & scan_due};
            if (arm_go & wheel_full)
                cnt_overflow <= cnt_overflow + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (pop)
            for (i = 0; i < 7; i = i + 1)
                staged[i] <= staged[i + 1];
        if (free_stage)
            staged[after_pop[2:0]] <= scan_cur;
        if (refill_wait)
            staged[after_pop[2:0] + {2'd0, free_stage}] <= chain_head;
        if (free_chain)
            chain_head <= scan_cur;
        else if (refill_wait)
            chain_head <= node_rd[N_NEXT +: 11];
    end

endmodule
