// CLKDIVF model test
`timescale 1ns / 1ps

module tb_clkdivf;
    reg eclk = 1'b0;
    reg rst = 1'b1;
    reg alignwd = 1'b0;

    always #1.6667 eclk = ~eclk;

    wire sclk;
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(rst), .ALIGNWD(alignwd), .CDIVX(sclk));

    real eclk_rise = 0.0;
    real sclk_rise = 0.0, sclk_prev = 0.0;
    integer sclk_edges = 0;
    integer misaligned = 0;
    integer eclk_since_release = 0;
    integer first_rise_at = -1;
    always @(posedge eclk) begin
        eclk_rise = $realtime;
        if (!rst)
            eclk_since_release = eclk_since_release + 1;
    end
    always @(posedge sclk) begin
        sclk_prev = sclk_rise;
        sclk_rise = $realtime;
        sclk_edges = sclk_edges + 1;
        if (sclk_rise - eclk_rise > 0.001)
            misaligned = misaligned + 1;
        if (first_rise_at < 0)
            first_rise_at = eclk_since_release;
    end

    integer held_edges;
    real    before_slip;
    real    gap;
    initial begin
        $display("clkdivf: holding reset");
        repeat (10) @(posedge eclk);
        held_edges = sclk_edges;
        @(negedge eclk);
        rst = 1'b0;
        repeat (40) @(posedge eclk);

        if (held_edges == 0 && first_rise_at == 1)
            $display("PASS clkdivf_reset_start");
        else
            $display("FAIL clkdivf_reset_start: %0d edges in reset, first rise on ECLK edge %0d",
                     held_edges, first_rise_at);

        if (sclk_rise - sclk_prev > 6.665 && sclk_rise - sclk_prev < 6.669)
            $display("PASS clkdivf_rate");
        else
            $display("FAIL clkdivf_rate: period %f ns", sclk_rise - sclk_prev);

        if (misaligned == 0)
            $display("PASS clkdivf_edges_aligned");
        else
            $display("FAIL clkdivf_edges_aligned: %0d SCLK edges off an ECLK edge", misaligned);

        // Request one slip and measure the longer gap
        @(posedge sclk);
        before_slip = $realtime;
        @(negedge eclk);
        alignwd = 1'b1;
        @(negedge eclk);
        @(negedge eclk);
        alignwd = 1'b0;
        @(posedge sclk);
        @(posedge sclk);
        gap = $realtime - before_slip;
        repeat (8) @(posedge sclk);
        if (gap > 16.66 && gap < 16.68 && sclk_rise - sclk_prev > 6.665 && sclk_rise - sclk_prev < 6.669 &&
            misaligned == 0)
            $display("PASS clkdivf_alignwd_slip");
        else
            $display("FAIL clkdivf_alignwd_slip: two periods took %f ns", gap);
        $finish;
    end
endmodule
