// DELAYG simulation model
`timescale 1ns / 1ps

module DELAYG (
    input  A,
    output Z
);
    parameter DEL_MODE = "USER_DEFINED";
    parameter integer DEL_VALUE = 0;

    // Assumed tap size, not a characterised figure
    parameter real TAP_NS = 0.025;

    // Factory settings of the named modes, in taps
    localparam integer TAPS =
        (DEL_MODE == "DQS_ALIGNED_X2")      ? 6  :
        (DEL_MODE == "DQS_CMD_CLK")         ? 9  :
        (DEL_MODE == "ECLK_ALIGNED")        ? 21 :
        (DEL_MODE == "ECLK_CENTERED")       ? 11 :
        (DEL_MODE == "ECLKBRIDGE_ALIGNED")  ? 39 :
        (DEL_MODE == "ECLKBRIDGE_CENTERED") ? 29 :
        (DEL_MODE == "SCLK_ALIGNED")        ? 50 :
        (DEL_MODE == "SCLK_CENTERED")       ? 39 :
        (DEL_MODE == "SCLK_ZEROHOLD")       ? 59 : DEL_VALUE;

    reg z_q = 1'b0;

    initial begin
        if (TAPS < 0 || TAPS > 127)
            $display("DELAYG %m: DEL_VALUE %0d outside 0..127", TAPS);
    end

    // Transport delay, so pulses shorter than the delay survive
    always @(A)
        z_q <= #(TAPS * TAP_NS) A;

    assign Z = z_q;
endmodule
