// EHXPLLL simulation model
`timescale 1ns / 1ps

module EHXPLLL (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);
    parameter integer CLKI_DIV = 1;
    parameter integer CLKFB_DIV = 1;
    parameter integer CLKOP_DIV = 8;
    parameter integer CLKOS_DIV = 8;
    parameter integer CLKOS2_DIV = 8;
    parameter integer CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter integer CLKOP_CPHASE = 0;
    parameter integer CLKOS_CPHASE = 0;
    parameter integer CLKOS2_CPHASE = 0;
    parameter integer CLKOS3_CPHASE = 0;
    parameter integer CLKOP_FPHASE = 0;
    parameter integer CLKOS_FPHASE = 0;
    parameter integer CLKOS2_FPHASE = 0;
    parameter integer CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter integer CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter integer CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter integer PLL_LOCK_MODE = 0;
    parameter integer PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";

    // Reference cycles of a steady CLKI before LOCK rises
    localparam integer LOCK_CYCLES = 32;

    // Legal ranges of the ECP5 sysCLOCK PLL, in MHz
    localparam real FIN_MIN = 8.0;
    localparam real FIN_MAX = 400.0;
    localparam real PFD_MIN = 3.125;
    localparam real PFD_MAX = 400.0;
    localparam real VCO_MIN = 400.0;
    localparam real VCO_MAX = 800.0;
    localparam real FOUT_MIN = 3.125;
    localparam real FOUT_MAX = 400.0;

    // Select the output that closes the loop
    localparam integer FB_INDEX =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;
    localparam integer FB_DIV =
        (FEEDBK_PATH == "USERCLOCK") ? 1 :
        (FB_INDEX == 1) ? CLKOS_DIV :
        (FB_INDEX == 2) ? CLKOS2_DIV :
        (FB_INDEX == 3) ? CLKOS3_DIV : CLKOP_DIV;

    wire in_reset = (PLLRST_ENA == "ENABLED" && RST === 1'b1) ||
                    (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

    real    ref_last;
    real    ref_period;
    real    locked_period;
    real    vco_period;
    real    epoch;
    integer steady_count;
    reg     locked;
    reg     ranges_ok;
    reg     out_enabled [0:3];
    integer out_div [0:3];
    integer dynamic_steps [0:3];
    reg [3:0] out_q;

    integer i;

    // Check divider ranges once
    initial begin
        ranges_ok = 1'b1;
        if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128) begin
            $display("EHXPLLL %m: CLKI_DIV %0d or CLKFB_DIV %0d outside 1..128", CLKI_DIV, CLKFB_DIV);
            ranges_ok = 1'b0;
        end
        out_div[0] = CLKOP_DIV;
        out_div[1] = CLKOS_DIV;
        out_div[2] = CLKOS2_DIV;
        out_div[3] = CLKOS3_DIV;
        out_enabled[0] = (CLKOP_ENABLE == "ENABLED");
        out_enabled[1] = (CLKOS_ENABLE == "ENABLED");
        out_enabled[2] = (CLKOS2_ENABLE == "ENABLED");
        out_enabled[3] = (CLKOS3_ENABLE == "ENABLED");
        for (i = 0; i < 4; i = i + 1) begin
            dynamic_steps[i] = 0;
            if (out_enabled[i] && (out_div[i] < 1 || out_div[i] > 128)) begin
                $display("EHXPLLL %m: output %0d divider %0d outside 1..128", i, out_div[i]);
                ranges_ok = 1'b0;
            end
        end
        ref_last = -1.0;
        ref_period = 0.0;
        locked_period = 0.0;
        vco_period = 0.0;
        epoch = 0.0;
        steady_count = 0;
        locked = 1'b0;
        out_q = 4'b0000;
    end

    // Phase of each output against the feedback output, in VCO periods
    function real static_phase(input integer index);
        integer cphase;
        integer fphase;
        begin
            case (index)
                1: begin cphase = CLKOS_CPHASE;  fphase = CLKOS_FPHASE;  end
                2: begin cphase = CLKOS2_CPHASE; fphase = CLKOS2_FPHASE; end
                3: begin cphase = CLKOS3_CPHASE; fphase = CLKOS3_FPHASE; end
                default: begin cphase = CLKOP_CPHASE; fphase = CLKOP_FPHASE; end
            endcase
            static_phase = cphase + fphase / 8.0;
        end
    endfunction

    // Derive the VCO and test every range
    task check_and_lock;
        real fin;
        real pfd;
        real fvco;
        real fout;
        integer k;
        begin
            fin = 1000.0 / locked_period;
            pfd = fin / CLKI_DIV;
            vco_period = locked_period * CLKI_DIV / (CLKFB_DIV * FB_DIV);
            fvco = 1000.0 / vco_period;
            if (!ranges_ok || fin < FIN_MIN || fin > FIN_MAX || pfd < PFD_MIN || pfd > PFD_MAX ||
                fvco < VCO_MIN || fvco > VCO_MAX) begin
                if (ranges_ok)
                    $display("EHXPLLL %m: input %f MHz, PFD %f MHz or VCO %f MHz out of range", fin, pfd, fvco);
                ranges_ok = 1'b0;
            end else begin
                for (k = 0; k < 4; k = k + 1) begin
                    fout = fvco / out_div[k];
                    if (out_enabled[k] && (fout < FOUT_MIN || fout > FOUT_MAX)) begin
                        $display("EHXPLLL %m: output %0d at %f MHz out of range", k, fout);
                        ranges_ok = 1'b0;
                    end
                end
                if (ranges_ok) begin
                    epoch = $realtime;
                    locked = 1'b1;
                end
            end
        end
    endtask

    // Measure the reference and lock on a steady period
    always @(posedge CLKI or posedge in_reset) begin
        if (in_reset) begin
            locked = 1'b0;
            steady_count = 0;
            ref_last = -1.0;
        end else begin
            if (ref_last >= 0.0) begin
                ref_period = $realtime - ref_last;
                if (locked && (ref_period > locked_period * 1.01 || ref_period < locked_period * 0.99)) begin
                    locked = 1'b0;
                    steady_count = 0;
                end
                if (!locked) begin
                    if (steady_count > 0 &&
                        ref_period <= locked_period * 1.001 && ref_period >= locked_period * 0.999)
                        steady_count = steady_count + 1;
                    else
                        steady_count = 1;
                    locked_period = ref_period;
                    if (steady_count >= LOCK_CYCLES)
                        check_and_lock;
                end
            end
            ref_last = $realtime;
        end
    end

    // Step the dynamic phase by one eighth of a VCO period
    always @(negedge PHASESTEP) begin
        if (DPHASE_SOURCE == "ENABLED") begin
            i = {PHASESEL1, PHASESEL0} == 2'b11 ? 0 : {PHASESEL1, PHASESEL0} + 1;
            if (PHASEDIR)
                dynamic_steps[i] = dynamic_steps[i] - 1;
            else
                dynamic_steps[i] = dynamic_steps[i] + 1;
        end
    end

    // Edge time of output k, edge number n
    function real edge_time(input integer k, input real n);
        real period;
        real offset;
        begin
            period = vco_period * out_div[k];
            offset = (static_phase(k) - static_phase(FB_INDEX) + dynamic_steps[k] / 8.0) * vco_period;
            while (offset < 0.0)
                offset = offset + period;
            edge_time = epoch + offset + n * period / 2.0;
        end
    endfunction

    // Generate the four outputs from one schedule
    real    next_edge [0:3];
    real    edge_count [0:3];
    real    wake;
    integer k;
    initial begin
        forever begin
            if (!locked) begin
                out_q = 4'b0000;
                @(posedge locked);
                for (k = 0; k < 4; k = k + 1) begin
                    edge_count[k] = 0.0;
                    next_edge[k] = edge_time(k, 0.0);
                end
            end
            wake = -1.0;
            for (k = 0; k < 4; k = k + 1)
                if (out_enabled[k] && (wake < 0.0 || next_edge[k] < wake))
                    wake = next_edge[k];
            if (wake < 0.0) begin
                @(negedge locked);
            end else begin
                if (wake > $realtime)
                    #(wake - $realtime);
                if (ref_last >= 0.0 && $realtime - ref_last > 2.0 * locked_period)
                    locked = 1'b0;
                if (locked) begin
                    for (k = 0; k < 4; k = k + 1) begin
                        if (out_enabled[k] && next_edge[k] <= $realtime + 0.0005) begin
                            out_q[k] = ~out_q[k];
                            edge_count[k] = edge_count[k] + 1.0;
                            next_edge[k] = edge_time(k, edge_count[k]);
                        end
                    end
                end
            end
        end
    end

    assign CLKOP = out_q[0];
    assign CLKOS = out_q[1];
    assign CLKOS2 = out_q[2];
    assign CLKOS3 = out_q[3];
    assign LOCK = locked;
    assign INTLOCK = locked;
    assign REFCLK = CLKI;
    assign CLKINTFB = out_q[FB_INDEX];

    // Inputs kept for the port list only
    wire unused_inputs = &{1'b0, CLKFB, PHASELOADREG, PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};
endmodule
