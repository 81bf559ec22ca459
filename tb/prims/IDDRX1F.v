// IDDRX1F simulation model
`timescale 1ns / 1ps

module IDDRX1F (
    input      D,
    input      SCLK,
    input      RST,
    output reg Q0,
    output reg Q1
);
    parameter GSR = "ENABLED";

    reg rise_q;
    reg fall_q;

    initial begin
        rise_q = 1'b0;
        fall_q = 1'b0;
        Q0 = 1'b0;
        Q1 = 1'b0;
    end

    // Capture on the falling edge
    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_q <= 1'b0;
        else
            fall_q <= D;
    end

    // Present the rising sample and the falling sample after it together
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_q <= 1'b0;
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            rise_q <= D;
            Q0 <= rise_q;
            Q1 <= fall_q;
        end
    end
endmodule
