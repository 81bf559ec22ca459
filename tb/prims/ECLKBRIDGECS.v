// ECLKBRIDGECS simulation model
`timescale 1ns / 1ps

module ECLKBRIDGECS (
    input  CLK0,
    input  CLK1,
    input  SEL,
    output ECSOUT
);
    // Plain select, so SEL must only change while both clocks are stopped
    assign ECSOUT = SEL ? CLK1 : CLK0;
endmodule
