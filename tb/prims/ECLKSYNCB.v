// ECLKSYNCB simulation model
`timescale 1ns / 1ps

module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);
    reg stop_meta = 1'b0;
    reg stop_q = 1'b0;

    // Resample STOP while the clock is low so the gate never cuts a pulse
    always @(negedge ECLKI) begin
        stop_meta <= STOP;
        stop_q <= stop_meta;
    end

    assign ECLKO = ECLKI & ~stop_q;
endmodule
