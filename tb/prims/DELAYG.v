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

    // A DELAYF that is never loaded or moved, so both share one edge queue
    DELAYF #(
        .DEL_MODE  (DEL_MODE),
        .DEL_VALUE (DEL_VALUE),
        .TAP_NS    (TAP_NS)
    ) fixed (
        .A         (A),
        .LOADN     (1'b1),
        .MOVE      (1'b0),
        .DIRECTION (1'b0),
        .Z         (Z),
        .CFLAG     ()
    );
endmodule
