// Register block

module hv_regs #(
    parameter CLIENTS = 6
) (
    input  wire                  core_clk,
    input  wire                  core_rst,
    input  wire                  dev_rst,

    // register bus
    input  wire                  rb_req_valid,
    input  wire                  rb_req_write,
    input  wire [15:0]           rb_req_addr,
    input  wire [31:0]           rb_req_wdata,
    input  wire [7:0]            rb_req_tag,
    output wire                  rb_req_ready,
    output reg                   rb_rsp_valid,
    output reg  [31:0]           rb_rsp_data,
    output reg  [7:0]            rb_rsp_tag,
    input  wire                  rb_rsp_ready,

    // status and reset requests
    input  wire [3:0]            stat_link_up,
    input  wire [3:0]            stat_port_in_reset,
    input  wire                  stat_hl_locked,
    input  wire                  stat_hl_partner_locked,
    output wire                  rst_req_core,
    output wire                  rst_req_gtx,
    output wire [3:0]            rst_req_port,
    output wire                  rst_req_host_link,
    output wire                  tables_clearing,
    output reg  [1:0]            tag_epoch,

    // configuration
    output reg                   cfg_enable,
    output reg  [3:0]            cfg_port_enable,
    output reg  [47:0]           cfg_local_mac,
    output reg  [31:0]           cfg_local_ip,
    output wire [31:0]           cfg_subnet,
    output reg  [15:0]           cfg_udp_port,
    output reg  [15:0]           cfg_tick_div,
    output reg  [7:0]            cfg_rto,
    output reg  [2:0]            cfg_retry_limit,
    output reg  [7:0]            cfg_rx_inactivity,
    output reg  [12:0]           cfg_linger,
    output reg  [7:0]            cfg_unscheduled,
    output reg  [7:0]            cfg_grant_window,
    output reg  [5:0]            cfg_ctrl_hold,
    output reg  [7:0]            cfg_ctrl_age,

    // core counter events
    input  wire [18:0]           count_inc,

    // port counters, one read port a port, one cycle
    output wire [3:0]            cnt_rd_addr,
    input  wire [127:0]          cnt_rd_data,

    // queue registers, {queue, index}, two cycles
    output reg                   qreg_wr,
    output wire [6:0]            qreg_addr,
    output wire [31:0]           qreg_wdata,
    output wire [6:0]            qreg_rd_addr,
    input  wire [31:0]           qreg_rd_data,

    // peer table for the frame builders and the data path,
    // entry {valid, queue, port, MAC}
    input  wire [8*CLIENTS-1:0]  peer_rd_addr,
    output reg  [54*CLIENTS-1:0] peer_rd_entry
);

    localparam [31:0] DEVICE_ID = 32'h48564E31;

    // ------------------------------------------------------------------
    // Tag epoch
    // ------------------------------------------------------------------

    // The epoch lives outside core_rst so that it can count core resets.
    // core_rst is asserted asynchronously, so it is synchronized first.
    reg [2:0] core_rst_seen;

    always @(posedge core_clk or posedge dev_rst)
        if (dev_rst) begin
            core_rst_seen <= 3'b111;
            tag_epoch     <= 2'd0;
        end else begin
            core_rst_seen <= {core_rst_seen[1:0], core_rst};
            if (core_rst_seen[1] && !core_rst_seen[2])
                tag_epoch <= tag_epoch + 2'd1;
        end

    // ------------------------------------------------------------------
    // Request pipeline
    // ------------------------------------------------------------------

    localparam [2:0] S_IDLE = 3'd0, S_ISSUE = 3'd1, S_WAIT = 3'd2, S_CAPTURE = 3'd3, S_DONE = 3'd4,
                     S_RESPOND = 3'd5;

    reg  [2:0]  state;
    reg         req_write;
    // byte lanes within a register are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [15:0] req_addr;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [31:0] req_wdata;
    reg  [7:0]  req_tag;
    reg  [9:0]  clear_index;
    reg         clearing;
    reg  [4:0]  settle;
    reg         reset_pending;

    assign rb_req_ready    = state == S_IDLE && !clearing && settle == 5'd0 && !reset_pending && !core_rst;
    assign tables_clearing = clearing;

    wire accept = rb_req_valid && rb_req_ready;

    wire in_low   = req_addr[15:8] == 8'h00;
    wire in_port  = req_addr[15:8] == 8'h01;
    wire in_queue = req_addr[15:10] == 6'b000010;
    wire in_peer  = req_addr[15:11] == 5'b00010;
    wire [7:0] word_low = req_addr[9:2];

    wire issue_write = state == S_ISSUE && req_write;

    assign cnt_rd_addr  = req_addr[5:2];
    assign qreg_addr    = {req_addr[8:6], req_addr[5:2]};
    assign qreg_rd_addr = {req_addr[8:6], req_addr[5:2]};
    assign qreg_wdata   = req_wdata;

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------

    reg [31:8] subnet_prefix;
    reg        reset_core;
    reg        reset_gtx;
    reg [3:0]  reset_port;
    reg        reset_host_link;
    reg [3:0]  reset_hold;

    assign cfg_subnet        = {subnet_prefix, 8'd0};
    assign rst_req_core      = reset_core;
    assign rst_req_gtx       = reset_gtx;
    assign rst_req_port      = reset_port;
    assign rst_req_host_link = reset_host_link;

    function [7:0] clamp_8(input [7:0] value, input [7:0] low, input [7:0] high);
        clamp_8 = (value < low) ? low : (value > high) ? high : value;
    endfunction

    wire low_write = issue_write && in_low;

    always @(posedge core_clk)
        if (core_rst) begin
            cfg_enable        <= 1'b0;
            cfg_port_enable   <= 4'd0;
            cfg_local_mac     <= 48'd0;
            cfg_local_ip      <= 32'd0;
            subnet_prefix     <= 24'd0;
            cfg_udp_port      <= 16'h4856;
            cfg_tick_div      <= 16'd94;
            cfg_rto           <= 8'd40;
            cfg_retry_limit   <= 3'd5;
            cfg_rx_inactivity <= 8'd60;
            cfg_linger        <= 13'd300;
            cfg_unscheduled   <= 8'd8;
            cfg_grant_window  <= 8'd32;
            cfg_ctrl_hold     <= 6'd16;
            cfg_ctrl_age      <= 8'd8;
            reset_core        <= 1'b0;
            reset_gtx         <= 1'b0;
            reset_port        <= 4'd0;
            reset_host_link   <= 1'b0;
            reset_hold        <= 4'd0;
            reset_pending     <= 1'b0;
        end else begin
            if (low_write)
                case (word_low)
                    8'h01: {cfg_port_enable, cfg_enable} <= req_wdata[4:0];
                    8'h04: cfg_local_mac[31:0]  <= req_wdata;
                    8'h05: cfg_local_mac[47:32] <= req_wdata[15:0];
                    8'h06: cfg_local_ip         <= req_wdata;
                    8'h07: subnet_prefix        <= req_wdata[31:8];
                    8'h08: cfg_udp_port         <= req_wdata[15:0];
                    8'h10: cfg_tick_div         <= (req_wdata[15:0] == 16'd0) ? 16'd1 : req_wdata[15:0];
                    8'h11: cfg_rto              <= clamp_8(req_wdata[7:0], 8'd1, 8'd255);
                    8'h12: cfg_retry_limit      <= (req_wdata[2:0] == 3'd7) ? 3'd6 : req_wdata[2:0];
                    8'h13: cfg_rx_inactivity    <= clamp_8(req_wdata[7:0], 8'd1, 8'd255);
                    8'h14: cfg_linger           <= (req_wdata[12:0] == 13'd0) ? 13'd1 : req_wdata[12:0];
                    8'h15: cfg_unscheduled      <= clamp_8(req_wdata[7:0], 8'd1, 8'd128);
                    8'h16: cfg_grant_window     <= clamp_8(req_wdata[7:0], 8'd1, 8'd128);
                    8'h17: begin
                        cfg_ctrl_hold <= (req_wdata[5:0] == 6'd0) ? 6'd1 : req_wdata[5:0];
                        cfg_ctrl_age  <= req_wdata[15:8];
                    end
                    default: ;
                endcase

            // Hold each reset request for 16 cycles so that the reset
            // controller sees it at 25 MHz. After a core request the bus
            // takes nothing more until core_rst arrives, because a read taken
            // in those cycles would lose its response to the reset. The
            // requests behind the write wait in the host-link FIFO instead.
            if (low_write && word_low == 8'h03 && |{req_wdata[8], req_wdata[7:4], req_wdata[1:0]}) begin
                reset_pending   <= req_wdata[0];
                reset_core      <= req_wdata[0];
                reset_gtx       <= req_wdata[1];
                reset_port      <= req_wdata[7:4];
                reset_host_link <= req_wdata[8];
                reset_hold      <= 4'd15;
            end else if (reset_hold != 4'd0) begin
                reset_hold <= reset_hold - 4'd1;
            end else begin
                reset_core      <= 1'b0;
                reset_gtx       <= 1'b0;
                reset_port      <= 4'd0;
                reset_host_link <= 1'b0;
            end
        end

    // ------------------------------------------------------------------
    // Core counters
    // ------------------------------------------------------------------

    reg              count_area;
    wire [4:0]       count_index = word_low[4:0];

    // Decode the counter range as the request is taken. The scan's RAM
    // address and pending select hang off this flag, and a compare on
    // req_addr in front of them missed 125 MHz.
    always @(posedge core_clk)
        if (core_rst)
            count_area <= 1'b0;
        else if (accept)
            count_area <= rb_req_addr[15:8] == 8'h00 && rb_req_addr[9:2] >= 8'h20 &&
                          rb_req_addr[9:2] <= 8'h32;

    // The counts sit in LUT RAM with one adder. Each event adds to a small
    // pending sum, and a scan folds one pending sum a cycle into the RAM.
    reg  [4:0]  scan;
    reg         fresh;
    reg  [4:0]  pending [0:18];
    reg  [4:0]  target;
    reg  [31:0] base;
    reg  [4:0]  delta;
    reg         update;
    reg  [31:0] count_ram [0:31];

    // A register read folds its own counter in place of the scan, so that
    // the sum is exact a cycle later. A clear takes the RAM write port and
    // holds the scan for that cycle.
    wire        count_clear = low_write && count_area;
    wire        count_fold  = state == S_WAIT && count_area;
    wire [4:0]  fold_index  = count_fold ? count_index : scan;
    wire [31:0] count_sum   = base + {27'd0, delta};

    // The fold just ahead may be for the same counter and is not in the
    // RAM yet, so its sum is taken instead.
    wire [31:0] fold_base = (update && target == fold_index) ? count_sum : count_ram[fold_index];

    always @(posedge core_clk)
        if (count_clear)
            count_ram[count_index] <= 32'd0;
        else if (update)
            count_ram[target] <= count_sum;

    // The first pass after a reset writes the pending sums over whatever
    // the RAM held. A clear drops a fold of its own counter still in
    // flight, and the event of the clearing cycle is kept.
    integer c;
    always @(posedge core_clk)
        if (core_rst) begin
            scan   <= 5'd0;
            fresh  <= 1'b1;
            target <= 5'd0;
            base   <= 32'd0;
            delta  <= 5'd0;
            update <= 1'b0;
            for (c = 0; c < 19; c = c + 1)
                pending[c] <= 5'd0;
        end else begin
            if (count_clear) begin
                if (target == count_index)
                    update <= 1'b0;
            end else begin
                target <= fold_index;
                base   <= fresh ? 32'd0 : fold_base;
                delta  <= pending[fold_index];
                update <= 1'b1;
                if (!count_fold) begin
                    scan <= (scan == 5'd18) ? 5'd0 : scan + 5'd1;
                    if (scan == 5'd18)
                        fresh <= 1'b0;
                end
            end

            for (c = 0; c < 19; c = c + 1)
                if ((count_clear ? count_index : fold_index) == c[4:0])
                    pending[c] <= {4'd0, count_inc[c]};
                else if (count_inc[c])
                    pending[c] <= pending[c] + 5'd1;
        end

    // ------------------------------------------------------------------
    // Peer table and port counter baselines
    // ------------------------------------------------------------------

    // Column 0 holds MAC_LO of each entry, and from address 256 the value
    // that each port counter had when it was last cleared. Column 1 holds
    // {valid, queue, port, MAC_HI}.
    reg  [8:0]  col_addr;
    reg         col0_we;
    reg         col1_we;
    reg  [31:0] col0_wdata;
    reg  [21:0] col1_wdata;
    reg  [8:0]  path_addr;
    wire [31:0] path_lo;
    wire [21:0] path_hi;

    /* verilator lint_off PINCONNECTEMPTY */
    hv_host_ram #(.WIDTH(32), .ADDR(9)) peer_column_0 (
        .clk     (core_clk),
        .a_addr  (col_addr),
        .a_we    (col0_we),
        .a_wdata (col0_wdata),
        .a_rdata (),
        .b_addr  (path_addr),
        .b_rdata (path_lo)
    );

    hv_host_ram #(.WIDTH(22), .ADDR(9)) peer_column_1 (
        .clk     (core_clk),
        .a_addr  (col_addr),
        .a_we    (col1_we),
        .a_wdata (col1_wdata),
        .a_rdata (),
        .b_addr  (path_addr),
        .b_rdata (path_hi)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // A write of MAC_LO waits for the MAC_HI write of the same entry, so
    // that the frame builders see either the old or the new entry whole.
    reg         staged;
    reg  [7:0]  staged_index;
    reg  [31:0] staged_low;

    wire [7:0]  peer_index  = req_addr[10:3];
    wire        peer_high   = req_addr[2];
    wire [5:0]  port_index  = req_addr[7:2];
    wire        staged_here = staged && staged_index == peer_index;

    reg  [31:0] count_now;
    reg  [31:0] baseline;
    reg  [31:0] peer_word;

    always @(*) begin
        col_addr   = {1'b0, peer_index};
        col0_we    = 1'b0;
        col1_we    = 1'b0;
        col0_wdata = staged_low;
        col1_wdata = {req_wdata[31], req_wdata[26:24], req_wdata[17:16], req_wdata[15:0]};
        if (clearing) begin
            col_addr   = clear_index[8:0];
            col0_we    = 1'b1;
            col1_we    = 1'b1;
            col0_wdata = 32'd0;
            col1_wdata = 22'd0;
        end else if (in_port) begin
            col_addr   = {3'b100, port_index};
            col0_we    = state == S_DONE && req_write && port_index[3:0] != 4'd15;
            col0_wdata = count_now;
        end else if (issue_write && in_peer) begin
            if (peer_high) begin
                col1_we = 1'b1;
                col0_we = staged_here;
            end else if (staged && !staged_here) begin
                col_addr = {1'b0, staged_index};
                col0_we  = 1'b1;
            end
        end
    end

    always @(posedge core_clk)
        if (core_rst) begin
            staged       <= 1'b0;
            staged_index <= 8'd0;
            staged_low   <= 32'd0;
        end else if (issue_write && in_peer) begin
            if (!peer_high) begin
                staged       <= 1'b1;
                staged_index <= peer_index;
                staged_low   <= req_wdata;
            end else if (staged_here) begin
                staged <= 1'b0;
            end
        end

    // The register read takes the data-path read port for one cycle, and
    // the client whose turn it was waits a cycle.
    wire reg_read = state == S_ISSUE && (in_peer || in_port);
    wire [8:0] reg_read_addr = in_port ? {3'b100, port_index} : {1'b0, peer_index};

    // read data, captured two cycles after the address
    always @(posedge core_clk)
        if (state == S_CAPTURE) begin
            count_now <= cnt_rd_data[32*req_addr[7:6] +: 32];
            baseline  <= path_lo;
            peer_word <= peer_high ? {path_hi[21], 4'd0, path_hi[20:18], 6'd0, path_hi[17:0]}
                                   : staged_here ? staged_low : path_lo;
        end

    // ------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------

    reg [31:0] low_word;
    always @(*) begin
        low_word = 32'd0;
        case (word_low)
            8'h00: low_word = DEVICE_ID;
            8'h01: low_word = {27'd0, cfg_port_enable, cfg_enable};
            8'h02: low_word = {22'd0, stat_hl_partner_locked, stat_hl_locked, stat_port_in_reset, stat_link_up};
            8'h04: low_word = cfg_local_mac[31:0];
            8'h05: low_word = {16'd0, cfg_local_mac[47:32]};
            8'h06: low_word = cfg_local_ip;
            8'h07: low_word = cfg_subnet;
            8'h08: low_word = {16'd0, cfg_udp_port};
            8'h10: low_word = {16'd0, cfg_tick_div};
            8'h11: low_word = {24'd0, cfg_rto};
            8'h12: low_word = {29'd0, cfg_retry_limit};
            8'h13: low_word = {24'd0, cfg_rx_inactivity};
            8'h14: low_word = {19'd0, cfg_linger};
            8'h15: low_word = {24'd0, cfg_unscheduled};
            8'h16: low_word = {24'd0, cfg_grant_window};
            8'h17: low_word = {16'd0, cfg_ctrl_age, 2'd0, cfg_ctrl_hold};
            default:
                if (count_area)
                    low_word = count_sum;
        endcase
    end

    reg [31:0] low_word_q;
    always @(posedge core_clk)
        low_word_q <= low_word;

    wire [31:0] read_word = in_low   ? low_word_q :
                            in_port  ? (port_index[3:0] == 4'd15 ? 32'd0 : count_now - baseline) :
                            in_queue ? qreg_rd_data :
                            in_peer  ? peer_word : 32'd0;

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    always @(posedge core_clk)
        if (core_rst) begin
            state        <= S_IDLE;
            req_write    <= 1'b0;
            req_addr     <= 16'd0;
            req_wdata    <= 32'd0;
            req_tag      <= 8'd0;
            clearing     <= 1'b1;
            clear_index  <= 10'd0;
            settle       <= 5'd0;
            qreg_wr      <= 1'b0;
            rb_rsp_valid <= 1'b0;
            rb_rsp_data  <= 32'd0;
            rb_rsp_tag   <= 8'd0;
        end else begin
            if (clearing) begin
                clear_index <= clear_index + 10'd1;
                if (clear_index == 10'd511)
                    clearing <= 1'b0;
            end

            qreg_wr <= accept && rb_req_write && rb_req_addr[15:10] == 6'b000010;

            // The queue engine applies a queue register write within 20
            // cycles, so the next request waits that long.
            if (state == S_ISSUE && req_write && in_queue)
                settle <= 5'd20;
            else if (settle != 5'd0)
                settle <= settle - 5'd1;

            case (state)
                S_IDLE:
                    if (accept) begin
                        req_write <= rb_req_write;
                        req_addr  <= rb_req_addr;
                        req_wdata <= rb_req_wdata;
                        req_tag   <= rb_req_tag;
                        state     <= S_ISSUE;
                    end
                S_ISSUE:
                    state <= S_WAIT;
                S_WAIT:
                    state <= S_CAPTURE;
                S_CAPTURE:
                    state <= S_DONE;
                S_DONE:
                    if (req_write) begin
                        state <= S_IDLE;
                    end else begin
                        rb_rsp_valid <= 1'b1;
                        rb_rsp_data  <= read_word;
                        rb_rsp_tag   <= req_tag;
                        state        <= S_RESPOND;
                    end
                default:
                    if (rb_rsp_ready) begin
                        rb_rsp_valid <= 1'b0;
                        state        <= S_IDLE;
                    end
            endcase
        end

    // ------------------------------------------------------------------
    // Data-path read port
    // ------------------------------------------------------------------

    // Clients are served round-robin, one a cycle. An entry reaches its
    // client three cycles after its turn.
    reg [2:0] turn;
    reg [2:0] turn_1;
    reg [2:0] turn_2;
    reg       serve_1;
    reg       serve_2;

    integer k;
    always @(posedge core_clk)
        if (core_rst) begin
            turn          <= 3'd0;
            turn_1        <= 3'd0;
            turn_2        <= 3'd0;
            serve_1       <= 1'b0;
            serve_2       <= 1'b0;
            path_addr     <= 9'd0;
            peer_rd_entry <= {54*CLIENTS{1'b0}};
        end else begin
            if (!reg_read)
                turn <= (turn == CLIENTS - 1) ? 3'd0 : turn + 3'd1;
            path_addr <= reg_read ? reg_read_addr : {1'b0, peer_rd_addr[8*turn +: 8]};
            serve_1   <= !reg_read;
            turn_1    <= turn;
            serve_2   <= serve_1;
            turn_2    <= turn_1;
            for (k = 0; k < CLIENTS; k = k + 1)
                if (serve_2 && {29'd0, turn_2} == k)
                    peer_rd_entry[54*k +: 54] <= {path_hi, path_lo};
        end

endmodule
