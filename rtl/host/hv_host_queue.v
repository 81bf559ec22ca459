// Host queue engine

module hv_host_queue #(
    parameter [2:0] QUEUE = 3'd0
) (
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         cfg_enable,
    input  wire [1:0]   tag_epoch,

    // queue registers
    input  wire         reg_in_wr,
    input  wire [3:0]   reg_in_index,
    input  wire [31:0]  reg_in_wdata,
    input  wire [3:0]   reg_rd_index,
    output reg  [31:0]  reg_rd_data,

    // completions, {inline, seq, bytes, rpc, peer, kind, entry}
    input  wire         cm_valid,
    input  wire [91:0]  cm_entry,
    input  wire [15:0]  seq_in_sent,

    // inline payloads
    input  wire         il_valid,
    input  wire [127:0] il_data,
    output wire         il_ready,

    // submissions, {bytes, rpc, packets, peer, entry}
    output wire         sub_valid,
    output wire [88:0]  sub_desc,
    input  wire         sub_in_pop,

    // receive buffers, {size, entry}
    output wire [4:0]   rxb_count,
    input  wire         rxb_take,
    output reg          rxb_ok,
    output reg  [32:0]  rxb_buffer,

    // buffer addresses
    input  wire         buf_rd_on,
    input  wire [8:0]   buf_rd_entry,
    output reg  [39:0]  buf_rd_addr,

    // memory reads
    output reg          mr_req,
    output reg  [63:0]  mr_word,
    input  wire         mr_gnt,
    input  wire         rd_in_valid,
    input  wire         rd_in_ring,
    input  wire         rd_in_slot,
    input  wire         rd_in_last,
    input  wire [63:0]  rd_in_data,

    // memory writes
    output reg          mw_req,
    input  wire         mw_gnt,
    output reg          mw_valid,
    output reg  [63:0]  mw_data,
    output reg          mw_last,
    input  wire         mw_ready
);

    localparam [3:0] TYPE_MEM_WRITE = 4'd1;
    localparam [3:0] TYPE_MEM_READ  = 4'd2;

    localparam [3:0] R_SQ_BASE_LO = 4'd0,  R_SQ_BASE_HI = 4'd1,  R_SQ_SIZE = 4'd2,
                     R_SQ_PROD    = 4'd3,  R_SQ_CONS    = 4'd4,
                     R_RB_BASE_LO = 4'd5,  R_RB_BASE_HI = 4'd6,  R_RB_SIZE = 4'd7,
                     R_RB_PROD    = 4'd8,  R_RB_CONS    = 4'd9,
                     R_CQ_BASE_LO = 4'd10, R_CQ_BASE_HI = 4'd11, R_CQ_SIZE = 4'd12,
                     R_CQ_PROD    = 4'd13, R_CQ_CONS    = 4'd14, R_CONTROL = 4'd15;

    function [3:0] clamp_size(input [3:0] value);
        clamp_size = (value < 4'd3) ? 4'd3 : (value > 4'd12) ? 4'd12 : value;
    endfunction

    function [12:0] entries_of(input [3:0] size);
        entries_of = 13'd1 << size;
    endfunction

    function [3:0] up_to_8(input [15:0] value);
        up_to_8 = (value > 16'd8) ? 4'd8 : value[3:0];
    endfunction

    function [3:0] min4(input [3:0] a, input [3:0] b);
        min4 = (a < b) ? a : b;
    endfunction

    // a write of index v to a ring that holds (v - other) entries
    function fits_ring(input [15:0] count, input [3:0] size);
        fits_ring = {3'd0, count} <= {6'd0, entries_of(size)};
    endfunction

    // ------------------------------------------------------------------
    // Queue registers
    // ------------------------------------------------------------------

    // broadcast inputs are registered beside the logic that uses them
    reg         reg_wr;
    reg  [3:0]  reg_index;
    reg  [31:0] reg_wdata;
    reg  [15:0] seq_sent;
    reg         sub_pop;

    always @(posedge core_clk) begin
        reg_wr    <= reg_in_wr && !core_rst;
        reg_index <= reg_in_index;
        reg_wdata <= reg_in_wdata;
        seq_sent  <= seq_in_sent;
        sub_pop   <= sub_in_pop && !core_rst;
    end

    reg [39:5]  sq_base;
    reg [3:0]   sq_size;
    reg [15:0]  sq_prod;
    reg [15:0]  sq_cons;
    reg [15:0]  sq_next;
    reg [39:4]  rb_base;
    reg [3:0]   rb_size;
    reg [15:0]  rb_prod;
    reg [15:0]  rb_cons;
    reg [15:0]  rb_next;
    reg [39:5]  cq_base;
    reg [3:0]   cq_size;
    reg [15:0]  cq_prod;
    reg [15:0]  cq_cons;
    reg         q_enable;

    wire [12:0] sq_entries = entries_of(sq_size);
    wire [12:0] rb_entries = entries_of(rb_size);
    wire [12:0] cq_entries = entries_of(cq_size);

    wire        enable_rise = reg_wr && reg_index == R_CONTROL && reg_wdata[0] && !q_enable;
    wire        setup_write = reg_wr && !q_enable;

    always @(posedge core_clk) begin
        reg_rd_data <= 32'd0;
        case (reg_rd_index)
            R_SQ_BASE_LO: reg_rd_data <= {sq_base[31:5], 5'd0};
            R_SQ_BASE_HI: reg_rd_data <= {24'd0, sq_base[39:32]};
            R_SQ_SIZE:    reg_rd_data <= {28'd0, sq_size};
            R_SQ_PROD:    reg_rd_data <= {16'd0, sq_prod};
            R_SQ_CONS:    reg_rd_data <= {16'd0, sq_cons};
            R_RB_BASE_LO: reg_rd_data <= {rb_base[31:4], 4'd0};
            R_RB_BASE_HI: reg_rd_data <= {24'd0, rb_base[39:32]};
            R_RB_SIZE:    reg_rd_data <= {28'd0, rb_size};
            R_RB_PROD:    reg_rd_data <= {16'd0, rb_prod};
            R_RB_CONS:    reg_rd_data <= {16'd0, rb_cons};
            R_CQ_BASE_LO: reg_rd_data <= {cq_base[31:5], 5'd0};
            R_CQ_BASE_HI: reg_rd_data <= {24'd0, cq_base[39:32]};
            R_CQ_SIZE:    reg_rd_data <= {28'd0, cq_size};
            R_CQ_PROD:    reg_rd_data <= {16'd0, cq_prod};
            R_CQ_CONS:    reg_rd_data <= {16'd0, cq_cons};
            default:      reg_rd_data <= {31'd0, q_enable};
        endcase
    end

    // ------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------

    // free handles, never-used ones first
    (* ram_style = "logic" *)
    reg  [8:0]  spare [0:3];
    reg  [1:0]  spare_wp;
    reg  [1:0]  spare_rp;
    reg  [2:0]  spare_count;
    reg  [9:0]  fresh;
    reg         refill_wait;
    wire [8:0]  spare_head = spare[spare_rp];
    wire        fresh_push = !fresh[9] && spare_count != 3'd4;
    reg         alloc;

    // Buffer table, {cookie, address}. Its read port serves the mover
    // whenever the mover asks and the completion write-out otherwise.
    reg         tab_we;
    reg  [71:0] tab_wdata;
    wire [71:0] tab_rdata;
    wire [8:0]  tab_rd_entry;

    /* verilator lint_off PINCONNECTEMPTY */
    hv_host_ram #(.WIDTH(72), .ADDR(9)) table_ram (
        .clk     (core_clk),
        .a_addr  (spare_head),
        .a_we    (tab_we),
        .a_wdata (tab_wdata),
        .a_rdata (),
        .b_addr  (tab_rd_entry),
        .b_rdata (tab_rdata)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge core_clk)
        buf_rd_addr <= tab_rdata[39:0];

    // Completion ring, in arrival order. Positions behind the write-out
    // pointer hold the handles freed by written completions, so the same
    // ring is the free list.
    reg  [9:0]  cq_tail;
    reg  [9:0]  cq_ready;
    reg  [9:0]  cq_head;
    reg  [9:0]  cq_free;
    reg  [8:0]  cs_b_addr;
    wire [91:0] cs_b_rdata;

    // inputs from the shared logic are registered here, beside their RAMs
    reg         cm_on;
    reg  [91:0] cm_held;

    always @(posedge core_clk) begin
        cm_on   <= cm_valid && !core_rst;
        cm_held <= cm_entry;
    end

    /* verilator lint_off PINCONNECTEMPTY */
    hv_host_ram #(.WIDTH(92), .ADDR(9)) completion_ram (
        .clk     (core_clk),
        .a_addr  (cq_tail[8:0]),
        .a_we    (cm_on),
        .a_wdata (cm_held),
        .a_rdata (),
        .b_addr  (cs_b_addr),
        .b_rdata (cs_b_rdata)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire [8:0]  cs_entry = cs_b_rdata[8:0];
    wire [1:0]  cs_kind  = cs_b_rdata[10:9];
    wire [7:0]  cs_peer  = cs_b_rdata[18:11];
    wire [31:0] cs_rpc   = cs_b_rdata[50:19];
    wire [23:0] cs_bytes = cs_b_rdata[74:51];
    wire [15:0] cs_seq   = cs_b_rdata[90:75];
    wire        cs_inline = cs_b_rdata[91];


    // ------------------------------------------------------------------
    // Descriptor fetch
    // ------------------------------------------------------------------

    // entries taken or reserved, and room left in the two local FIFOs
    reg  [9:0]  used;
    reg  [4:0]  sub_held;
    reg  [4:0]  rxb_held;

    // Sizes of the next read of each ring, in two registered steps, so a
    // decision waits two cycles after any change it depends on.
    reg  [12:0] sq_entries_r;
    reg  [12:0] rb_entries_r;
    reg  [12:0] cq_entries_r;
    reg  [3:0]  sq_avail_8;
    reg  [3:0]  sq_end_8;
    reg  [3:0]  rb_avail_8;
    reg  [3:0]  rb_end_8;
    reg  [3:0]  tab_room_8;
    reg  [3:0]  cq_room_8;
    reg  [3:0]  sq_n;
    reg  [3:0]  rb_n;
    reg  [39:0] sq_addr;
    reg  [39:0] rb_addr;
    reg  [3:0]  room_n;

    wire [11:0] sq_pos   = sq_next[11:0] & (sq_entries_r[11:0] - 12'd1);
    wire [11:0] rb_pos   = rb_next[11:0] & (rb_entries_r[11:0] - 12'd1);
    wire [12:0] cq_fill  = cq_prod[12:0] - cq_cons[12:0];
    wire [12:0] cq_room  = cq_entries_r - cq_fill;
    wire [9:0]  tab_room = 10'd512 - used;

    always @(posedge core_clk) begin
        sq_entries_r <= sq_entries;
        rb_entries_r <= rb_entries;
        cq_entries_r <= cq_entries;
        sq_avail_8   <= up_to_8(sq_prod - sq_next);
        sq_end_8     <= up_to_8({3'd0, sq_entries_r} - {4'd0, sq_pos});
        rb_avail_8   <= up_to_8(rb_prod - rb_next);
        rb_end_8     <= up_to_8({3'd0, rb_entries_r} - {4'd0, rb_pos});
        tab_room_8   <= up_to_8({6'd0, tab_room});
        cq_room_8    <= up_to_8({3'd0, cq_room});
        sq_n         <= min4(sq_avail_8, sq_end_8);
        rb_n         <= min4(rb_avail_8, rb_end_8);
        room_n       <= min4(tab_room_8, cq_room_8);
        sq_addr      <= {sq_base + {23'd0, sq_pos}, 5'd0};
        rb_addr      <= {rb_base + {24'd0, rb_pos}, 4'd0};
    end

    // two reads in flight per ring, consumer moved in issue order
    reg [1:0]  sq_busy, sq_done, rb_busy, rb_done;
    reg [3:0]  sq_count [0:1];
    reg [3:0]  rb_count [0:1];
    reg        sq_issue_slot, sq_done_slot, rb_issue_slot, rb_done_slot;
    reg  [2:0] fetch_hold;
    reg        prefer_rb;
    reg        req_ring;
    reg [3:0]  req_n;

    wire fetch_on = cfg_enable && q_enable;
    wire sq_go = sq_n != 4'd0 && !sq_busy[sq_issue_slot] && sq_n <= room_n &&
                 {1'b0, sq_n} <= 5'd16 - sub_held;
    wire rb_go = rb_n != 4'd0 && !rb_busy[rb_issue_slot] && rb_n <= room_n &&
                 {1'b0, rb_n} <= 5'd16 - rxb_held;
    wire pick_rb = rb_go && (prefer_rb || !sq_go);

    wire [7:0] sq_tag = {tag_epoch, 1'b1, QUEUE, 1'b0, sq_issue_slot};
    wire [7:0] rb_tag = {tag_epoch, 1'b1, QUEUE, 1'b1, rb_issue_slot};

    reg  issue;
    always @(posedge core_clk)
        issue <= mr_req && mr_gnt && !core_rst;

    wire issue_sq = issue && !req_ring;
    wire issue_rb = issue && req_ring;

    always @(posedge core_clk)
        if (core_rst) begin
            mr_req     <= 1'b0;
            mr_word    <= 64'd0;
            fetch_hold <= 3'b111;
            prefer_rb  <= 1'b0;
            req_ring   <= 1'b0;
            req_n      <= 4'd0;
        end else begin
            fetch_hold <= {fetch_hold[1:0], (mr_req && mr_gnt) || enable_rise};
            if (mr_gnt || !fetch_on) begin
                mr_req <= 1'b0;
            end else if (!mr_req && !issue && fetch_hold == 3'b000 && (sq_go || rb_go)) begin
                mr_req    <= 1'b1;
                req_ring  <= pick_rb;
                req_n     <= pick_rb ? rb_n : sq_n;
                prefer_rb <= !pick_rb;
                mr_word   <= pick_rb ? {TYPE_MEM_READ, rb_tag, 1'b0, rb_n, 1'b0, 3'd0, 3'd7, rb_addr}
                                     : {TYPE_MEM_READ, sq_tag, sq_n, 2'd0, 3'd0, 3'd7, sq_addr};
            end
        end

    // ------------------------------------------------------------------
    // Descriptor arrival
    // ------------------------------------------------------------------

    reg         rd_valid;
    reg         rd_ring;
    reg         rd_slot;
    reg         rd_last;
    reg  [63:0] rd_data;

    always @(posedge core_clk) begin
        rd_valid <= rd_in_valid && !core_rst;
        rd_ring  <= rd_in_ring;
        rd_slot  <= rd_in_slot;
        rd_last  <= rd_in_last;
        rd_data  <= rd_in_data;
    end

    reg  [4:0]  word_count;
    reg  [7:0]  d_peer;
    reg  [15:0] d_packets;
    reg  [31:0] d_rpc;
    reg  [23:0] d_bytes;
    reg  [39:0] d_addr;

    wire        sq_end  = rd_valid && !rd_ring && word_count[1:0] == 2'd3;
    wire        rb_end  = rd_valid && rd_ring && word_count[0];

    always @(posedge core_clk)
        if (core_rst)
            word_count <= 5'd0;
        else if (rd_valid)
            word_count <= rd_last ? 5'd0 : word_count + 5'd1;

    always @(posedge core_clk)
        if (rd_valid) begin
            if (!rd_ring && word_count[1:0] == 2'd0) begin
                d_peer    <= rd_data[7:0];
                d_packets <= rd_data[31:16];
                d_rpc     <= rd_data[63:32];
            end
            if (!rd_ring && word_count[1:0] == 2'd1)
                d_bytes <= rd_data[23:0];
            if (rd_ring ? !word_count[0] : word_count[1:0] == 2'd2)
                d_addr <= rd_data[39:0];
        end

    always @(*) alloc = sq_end || rb_end;

    // submission FIFO
    reg  [88:0] sub_mem [0:15];
    reg  [3:0]  sub_wp;
    reg  [3:0]  sub_rp;
    reg  [4:0]  sub_fill;

    always @(posedge core_clk)
        if (sq_end)
            sub_mem[sub_wp] <= {d_bytes, d_rpc, d_packets, d_peer, spare_head};

    assign sub_valid = sub_fill != 5'd0;
    assign sub_desc  = sub_mem[sub_rp];

    // receive-buffer FIFO
    reg  [32:0] rxb_mem [0:15];
    reg  [3:0]  rxb_wp;
    reg  [3:0]  rxb_rp;
    reg  [4:0]  rxb_fill;

    always @(posedge core_clk)
        if (rb_end)
            rxb_mem[rxb_wp] <= {rd_data[23:0], spare_head};

    assign rxb_count = rxb_fill;
    wire   rxb_pop   = rxb_take && rxb_fill != 5'd0;

    always @(posedge core_clk) begin
        rxb_ok     <= rxb_pop && !core_rst;
        rxb_buffer <= rxb_mem[rxb_rp];
    end

    always @(posedge core_clk)
        if (core_rst) begin
            sub_wp   <= 4'd0;
            sub_rp   <= 4'd0;
            sub_fill <= 5'd0;
            rxb_wp   <= 4'd0;
            rxb_rp   <= 4'd0;
            rxb_fill <= 5'd0;
        end else begin
            if (sq_end)
                sub_wp <= sub_wp + 4'd1;
            if (sub_pop)
                sub_rp <= sub_rp + 4'd1;
            sub_fill <= sub_fill + {4'd0, sq_end} - {4'd0, sub_pop};
            if (rb_end)
                rxb_wp <= rxb_wp + 4'd1;
            if (rxb_pop)
                rxb_rp <= rxb_rp + 4'd1;
            rxb_fill <= rxb_fill + {4'd0, rb_end} - {4'd0, rxb_pop};
        end

    // ------------------------------------------------------------------
    // Completion scan
    // ------------------------------------------------------------------

    // Port B of the completion RAM serves the write-out, the free-handle
    // refill and the scan, in that order of priority.
    reg         wo_read;
    reg         refill_read;
    reg         scan_read;
    reg  [1:0]  b_user;
    localparam [1:0] B_NONE = 2'd0, B_WRITE_OUT = 2'd1, B_REFILL = 2'd2, B_SCAN = 2'd3;

    reg         cand_valid;
    reg         cand_tx;
    reg  [15:0] cand_seq;
    reg         cand_inline;

    reg  [1:0]  il_count;
    reg  [1:0]  il_claimed;

    wire seq_pending = seq_sent - cand_seq > 16'h7FFF;
    wire cand_go     = cand_valid && (cand_tx ||
                       (!seq_pending && (!cand_inline || il_count > il_claimed)));

    // ------------------------------------------------------------------
    // Completion write-out
    // ------------------------------------------------------------------

    reg  [3:0]  wo_n_calc;
    reg  [39:0] wo_addr_calc;
    reg         wo_phase_calc;
    reg  [3:0]  wo_n;
    reg  [39:0] wo_addr;
    reg         wo_phase;
    reg         wo_busy;
    reg  [2:0]  wo_hold;
    reg         batch_done;
    reg  [5:0]  wo_left;
    reg  [1:0]  wo_word;
    reg  [3:0]  wo_fetched;
    reg  [9:0]  wo_fetch_at;

    reg  [3:0]  ready_8;
    reg  [3:0]  cq_end_8;

    wire [11:0] cq_pos = cq_prod[11:0] & (cq_entries_r[11:0] - 12'd1);

    always @(posedge core_clk) begin
        ready_8       <= up_to_8({6'd0, cq_ready - cq_head});
        cq_end_8      <= up_to_8({3'd0, cq_entries_r} - {4'd0, cq_pos});
        wo_n_calc     <= min4(min4(ready_8, cq_end_8), cq_room_8);
        wo_addr_calc  <= {cq_base + {23'd0, cq_pos}, 5'd0};
        wo_phase_calc <= !cq_prod[cq_size];
    end

    // fetch pipeline: completion RAM, then buffer table, then staging
    reg         f1_valid;
    reg         f2_valid;
    reg         f3_valid;
    reg  [8:0]  f2_entry;
    reg  [1:0]  f2_kind;
    reg  [7:0]  f2_peer;
    reg  [31:0] f2_rpc;
    reg  [23:0] f2_bytes;
    reg         f2_inline;
    reg  [1:0]  f3_kind;
    reg  [7:0]  f3_peer;
    reg  [31:0] f3_rpc;
    reg  [23:0] f3_bytes;
    reg         f3_inline;

    (* ram_style = "logic" *)
    reg  [127:0] stage_word [0:1];
    reg          stage_inline [0:1];
    reg          stage_wp;
    reg          stage_rp;
    reg  [1:0]   stage_fill;

    wire wo_active  = mw_req || wo_busy;
    wire fetch_room = {1'b0, stage_fill} + {2'd0, f1_valid} + {2'd0, f3_valid} < 3'd2;
    wire wo_want    = wo_active && wo_fetched != wo_n && fetch_room && !f2_valid;
    wire f2_table   = f2_valid && !buf_rd_on;

    always @(*) begin
        wo_read     = 1'b0;
        refill_read = 1'b0;
        scan_read   = 1'b0;
        cs_b_addr   = cq_ready[8:0];
        if (wo_want) begin
            wo_read   = 1'b1;
            cs_b_addr = wo_fetch_at[8:0];
        end else if (fresh[9] && !refill_wait && spare_count != 3'd4 && cq_free != cq_head) begin
            refill_read = 1'b1;
            cs_b_addr   = cq_free[8:0];
        end else if (!cand_valid && b_user != B_SCAN && cq_ready != cq_tail) begin
            scan_read   = 1'b1;
        end
    end

    always @(*) begin
        tab_we    = alloc;
        tab_wdata = {rb_end ? rd_data[63:32] : rd_data[31:0], d_addr};
    end

    assign tab_rd_entry = buf_rd_on ? buf_rd_entry : f2_entry;

    // inline payload buffer
    (* ram_style = "logic" *)
    reg  [127:0] il_mem [0:1];
    reg          il_wp;
    reg          il_rp;

    assign il_ready = il_count != 2'd2;

    wire        stage_top_inline = stage_inline[stage_rp];
    wire [63:0] inline_word      = stage_top_inline ? (wo_word[0] ? il_mem[il_rp][127:64] : il_mem[il_rp][63:0]) : 64'd0;
    wire        mw_step          = wo_busy && (!mw_valid || mw_ready);
    wire        word_out         = mw_step && wo_left != 6'd0 && stage_fill != 2'd0;
    wire        entry_out        = word_out && wo_word == 2'd3;
    wire        inline_out       = entry_out && stage_top_inline;
    wire        batch_end        = wo_busy && mw_valid && mw_ready && mw_last;

    reg  [63:0] word_next;
    always @(*)
        case (wo_word)
            2'd0:    word_next = stage_word[stage_rp][63:0];
            2'd1:    word_next = stage_word[stage_rp][127:64];
            default: word_next = inline_word;
        endcase

    always @(posedge core_clk)
        if (il_valid && il_ready)
            il_mem[il_wp] <= il_data;

    always @(posedge core_clk) begin
        if (f3_valid) begin
            stage_word[stage_wp]   <= {tab_rdata[71:40], 8'd0, f3_bytes,
                                       f3_rpc, 11'd0, f3_inline ? f3_bytes[4:0] : 5'd0,
                                       f3_peer, 5'd0, wo_phase, f3_kind};
            stage_inline[stage_wp] <= f3_inline;
        end
        if (f2_table) begin
            f3_kind   <= f2_kind;
            f3_peer   <= f2_peer;
            f3_rpc    <= f2_rpc;
            f3_bytes  <= f2_bytes;
            f3_inline <= f2_inline;
        end
        if (f1_valid) begin
            f2_entry  <= cs_entry;
            f2_kind   <= cs_kind;
            f2_peer   <= cs_peer;
            f2_rpc    <= cs_rpc;
            f2_bytes  <= cs_bytes;
            f2_inline <= cs_inline;
        end
    end

    // ------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------

    wire [3:0] rb_take_n  = {3'd0, rxb_pop};
    wire [3:0] sub_take_n = {3'd0, sub_pop};

    integer i;
    always @(posedge core_clk)
        if (core_rst) begin
            sq_base       <= 35'd0;
            sq_size       <= 4'd3;
            sq_prod       <= 16'd0;
            sq_cons       <= 16'd0;
            sq_next       <= 16'd0;
            rb_base       <= 36'd0;
            rb_size       <= 4'd3;
            rb_prod       <= 16'd0;
            rb_cons       <= 16'd0;
            rb_next       <= 16'd0;
            cq_base       <= 35'd0;
            cq_size       <= 4'd3;
            cq_prod       <= 16'd0;
            cq_cons       <= 16'd0;
            q_enable      <= 1'b0;
            used          <= 10'd0;
            sub_held      <= 5'd0;
            rxb_held      <= 5'd0;
            sq_busy       <= 2'd0;
            sq_done       <= 2'd0;
            rb_busy       <= 2'd0;
            rb_done       <= 2'd0;
            sq_issue_slot <= 1'b0;
            sq_done_slot  <= 1'b0;
            rb_issue_slot <= 1'b0;
            rb_done_slot  <= 1'b0;
            for (i = 0; i < 2; i = i + 1) begin
                sq_count[i] <= 4'd0;
                rb_count[i] <= 4'd0;
            end
            spare_wp      <= 2'd0;
            spare_rp      <= 2'd0;
            spare_count   <= 3'd0;
            fresh         <= 10'd0;
            refill_wait   <= 1'b0;
            cq_tail       <= 10'd0;
            cq_ready      <= 10'd0;
            cq_head       <= 10'd0;
            cq_free       <= 10'd0;
            b_user        <= B_NONE;
            cand_valid    <= 1'b0;
            cand_tx       <= 1'b0;
            cand_seq      <= 16'd0;
            cand_inline   <= 1'b0;
            il_count      <= 2'd0;
            il_claimed    <= 2'd0;
            il_wp         <= 1'b0;
            il_rp         <= 1'b0;
            mw_req        <= 1'b0;
            mw_valid      <= 1'b0;
            mw_data       <= 64'd0;
            mw_last       <= 1'b0;
            wo_n          <= 4'd0;
            wo_addr       <= 40'd0;
            wo_phase      <= 1'b0;
            wo_busy       <= 1'b0;
            wo_hold       <= 3'b111;
            batch_done    <= 1'b0;
            wo_left       <= 6'd0;
            wo_word       <= 2'd0;
            wo_fetched    <= 4'd0;
            wo_fetch_at   <= 10'd0;
            f1_valid      <= 1'b0;
            f2_valid      <= 1'b0;
            f3_valid      <= 1'b0;
            stage_wp      <= 1'b0;
            stage_rp      <= 1'b0;
            stage_fill    <= 2'd0;
        end else begin

            // register writes
            if (setup_write && reg_index == R_SQ_BASE_LO) sq_base[31:5] <= reg_wdata[31:5];
            if (setup_write && reg_index == R_SQ_BASE_HI) sq_base[39:32] <= reg_wdata[7:0];
            if (setup_write && reg_index == R_SQ_SIZE)    sq_size <= clamp_size(reg_wdata[3:0]);
            if (setup_write && reg_index == R_RB_BASE_LO) rb_base[31:4] <= reg_wdata[31:4];
            if (setup_write && reg_index == R_RB_BASE_HI) rb_base[39:32] <= reg_wdata[7:0];
            if (setup_write && reg_index == R_RB_SIZE)    rb_size <= clamp_size(reg_wdata[3:0]);
            if (setup_write && reg_index == R_CQ_BASE_LO) cq_base[31:5] <= reg_wdata[31:5];
            if (setup_write && reg_index == R_CQ_BASE_HI) cq_base[39:32] <= reg_wdata[7:0];
            if (setup_write && reg_index == R_CQ_SIZE)    cq_size <= clamp_size(reg_wdata[3:0]);
            if (reg_wr && reg_index == R_CONTROL)         q_enable <= reg_wdata[0];

            // doorbells beyond the ring size are ignored
            if (reg_wr && reg_index == R_SQ_PROD && fits_ring(reg_wdata[15:0] - sq_cons, sq_size))
                sq_prod <= reg_wdata[15:0];
            if (reg_wr && reg_index == R_RB_PROD && fits_ring(reg_wdata[15:0] - rb_cons, rb_size))
                rb_prod <= reg_wdata[15:0];
            if (reg_wr && reg_index == R_CQ_CONS && fits_ring(cq_prod - reg_wdata[15:0], cq_size))
                cq_cons <= reg_wdata[15:0];

            // issue a read
            if (issue_sq) begin
                sq_next                <= sq_next + {12'd0, req_n};
                sq_busy[sq_issue_slot] <= 1'b1;
                sq_count[sq_issue_slot] <= req_n;
                sq_issue_slot          <= !sq_issue_slot;
            end
            if (issue_rb) begin
                rb_next                <= rb_next + {12'd0, req_n};
                rb_busy[rb_issue_slot] <= 1'b1;
                rb_count[rb_issue_slot] <= req_n;
                rb_issue_slot          <= !rb_issue_slot;
            end
            sub_held <= sub_held + (issue_sq ? {1'b0, req_n} : 5'd0) - {1'b0, sub_take_n};
            rxb_held <= rxb_held + (issue_rb ? {1'b0, req_n} : 5'd0) - {1'b0, rb_take_n};

            // read data done, consumer moves in issue order
            if (rd_valid && rd_last && !rd_ring)
                sq_done[rd_slot] <= 1'b1;
            if (rd_valid && rd_last && rd_ring)
                rb_done[rd_slot] <= 1'b1;
            if (sq_busy[sq_done_slot] && sq_done[sq_done_slot]) begin
                sq_cons               <= sq_cons + {12'd0, sq_count[sq_done_slot]};
                sq_busy[sq_done_slot] <= 1'b0;
                sq_done[sq_done_slot] <= 1'b0;
                sq_done_slot          <= !sq_done_slot;
            end
            if (rb_busy[rb_done_slot] && rb_done[rb_done_slot]) begin
                rb_cons               <= rb_cons + {12'd0, rb_count[rb_done_slot]};
                rb_busy[rb_done_slot] <= 1'b0;
                rb_done[rb_done_slot] <= 1'b0;
                rb_done_slot          <= !rb_done_slot;
            end

            // Setting ENABLE restarts every index. Reads still in flight
            // deliver their descriptors but no longer move a consumer.
            if (enable_rise) begin
                sq_prod     <= 16'd0;
                sq_cons     <= 16'd0;
                sq_next     <= 16'd0;
                rb_prod     <= 16'd0;
                rb_cons     <= 16'd0;
                rb_next     <= 16'd0;
                cq_prod     <= 16'd0;
                cq_cons     <= 16'd0;
                sq_count[0] <= 4'd0;
                sq_count[1] <= 4'd0;
                rb_count[0] <= 4'd0;
                rb_count[1] <= 4'd0;
            end

            // free handles, never-used ones first
            if (fresh[9] && refill_read)
                cq_free <= cq_free + 10'd1;
            refill_wait <= refill_read;
            if (refill_wait || fresh_push) begin
                spare[spare_wp] <= refill_wait ? cs_entry : fresh[8:0];
                spare_wp        <= spare_wp + 2'd1;
            end
            if (fresh_push)
                fresh <= fresh + 10'd1;
            if (alloc)
                spare_rp <= spare_rp + 2'd1;
            spare_count <= spare_count + {2'd0, refill_wait || fresh_push} - {2'd0, alloc};

            // completion arrival
            if (cm_on)
                cq_tail <= cq_tail + 10'd1;

            // scan
            b_user <= wo_read ? B_WRITE_OUT : refill_read ? B_REFILL : scan_read ? B_SCAN : B_NONE;
            if (b_user == B_SCAN) begin
                cand_valid  <= 1'b1;
                cand_tx     <= cs_kind[0];
                cand_seq    <= cs_seq;
                cand_inline <= cs_inline;
            end else if (cand_go) begin
                cand_valid <= 1'b0;
            end
            if (cand_go)
                cq_ready <= cq_ready + 10'd1;

            // inline payloads, claimed by the scan in arrival order
            if (il_valid && il_ready)
                il_wp <= !il_wp;
            if (inline_out)
                il_rp <= !il_rp;
            il_count   <= il_count + {1'b0, il_valid && il_ready} - {1'b0, inline_out};
            il_claimed <= il_claimed + {1'b0, cand_go && cand_inline} - {1'b0, inline_out};

            // start a batch
            wo_hold    <= {wo_hold[1:0], batch_end};
            batch_done <= batch_end;
            if (!wo_active && wo_hold == 3'b000 && !batch_end && !batch_done && wo_n_calc != 4'd0) begin
                mw_req      <= 1'b1;
                wo_n        <= wo_n_calc;
                wo_addr     <= wo_addr_calc;
                wo_phase    <= wo_phase_calc;
                wo_fetched  <= 4'd0;
                wo_fetch_at <= cq_head;
            end

            // fetch entries of the batch
            f1_valid <= wo_read;
            if (wo_read) begin
                wo_fetched  <= wo_fetched + 4'd1;
                wo_fetch_at <= wo_fetch_at + 10'd1;
            end
            if (f1_valid)
                f2_valid <= 1'b1;
            else if (f2_table)
                f2_valid <= 1'b0;
            f3_valid <= f2_table;
            if (f3_valid)
                stage_wp <= !stage_wp;
            if (entry_out)
                stage_rp <= !stage_rp;
            stage_fill <= stage_fill + {1'b0, f3_valid} - {1'b0, entry_out};

            // emit the header, then four words an entry
            if (mw_req && mw_gnt) begin
                mw_req   <= 1'b0;
                wo_busy  <= 1'b1;
                mw_valid <= 1'b1;
                mw_data  <= {TYPE_MEM_WRITE, 8'd0, wo_n, 2'd0, 3'd0, 3'd7, wo_addr};
                mw_last  <= 1'b0;
                wo_left  <= {wo_n, 2'd0};
                wo_word  <= 2'd0;
            end else if (batch_end) begin
                mw_valid <= 1'b0;
                mw_last  <= 1'b0;
                wo_busy  <= 1'b0;
            end else if (word_out) begin
                mw_valid <= 1'b1;
                mw_data  <= word_next;
                mw_last  <= wo_left == 6'd1;
                wo_left  <= wo_left - 6'd1;
                wo_word  <= wo_word + 2'd1;
            end else if (mw_step) begin
                mw_valid <= 1'b0;
            end

            if (batch_done) begin
                cq_head <= cq_head + {6'd0, wo_n};
                cq_prod <= cq_prod + {12'd0, wo_n};
            end

            used <= used + (issue ? {6'd0, req_n} : 10'd0) - (batch_done ? {6'd0, wo_n} : 10'd0);
        end

endmodule
