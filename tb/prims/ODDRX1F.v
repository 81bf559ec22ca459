// ODDRX1F simulation model
`timescale 1ns / 1ps

module ODDRX1F (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);
    parameter GSR = "ENABLED";

    reg q_r = 1'b0;
    reg second_q = 1'b0;

    // Send D0 while SCLK is high and D1 while it is low
    always @(posedge SCLK or negedge SCLK or posedge RST) begin
        if (RST) begin
            q_r <= 1'b0;
            second_q <= 1'b0;
        end else if (SCLK) begin
            q_r <= D0;
            second_q <= D1;
        end else begin
            q_r <= second_q;
        end
    end

    assign Q = q_r;
endmodule
