// Clocks and resets
module hv_clocks (
    input  wire       clk25_pin,
    input  wire       rst_n_pin,
    input  wire       hl_rxc,
    input  wire [3:0] rx_clk,
    input  wire [3:0] rx_link_up,
    input  wire [3:0] rx_hold,

    output wire       core_clk,
    output wire       gtx_clk,
    output wire       gtx_clk90,
    output wire       hl_tx_eclk,
    output wire       hl_tx_clk,
    output wire       hl_rx_eclk,
    output wire       hl_rx_clk,

    output wire       core_rst,
    output wire       gtx_rst,
    output wire [3:0] rx_rst,
    output wire [3:0] rx_por_rst,
    output wire [3:0] tx_port_rst,
    output wire       hl_tx_rst,
    output wire       hl_rx_rst,
    output wire       hl_tx_gear_rst,
    output wire       hl_rx_gear_rst,

    output wire [3:0] port_down,
    output wire [3:0] rx_clock_alive,
    output wire       hl_rx_clock_alive
);

    // Unused PLL and bridge outputs are left open
    /* verilator lint_off PINCONNECTEMPTY */

    // PLL_CORE: 25 MHz / 4 * 15 = 93.75 MHz, VCO 750 MHz, PFD 6.25 MHz
    wire core_pll_lock;
    wire core_feedback;
    // Fix both PLL sites, so that PLL_HOST sits on the right and drives the bank 2/3 bridge directly
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "93.75" *)
    (* FREQUENCY_PIN_CLKOS = "125", FREQUENCY_PIN_CLKOS2 = "125" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(4),
        .CLKFB_DIV(15),
        .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(8),
        .CLKOP_CPHASE(7),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(6),
        .CLKOS_CPHASE(5),
        .CLKOS_FPHASE(0),
        // One and a half VCO periods later than CLKOS is 2 ns, a quarter of 8 ns
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(6),
        .CLKOS2_CPHASE(6),
        .CLKOS2_FPHASE(4)
    ) pll_core (
        .CLKI(clk25_pin),
        .CLKFB(core_feedback),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(core_clk),
        .CLKOS(gtx_clk),
        .CLKOS2(gtx_clk90),
        .CLKOS3(),
        .LOCK(core_pll_lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB(core_feedback)
    );

    // PLL_HOST: 25 MHz * 12 = 300 MHz, VCO 600 MHz, PFD 25 MHz
    wire host_pll_clk;
    wire host_pll_lock;
    wire host_feedback;
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "300" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(12),
        .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(2),
        .CLKOP_CPHASE(1),
        .CLKOP_FPHASE(0)
    ) pll_host (
        .CLKI(clk25_pin),
        .CLKFB(host_feedback),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(host_pll_clk),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(host_pll_lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB(host_feedback)
    );

    // Host link transmit edge clock, bridged to banks 2 and 3
    // Leave CLK1 open, because a tied input has no dedicated route and fails in nextpnr.
    wire hl_tx_bridged;
    wire hl_tx_stop;
    ECLKBRIDGECS hl_tx_bridge (
        .CLK0(host_pll_clk),
        .CLK1(),
        .SEL(1'b0),
        .ECSOUT(hl_tx_bridged)
    );
    /* verilator lint_on PINCONNECTEMPTY */
    ECLKSYNCB hl_tx_sync (
        .ECLKI(hl_tx_bridged),
        .STOP(hl_tx_stop),
        .ECLKO(hl_tx_eclk)
    );
    CLKDIVF #(
        .DIV("2.0")
    ) hl_tx_divider (
        .CLKI(hl_tx_eclk),
        .RST(hl_tx_gear_rst),
        .ALIGNWD(1'b0),
        .CDIVX(hl_tx_clk)
    );

    // Host link receive edge clock from the forwarded clock
    wire hl_rx_stop;
    ECLKSYNCB hl_rx_sync (
        .ECLKI(hl_rxc),
        .STOP(hl_rx_stop),
        .ECLKO(hl_rx_eclk)
    );
    CLKDIVF #(
        .DIV("2.0")
    ) hl_rx_divider (
        .CLKI(hl_rx_eclk),
        .RST(hl_rx_gear_rst),
        .ALIGNWD(1'b0),
        .CDIVX(hl_rx_clk)
    );

    // Power-up values are loaded at configuration, so every reset is asserted before the first clock
    /* verilator lint_off PROCASSINIT */

    // Power-on delay and board reset in clk25
    reg [3:0] power_on_count = 4'd0;
    reg [1:0] board_reset_sync;
    reg       device_reset = 1'b1;
    reg       device_reset_async = 1'b1;
    always @(posedge clk25_pin) begin
        if (power_on_count != 4'd15)
            power_on_count <= power_on_count + 4'd1;
    end
    always @(posedge clk25_pin or negedge rst_n_pin) begin
        if (!rst_n_pin)
            board_reset_sync <= 2'b11;
        else
            board_reset_sync <= {board_reset_sync[0], 1'b0};
    end
    always @(posedge clk25_pin) begin
        device_reset <= board_reset_sync[1] || power_on_count != 4'd15;
        device_reset_async <= board_reset_sync[1] || power_on_count != 4'd15;
    end

    // Filter the lock outputs
    wire core_lock_stable;
    wire host_lock_stable;
    hv_clocks_lock_filter core_lock_filter (
        .clk(clk25_pin),
        .reset(device_reset),
        .lock(core_pll_lock),
        .stable(core_lock_stable)
    );
    hv_clocks_lock_filter host_lock_filter (
        .clk(clk25_pin),
        .reset(device_reset),
        .lock(host_pll_lock),
        .stable(host_lock_stable)
    );

    reg core_hold = 1'b1;
    reg host_hold = 1'b1;
    always @(posedge clk25_pin) begin
        core_hold <= device_reset || !core_lock_stable;
        host_hold <= device_reset || !host_lock_stable;
    end

    // Core and transmit domains
    hv_clocks_reset_sync core_reset_sync (
        .clk(core_clk),
        .assert_reset(core_hold),
        .reset(core_rst)
    );
    hv_clocks_reset_sync gtx_reset_sync (
        .clk(gtx_clk),
        .assert_reset(core_hold),
        .reset(gtx_rst)
    );

    // Wait out the core's table clears after its reset. The schedulers take
    // the longest, one slot a cycle for 2,048 cycles.
    reg [11:0] clear_count;
    reg        core_cleared;
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            clear_count <= 12'd0;
            core_cleared <= 1'b0;
        end else if (!core_cleared) begin
            clear_count <= clear_count + 12'd1;
            core_cleared <= clear_count == 12'd2047;
        end
    end

    // Per-port receive and transmit resets
    wire [3:0] clock_lost;
    wire [3:0] link_up_core;
    wire [3:0] link_steady_core;
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port
            hv_clocks_reset_sync por_sync (
                .clk(rx_clk[p]),
                .assert_reset(device_reset_async),
                .reset(rx_por_rst[p])
            );

            reg rx_alive_toggle;
            always @(posedge rx_clk[p] or posedge rx_por_rst[p]) begin
                if (rx_por_rst[p])
                    rx_alive_toggle <= 1'b0;
                else
                    rx_alive_toggle <= ~rx_alive_toggle;
            end

            hv_clocks_activity_monitor #(
                .SILENT_CYCLES(64)
            ) rx_monitor (
                .clk(core_clk),
                .reset(core_rst),
                .toggle(rx_alive_toggle),
                .lost(clock_lost[p])
            );

            hv_clocks_bit_sync link_sync (
                .clk(core_clk),
                .reset(core_rst),
                .d(rx_link_up[p]),
                .q(link_up_core[p])
            );

            // Count 1,024 rx_clk cycles of link up. A loss of RXC restarts
            // the count, and it is cleared asynchronously because rx_clk may
            // be stopped.
            wire settle_rst;
            hv_clocks_reset_sync settle_reset_sync (
                .clk(rx_clk[p]),
                .assert_reset(rx_por_rst[p] || clock_lost[p]),
                .reset(settle_rst)
            );

            wire link_up_rx;
            hv_clocks_bit_sync link_rx_sync (
                .clk(rx_clk[p]),
                .reset(settle_rst),
                .d(rx_link_up[p]),
                .q(link_up_rx)
            );

            reg [10:0] up_count;
            always @(posedge rx_clk[p] or posedge settle_rst) begin
                if (settle_rst)
                    up_count <= 11'd0;
                else if (!link_up_rx)
                    up_count <= 11'd0;
                else if (!up_count[10])
                    up_count <= up_count + 11'd1;
            end

            hv_clocks_bit_sync steady_sync (
                .clk(core_clk),
                .reset(core_rst),
                .d(up_count[10]),
                .q(link_steady_core[p])
            );

            // A loss takes the direct link status, a release waits for the count
            reg down;
            always @(posedge core_clk or posedge core_rst) begin
                if (core_rst)
                    down <= 1'b1;
                else
                    down <= clock_lost[p] || !link_up_core[p] || !link_steady_core[p] || rx_hold[p] ||
                            !core_cleared;
            end
            assign port_down[p] = down;

            // Link loss holds the receive domain and the transmit path
            hv_clocks_reset_sync rx_reset_sync (
                .clk(rx_clk[p]),
                .assert_reset(port_down[p] || device_reset_async),
                .reset(rx_rst[p])
            );
            hv_clocks_reset_sync tx_reset_sync (
                .clk(gtx_clk),
                .assert_reset(port_down[p] || core_hold),
                .reset(tx_port_rst[p])
            );
        end
    endgenerate
    assign rx_clock_alive = ~clock_lost;

    // Start the transmit gearing once PLL_HOST is locked
    wire hl_tx_running;
    wire hl_tx_started;
    hv_clocks_gear_start hl_tx_start (
        .clk(clk25_pin),
        .reset(host_hold),
        .clock_alive(1'b1),
        .stop(hl_tx_stop),
        .gear_reset(hl_tx_gear_rst),
        .running(hl_tx_running),
        .started(hl_tx_started)
    );
    hv_clocks_reset_sync hl_tx_reset_sync (
        .clk(hl_tx_clk),
        .assert_reset(host_hold || !hl_tx_running),
        .reset(hl_tx_rst)
    );

    // Watch the divided receive clock from clk25
    reg [3:0] hl_rx_prescale = 4'd0;
    always @(posedge hl_rx_clk)
        hl_rx_prescale <= hl_rx_prescale + 4'd1;

    wire hl_rx_lost;
    hv_clocks_activity_monitor #(
        .SILENT_CYCLES(16)
    ) hl_rx_monitor (
        .clk(clk25_pin),
        .reset(device_reset_async),
        .toggle(hl_rx_prescale[3]),
        .lost(hl_rx_lost)
    );

    // Restart the receive gearing whenever the forwarded clock comes back
    wire hl_rx_running;
    wire hl_rx_started;
    hv_clocks_gear_start hl_rx_start (
        .clk(clk25_pin),
        .reset(device_reset),
        .clock_alive(!hl_rx_lost),
        .stop(hl_rx_stop),
        .gear_reset(hl_rx_gear_rst),
        .running(hl_rx_running),
        .started(hl_rx_started)
    );

    // Keep hl_rx_rst through a later clock loss, so the link state survives a retrain
    hv_clocks_reset_sync hl_rx_reset_sync (
        .clk(hl_rx_clk),
        .assert_reset(device_reset_async || !hl_rx_started),
        .reset(hl_rx_rst)
    );

    hv_clocks_bit_sync hl_rx_alive_sync (
        .clk(core_clk),
        .reset(core_rst),
        .d(hl_rx_running),
        .q(hl_rx_clock_alive)
    );

    // The transmit PLL has no restart path, so its started flag is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_tx_started = hl_tx_started;
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_on PROCASSINIT */
endmodule

// Helpers of the reset controller live in this file
/* verilator lint_off DECLFILENAME */

// Asynchronous assertion, two-flop release
module hv_clocks_reset_sync (
    input  wire clk,
    input  wire assert_reset,
    output wire reset
);
    /* verilator lint_off PROCASSINIT */
    reg [1:0] stages = 2'b11;
    /* verilator lint_on PROCASSINIT */
    always @(posedge clk or posedge assert_reset) begin
        if (assert_reset)
            stages <= 2'b11;
        else
            stages <= {stages[0], 1'b0};
    end
    assign reset = stages[1];
endmodule

// Two-flop synchronizer
module hv_clocks_bit_sync (
    input  wire clk,
    input  wire reset,
    input  wire d,
    output wire q
);
    (* async_reg = "true" *) reg [1:0] stages;
    always @(posedge clk or posedge reset) begin
        if (reset)
            stages <= 2'b00;
        else
            stages <= {stages[0], d};
    end
    assign q = stages[1];
endmodule

// Clock activity from a toggling flop
module hv_clocks_activity_monitor #(
    parameter SILENT_CYCLES = 64
) (
    input  wire clk,
    input  wire reset,
    input  wire toggle,
    output reg  lost
);
    localparam WIDTH = $clog2(SILENT_CYCLES + 1);

    (* async_reg = "true" *) reg [1:0] stages;
    reg              last;
    reg [WIDTH-1:0]  silent;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            stages <= 2'b00;
            last <= 1'b0;
            silent <= {WIDTH{1'b0}};
            lost <= 1'b1;
        end else begin
            stages <= {stages[0], toggle};
            last <= stages[1];
            if (stages[1] != last) begin
                silent <= {WIDTH{1'b0}};
                lost <= 1'b0;
            end else if (silent == SILENT_CYCLES[WIDTH-1:0] - 1'b1) begin
                lost <= 1'b1;
            end else begin
                silent <= silent + 1'b1;
            end
        end
    end
endmodule

// PLL lock, sixteen steady cycles before use
module hv_clocks_lock_filter (
    input  wire clk,
    input  wire reset,
    input  wire lock,
    output reg  stable
);
    (* async_reg = "true" *) reg [1:0] stages;
    reg [3:0] count;

    always @(posedge clk) begin
        stages <= {stages[0], lock};
        if (reset || !stages[1]) begin
            count <= 4'd0;
            stable <= 1'b0;
        end else if (count != 4'd15) begin
            count <= count + 4'd1;
        end else begin
            stable <= 1'b1;
        end
    end
endmodule

// Edge clock start: STOP, release the gearing reset, restart
module hv_clocks_gear_start (
    input  wire clk,
    input  wire reset,
    input  wire clock_alive,
    output reg  stop,
    output reg  gear_reset,
    output reg  running,
    output reg  started
);
    localparam IDLE = 3'd0;
    localparam STOPPED = 3'd1;
    localparam RELEASED = 3'd2;
    localparam SETTLE = 3'd3;
    localparam RUNNING = 3'd4;

    reg [2:0] state;
    reg [5:0] wait_count;

    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            wait_count <= 6'd0;
            stop <= 1'b0;
            gear_reset <= 1'b1;
            running <= 1'b0;
            started <= 1'b0;
        end else begin
            wait_count <= wait_count + 6'd1;
            case (state)
                IDLE: begin
                    gear_reset <= 1'b1;
                    running <= 1'b0;
                    if (wait_count == 6'd15) begin
                        stop <= 1'b1;
                        wait_count <= 6'd0;
                        state <= STOPPED;
                    end
                end
                STOPPED: begin
                    if (wait_count == 6'd3) begin
                        gear_reset <= 1'b0;
                        wait_count <= 6'd0;
                        state <= RELEASED;
                    end
                end
                RELEASED: begin
                    if (wait_count == 6'd3) begin
                        stop <= 1'b0;
                        wait_count <= 6'd0;
                        state <= SETTLE;
                    end
                end
                // Give the activity monitor a full window before trusting the clock
                SETTLE: begin
                    if (wait_count == 6'd40) begin
                        wait_count <= 6'd0;
                        state <= clock_alive ? RUNNING : IDLE;
                    end
                end
                default: begin
                    running <= 1'b1;
                    started <= 1'b1;
                    wait_count <= 6'd0;
                    if (!clock_alive) begin
                        running <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end
endmodule
