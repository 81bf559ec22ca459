// IDDRX2F simulation model
`timescale 1ns / 1ps

module IDDRX2F (
    input      D,
    input      SCLK,
    input      ECLK,
    input      RST,
    input      ALIGNWD,
    output reg Q0,
    output reg Q1,
    output reg Q2,
    output reg Q3
);
    parameter GSR = "ENABLED";

    // Bits in arrival order, newest in bit 0
    reg [7:0] history;
    reg [7:0] settled;
    reg [1:0] slip;
    reg       align_last;

    initial begin
        history = 8'd0;
        settled = 8'd0;
        slip = 2'd0;
        align_last = 1'b0;
        {Q0, Q1, Q2, Q3} = 4'b0000;
    end

    // Copy the history on the falling edge, half an ECLK before SCLK rises, to avoid a race
    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            history <= 8'd0;
            settled <= 8'd0;
        end else begin
            history <= {history[6:0], D};
            if (!ECLK)
                settled <= {history[6:0], D};
        end
    end

    // Move the word boundary one bit later per ALIGNWD pulse
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            slip <= 2'd0;
            align_last <= 1'b0;
            {Q0, Q1, Q2, Q3} <= 4'b0000;
        end else begin
            align_last <= ALIGNWD;
            if (ALIGNWD && !align_last)
                slip <= slip + 2'd1;
            Q0 <= settled[3 + slip];
            Q1 <= settled[2 + slip];
            Q2 <= settled[1 + slip];
            Q3 <= settled[slip];
        end
    end
endmodule
