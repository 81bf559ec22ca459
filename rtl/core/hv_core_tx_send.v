// Transmit serves, send requests and payload fetches

module hv_core_tx_send (
    input  wire         clk,
    input  wire         rst,
    input  wire         enable,

    // transmit scheduler
    input  wire         srv_valid,
    input  wire [1:0]   srv_port,
    input  wire [10:0]  srv_slot,
    output reg  [3:0]   sched_room,
    input  wire [3:0]   mover_room,
    input  wire [3:0]   port_up,

    // outbound engine
    output wire         send_valid,
    input  wire         send_ready,
    output wire [10:0]  send_slot,
    output wire [1:0]   send_port,
    input  wire         sent_valid,
    input  wire [1:0]   sent_port,
    input  wire         sent_packet,
    input  wire         rq_valid,
    input  wire [10:0]  rq_slot,
    input  wire [1:0]   rq_port,
    input  wire         ts_valid,
    input  wire [10:0]  ts_slot,
    input  wire [1:0]   ts_port,
    input  wire         ts_eligible,
    input  wire         tx_valid,
    input  wire [1:0]   tx_port,
    input  wire [10:0]  tx_slot,
    input  wire [8:0]   tx_stamp,
    input  wire [7:0]   tx_peer,
    input  wire [31:0]  tx_rpc,
    input  wire [15:0]  tx_idx,
    input  wire [7:0]   tx_flags,
    input  wire [23:0]  tx_msg_bytes,
    input  wire [15:0]  tx_msg_pkts,
    input  wire [10:0]  tx_len,
    input  wire [15:0]  tx_buffer,
    output wire         tx_full,
    output wire         mon_tx_valid,
    output wire [63:0]  mon_tx,

    // buffer table of the queue engines, shared with the receive mover
    input  wire         mover_buf_valid,
    input  wire [15:0]  mover_buf_handle,
    output wire         host_buf_valid,
    output wire [15:0]  host_buf_handle,
    input  wire [39:0]  host_buf_addr,

    // payload fetcher
    output reg          fetch_valid,
    output wire [1:0]   fetch_port,
    output wire [7:0]   fetch_peer,
    output wire [31:0]  fetch_rpc,
    output wire [15:0]  fetch_idx,
    output wire [7:0]   fetch_flags,
    output wire [23:0]  fetch_msg_bytes,
    output wire [15:0]  fetch_msg_pkts,
    output wire [10:0]  fetch_len,
    output wire [10:0]  fetch_slot,
    output wire [8:0]   fetch_stamp,
    output reg  [39:0]  fetch_addr,
    input  wire         fetch_full
);

    // the buffer table answers in the fourth cycle after the request
    localparam [2:0] BUF_LATENCY = 3'd4;

    // A port has one send on its way, from the choice of its slot until the
    // engine reports no packet or the fetcher takes the packet, so the
    // fetcher's room count is exact when the next slot is chosen.
    reg  [3:0] outstanding;
    wire [3:0] can_take = {4{enable}} & port_up & mover_room & ~outstanding;

    // Resend queues go ahead of the scheduler
    wire [3:0]  resend_nonempty;
    wire [3:0]  resend_busy;
    wire [10:0] resend_slot;
    reg         take_valid;
    reg  [1:0]  take_port;

    hv_core_resend resend (
        .clk(clk), .rst(rst),
        .append_valid(rq_valid), .append_slot(rq_slot), .append_port(rq_port),
        .take_valid(take_valid), .take_port(take_port), .take_slot(resend_slot),
        .nonempty(resend_nonempty), .busy(resend_busy));

    // A serve of the slot that the engine has just reported with nothing to
    // send is dropped here while the scheduler has not applied that update.
    // It would yield no packet and hold its port for the engine's round trip,
    // which after every one-packet message costs about 15 cycles.
    reg  [10:0] idle_slot [0:3];
    reg  [3:0]  idle_valid;
    wire        stale = srv_valid & idle_valid[srv_port] & (srv_slot == idle_slot[srv_port]);

    integer q;
    always @(posedge clk or posedge rst)
        if (rst)
            idle_valid <= 4'd0;
        else
            for (q = 0; q < 4; q = q + 1)
                if (ts_valid && ts_port == q[1:0]) begin
                    if (!ts_eligible) begin
                        idle_slot[q]  <= ts_slot;
                        idle_valid[q] <= 1'b1;
                    end else if (ts_slot == idle_slot[q])
                        idle_valid[q] <= 1'b0;
                end

    // Chosen slots wait for the engine, which may hold a SEND for a cycle
    wire [12:0] choice;
    wire        choice_empty;
    wire [2:0]  choice_count;

    hv_core_fifo #(.WIDTH(13), .DEPTH_LOG2(2)) choices (
        .clk(clk), .rst(rst),
        .push((srv_valid & ~stale) | take_valid),
        .push_data(srv_valid ? {srv_port, srv_slot} : {take_port, resend_slot}),
        .pop(send_ready), .head(choice), .empty(choice_empty), .count(choice_count));

    assign send_valid = ~choice_empty;
    assign send_slot  = choice[10:0];
    assign send_port  = choice[12:11];

    // The scheduler serves a port only while its resend queue is empty. A
    // serve leaves its RPC in the set, so the served port drops its room at once.
    wire [3:0] served = srv_valid ? (4'b0001 << srv_port) : 4'b0000;
    integer p;
    always @(*)
        for (p = 0; p < 4; p = p + 1)
            sched_room[p] = can_take[p] & ~resend_nonempty[p] & ~served[p] & choice_count < 3'd2;

    // Take a resend round-robin in a cycle without a serve
    wire [3:0] resend_ready = can_take & resend_nonempty & ~resend_busy;
    reg  [1:0] take_last;
    reg  [1:0] candidate;
    integer    step;
    always @(*) begin
        take_valid = 1'b0;
        take_port  = take_last;
        for (step = 1; step <= 4; step = step + 1) begin
            candidate = take_last + step[1:0];
            if (!take_valid && resend_ready[candidate] && !srv_valid && choice_count < 3'd2) begin
                take_valid = 1'b1;
                take_port  = candidate;
            end
        end
    end

    // Send requests, {slot, length, buffer, packets, bytes, flags, index, rpc, peer, port}
    localparam REQ_W = 11 + 11 + 16 + 16 + 24 + 8 + 16 + 32 + 8 + 2;

    wire [REQ_W-1:0] request;
    wire             request_empty;
    wire [4:0]       request_count;
    wire             request_pop = fetch_valid & ~fetch_full;

    hv_core_fifo #(.WIDTH(REQ_W), .DEPTH_LOG2(4)) request_queue (
        .clk(clk), .rst(rst),
        .push(tx_valid),
        .push_data({tx_slot, tx_len, tx_buffer, tx_msg_pkts, tx_msg_bytes, tx_flags, tx_idx, tx_rpc, tx_peer, tx_port}),
        .pop(request_pop), .head(request), .empty(request_empty), .count(request_count));

    assign tx_full      = request_count >= 5'd14;
    assign mon_tx_valid = tx_valid & ~request_count[4];
    assign mon_tx       = {tx_flags, tx_peer, tx_rpc, tx_idx};

    assign fetch_port      = request[1:0];
    assign fetch_peer      = request[9:2];
    assign fetch_rpc       = request[41:10];
    assign fetch_idx       = request[57:42];
    assign fetch_flags     = request[65:58];
    assign fetch_msg_bytes = request[89:66];
    assign fetch_msg_pkts  = request[105:90];
    wire [15:0] buffer     = request[121:106];
    assign fetch_len       = request[132:122];
    assign fetch_slot      = request[143:133];

    // The stamp of a send arrives a cycle after it and enters its own queue
    // then. A request waits at least for the buffer lookup, so both heads
    // are ready together.
    reg        stamp_push;
    wire [8:0] stamp_head;
    /* verilator lint_off UNUSEDSIGNAL */
    wire       stamp_empty;
    wire [4:0] stamp_count;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or posedge rst)
        if (rst)
            stamp_push <= 1'b0;
        else
            stamp_push <= tx_valid & ~request_count[4];

    hv_core_fifo #(.WIDTH(9), .DEPTH_LOG2(4)) stamp_queue (
        .clk(clk), .rst(rst),
        .push(stamp_push), .push_data(tx_stamp),
        .pop(request_pop), .head(stamp_head), .empty(stamp_empty), .count(stamp_count));

    assign fetch_stamp = stamp_head;

    // Look the buffer address up in a cycle the mover leaves free
    reg        looking;
    reg  [2:0] wait_count;
    wire       issue = ~request_empty & ~looking & ~fetch_valid & ~mover_buf_valid;

    assign host_buf_valid  = mover_buf_valid | issue;
    assign host_buf_handle = mover_buf_valid ? mover_buf_handle : buffer;

    // The mover's room shows a request a cycle after it enters, so the port
    // stays busy for that cycle too.
    wire [3:0] fetching = request_pop ? (4'b0001 << fetch_port) : 4'b0000;
    reg  [3:0] fetched;
    wire [3:0] no_send = (sent_valid & ~sent_packet) ? (4'b0001 << sent_port) : 4'b0000;

    always @(posedge clk or posedge rst)
        if (rst) begin
            outstanding <= 4'd0;
            fetched     <= 4'd0;
            take_last   <= 2'd3;
        end else begin
            fetched     <= fetching;
            outstanding <= (outstanding | (stale ? 4'b0000 : served) |
                            (take_valid ? 4'b0001 << take_port : 4'b0000)) &
                           ~fetched & ~no_send;
            if (take_valid)
                take_last <= take_port;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            looking     <= 1'b0;
            wait_count  <= 3'd0;
            fetch_valid <= 1'b0;
            fetch_addr  <= 40'd0;
        end else begin
            if (issue) begin
                looking    <= 1'b1;
                wait_count <= 3'd1;
            end else if (looking) begin
                wait_count <= wait_count + 3'd1;
                if (wait_count == BUF_LATENCY) begin
                    looking     <= 1'b0;
                    fetch_valid <= 1'b1;
                    fetch_addr  <= host_buf_addr;
                end
            end
            if (request_pop)
                fetch_valid <= 1'b0;
        end

endmodule
