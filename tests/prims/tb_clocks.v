// Clock and reset controller test
`timescale 1ns / 1ps

module tb_clocks;
    reg clk25 = 1'b0;
    reg rst_n = 1'b0;
    reg [3:0] rx_running = 4'b1111;
    reg hl_running = 1'b1;
    reg [3:0] rx_link_up = 4'b0000;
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
        .rx_link_up(rx_link_up), .rx_hold(4'b0000),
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

    reg before_release;
    initial begin
        $display("clocks: board reset held");
        #1000.0;
        before_release = core_rst && gtx_rst && (&rx_rst) && (&rx_por_rst) && hl_tx_rst && hl_rx_rst;
        rst_n = 1'b1;
        rx_link_up = 4'b1111;
        #12000.0;
        check_result(before_release && !core_rst && !gtx_rst && rx_por_rst == 4'b0000, "clocks_reset_release");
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
        #1500.0;
        check_result(port_down == 4'b0000 && rx_rst == 4'b0000 && tx_port_rst == 4'b0000, "clocks_rxc_recovery");

        // Drop in-band link of port 1
        $display("clocks: link down on port 1");
        rx_link_up[1] = 1'b0;
        #500.0;
        check_result(port_down == 4'b0010 && rx_rst == 4'b0010 && rx_por_rst == 4'b0000, "clocks_link_loss");
        rx_link_up[1] = 1'b1;
        #500.0;
        check_result(port_down == 4'b0000 && rx_rst == 4'b0000, "clocks_link_recovery");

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
