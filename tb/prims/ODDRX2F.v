// ODDRX2F simulation model
`timescale 1ns / 1ps

module ODDRX2F (
    input  SCLK,
    input  ECLK,
    input  RST,
    input  D0,
    input  D1,
    input  D2,
    input  D3,
    output Q
);
    parameter GSR = "ENABLED";

    reg [3:0] word_q = 4'd0;
    reg [3:0] shift_q = 4'd0;
    reg       first_half = 1'b0;
    reg       q_r = 1'b0;

    always @(posedge SCLK or posedge RST) begin
        if (RST)
            word_q <= 4'd0;
        else
            word_q <= {D3, D2, D1, D0};
    end

    // Load at the ECLK rising edge inside the SCLK high phase, D0 first
    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            shift_q <= 4'd0;
            first_half <= 1'b0;
            q_r <= 1'b0;
        end else if (!ECLK) begin
            q_r <= first_half ? shift_q[1] : shift_q[3];
        end else if (SCLK) begin
            shift_q <= word_q;
            first_half <= 1'b1;
            q_r <= word_q[0];
        end else begin
            first_half <= 1'b0;
            q_r <= shift_q[2];
        end
    end

    assign Q = q_r;
endmodule
