// Clock and reset controller test
`timescale 1ns / 1ps

module tb_clocks;
    reg clk25 = 1'b0;
    reg rst_n = 1'b0;
    reg [3:0] rx_running = 4'b1111;
    reg hl_running = 1'b1;
    reg [3:0] rx_link_up = 4'b0000;
    reg [3:0] rx_hold = 4'b0000;
    reg [3:0] rx_clk = 4'b0000;
    reg hl_rxc = 1'b0;

    always #20.0 clk25 = ~clk25;

    // Four PHY clocks a few hundred ppm apart, and the host's forwarded clock
    always #4.0000 if (rx_running[0]) rx_clk[0] = ~rx_clk[0];
    always #4.0004 if (rx_running[1]) rx_clk[1] = ~rx_clk[1];
    always #3.9996 if (rx_running[2]) rx_clk[2] = ~rx_clk[2];
    always #4.0008 if (rx_running[3]) rx_clk[3] = ~rx_clk[3];
    always #1.6668 if (hl_running) hl_rxc = ~hl_rxc;

    wire core_clk, gtx_clk, gtx_clk90, hl_tx_eclk, hl_tx_clk, hl_rx_eclk, hl_rx_clk;
    wire core_rst, gtx_rst, hl_tx_rst, hl_rx_rst, hl_tx_gear_rst, hl_rx_gear_rst;
    wire [3:0] rx_rst, rx_por_rst, tx_port_rst, port_down, rx_clock_alive;
    wire hl_rx_clock_alive;

    hv_clocks clocks (
        .clk25_pin(clk25), .rst_n_pin(rst_n), .hl_rxc(hl_rxc), .rx_clk(rx_clk),
        .rx_link_up(rx_link_up), .rx_hold(rx_hold),
        .core_clk(core_clk), .gtx_clk(gtx_clk), .gtx_clk90(gtx_clk90),
        .hl_tx_eclk(hl_tx_eclk), .hl_tx_clk(hl_tx_clk), .hl_rx_eclk(hl_rx_eclk), .hl_rx_clk(hl_rx_clk),
        .core_rst(core_rst), .gtx_rst(gtx_rst), .rx_rst(rx_rst), .rx_por_rst(rx_por_rst),
        .tx_port_rst(tx_port_rst), .hl_tx_rst(hl_tx_rst), .hl_rx_rst(hl_rx_rst),
        .hl_tx_gear_rst(hl_tx_gear_rst), .hl_rx_gear_rst(hl_rx_gear_rst),
        .port_down(port_down), .rx_clock_alive(rx_clock_alive), .hl_rx_clock_alive(hl_rx_clock_alive)
    );

    // Measure the divided clocks against their edge clocks
    real tx_eclk_rise = 0.0, tx_sclk_rise = 0.0, tx_sclk_prev = 0.0;
    integer tx_misaligned = 0;
    always @(posedge hl_tx_eclk) tx_eclk_rise = $realtime;
    always @(posedge hl_tx_clk) begin
        tx_sclk_prev = tx_sclk_rise;
        tx_sclk_rise = $realtime;
        if (tx_sclk_rise - tx_eclk_rise > 0.001)
            tx_misaligned = tx_misaligned + 1;
    end

    task check_result(input ok, input [8*40-1:0] name);
        begin
            if (ok)
                $display("PASS %0s", name);
            else
                $display("FAIL %0s at %0.1f ns", name, $realtime);
        end
    endtask

    // A port leaves reset once its link has been up for 1,024 rx_clk cycles
    localparam real CORE_PERIOD = 32.0 / 3.0;
    localparam real LINK_SETTLE = 1024 * 8.0;

    // Wait for the release of port p, at most the given time
    realtime wait_start;
    realtime released_after;
    task wait_release(input integer p, input real limit);
        begin
            wait_start = $realtime;
            while ((rx_rst[p] || tx_port_rst[p]) && $realtime - wait_start < limit)
                #10.0;
            released_after = $realtime - wait_start;
        end
    endtask

    // Watch that port p stays in reset for the given time
    reg held;
    task watch_held(input integer p, input real span);
        begin
            held = 1'b1;
            wait_start = $realtime;
            while ($realtime - wait_start < span) begin
                if (!port_down[p] || !rx_rst[p] || !tx_port_rst[p])
                    held = 1'b0;
                #10.0;
            end
        end
    endtask

    reg before_release;
    initial begin
        $display("clocks: board reset held");
        #1000.0;
        before_release = core_rst && gtx_rst && (&rx_rst) && (&rx_por_rst) && hl_tx_rst && hl_rx_rst;
        rst_n = 1'b1;
        rx_link_up = 4'b1111;

        // Hold the ports until the core has cleared its tables
        wait (!core_rst);
        $display("clocks: core_rst released at %0.1f ns", $realtime);
        #(2000 * CORE_PERIOD);
        check_result(before_release && !core_rst && !gtx_rst && rx_por_rst == 4'b0000, "clocks_reset_release");
        check_result(port_down == 4'b1111 && rx_rst == 4'b1111 && tx_port_rst == 4'b1111, "clocks_ports_wait_clear");
        #(100 * CORE_PERIOD);
        check_result(port_down == 4'b0000 && rx_rst == 4'b0000 && tx_port_rst == 4'b0000 && rx_clock_alive == 4'b1111,
               "clocks_ports_up");
        check_result(!hl_tx_rst && !hl_tx_gear_rst && tx_misaligned == 0 &&
               tx_sclk_rise - tx_sclk_prev > 6.66 && tx_sclk_rise - tx_sclk_prev < 6.68, "clocks_hl_tx_start");
        check_result(!hl_rx_rst && hl_rx_clock_alive, "clocks_hl_rx_start");

        // Lose RXC of port 2 only
        $display("clocks: stopping RXC of port 2");
        rx_running[2] = 1'b0;
        #1500.0;
        check_result(port_down == 4'b0100 && rx_rst[2] && tx_port_rst == 4'b0100 && rx_rst[1:0] == 2'b00 && !rx_rst[3],
               "clocks_rxc_loss_one_port");
        rx_running[2] = 1'b1;
        wait_release(2, LINK_SETTLE + 2000.0);
        $display("clocks: port 2 released %0.1f ns after RXC returned", released_after);
        check_result(port_down == 4'b0000 && rx_rst == 4'b0000 && tx_port_rst == 4'b0000 &&
               released_after >= LINK_SETTLE && released_after < LINK_SETTLE + 1000.0, "clocks_rxc_recovery");

        // Drop in-band link of port 1, then bounce it
        $display("clocks: link down on port 1");
        rx_link_up[1] = 1'b0;
        #500.0;
        check_result(port_down == 4'b0010 && rx_rst == 4'b0010 && rx_por_rst == 4'b0000, "clocks_link_loss");
        #2500.0;
        $display("clocks: link of port 1 up for 3 us, down for 5 us, then up");
        rx_link_up[1] = 1'b1;
        watch_held(1, 3000.0);
        rx_link_up[1] = 1'b0;
        watch_held(1, 5000.0);
        check_result(held, "clocks_link_bounce");
        rx_link_up[1] = 1'b1;
        wait_release(1, LINK_SETTLE + 2000.0);
        $display("clocks: port 1 released %0.1f ns after its link returned", released_after);
        check_result(port_down == 4'b0000 && rx_rst == 4'b0000 && tx_port_rst == 4'b0000 &&
               released_after >= LINK_SETTLE && released_after < LINK_SETTLE + 1000.0, "clocks_link_recovery");

        // Hold port 3 as PORT_ENABLE clear does, then let it go on a settled link
        rx_hold[3] = 1'b1;
        #500.0;
        check_result(port_down == 4'b1000 && rx_rst == 4'b1000 && tx_port_rst == 4'b1000, "clocks_port_hold");
        rx_hold[3] = 1'b0;
        wait_release(3, 1000.0);
        check_result(port_down == 4'b0000 && released_after < 200.0, "clocks_port_enable");

        // Stop the forwarded clock and bring it back
        $display("clocks: stopping the forwarded host clock");
        hl_running = 1'b0;
        #5000.0;
        check_result(!hl_rx_clock_alive && !hl_rx_rst, "clocks_hl_rx_loss_keeps_reset");
        hl_running = 1'b1;
        #8000.0;
        check_result(hl_rx_clock_alive && !hl_rx_rst && !hl_rx_gear_rst, "clocks_hl_rx_restart");

        // Board reset again in mid-run
        rst_n = 1'b0;
        #200.0;
        check_result(core_rst && gtx_rst && (&rx_rst) && (&rx_por_rst) && (&tx_port_rst) && hl_tx_rst && hl_rx_rst,
               "clocks_board_reset_asserts_all");
        $finish;
    end
endmodule
