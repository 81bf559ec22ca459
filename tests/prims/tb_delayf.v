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

    real a_edge = 0.0, z_edge = 0.0, fixed_edge = 0.0;
    always @(a) a_edge = $realtime;
    always @(z) z_edge = $realtime;
    always @(z_fixed) fixed_edge = $realtime;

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
        $finish;
    end
endmodule
