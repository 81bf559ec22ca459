// DELAYF and DELAYG model test
`timescale 1ns / 1ps

module tb_delayf;
    reg a = 1'b0;
    reg loadn = 1'b1;
    reg move = 1'b0;
    reg direction = 1'b0;

    wire z, cflag, z_fixed;
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(40)) variable (
        .A(a), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(z), .CFLAG(cflag)
    );
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(60)) fixed (.A(a), .Z(z_fixed));

    // Burst path, stepped with the same controls
    reg  burst = 1'b0;
    wire burst_z, burst_fixed;
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(100)) burst_variable (
        .A(burst), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(burst_z), .CFLAG()
    );
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(120)) burst_delayg (.A(burst), .Z(burst_fixed));

    // Wait on both edges. Verilator treats a block under a plain @(a) that
    // never reads a as combinational logic, so it never runs again.
    real a_edge = 0.0, z_edge = 0.0, fixed_edge = 0.0;
    always @(posedge a or negedge a) a_edge = $realtime;
    always @(posedge z or negedge z) z_edge = $realtime;
    always @(posedge z_fixed or negedge z_fixed) fixed_edge = $realtime;

    // Edge logs of the burst input (lane 0) and both outputs
    localparam integer LOG = 64;

    reg     log_value [0:3*LOG-1];
    real    log_time  [0:3*LOG-1];
    integer log_count [0:2];

    task log_edge(input integer lane, input value);
        begin
            if (log_count[lane] < LOG) begin
                log_value[lane*LOG + log_count[lane]] = value;
                log_time[lane*LOG + log_count[lane]]  = $realtime;
            end
            log_count[lane] = log_count[lane] + 1;
        end
    endtask

    always @(posedge burst or negedge burst) log_edge(0, burst);
    always @(posedge burst_z or negedge burst_z) log_edge(1, burst_z);
    always @(posedge burst_fixed or negedge burst_fixed) log_edge(2, burst_fixed);

    // Send 600 Mb/s bits, single ones and zeros among longer runs
    localparam integer PATTERN_BITS = 40;
    localparam [39:0]  PATTERN = 40'b1010_0110_1011_0010_0101_1101_0100_1110_0110_1010;
    localparam real    BIT_NS = 1.667;

    task send_burst;
        integer bit_index;
        begin
            log_count[0] = 0;
            log_count[1] = 0;
            log_count[2] = 0;
            for (bit_index = PATTERN_BITS - 1; bit_index >= 0; bit_index = bit_index - 1) begin
                burst = PATTERN[bit_index];
                #(BIT_NS);
            end
            burst = 1'b0;
            #20.0;
        end
    endtask

    // Match a lane's edges to the input's, each the set delay later to 0.5 ps
    task check_lane(input integer lane, input integer taps, input [8*32-1:0] name);
        integer n;
        integer bad;
        real    lag;
        begin
            bad = -1;
            for (n = 0; n < log_count[0] && n < LOG && bad < 0; n = n + 1) begin
                lag = log_time[lane*LOG + n] - log_time[n];
                if (n >= log_count[lane] || log_value[lane*LOG + n] !== log_value[n] ||
                    lag < taps * 0.025 - 0.0005 || lag > taps * 0.025 + 0.0005)
                    bad = n;
            end
            if (log_count[0] < 2 || log_count[0] > LOG)
                $display("FAIL %0s: %0d input edges logged", name, log_count[0]);
            else if (bad >= 0)
                $display("FAIL %0s: %0d of %0d edges out, edge %0d of value %b at %.3f ns came out %.3f ns later",
                         name, log_count[lane], log_count[0], bad, log_value[bad], log_time[bad],
                         bad < log_count[lane] ? log_time[lane*LOG + bad] - log_time[bad] : -1.0);
            else if (log_count[lane] != log_count[0])
                $display("FAIL %0s: %0d of %0d edges out", name, log_count[lane], log_count[0]);
            else
                $display("PASS %0s", name);
        end
    endtask

    // Toggle the input and return the delay in taps
    task measure(output integer taps);
        begin
            #10.0;
            a = ~a;
            #5.0;
            taps = $rtoi((z_edge - a_edge) / 0.025 + 0.5);
        end
    endtask

    task step(input dir, input integer count);
        integer n;
        begin
            direction = dir;
            for (n = 0; n < count; n = n + 1) begin
                #2.0 move = 1'b1;
                #2.0 move = 1'b0;
            end
        end
    endtask

    integer taps;
    integer up_ok;
    integer i;
    reg     flag_top, flag_bottom, flag_mid;
    initial begin
        $display("delayf: loaded value");
        measure(taps);
        if (taps == 40)
            $display("PASS delayf_load_value");
        else
            $display("FAIL delayf_load_value: %0d taps", taps);

        up_ok = 1;
        for (i = 1; i <= 5; i = i + 1) begin
            step(1'b0, 1);
            measure(taps);
            if (taps != 40 + i)
                up_ok = 0;
        end
        if (up_ok && taps == 45)
            $display("PASS delayf_step_up");
        else
            $display("FAIL delayf_step_up: %0d taps after five steps up", taps);

        step(1'b1, 10);
        measure(taps);
        if (taps == 35)
            $display("PASS delayf_step_down");
        else
            $display("FAIL delayf_step_down: %0d taps after ten steps down", taps);

        step(1'b0, 200);
        measure(taps);
        flag_top = cflag;
        flag_mid = 1'b0;
        step(1'b1, 1);
        #1.0 flag_mid = cflag;
        step(1'b1, 200);
        #1.0 flag_bottom = cflag;
        if (taps == 127 && flag_top && !flag_mid && flag_bottom)
            $display("PASS delayf_cflag_limits");
        else
            $display("FAIL delayf_cflag_limits: top %0d taps flags %b %b %b", taps, flag_top, flag_mid, flag_bottom);

        loadn = 1'b0;
        #5.0 loadn = 1'b1;
        measure(taps);
        if (taps == 40)
            $display("PASS delayf_loadn_restore");
        else
            $display("FAIL delayf_loadn_restore: %0d taps", taps);

        if ($rtoi((fixed_edge - a_edge) / 0.025 + 0.5) == 60)
            $display("PASS delayg_fixed");
        else
            $display("FAIL delayg_fixed: %f ns", fixed_edge - a_edge);

        $display("delayf: %0d-bit burst of %.3f ns bits through 100 taps", PATTERN_BITS, BIT_NS);
        send_burst;
        check_lane(1, 100, "delayf_short_pulses_100");
        check_lane(2, 120, "delayg_short_pulses_120");

        $display("delayf: stepping to 127 taps and sending again");
        step(1'b0, 27);
        #10.0;
        send_burst;
        check_lane(1, 127, "delayf_short_pulses_127");
        $finish;
    end
endmodule
