// Per-port shortest-remaining-first scheduler

// Ordering. Each port serves from a sorted set of up to 8 entries ordered by
// (remaining, slot), lowest first. Remaining counts saturate at 16,383.
// An eligible RPC that does not fit the set goes to its port's list for
// class c: 0 for remaining 0..1, else floor(log2(remaining)) limited to 7.
// Lists are stacks. When a set has a free place and its port has a listed RPC,
// the front of the lowest non-empty class is promoted, keyed by the top of its
// class (2^(c+1) - 1, 16,383 for class 7) until its next update.
// A full set takes a newcomer that sorts below its last entry, and the last
// entry moves to the front of its class list.
// Listed entries are removed lazily: a stale entry (ineligible, on another
// port, or in another class) is dropped or moved when it reaches the front.
// SERVE_REMOVES = 1 (grant mode) takes a served RPC out of the set at once,
// because a grant always ends its eligibility. With 0 (transmit mode) it stays
// until an update says otherwise.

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
    output reg  [15:0] cnt_stale
);

    integer i, p;

    function [2:0] size_class;
        input [13:1] r;
        begin
            if (r[13:7] != 7'd0)      size_class = 3'd7;
            else if (r[6])            size_class = 3'd6;
            else if (r[5])            size_class = 3'd5;
            else if (r[4])            size_class = 3'd4;
            else if (r[3])            size_class = 3'd3;
            else if (r[2])            size_class = 3'd2;
            else if (r[1])            size_class = 3'd1;
            else                      size_class = 3'd0;
        end
    endfunction

    function [13:0] class_top;
        input [2:0] c;
        begin
            class_top = (c == 3'd7) ? 14'h3FFF : ((14'd2 << c) - 14'd1);
        end
    endfunction

    // Reset sweep clears the linked flag of every slot record
    reg [11:0] init_count;
    wire       init_busy = ~init_count[11];

    always @(posedge clk or posedge rst) begin
        if (rst)
            init_count <= 12'd0;
        else if (init_busy)
            init_count <= init_count + 12'd1;
    end

    // Update queue
    reg [29:0] queue [0:15];
    reg [4:0]  queue_count;
    reg [3:0]  queue_rd, queue_wr;
    wire       queue_pop;
    wire [29:0] queue_head = queue[queue_rd];

    assign upd_ready = ~init_busy & (queue_count < 5'd16);

    always @(posedge clk)
        if (upd_valid & upd_ready)
            queue[queue_wr] <= {upd_eligible, upd_port, upd_remaining, upd_slot};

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

    // Sorted sets, port p entry i at index 8p+i
    reg        set_v [0:31];
    reg [10:0] set_s [0:31];
    reg [13:0] set_r [0:31];

    genvar gp;
    generate
        for (gp = 0; gp < 4; gp = gp + 1) begin : g_nonempty
            assign set_nonempty[gp] = set_v[8*gp];
        end
    endgenerate

    // Slot records: next, linked, eligible, port, class
    (* no_rw_check *) reg [17:0] rec_mem [0:2047];
    reg        rec_we;
    reg [10:0] rec_waddr;
    reg [17:0] rec_wdata;
    reg [10:0] rec_raddr;
    reg [17:0] rec_rd;

    always @(posedge clk) begin
        if (rec_we)
            rec_mem[rec_waddr] <= rec_wdata;
        rec_rd <= rec_mem[rec_raddr];
    end

    // Class lists
    reg [10:0] list_head [0:31];
    reg [31:0] list_full;

    // Operation state
    localparam F_IDLE = 3'd0;
    localparam F_U1   = 3'd1;
    localparam F_U2   = 3'd2;
    localparam F_U3   = 3'd3;
    localparam F_U4   = 3'd4;
    localparam F_P1   = 3'd5;
    localparam F_P2   = 3'd6;
    localparam F_P3   = 3'd7;

    reg [2:0]  state;
    reg [10:0] op_slot;
    reg [1:0]  op_port;
    reg [13:0] op_rem;
    reg        op_elig;
    reg [2:0]  op_class;
    reg        found;
    reg [1:0]  found_port;
    reg [2:0]  found_idx;
    reg [17:0] op_rec;
    reg [10:0] evict_slot;
    reg [13:1] evict_rem;
    reg        evict;

    // Pick a port to promote into and its lowest non-empty class
    reg       promote_any;
    reg [1:0] promote_port;
    reg [2:0] promote_class;

    always @(*) begin
        promote_any   = 1'b0;
        promote_port  = 2'd0;
        promote_class = 3'd0;
        for (p = 3; p >= 0; p = p - 1)
            if (~set_v[8*p + 7] & (|list_full[8*p +: 8])) begin
                promote_any  = 1'b1;
                promote_port = p[1:0];
            end
        for (i = 7; i >= 0; i = i - 1)
            if (list_full[{promote_port, i[2:0]}])
                promote_class = i[2:0];
    end

    assign queue_pop = ~init_busy & (state == F_IDLE) & (queue_count != 5'd0);

    // Find a slot in every set
    reg       cam_found;
    reg [1:0] cam_port;
    reg [2:0] cam_idx;

    always @(*) begin
        cam_found = 1'b0;
        cam_port  = 2'd0;
        cam_idx   = 3'd0;
        for (i = 0; i < 32; i = i + 1)
            if (set_v[i] & (set_s[i] == op_slot)) begin
                cam_found = 1'b1;
                cam_port  = i[4:3];
                cam_idx   = i[2:0];
            end
    end

    // Serve round-robin among ports with room and a non-empty set
    reg [1:0] rr_last;
    reg [3:0] serve_block;
    reg       serve_go;
    reg [1:0] serve_port;
    reg [3:0] serve_ok;
    reg [1:0] candidate;

    always @(*) begin
        serve_block = 4'd0;
        if (SERVE_REMOVES != 0) begin
            if (state == F_U2)
                serve_block[found_port] = found;
            if ((state == F_U3) | (state == F_P3))
                serve_block[op_port] = 1'b1;
        end
        serve_ok = port_room & set_nonempty & ~serve_block;
        serve_go = 1'b0;
        serve_port = 2'd0;
        for (i = 4; i >= 1; i = i - 1) begin
            candidate = rr_last + i[1:0];
            if (serve_ok[candidate]) begin
                serve_go = 1'b1;
                serve_port = candidate;
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rr_last   <= 2'd3;
            srv_valid <= 1'b0;
        end else begin
            srv_valid <= serve_go;
            if (serve_go)
                rr_last <= serve_port;
        end
    end

    always @(posedge clk) begin
        srv_port <= serve_port;
        srv_slot <= set_s[{serve_port, 3'd0}];
    end

    wire serve_cut = (SERVE_REMOVES != 0) & serve_go;

    // Working copy of one port's set
    reg [1:0]  work_port;
    reg        work_v [0:7];
    reg [10:0] work_s [0:7];
    reg [13:0] work_r [0:7];

    always @(*) begin
        work_port = (state == F_U2) ? found_port : op_port;
        for (i = 0; i < 8; i = i + 1) begin
            work_v[i] = set_v[{work_port, i[2:0]}];
            work_s[i] = set_s[{work_port, i[2:0]}];
            work_r[i] = set_r[{work_port, i[2:0]}];
        end
    end

    // Insert position of the operation key
    reg [3:0]  insert_pos;
    reg        fits;
    reg [13:0] insert_rem;

    always @(*) begin
        insert_rem = (state == F_P3) ? class_top(op_class) : op_rem;
        insert_pos = 4'd0;
        for (i = 0; i < 8; i = i + 1)
            if (work_v[i] & ((work_r[i] < insert_rem) |
                             ((work_r[i] == insert_rem) & (work_s[i] < op_slot))))
                insert_pos = insert_pos + 4'd1;
        fits = ~insert_pos[3];
    end

    wire do_compact = (state == F_U2) & found;
    wire do_insert  = ((state == F_U3) & op_elig & fits) | (state == F_P3);

    // Set updates
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (i = 0; i < 32; i = i + 1)
                set_v[i] <= 1'b0;
        end else begin
            for (p = 0; p < 4; p = p + 1) begin
                if (do_compact & (found_port == p[1:0])) begin
                    for (i = 0; i < 7; i = i + 1)
                        if (i[2:0] >= found_idx)
                            set_v[8*p + i] <= set_v[8*p + i + 1];
                    set_v[8*p + 7] <= 1'b0;
                end else if (do_insert & (op_port == p[1:0])) begin
                    set_v[8*p] <= (insert_pos == 4'd0) ? 1'b1 : set_v[8*p];
                    for (i = 1; i < 8; i = i + 1)
                        if (i[3:0] == insert_pos)
                            set_v[8*p + i] <= 1'b1;
                        else if (i[3:0] > insert_pos)
                            set_v[8*p + i] <= set_v[8*p + i - 1];
                end else if (serve_cut & (serve_port == p[1:0])) begin
                    for (i = 0; i < 7; i = i + 1)
                        set_v[8*p + i] <= set_v[8*p + i + 1];
                    set_v[8*p + 7] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (p = 0; p < 4; p = p + 1) begin
            if (do_compact & (found_port == p[1:0])) begin
                for (i = 0; i < 7; i = i + 1)
                    if (i[2:0] >= found_idx) begin
                        set_s[8*p + i] <= set_s[8*p + i + 1];
                        set_r[8*p + i] <= set_r[8*p + i + 1];
                    end
            end else if (do_insert & (op_port == p[1:0])) begin
                if (insert_pos == 4'd0) begin
                    set_s[8*p] <= op_slot;
                    set_r[8*p] <= insert_rem;
                end
                for (i = 1; i < 8; i = i + 1)
                    if (i[3:0] == insert_pos) begin
                        set_s[8*p + i] <= op_slot;
                        set_r[8*p + i] <= insert_rem;
                    end else if (i[3:0] > insert_pos) begin
                        set_s[8*p + i] <= set_s[8*p + i - 1];
                        set_r[8*p + i] <= set_r[8*p + i - 1];
                    end
            end else if (serve_cut & (serve_port == p[1:0])) begin
                for (i = 0; i < 7; i = i + 1) begin
                    set_s[8*p + i] <= set_s[8*p + i + 1];
                    set_r[8*p + i] <= set_r[8*p + i + 1];
                end
            end
        end
    end

    // Record and list work
    wire [2:0]  evict_class = size_class(evict_rem);
    wire [4:0]  op_list     = {op_port, op_class};
    wire [4:0]  evict_list  = {op_port, evict_class};
    wire [17:0] rec_now     = ((state == F_U4) | (state == F_P2)) ? rec_rd : op_rec;
    wire [1:0]  rec_port    = rec_now[4:3];
    wire [2:0]  rec_class   = rec_now[2:0];
    wire        rec_linked  = rec_now[6];
    wire        rec_elig    = rec_now[5];
    wire [10:0] rec_next    = rec_now[17:7];
    wire [4:0]  pop_list    = {op_port, op_class};
    wire [4:0]  move_list   = {rec_port, rec_class};
    wire        pop_valid   = rec_elig & (rec_port == op_port) & (rec_class == op_class) & ~cam_found;
    wire        pop_move    = rec_elig & ~pop_valid & ~cam_found;

    reg        list_we;
    reg [4:0]  list_index;
    reg [10:0] list_value;
    reg        list_clear;
    reg [4:0]  clear_index;
    reg        stale;

    always @(*) begin
        rec_we     = 1'b0;
        rec_waddr  = op_slot;
        rec_wdata  = 18'd0;
        rec_raddr  = op_slot;
        list_we    = 1'b0;
        list_index = op_list;
        list_value = op_slot;
        list_clear = 1'b0;
        clear_index = pop_list;
        stale      = 1'b0;

        if (init_busy) begin
            rec_we    = 1'b1;
            rec_waddr = init_count[10:0];
        end else case (state)
            F_IDLE:
                if (queue_pop)
                    rec_raddr = queue_head[10:0];
                else
                    rec_raddr = list_head[{promote_port, promote_class}];
            F_U3: begin
                rec_we = 1'b1;
                if (op_elig & ~fits & ~rec_linked) begin
                    rec_wdata = {list_full[op_list] ? list_head[op_list] : op_slot, 1'b1, 1'b1, op_port, op_class};
                    list_we   = 1'b1;
                end else
                    rec_wdata = {rec_next, rec_linked, op_elig, op_port, op_class};
                rec_raddr = work_s[7];
            end
            F_U4: begin
                rec_we    = 1'b1;
                rec_waddr = evict_slot;
                list_index = evict_list;
                list_value = evict_slot;
                if (~rec_linked) begin
                    rec_wdata = {list_full[evict_list] ? list_head[evict_list] : evict_slot, 1'b1, 1'b1, op_port, evict_class};
                    list_we   = 1'b1;
                end else
                    rec_wdata = {rec_next, 1'b1, 1'b1, op_port, evict_class};
            end
            F_P2: begin
                rec_we     = 1'b1;
                list_clear = rec_next == op_slot;
                if (pop_move) begin
                    rec_wdata  = {list_full[move_list] ? list_head[move_list] : op_slot, 1'b1, rec_now[5:0]};
                    list_we    = 1'b1;
                    list_index = move_list;
                end else
                    rec_wdata = {rec_next, 1'b0, rec_now[5:0]};
                stale = ~pop_valid;
            end
            default: ;
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            list_full <= 32'd0;
        else begin
            if (list_clear)
                list_full[clear_index] <= 1'b0;
            if (list_we)
                list_full[list_index] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (state == F_P2)
            list_head[pop_list] <= rec_next;
        if (list_we)
            list_head[list_index] <= list_value;
    end

    // Sequence
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state     <= F_IDLE;
            cnt_stale <= 16'd0;
        end else begin
            if (stale)
                cnt_stale <= cnt_stale + 16'd1;
            case (state)
                F_IDLE:
                    if (queue_pop)
                        state <= F_U1;
                    else if (~init_busy & promote_any)
                        state <= F_P1;
                F_U1: state <= F_U2;
                F_U2: state <= F_U3;
                F_U3: state <= evict ? F_U4 : F_IDLE;
                F_U4: state <= F_IDLE;
                F_P1: state <= F_P2;
                F_P2: state <= pop_valid ? F_P3 : F_IDLE;
                default: state <= F_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        case (state)
            F_IDLE: begin
                if (queue_pop) begin
                    op_slot  <= queue_head[10:0];
                    op_rem   <= (queue_head[26:25] != 2'd0) ? 14'h3FFF : queue_head[24:11];
                    op_class <= size_class((queue_head[26:25] != 2'd0) ? 13'h1FFF : queue_head[24:12]);
                    op_port  <= queue_head[28:27];
                    op_elig  <= queue_head[29];
                end else begin
                    op_slot  <= list_head[{promote_port, promote_class}];
                    op_port  <= promote_port;
                    op_class <= promote_class;
                end
            end
            F_U1: begin
                // Allow for a serve that removed the head of this set in the same cycle
                found      <= cam_found & ~(serve_cut & (serve_port == cam_port) & (cam_idx == 3'd0));
                found_port <= cam_port;
                found_idx  <= (serve_cut & (serve_port == cam_port)) ? cam_idx - 3'd1 : cam_idx;
            end
            F_U2:
                op_rec <= rec_rd;
            F_U3: begin
                evict      <= op_elig & fits & work_v[7];
                evict_slot <= work_s[7];
                evict_rem  <= work_r[7][13:1];
            end
            F_P1: ;
            F_P2:
                op_rec <= rec_rd;
            default: ;
        endcase
    end

endmodule
