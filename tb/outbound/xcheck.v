// Outbound engine outputs after reset, four-state
`timescale 1ns / 1ps
`include "hv_defs.vh"

module xcheck;

    reg core_clk = 1'b0;
    reg core_rst = 1'b1;

    always #5 core_clk = ~core_clk;

    reg                ack_valid = 1'b0;
    reg  [10:0]        ack_slot;
    reg  [`HV_EV_W-1:0] ack_event;
    reg                send_valid = 1'b0;
    reg  [10:0]        send_slot;
    reg  [1:0]         send_port;
    reg                tmo_valid = 1'b0;
    reg  [10:0]        tmo_slot;
    reg  [7:0]         tmo_gen;
    reg                tmo_dep;
    reg                tmo_lost;
    reg                sub_valid = 1'b0;
    reg  [10:0]        sub_slot;
    reg  [7:0]         sub_peer;
    reg  [31:0]        sub_rpc;
    reg  [1:0]         sub_port;
    reg  [15:0]        sub_msg_pkts;
    reg  [23:0]        sub_msg_bytes;
    reg  [15:0]        sub_buffer;

    wire send_ready, tmo_ready, sub_ready;
    wire tx_valid, sent_valid, sent_packet, ts_valid, ts_eligible, rq_valid, tm_valid, cm_valid, rel_valid;
    wire [1:0]  tx_port, sent_port, ts_port, rq_port;
    wire [10:0] tx_slot, ts_slot, rq_slot, tm_slot, rel_slot, tx_len;
    wire [7:0]  tx_peer, tx_flags, tm_gen;
    wire [31:0] tx_rpc;
    wire [15:0] tx_idx, tx_msg_pkts, tx_buffer, ts_remaining;
    wire [23:0] tx_offset, tx_msg_bytes;
    wire [12:0] tm_deadline;
    wire [`HV_CM_W-1:0] cm_record;
    wire [39:0] rel_key;
    wire inc_ack_unknown, inc_retransmit, inc_timeout, inc_abort;
    wire [4:0] inc_lost;

    hv_outbound dut (
        .core_clk(core_clk), .core_rst(core_rst),
        .ack_valid(ack_valid), .ack_slot(ack_slot), .ack_event(ack_event),
        .send_valid(send_valid), .send_ready(send_ready), .send_slot(send_slot), .send_port(send_port),
        .tmo_valid(tmo_valid), .tmo_ready(tmo_ready), .tmo_slot(tmo_slot), .tmo_gen(tmo_gen), .tmo_dep(tmo_dep),
        .tmo_lost(tmo_lost),
        .sub_valid(sub_valid), .sub_ready(sub_ready), .sub_slot(sub_slot), .sub_peer(sub_peer),
        .sub_rpc(sub_rpc), .sub_port(sub_port), .sub_msg_pkts(sub_msg_pkts), .sub_msg_bytes(sub_msg_bytes),
        .sub_buffer(sub_buffer),
        .cfg_unscheduled(8'd8), .cfg_rto(8'd40), .cfg_retry_limit(3'd5), .port_up(4'hF), .tick_now(13'd100),
        .tx_valid(tx_valid), .tx_port(tx_port), .tx_slot(tx_slot), .tx_peer(tx_peer), .tx_rpc(tx_rpc),
        .tx_idx(tx_idx), .tx_flags(tx_flags), .tx_offset(tx_offset), .tx_len(tx_len),
        .tx_msg_bytes(tx_msg_bytes), .tx_msg_pkts(tx_msg_pkts), .tx_buffer(tx_buffer), .tx_full(1'b0),
        .sent_valid(sent_valid), .sent_port(sent_port), .sent_packet(sent_packet),
        .ts_valid(ts_valid), .ts_slot(ts_slot), .ts_port(ts_port), .ts_remaining(ts_remaining),
        .ts_eligible(ts_eligible), .ts_full(1'b0),
        .rq_valid(rq_valid), .rq_slot(rq_slot), .rq_port(rq_port),
        .tm_valid(tm_valid), .tm_slot(tm_slot), .tm_gen(tm_gen), .tm_deadline(tm_deadline), .tm_full(1'b0),
        .cm_valid(cm_valid), .cm_record(cm_record), .cm_full(1'b0),
        .rel_valid(rel_valid), .rel_slot(rel_slot), .rel_key(rel_key), .rel_full(1'b0),
        .inc_ack_unknown(inc_ack_unknown), .inc_retransmit(inc_retransmit), .inc_timeout(inc_timeout),
        .inc_abort(inc_abort), .inc_lost(inc_lost)
    );

    wire [14:0] flags = {tx_valid, sent_valid, ts_valid, rq_valid, tm_valid, cm_valid, rel_valid,
                         inc_ack_unknown, inc_retransmit, inc_timeout, inc_abort, inc_lost};
    wire [2:0]  readies = {send_ready, tmo_ready, sub_ready};
    wire [2:0]  offered = {send_valid, tmo_valid, sub_valid};

    integer errors = 0;
    integer cycles = 0;
    integer records = 0;
    reg     checking = 1'b0;

    // every valid and counter strobe known, every ready of a request, and every record behind a valid
    always @(negedge core_clk) begin
        if (checking) begin
            cycles = cycles + 1;
            if (tx_valid === 1'b1 || tm_valid === 1'b1 || ts_valid === 1'b1)
                records = records + 1;
            if (^flags === 1'bx || ^(readies & offered) === 1'bx) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("  xcheck: cycle %0d unknown valid, strobe or ready of a request %b %b", cycles,
                             flags, readies);
            end
            if ((tx_valid === 1'b1 && ^{tx_port, tx_slot, tx_peer, tx_rpc, tx_idx, tx_flags, tx_offset, tx_len,
                                       tx_msg_bytes, tx_msg_pkts, tx_buffer} === 1'bx) ||
                (sent_valid === 1'b1 && ^{sent_port, sent_packet} === 1'bx) ||
                (ts_valid === 1'b1 && ^{ts_slot, ts_port, ts_remaining, ts_eligible} === 1'bx) ||
                (rq_valid === 1'b1 && ^{rq_slot, rq_port} === 1'bx) ||
                (tm_valid === 1'b1 && ^{tm_slot, tm_gen, tm_deadline} === 1'bx) ||
                (cm_valid === 1'b1 && ^cm_record === 1'bx) ||
                (rel_valid === 1'b1 && ^{rel_slot, rel_key} === 1'bx)) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("  xcheck: cycle %0d unknown bits in a valid record", cycles);
            end
        end
    end

    // data inputs are unknown whenever their valid is low
    task idle_inputs;
        begin
            ack_valid  = 1'b0;
            send_valid = 1'b0;
            tmo_valid  = 1'b0;
            sub_valid  = 1'b0;
            ack_slot   = 11'bx;
            ack_event  = {`HV_EV_W{1'bx}};
            send_slot  = 11'bx;
            send_port  = 2'bx;
            tmo_slot   = 11'bx;
            tmo_gen    = 8'bx;
            tmo_dep    = 1'bx;
            tmo_lost   = 1'bx;
            sub_slot   = 11'bx;
            sub_peer   = 8'bx;
            sub_rpc    = 32'bx;
            sub_port   = 2'bx;
            sub_msg_pkts  = 16'bx;
            sub_msg_bytes = 24'bx;
            sub_buffer    = 16'bx;
        end
    endtask

    // offer an expiry, a departure or a loss after a quiet gap, held until taken
    task offer_tmo;
        input [10:0] slot;
        input        departure;
        input        lost;
        begin
            repeat (16) @(posedge core_clk);
            #1;
            tmo_valid = 1'b1;
            tmo_slot = slot;
            tmo_gen = 8'd0;
            tmo_dep = departure;
            tmo_lost = lost;
            wait_ready(1);
            @(posedge core_clk);
            #1 idle_inputs;
        end
    endtask

    task wait_ready;
        input integer which;
        integer guard;
        begin
            guard = 0;
            #1;
            while (readies[which] !== 1'b1 && guard < 100) begin
                @(posedge core_clk);
                #1;
                guard = guard + 1;
            end
        end
    endtask

    integer round;

    initial begin
        $display("  xcheck: reset with unknown data inputs");
        idle_inputs;
        repeat (20) @(posedge core_clk);
        #1 core_rst = 1'b0;
        checking = 1'b1;
        $display("  xcheck: idle after reset");
        repeat (40) @(posedge core_clk);

        $display("  xcheck: a submission, sends, an ack, an expiry, a departure and a loss");
        for (round = 0; round < 3; round = round + 1) begin
            #1;
            sub_valid = 1'b1;
            sub_slot = 11'd5 + round;
            sub_peer = 8'd9;
            sub_rpc = 32'h1234 + round;
            sub_port = round;
            sub_msg_pkts = 16'd3;
            sub_msg_bytes = 24'd3000;
            sub_buffer = 16'h2001;
            wait_ready(0);
            @(posedge core_clk);
            #1 idle_inputs;
            repeat (2) begin
                send_valid = 1'b1;
                send_slot = 11'd5 + round;
                send_port = round;
                wait_ready(2);
                @(posedge core_clk);
                #1 idle_inputs;
            end
            ack_valid = 1'b1;
            ack_slot = 11'd5 + round;
            ack_event = {`HV_EV_W{1'b0}};
            ack_event[`HV_EV_KIND] = `HV_KIND_ACK;
            ack_event[`HV_EV_PEER] = 8'd9;
            ack_event[`HV_EV_RPC] = 32'h1234 + round;
            ack_event[`HV_EV_ACK_BASE] = 16'd1;
            ack_event[`HV_EV_ACK_GRANT] = 16'd3;
            @(posedge core_clk);
            #1 idle_inputs;
            offer_tmo(11'd5 + round, 1'b0, 1'b0);
            offer_tmo(11'd5 + round, 1'b1, 1'b0);
            offer_tmo(11'd5 + round, 1'b1, 1'b1);
        end
        repeat (40) @(posedge core_clk);

        $display("  xcheck: a short reset in traffic");
        send_valid = 1'b1;
        send_slot = 11'd6;
        send_port = 2'd1;
        @(posedge core_clk);
        #1 idle_inputs;
        core_rst = 1'b1;
        checking = 1'b0;
        repeat (2) @(posedge core_clk);
        #1 core_rst = 1'b0;
        checking = 1'b1;
        repeat (40) @(posedge core_clk);

        $display("  xcheck: %0d cycles checked, %0d with records, %0d with unknown bits", cycles, records, errors);
        if (errors == 0 && cycles > 100 && records > 5)
            $display("xcheck_after_reset PASS");
        else
            $display("xcheck_after_reset FAIL");
        $finish;
    end

endmodule
