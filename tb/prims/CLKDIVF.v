// CLKDIVF simulation model
`timescale 1ns / 1ps

module CLKDIVF (
    input  CLKI,
    input  RST,
    input  ALIGNWD,
    output CDIVX
);
    parameter GSR = "DISABLED";
    parameter DIV = "2.0";

    // Count half periods of CLKI, 4 in a 2.0 cycle and 7 in a 3.5 cycle
    localparam integer HALVES = (DIV == "3.5") ? 7 : 4;
    localparam integer HIGH_HALVES = (DIV == "3.5") ? 4 : 2;

    reg [2:0] count = 3'd0;
    reg       running = 1'b0;
    reg       out_q = 1'b0;
    reg       align_last = 1'b0;
    reg       slip_pending = 1'b0;
    reg       hold = 1'b0;

    initial begin
        if (DIV != "2.0" && DIV != "3.5")
            $display("CLKDIVF %m: unsupported DIV %s", DIV);
    end

    // Divide on both edges, high from the first rising edge after RST
    always @(posedge CLKI or negedge CLKI or posedge RST) begin
        if (RST) begin
            count <= 3'd0;
            running <= 1'b0;
            out_q <= 1'b0;
            align_last <= 1'b0;
            slip_pending <= 1'b0;
            hold <= 1'b0;
        end else begin
            if (CLKI) begin
                align_last <= ALIGNWD;
                if (ALIGNWD && !align_last)
                    slip_pending <= 1'b1;
            end

            // Stretch the low phase by one CLKI period for each slip
            if (!running) begin
                if (CLKI) begin
                    running <= 1'b1;
                    count <= 3'd0;
                    out_q <= 1'b1;
                end
            end else if (hold) begin
                hold <= 1'b0;
            end else if (count == HALVES - 1 && slip_pending) begin
                slip_pending <= 1'b0;
                hold <= 1'b1;
            end else begin
                count <= (count == HALVES - 1) ? 3'd0 : count + 3'd1;
                out_q <= (count == HALVES - 1) || (count + 3'd1 < HIGH_HALVES);
            end
        end
    end

    assign CDIVX = out_q;
endmodule
