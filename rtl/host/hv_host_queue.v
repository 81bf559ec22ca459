// Host queue engine

module hv_host_queue #(
    parameter READ_SPACE = 128,
    parameter RXB_PLACES = 16
) (
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         cfg_enable,
    input  wire [1:0]   tag_epoch,

    // queue register writes
    input  wire         hw_valid,
    input  wire [2:0]   hw_queue,
    input  wire [3:0]   hw_index,
    input  wire [31:0]  hw_wdata,
    output wire         hw_taken,

    // queue register reads, {queue, index}
    input  wire [6:0]   rd_addr,
    output reg  [31:0]  rd_data,

    // descriptor reads
    output reg          mr_valid,
    output reg  [63:0]  mr_data,
    input  wire         mr_ready,
    input  wire         rc_word,
    input  wire         rc_last,
    input  wire         done_valid,
    input  wire [2:0]   done_queue,
    input  wire         done_ring,
    input  wire         done_slot,

    // prefetch places given back
    input  wire         sub_pop,
    input  wire         rxb_pop,
    input  wire [2:0]   rxb_pop_queue,

    // completion batches
    input  wire [7:0]   cpl_waiting,
    output wire [2:0]   cpl_queue,
    input  wire [7:0]   cpl_count,
    input  wire         wo_busy,
    output reg          batch_valid,
    output reg  [2:0]   batch_queue,
    output reg  [3:0]   batch_n,
    output reg  [39:0]  batch_addr,
    output reg          batch_phase
);

    localparam [3:0] TYPE_MEM_READ = 4'd2;

    localparam [3:0] R_SQ_BASE_LO = 4'd0,  R_SQ_BASE_HI = 4'd1,  R_SQ_SIZE = 4'd2,
                     R_SQ_PROD    = 4'd3,  R_SQ_CONS    = 4'd4,
                     R_RB_BASE_LO = 4'd5,  R_RB_BASE_HI = 4'd6,  R_RB_SIZE = 4'd7,
                     R_RB_PROD    = 4'd8,  R_RB_CONS    = 4'd9,
                     R_CQ_BASE_LO = 4'd10, R_CQ_BASE_HI = 4'd11, R_CQ_SIZE = 4'd12,
                     R_CQ_PROD    = 4'd13, R_CQ_CONS    = 4'd14, R_CONTROL = 4'd15;

    localparam [2:0] S_IDLE = 3'd0, S_LOAD = 3'd1, S_STEP1 = 3'd2, S_STEP2 = 3'd3,
                     S_STEP3 = 3'd4, S_WRITE = 3'd5, S_WRITE2 = 3'd6, S_CLEAR = 3'd7;

    localparam [1:0] J_REG = 2'd0, J_FETCH = 2'd1, J_CONS = 2'd2, J_BATCH = 2'd3;

    localparam SUB_PLACES = 32;

    function [3:0] clamp_size(input [3:0] value);
        clamp_size = (value < 4'd3) ? 4'd3 : (value > 4'd12) ? 4'd12 : value;
    endfunction

    function [12:0] entries_of(input [3:0] size);
        entries_of = 13'd1 << size;
    endfunction

    function [3:0] up_to_8(input [16:0] value);
        up_to_8 = (value > 17'd8) ? 4'd8 : value[3:0];
    endfunction

    function [3:0] min4(input [3:0] a, input [3:0] b);
        min4 = (a < b) ? a : b;
    endfunction

    // first requester after the last one served
    function [3:0] round_robin(input [7:0] req, input [2:0] last);
        integer k;
        reg [2:0] index;
        begin
            round_robin = 4'd0;
            for (k = 8; k >= 1; k = k - 1) begin
                index = last + k[2:0];
                if (req[index])
                    round_robin = {1'b1, index};
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Queue context in distributed RAM
    // ------------------------------------------------------------------

    // The submission and receive-buffer rings share one layout, at
    // {ring, queue}. Ring bases are kept in 16-byte units, so a submission
    // base has bit 0 clear.
    reg  [35:0] ring_base_mem [0:15];
    reg  [3:0]  ring_size_mem [0:15];
    reg  [15:0] ring_prod_mem [0:15];
    reg  [15:0] ring_next_mem [0:15];
    reg  [15:0] ring_cons_mem [0:15];

    // completion ring, table entries in use and ENABLE
    reg  [34:0] cq_base_mem [0:7];
    reg  [3:0]  cq_size_mem [0:7];
    reg  [15:0] cq_prod_mem [0:7];
    reg  [15:0] cq_cons_mem [0:7];
    reg  [9:0]  used_mem    [0:7];
    reg         enable_mem  [0:7];

    reg  [2:0]  state;
    reg  [1:0]  job;
    reg  [2:0]  job_queue;
    reg         job_ring;

    // The read port serves the job in S_LOAD and register reads otherwise.
    // A job never loads on two cycles in a row, so a read address is seen
    // within two cycles.
    wire [2:0]  read_queue = (state == S_LOAD) ? job_queue : rd_addr[6:4];
    wire        rd_ring    = rd_addr[3:0] >= R_RB_BASE_LO;
    wire [3:0]  read_ring  = {(state == S_LOAD) ? job_ring : rd_ring, read_queue};

    wire [35:0] base_rd    = ring_base_mem[read_ring];
    wire [3:0]  size_rd    = ring_size_mem[read_ring];
    wire [15:0] prod_rd    = ring_prod_mem[read_ring];
    wire [15:0] next_rd    = ring_next_mem[read_ring];
    wire [15:0] cons_rd    = ring_cons_mem[read_ring];
    wire [34:0] cq_base_rd = cq_base_mem[read_queue];
    wire [3:0]  cq_size_rd = cq_size_mem[read_queue];
    wire [15:0] cq_prod_rd = cq_prod_mem[read_queue];
    wire [15:0] cq_cons_rd = cq_cons_mem[read_queue];
    wire [9:0]  used_rd    = used_mem[read_queue];
    wire        enable_rd  = enable_mem[read_queue];

    // register reads
    reg  [31:0] rd_word;
    always @(*)
        case (rd_addr[3:0])
            R_SQ_BASE_LO: rd_word = {base_rd[27:1], 5'd0};
            R_SQ_BASE_HI: rd_word = {24'd0, base_rd[35:28]};
            R_SQ_SIZE:    rd_word = {28'd0, size_rd};
            R_SQ_PROD:    rd_word = {16'd0, prod_rd};
            R_SQ_CONS:    rd_word = {16'd0, cons_rd};
            R_RB_BASE_LO: rd_word = {base_rd[27:0], 4'd0};
            R_RB_BASE_HI: rd_word = {24'd0, base_rd[35:28]};
            R_RB_SIZE:    rd_word = {28'd0, size_rd};
            R_RB_PROD:    rd_word = {16'd0, prod_rd};
            R_RB_CONS:    rd_word = {16'd0, cons_rd};
            R_CQ_BASE_LO: rd_word = {cq_base_rd[26:0], 5'd0};
            R_CQ_BASE_HI: rd_word = {24'd0, cq_base_rd[34:27]};
            R_CQ_SIZE:    rd_word = {28'd0, cq_size_rd};
            R_CQ_PROD:    rd_word = {16'd0, cq_prod_rd};
            R_CQ_CONS:    rd_word = {16'd0, cq_cons_rd};
            default:      rd_word = {31'd0, enable_rd};
        endcase

    reg [31:0] rd_held;
    always @(posedge core_clk) begin
        if (state != S_LOAD)
            rd_held <= rd_word;
        rd_data <= rd_held;
    end

    // ------------------------------------------------------------------
    // Per-queue flags and read slots
    // ------------------------------------------------------------------

    // Two reads in flight a ring, {ring, queue}. The consumer index moves
    // in issue order.
    reg  [15:0] busy0;
    reg  [15:0] busy1;
    reg  [15:0] done0;
    reg  [15:0] done1;
    reg  [3:0]  count0 [0:15];
    reg  [3:0]  count1 [0:15];
    reg  [15:0] issue_slot;
    reg  [15:0] done_slot_at;

    reg  [4:0]  rxb_held [0:7];
    reg  [5:0]  sub_held;
    reg  [8:0]  read_held;

    // A queue is looked at for a fetch after anything that can let it fetch,
    // and for a batch until it is found without room in its ring.
    reg  [7:0]  fetch_want;
    reg  [7:0]  fetch_shared;
    reg         turn_on;
    reg  [2:0]  turn_queue;
    reg  [7:0]  last_ring;
    reg  [7:0]  ring_full;
    reg  [2:0]  last_fetch;
    reg  [2:0]  last_batch;

    wire [15:0] cons_due = (busy0 & done0 & ~done_slot_at) | (busy1 & done1 & done_slot_at);
    wire [7:0]  batch_want = cpl_waiting & ~ring_full;
    reg  [4:0]  cons_first;
    integer r;
    always @(*) begin
        cons_first = 5'd0;
        for (r = 15; r >= 0; r = r - 1)
            if (cons_due[r])
                cons_first = {1'b1, r[3:0]};
    end

    // The picks are a cycle old. A stale fetch or batch pick finds nothing
    // to do, and a consumer pick is checked again before it is used. The
    // fetch pick starts at the queue that holds the turn, or else after the
    // queue of the last read, because a failed look must not move it.
    reg  [3:0]  fetch_pick;
    reg  [3:0]  batch_pick;
    reg  [4:0]  cons_pick;

    always @(posedge core_clk) begin
        fetch_pick <= round_robin(fetch_want, turn_on ? turn_queue - 3'd1 : last_fetch);
        batch_pick <= round_robin(batch_want, last_batch);
        cons_pick  <= cons_first;
    end

    assign cpl_queue = job_queue;

    // ------------------------------------------------------------------
    // Job
    // ------------------------------------------------------------------

    reg  [35:0] c_base;
    reg  [3:0]  c_size;
    reg  [15:0] c_prod;
    reg  [15:0] c_next;
    reg  [15:0] c_cons;
    reg  [34:0] c_cq_base;
    reg  [3:0]  c_cq_size;
    reg  [15:0] c_cq_prod;
    reg  [15:0] c_cq_cons;
    reg  [9:0]  c_used;
    reg         c_enable;
    reg  [3:0]  c_index;
    reg  [31:0] c_wdata;
    reg  [3:0]  c_cons_count;
    reg  [7:0]  c_waiting;
    reg  [4:0]  c_rxb_held;
    reg         c_slot;
    reg         c_slot_free;
    reg         second_try;
    reg         try_shared;
    reg         job_woken;

    wire [3:0]  job_slot_at = {job_ring, job_queue};

    // step 1
    reg  [12:0] entries;
    reg  [12:0] cq_entries;
    reg  [11:0] pos;
    reg  [11:0] cq_pos;
    reg  [3:0]  avail_8;
    reg  [16:0] cq_fill;
    reg  [3:0]  hold_8;
    reg  [11:0] c_reserve;
    reg  [16:0] room_base;
    reg         space_ok;
    reg         used_ok;
    reg         reg_fits;
    reg         enable_rise;

    // step 2
    reg  [3:0]  end_8;
    reg  [3:0]  cq_end_8;
    reg  [3:0]  room_8;
    reg  [3:0]  cq_room_8;
    reg  [39:0] ring_addr;
    reg  [39:0] cq_addr;

    // step 3, held for the write back
    reg  [3:0]  take_n;
    reg  [3:0]  batch_size;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] mask    = entries_of(c_size) - 13'd1;
    wire [12:0] cq_mask = entries_of(c_cq_size) - 13'd1;
    wire [12:0] cq_all  = entries_of(c_cq_size);
    wire [12:0] load_all = entries_of(cq_size_rd);
    wire [11:0] load_half = load_all[12:1];
    /* verilator lint_on UNUSEDSIGNAL */

    // Receive buffers may only use the room beyond half the completion
    // ring, so prefetched buffers never keep submissions out of a small one.
    wire [16:0] ring_room  = room_base - cq_fill;
    wire        fetch_own  = cfg_enable && c_enable && c_slot_free && used_ok;
    wire        fetch_on   = fetch_own && space_ok;
    wire [3:0]  fetch_n    = fetch_on ? min4(min4(end_8, room_8), hold_8) : 4'd0;
    // A submission read waits for places for all that it can take, and
    // while one queue waits no other takes the places or the read space.
    wire        turn_mine  = !turn_on || turn_queue == job_queue;
    wire [3:0]  fetch_most = min4(end_8, room_8);
    wire        sub_fits   = hold_8 >= fetch_most && space_ok && turn_mine;
    wire        fetch_any  = fetch_on && fetch_most != 4'd0 && (job_ring ? hold_8 != 4'd0 : sub_fits);
    wire        fetch_wait = fetch_own && fetch_most != 4'd0 && (job_ring ? hold_8 != 4'd0 && !space_ok : !sub_fits);
    wire [3:0]  cq_n       = min4(min4(cq_end_8, cq_room_8), up_to_8({9'd0, c_waiting}));
    wire [7:0]  fetch_tag  = {tag_epoch, 1'b1, job_queue, job_ring, c_slot};
    wire [5:0]  fetch_words_held = job_ring ? {1'b0, take_n, 1'b0} : {take_n, 2'd0};

    assign hw_taken = state == S_IDLE && hw_valid;

    // register write checks
    wire [15:0] fill_new    = c_wdata[15:0] - c_cons;
    wire [15:0] cq_fill_new = c_cq_prod - c_wdata[15:0];
    wire        cq_register = c_index >= R_CQ_BASE_LO;

    reg [3:0] clear_at;

    always @(posedge core_clk)
        if (core_rst) begin
            state       <= S_CLEAR;
            clear_at    <= 4'd0;
            job         <= J_REG;
            job_queue   <= 3'd0;
            job_ring    <= 1'b0;
            second_try  <= 1'b0;
            last_fetch  <= 3'd7;
            last_batch  <= 3'd7;
            batch_valid <= 1'b0;
            mr_valid    <= 1'b0;
        end else begin
            batch_valid <= 1'b0;
            if (mr_ready)
                mr_valid <= 1'b0;

            case (state)
                S_CLEAR: begin
                    clear_at <= clear_at + 4'd1;
                    if (clear_at == 4'd15)
                        state <= S_IDLE;
                end

                S_IDLE: begin
                    second_try <= 1'b0;
                    if (hw_valid) begin
                        job       <= J_REG;
                        job_queue <= hw_queue;
                        job_ring  <= hw_index >= R_RB_BASE_LO && hw_index != R_CONTROL;
                        state     <= S_LOAD;
                    end else if (cons_pick[4] && cons_due[cons_pick[3:0]]) begin
                        job       <= J_CONS;
                        c_cons_count <= done_slot_at[cons_pick[3:0]] ? count1[cons_pick[3:0]]
                                                                     : count0[cons_pick[3:0]];
                        job_queue <= cons_pick[2:0];
                        job_ring  <= cons_pick[3];
                        state     <= S_LOAD;
                    end else if (batch_pick[3] && !wo_busy && !batch_valid) begin
                        job        <= J_BATCH;
                        job_queue  <= batch_pick[2:0];
                        last_batch <= batch_pick[2:0];
                        state      <= S_LOAD;
                    end else if (fetch_pick[3] && !mr_valid) begin
                        job        <= J_FETCH;
                        job_queue  <= fetch_pick[2:0];
                        job_ring   <= !last_ring[fetch_pick[2:0]];
                        state      <= S_LOAD;
                    end
                end

                S_LOAD:
                    state <= S_STEP1;

                S_STEP1:
                    state <= (job == J_CONS) ? S_WRITE : S_STEP2;

                S_STEP2:
                    state <= (job == J_REG) ? S_WRITE : S_STEP3;

                S_STEP3: begin
                    take_n     <= fetch_n;
                    batch_size <= cq_n;
                    if (job == J_BATCH) begin
                        if (cq_n != 4'd0) begin
                            batch_valid <= 1'b1;
                            batch_queue <= job_queue;
                            batch_n     <= cq_n;
                            batch_addr  <= cq_addr;
                            batch_phase <= !c_cq_prod[c_cq_size];
                            state       <= S_WRITE;
                        end else begin
                            state <= S_IDLE;
                        end
                    end else if (fetch_any) begin
                        state <= S_WRITE;
                    end else if (!second_try) begin
                        second_try <= 1'b1;
                        job_ring   <= !job_ring;
                        state      <= S_LOAD;
                    end else begin
                        state <= S_IDLE;
                    end
                end

                // setting ENABLE also clears the other ring's indices
                S_WRITE: begin
                    state <= (job == J_REG && enable_rise) ? S_WRITE2 : S_IDLE;
                    if (job == J_FETCH) begin
                        last_fetch <= job_queue;
                        mr_valid <= 1'b1;
                        mr_data  <= {TYPE_MEM_READ, fetch_tag, fetch_words_held, 3'd0, 3'd7, ring_addr};
                    end
                end

                default:
                    state <= S_IDLE;
            endcase

            if (state == S_WRITE && job == J_REG && enable_rise)
                job_ring <= !job_ring;
        end

    // ------------------------------------------------------------------
    // Load and compute
    // ------------------------------------------------------------------

    wire [15:0] avail = c_prod - c_next;

    always @(posedge core_clk) begin
        if (state == S_IDLE) begin
            c_index <= hw_index;
            c_wdata <= hw_wdata;
        end

        if (state == S_LOAD) begin
            c_base       <= base_rd;
            c_size       <= size_rd;
            c_prod       <= prod_rd;
            c_next       <= next_rd;
            c_cons       <= cons_rd;
            c_cq_base    <= cq_base_rd;
            c_cq_size    <= cq_size_rd;
            c_cq_prod    <= cq_prod_rd;
            c_cq_cons    <= cq_cons_rd;
            c_used       <= used_rd;
            c_reserve    <= {2'd0, used_rd} + (job_ring ? load_half : 12'd0);
            c_enable     <= enable_rd;
            c_rxb_held   <= rxb_held[job_queue];
            c_slot       <= issue_slot[job_slot_at];
            c_slot_free  <= issue_slot[job_slot_at] ? !busy1[job_slot_at] : !busy0[job_slot_at];
        end

        if (state == S_STEP2)
            c_waiting <= cpl_count;

        // positions, fill and limits
        entries     <= entries_of(c_size);
        cq_entries  <= entries_of(c_cq_size);
        pos         <= c_next[11:0] & mask[11:0];
        cq_pos      <= c_cq_prod[11:0] & cq_mask[11:0];
        avail_8     <= up_to_8({1'b0, avail});
        cq_fill     <= {1'b0, c_cq_prod - c_cq_cons};
        room_base   <= {4'd0, cq_all} - {5'd0, c_reserve};
        hold_8      <= job_ring ? up_to_8({12'd0, RXB_PLACES[4:0] - c_rxb_held})
                                : up_to_8({11'd0, SUB_PLACES[5:0] - sub_held});
        // A submission read also leaves room for one receive-buffer read of
        // 8, so a burst of submissions cannot hold the receive buffers back.
        space_ok    <= read_held <= (job_ring ? READ_SPACE - 17 : READ_SPACE - 50);
        used_ok     <= c_used <= 10'd504;
        enable_rise <= c_index == R_CONTROL && c_wdata[0] && !c_enable;
        case (c_index)
            R_SQ_PROD, R_RB_PROD: reg_fits <= {1'b0, fill_new} <= {4'd0, entries_of(c_size)};
            R_CQ_CONS:            reg_fits <= {1'b0, cq_fill_new} <= {4'd0, entries_of(c_cq_size)};
            default:              reg_fits <= !c_enable;
        endcase

        // distance to the ring end, room and addresses
        end_8     <= min4(up_to_8({4'd0, entries} - {5'd0, pos}), avail_8);
        cq_end_8  <= up_to_8({4'd0, cq_entries} - {5'd0, cq_pos});
        room_8    <= ring_room[16] ? 4'd0 : up_to_8(ring_room);
        cq_room_8 <= ({4'd0, cq_entries} < cq_fill) ? 4'd0 : up_to_8({4'd0, cq_entries} - cq_fill);
        ring_addr <= {c_base + (job_ring ? {24'd0, pos} : {23'd0, pos, 1'b0}), 4'd0};
        cq_addr   <= {c_cq_base + {23'd0, cq_pos}, 5'd0};
    end

    // ------------------------------------------------------------------
    // Write back
    // ------------------------------------------------------------------

    wire write_reg   = (state == S_WRITE || state == S_WRITE2) && job == J_REG;
    wire write_fetch = state == S_WRITE && job == J_FETCH;
    wire write_cons  = state == S_WRITE && job == J_CONS;
    wire write_batch = state == S_WRITE && job == J_BATCH;
    wire clearing    = state == S_CLEAR;
    wire setup       = write_reg && !c_enable && state == S_WRITE;
    wire restart     = write_reg && enable_rise || clearing;
    wire ring_write  = state == S_WRITE && job == J_REG && !cq_register;

    wire [3:0] write_ring  = clearing ? clear_at : job_slot_at;
    wire [2:0] write_queue = clearing ? clear_at[2:0] : job_queue;

    // Every queue returns to its reset values after a core reset, one RAM
    // word a cycle.
    always @(posedge core_clk) begin
        if (clearing || setup && (c_index == R_SQ_BASE_LO || c_index == R_SQ_BASE_HI ||
                                  c_index == R_RB_BASE_LO || c_index == R_RB_BASE_HI))
            ring_base_mem[write_ring] <= clearing ? 36'd0 :
                                         (c_index == R_SQ_BASE_LO) ? {c_base[35:28], c_wdata[31:5], 1'b0} :
                                         (c_index == R_RB_BASE_LO) ? {c_base[35:28], c_wdata[31:4]} :
                                                                     {c_wdata[7:0], c_base[27:0]};
        if (clearing || setup && (c_index == R_SQ_SIZE || c_index == R_RB_SIZE))
            ring_size_mem[write_ring] <= clearing ? 4'd3 : clamp_size(c_wdata[3:0]);

        // doorbells beyond the ring size are ignored
        if (restart || ring_write && (c_index == R_SQ_PROD || c_index == R_RB_PROD) && reg_fits)
            ring_prod_mem[write_ring] <= restart ? 16'd0 : c_wdata[15:0];
        if (restart || write_fetch)
            ring_next_mem[write_ring] <= restart ? 16'd0 : c_next + {12'd0, take_n};
        if (restart || write_cons)
            ring_cons_mem[write_ring] <= restart ? 16'd0 : c_cons + {12'd0, c_cons_count};

        if (clearing || setup && (c_index == R_CQ_BASE_LO || c_index == R_CQ_BASE_HI))
            cq_base_mem[write_queue] <= clearing ? 35'd0 :
                                        (c_index == R_CQ_BASE_LO) ? {c_cq_base[34:27], c_wdata[31:5]}
                                                                  : {c_wdata[7:0], c_cq_base[26:0]};
        if (clearing || setup && c_index == R_CQ_SIZE)
            cq_size_mem[write_queue] <= clearing ? 4'd3 : clamp_size(c_wdata[3:0]);
        if (restart || state == S_WRITE && job == J_REG && c_index == R_CQ_CONS && reg_fits)
            cq_cons_mem[write_queue] <= restart ? 16'd0 : c_wdata[15:0];
        if (restart || write_batch)
            cq_prod_mem[write_queue] <= restart ? 16'd0 : c_cq_prod + {12'd0, batch_size};

        if (clearing || write_fetch || write_batch)
            used_mem[write_queue] <= clearing ? 10'd0 :
                                     write_fetch ? c_used + {6'd0, take_n} : c_used - {6'd0, batch_size};
        if (clearing || state == S_WRITE && job == J_REG && c_index == R_CONTROL)
            enable_mem[write_queue] <= !clearing && c_wdata[0];
    end

    // ------------------------------------------------------------------
    // Per-queue state
    // ------------------------------------------------------------------

    wire [8:0] read_need = {3'd0, fetch_words_held} + 9'd1;
    wire [1:0] read_back = rc_word ? (rc_last ? 2'd2 : 2'd1) : 2'd0;
    wire [3:0] done_at   = {done_ring, done_queue};

    reg enable_seen;
    always @(posedge core_clk)
        enable_seen <= cfg_enable && !core_rst;

    // Freed shared places and a released turn wake only the queues that
    // last waited for them, so queues with nothing to fetch do not hold the
    // engine.
    wire turn_look = state == S_STEP3 && job == J_FETCH && !job_ring;
    wire turn_free = turn_look && turn_on && turn_queue == job_queue && !fetch_wait;

    // A shared limit can free while a queue is being looked at, before its
    // wait is marked, so a freeing one cycle old still wakes it.
    wire shared_event = sub_pop || rc_word && rc_last || turn_free;
    reg  shared_seen;

    reg  [7:0] wake;
    integer w;
    always @(*)
        for (w = 0; w < 8; w = w + 1)
            wake[w] = (shared_event || shared_seen) && fetch_shared[w] ||
                      rxb_pop && rxb_pop_queue == w[2:0] ||
                      (write_reg || write_cons || write_batch) && job_queue == w[2:0] ||
                      cfg_enable && !enable_seen;

    wire fetch_ends = state == S_STEP3 && job == J_FETCH && second_try && !fetch_any;

    // A wake during a fetch job may come after its limits were read, so it
    // keeps the queue looked at. The wakes are registered first to keep
    // sub_pop off the job_woken enable, and the end of the job also checks
    // the register.
    reg  [7:0] wake_seen;
    always @(posedge core_clk) begin
        wake_seen   <= core_rst ? 8'd0 : wake;
        shared_seen <= !core_rst && shared_event;
        if (state == S_IDLE)
            job_woken <= 1'b0;
        else if (wake_seen[job_queue] || shared_seen)
            job_woken <= 1'b1;
        if (state == S_STEP3 && job == J_FETCH)
            try_shared <= fetch_wait || second_try && try_shared;
    end

    // take the turn on a wait, give it up on a read or on no wait
    always @(posedge core_clk)
        if (core_rst)
            turn_on <= 1'b0;
        else if (turn_look && !turn_on && fetch_wait) begin
            turn_on    <= 1'b1;
            turn_queue <= job_queue;
        end else if (turn_free) begin
            turn_on <= 1'b0;
        end

    integer q;
    always @(posedge core_clk)
        if (core_rst) begin
            sub_held     <= 6'd0;
            read_held    <= 9'd0;
            fetch_want   <= 8'hFF;
            fetch_shared <= 8'd0;
            last_ring    <= 8'd0;
            ring_full    <= 8'd0;
            busy0        <= 16'd0;
            busy1        <= 16'd0;
            done0        <= 16'd0;
            done1        <= 16'd0;
            issue_slot   <= 16'd0;
            done_slot_at <= 16'd0;
            for (q = 0; q < 16; q = q + 1) begin
                count0[q] <= 4'd0;
                count1[q] <= 4'd0;
            end
            for (q = 0; q < 8; q = q + 1)
                rxb_held[q] <= 5'd0;
        end else begin
            sub_held  <= sub_held + ((write_fetch && !job_ring) ? {2'd0, take_n} : 6'd0) - {5'd0, sub_pop};
            read_held <= read_held + (write_fetch ? read_need : 9'd0) - {7'd0, read_back};

            for (q = 0; q < 8; q = q + 1) begin
                rxb_held[q] <= rxb_held[q] + ((write_fetch && job_ring && job_queue == q[2:0]) ? {1'b0, take_n} : 5'd0)
                               - {4'd0, rxb_pop && rxb_pop_queue == q[2:0]};

                // wake a queue whenever its fetch limits may have moved
                if (fetch_ends && job_queue == q[2:0]) begin
                    fetch_shared[q] <= fetch_wait || try_shared;
                    if (!job_woken && !wake_seen[q] && !shared_seen)
                        fetch_want[q] <= 1'b0;
                end
                if (wake[q])
                    fetch_want[q] <= 1'b1;

                if (write_fetch && job_queue == q[2:0])
                    last_ring[q] <= job_ring;

                if (state == S_STEP3 && job == J_BATCH && job_queue == q[2:0] && cq_room_8 == 4'd0)
                    ring_full[q] <= 1'b1;
                if (write_reg && job_queue == q[2:0])
                    ring_full[q] <= 1'b0;
            end

            for (q = 0; q < 16; q = q + 1) begin
                // issue, in order of slots
                if (write_fetch && job_slot_at == q[3:0]) begin
                    if (c_slot) begin
                        busy1[q]  <= 1'b1;
                        count1[q] <= take_n;
                    end else begin
                        busy0[q]  <= 1'b1;
                        count0[q] <= take_n;
                    end
                    issue_slot[q] <= !c_slot;
                end

                // read data in
                if (done_valid && done_at == q[3:0]) begin
                    if (done_slot)
                        done1[q] <= 1'b1;
                    else
                        done0[q] <= 1'b1;
                end

                // consumer moved
                if (write_cons && job_slot_at == q[3:0]) begin
                    if (done_slot_at[q]) begin
                        busy1[q] <= 1'b0;
                        done1[q] <= 1'b0;
                    end else begin
                        busy0[q] <= 1'b0;
                        done0[q] <= 1'b0;
                    end
                    done_slot_at[q] <= !done_slot_at[q];
                end

                // Setting ENABLE restarts the indices. Reads still in flight
                // deliver their descriptors but no longer move a consumer.
                if (write_reg && enable_rise && job_queue == q[2:0]) begin
                    count0[q] <= 4'd0;
                    count1[q] <= 4'd0;
                end
            end
        end

endmodule
