// X2 gearing loopback test
`timescale 1ns / 1ps

module tb_gearing;
    reg clk25 = 1'b0;
    always #20.0 clk25 = ~clk25;

    // Make the 300 MHz edge clock the way the design does
    wire pll_clk, pll_lock;
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
    ) pll (
        .CLKI(clk25), .CLKFB(pll_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pll_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    reg bridge_sel = 1'b0;
    wire bridged;
    ECLKBRIDGECS bridge (.CLK0(pll_clk), .CLK1(1'b0), .SEL(bridge_sel), .ECSOUT(bridged));

    reg stop = 1'b1;
    reg gear_rst = 1'b1;
    wire eclk;
    ECLKSYNCB sync (.ECLKI(bridged), .STOP(stop), .ECLKO(eclk));

    wire sclk;
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(gear_rst), .ALIGNWD(1'b0), .CDIVX(sclk));

    // Serialise an LFSR word, delay it a quarter of ECLK and deserialise it
    reg  [15:0] lfsr = 16'hACE1;
    reg  [3:0]  tx_word = 4'd0;
    wire        line;
    wire        line_delayed;
    ODDRX2F serialiser (
        .SCLK(sclk), .ECLK(eclk), .RST(gear_rst),
        .D0(tx_word[0]), .D1(tx_word[1]), .D2(tx_word[2]), .D3(tx_word[3]), .Q(line)
    );
    DELAYF #(.DEL_VALUE(33)) lane_delay (
        .A(line), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(line_delayed), .CFLAG()
    );
    reg alignwd = 1'b0;
    wire [3:0] rx_word;
    IDDRX2F deserialiser (
        .D(line_delayed), .SCLK(sclk), .ECLK(eclk), .RST(gear_rst), .ALIGNWD(alignwd),
        .Q0(rx_word[0]), .Q1(rx_word[1]), .Q2(rx_word[2]), .Q3(rx_word[3])
    );

    // Keep both bit streams, first bit in time at the lowest index
    reg [0:0] tx_bits [0:16383];
    reg [0:0] rx_bits [0:16383];
    integer   words = 0;
    always @(posedge sclk) begin
        if (!gear_rst && words < 4000) begin
            lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
            tx_word <= lfsr[3:0];
            tx_bits[4 * words]     <= tx_word[0];
            tx_bits[4 * words + 1] <= tx_word[1];
            tx_bits[4 * words + 2] <= tx_word[2];
            tx_bits[4 * words + 3] <= tx_word[3];
            rx_bits[4 * words]     <= rx_word[0];
            rx_bits[4 * words + 1] <= rx_word[1];
            rx_bits[4 * words + 2] <= rx_word[2];
            rx_bits[4 * words + 3] <= rx_word[3];
            words <= words + 1;
        end
    end

    // Find the bit lag that matches a window of received words
    function integer find_lag(input integer first_word, input integer count);
        integer lag;
        integer n;
        integer errors;
        begin
            find_lag = -1;
            for (lag = 0; lag < 32 && find_lag < 0; lag = lag + 1) begin
                errors = 0;
                for (n = 4 * first_word; n < 4 * (first_word + count); n = n + 1)
                    if (rx_bits[n] !== tx_bits[n - lag])
                        errors = errors + 1;
                if (errors == 0)
                    find_lag = lag;
            end
        end
    endfunction

    // Record stop-gate glitches on the edge clock
    real eclk_rise = 0.0;
    real narrowest = 100.0;
    reg  watching = 1'b0;
    always @(posedge eclk) eclk_rise = $realtime;
    always @(negedge eclk)
        if (watching && $realtime - eclk_rise < narrowest)
            narrowest = $realtime - eclk_rise;

    integer lags [0:4];
    integer pulse;
    integer ok;
    initial begin
        $display("gearing: waiting for PLL lock");
        wait (pll_lock);
        repeat (20) @(posedge clk25);

        // Start sequence: stop, release the gearing reset, restart
        @(posedge clk25) stop = 1'b1;
        repeat (4) @(posedge clk25);
        gear_rst = 1'b0;
        repeat (4) @(posedge clk25);
        stop = 1'b0;
        @(posedge eclk) watching = 1'b1;
        $display("gearing: edge clock running at %0.1f ns", $realtime);

        repeat (100) @(posedge sclk);
        lags[0] = find_lag(20, 30);
        $display("gearing: lag %0d bits before alignment", lags[0]);
        if (lags[0] >= 0 && find_lag(50, 40) == lags[0])
            $display("PASS x2_loopback_fixed_lag");
        else
            $display("FAIL x2_loopback_fixed_lag: no steady lag found");

        // Each ALIGNWD pulse must move the word boundary one bit
        ok = 1;
        for (pulse = 1; pulse <= 4; pulse = pulse + 1) begin
            @(posedge sclk) alignwd <= 1'b1;
            @(posedge sclk) alignwd <= 1'b0;
            repeat (70) @(posedge sclk);
            lags[pulse] = find_lag(words - 50, 40);
            $display("gearing: lag %0d bits after %0d pulses", lags[pulse], pulse);
            if (lags[pulse] < 0 || (lags[pulse] - lags[pulse - 1] + 4) % 4 != 1)
                ok = 0;
        end
        if (ok && lags[4] % 4 == lags[0] % 4)
            $display("PASS x2_alignwd_steps");
        else
            $display("FAIL x2_alignwd_steps");

        // Stop the edge clock and look for runt pulses
        @(posedge clk25) stop = 1'b1;
        repeat (3) @(posedge clk25) stop = ~stop;
        repeat (4) @(posedge clk25);
        if (narrowest > 1.66)
            $display("PASS eclksync_stop_glitch_free");
        else
            $display("FAIL eclksync_stop_glitch_free: pulse of %f ns", narrowest);

        bridge_sel = 1'b1;
        #50.0;
        ok = (bridged === 1'b0);
        bridge_sel = 1'b0;
        @(posedge bridged);
        if (ok)
            $display("PASS eclkbridge_select");
        else
            $display("FAIL eclkbridge_select");
        $finish;
    end

    initial begin
        #100000.0;
        $display("FAIL gearing_timeout");
        $finish;
    end
endmodule
