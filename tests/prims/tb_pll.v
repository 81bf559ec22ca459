// PLL model test
`timescale 1ns / 1ps

module tb_pll;
    reg clk25 = 1'b0;
    reg ref_running = 1'b1;

    // Drive the 25 MHz reference
    always begin
        #20.0;
        if (ref_running)
            clk25 = ~clk25;
    end

    wire core_clk, gtx_clk, gtx_clk90, core_lock;
    EHXPLLL #(
        .CLKI_DIV(4), .CLKFB_DIV(15), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(8),  .CLKOP_CPHASE(7),  .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(6),  .CLKOS_CPHASE(5),  .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(6), .CLKOS2_FPHASE(4)
    ) pll_core (
        .CLKI(clk25), .CLKFB(core_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(core_clk), .CLKOS(gtx_clk), .CLKOS2(gtx_clk90), .CLKOS3(), .LOCK(core_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    wire host_eclk, host_lock;
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
    ) pll_host (
        .CLKI(clk25), .CLKFB(host_eclk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(host_eclk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(host_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // A VCO of 1000 MHz is out of range and must never lock
    wire bad_clk, bad_lock;
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(20), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
    ) pll_bad (
        .CLKI(clk25), .CLKFB(bad_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(bad_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(bad_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // Record the latest rising edges
    real core_rise = 0.0, core_prev = 0.0;
    real gtx_rise = 0.0, gtx_prev = 0.0;
    real gtx90_rise = 0.0;
    real host_rise = 0.0, host_prev = 0.0;
    integer bad_edges = 0;
    always @(posedge core_clk) begin core_prev = core_rise; core_rise = $realtime; end
    always @(posedge gtx_clk) begin gtx_prev = gtx_rise; gtx_rise = $realtime; end
    always @(posedge gtx_clk90) gtx90_rise = $realtime;
    always @(posedge host_eclk) begin host_prev = host_rise; host_rise = $realtime; end
    always @(posedge bad_clk) bad_edges = bad_edges + 1;

    function close(input real a, input real b);
        close = (a - b < 0.002) && (b - a < 0.002);
    endfunction

    real    lag;
    integer failures;
    initial begin
        $display("pll: waiting for lock");
        wait (core_lock && host_lock);
        $display("pll: locked at %0.1f ns", $realtime);
        repeat (200) @(posedge clk25);

        if (close(core_rise - core_prev, 10.6667) && close(gtx_rise - gtx_prev, 8.0))
            $display("PASS pll_core_rates");
        else
            $display("FAIL pll_core_rates: core %f ns gtx %f ns", core_rise - core_prev, gtx_rise - gtx_prev);

        @(posedge gtx_clk90);
        #0.001;
        lag = gtx90_rise - gtx_rise;
        if (close(lag, 2.0))
            $display("PASS pll_core_phase90");
        else
            $display("FAIL pll_core_phase90: gtx_clk90 lags gtx_clk by %f ns", lag);

        if (close(host_rise - host_prev, 3.3333))
            $display("PASS pll_host_rate");
        else
            $display("FAIL pll_host_rate: period %f ns", host_rise - host_prev);

        if (!bad_lock && bad_edges == 0)
            $display("PASS pll_range_reject");
        else
            $display("FAIL pll_range_reject: lock %b edges %0d", bad_lock, bad_edges);

        // Stop the reference, then restart it
        ref_running = 1'b0;
        #400.0;
        failures = core_lock ? 1 : 0;
        ref_running = 1'b1;
        wait (core_lock);
        repeat (50) @(posedge clk25);
        if (failures == 0 && close(core_rise - core_prev, 10.6667))
            $display("PASS pll_relock");
        else
            $display("FAIL pll_relock: lock held without reference or wrong rate after relock");
        $finish;
    end

    initial begin
        #200000.0;
        $display("FAIL pll_timeout");
        $finish;
    end
endmodule
