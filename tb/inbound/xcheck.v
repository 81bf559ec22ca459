// Four-state check of the engine outputs after reset

`timescale 1ns / 1ps

module xcheck;

    reg          core_clk = 1'b0;
    reg          core_rst = 1'b1;
    reg          ev_valid = 1'b0;
    reg  [215:0] ev_data  = {216{1'bx}};
    reg  [15:0]  tick_now = 16'd0;

    wire         cq_valid, cm_valid, pl_valid, gs_valid, tm_valid, rel_valid;
    wire [1:0]   cq_port, gs_port;
    wire [207:0] cq_entry;
    wire [127:0] cm_record;
    wire [95:0]  pl_command;
    wire [10:0]  gs_slot, tm_slot, rel_slot;
    wire [15:0]  gs_remaining, gs_grant, gs_base, tm_deadline, rel_count;
    wire         gs_eligible, rel_abort;
    wire [7:0]   tm_gen;
    wire [39:0]  rel_key;
    wire [31:0]  cnt_beyond, cnt_malformed, cnt_stale, cnt_cq_lost, cnt_cm_lost;
    wire [31:0]  cnt_pl_lost, cnt_gs_lost, cnt_tm_lost, cnt_rel_lost;

    hv_inbound dut (
        .core_clk          (core_clk),
        .core_rst          (core_rst),
        .ev_valid          (ev_valid),
        .ev_data           (ev_data),
        .cfg_unscheduled   (8'd8),
        .cfg_grant_window  (8'd32),
        .cfg_rx_inactivity (16'd60),
        .tick_now          (tick_now),
        .cq_valid          (cq_valid),
        .cq_port           (cq_port),
        .cq_entry          (cq_entry),
        .cq_full           (4'b0000),
        .cm_valid          (cm_valid),
        .cm_record         (cm_record),
        .cm_full           (1'b0),
        .pl_valid          (pl_valid),
        .pl_command        (pl_command),
        .pl_full           (1'b0),
        .gs_valid          (gs_valid),
        .gs_slot           (gs_slot),
        .gs_port           (gs_port),
        .gs_remaining      (gs_remaining),
        .gs_grant          (gs_grant),
        .gs_base           (gs_base),
        .gs_eligible       (gs_eligible),
        .gs_full           (1'b0),
        .tm_valid          (tm_valid),
        .tm_slot           (tm_slot),
        .tm_gen            (tm_gen),
        .tm_deadline       (tm_deadline),
        .tm_full           (1'b0),
        .rel_valid         (rel_valid),
        .rel_slot          (rel_slot),
        .rel_key           (rel_key),
        .rel_count         (rel_count),
        .rel_abort         (rel_abort),
        .rel_full          (1'b0),
        .cnt_beyond        (cnt_beyond),
        .cnt_malformed     (cnt_malformed),
        .cnt_stale         (cnt_stale),
        .cnt_cq_lost       (cnt_cq_lost),
        .cnt_cm_lost       (cnt_cm_lost),
        .cnt_pl_lost       (cnt_pl_lost),
        .cnt_gs_lost       (cnt_gs_lost),
        .cnt_tm_lost       (cnt_tm_lost),
        .cnt_rel_lost      (cnt_rel_lost)
    );

    always #5 core_clk = ~core_clk;

    // event fields as laid out in the engine's port header
    function [215:0] record;
        input [2:0]  kind;
        input [10:0] slot;
        input [15:0] idx;
        input [15:0] packets;
        input [7:0]  gen;
        begin
            record          = 216'd0;
            record[2:0]     = kind;
            record[13:3]    = slot;
            record[15:14]   = slot[1:0];
            record[17:16]   = slot[2:1];
            record[25:18]   = slot[7:0];
            record[65:34]   = 32'h1000 + slot;
            record[81:66]   = idx;
            record[92:82]   = 11'd1456;
            record[101:93]  = idx[8:0];
            record[117:102] = packets;
            record[141:118] = packets * 24'd1456;
            record[157:142] = 16'h2000 + slot;
            record[160:158] = slot[2:0];
            record[176:161] = 16'd3;
            record[184:177] = gen;
            record[210:187] = idx * 24'd1456;
        end
    endfunction

    // drive one record for one cycle, then idle with unknown data
    task event_in;
        input [215:0] data;
        begin
            ev_valid = 1'b1;
            ev_data  = data;
            @(negedge core_clk);
            ev_valid = 1'b0;
            ev_data  = {216{1'bx}};
        end
    endtask

    task idle;
        input integer count;
        begin
            repeat (count) @(negedge core_clk);
        end
    endtask

    integer errors = 0;
    integer cycles = 0;
    reg     checking = 1'b0;

    // check every cycle once reset has been released
    always @(posedge core_clk) begin
        #1;
        if (checking) begin
            cycles = cycles + 1;
            if (^{cq_valid, cm_valid, pl_valid, gs_valid, tm_valid, rel_valid} === 1'bx) begin
                errors = errors + 1;
                $display("  xcheck: cycle %0d: unknown valid cq %b cm %b pl %b gs %b tm %b rel %b", cycles,
                         cq_valid, cm_valid, pl_valid, gs_valid, tm_valid, rel_valid);
            end
            if (^{cnt_beyond, cnt_malformed, cnt_stale, cnt_cq_lost, cnt_cm_lost, cnt_pl_lost, cnt_gs_lost,
                  cnt_tm_lost, cnt_rel_lost} === 1'bx) begin
                errors = errors + 1;
                $display("  xcheck: cycle %0d: unknown counter", cycles);
            end
            if ((cq_valid === 1'b1 && ^{cq_port, cq_entry} === 1'bx) ||
                (cm_valid === 1'b1 && ^cm_record === 1'bx) ||
                (pl_valid === 1'b1 && ^pl_command === 1'bx) ||
                (gs_valid === 1'b1 && ^{gs_slot, gs_port, gs_remaining, gs_grant, gs_base, gs_eligible} === 1'bx) ||
                (tm_valid === 1'b1 && ^{tm_slot, tm_gen, tm_deadline} === 1'bx) ||
                (rel_valid === 1'b1 && ^{rel_slot, rel_key, rel_count, rel_abort} === 1'bx)) begin
                errors = errors + 1;
                $display("  xcheck: cycle %0d: unknown bits in a valid record", cycles);
            end
        end
    end

    integer outputs = 0;
    always @(posedge core_clk)
        if (checking && (cq_valid === 1'b1 || pl_valid === 1'b1 || cm_valid === 1'b1))
            outputs = outputs + 1;

    initial begin
        $display("  xcheck: reset for 4 cycles with unknown event data");
        repeat (4) @(posedge core_clk);
        @(negedge core_clk);
        core_rst = 1'b0;
        checking = 1'b1;

        // idle, then one event of every kind, a two-packet RPC completing
        idle(20);
        $display("  xcheck: events of every kind, one cycle apart");
        event_in(record(3'd3, 11'd1, 16'd0, 16'd2, 8'd0));
        idle(1);
        event_in(record(3'd1, 11'd1, 16'd1, 16'd2, 8'd0));
        idle(1);
        event_in(record(3'd1, 11'd1, 16'd1, 16'd2, 8'd0));
        idle(1);
        event_in(record(3'd4, 11'd1, 16'd0, 16'd2, 8'd0));
        idle(1);
        event_in(record(3'd2, 11'd2, 16'd0, 16'd40, 8'd0));
        idle(1);
        event_in(record(3'd1, 11'd2, 16'd9, 16'd40, 8'd0));
        idle(1);
        event_in(record(3'd4, 11'd2, 16'd0, 16'd40, 8'd0));
        idle(1);
        event_in(record(3'd5, 11'd2, 16'd0, 16'd40, 8'd1));
        idle(1);
        event_in(record(3'd5, 11'd5, 16'd0, 16'd40, 8'd0));
        idle(1);
        event_in(record(3'd6, 11'd0, 16'd4, 16'd40, 8'd0));
        idle(1);
        event_in(record(3'd7, 11'd0, 16'd4, 16'd40, 8'd0));
        idle(1);
        event_in(record(3'd1, 11'd9, 16'd0, 16'd4, 8'd0));
        idle(12);

        // the same slot on consecutive cycles, with unknown data on either side
        $display("  xcheck: one slot on consecutive cycles");
        event_in(record(3'd3, 11'd3, 16'd0, 16'd3, 8'd0));
        event_in(record(3'd1, 11'd3, 16'd1, 16'd3, 8'd0));
        event_in(record(3'd4, 11'd3, 16'd0, 16'd3, 8'd0));
        event_in(record(3'd1, 11'd3, 16'd2, 16'd3, 8'd0));
        event_in(record(3'd1, 11'd3, 16'd2, 16'd3, 8'd0));
        idle(200);

        $display("  xcheck: %0d cycles checked, %0d cycles with an entry, placement or completion, %0d errors",
                 cycles, outputs, errors);
        if (outputs == 0) begin
            $display("  xcheck: no output was seen, so the check saw nothing");
            errors = errors + 1;
        end
        $display("xcheck_after_reset %s", errors == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
