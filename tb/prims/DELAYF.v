// DELAYF simulation model
`timescale 1ns / 1ps

module DELAYF (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output Z,
    output CFLAG
);
    parameter DEL_MODE = "USER_DEFINED";
    parameter integer DEL_VALUE = 0;

    // Assumed tap size, not a characterised figure
    parameter real TAP_NS = 0.025;

    localparam integer LOAD_TAPS =
        (DEL_MODE == "DQS_ALIGNED_X2")      ? 6  :
        (DEL_MODE == "DQS_CMD_CLK")         ? 9  :
        (DEL_MODE == "ECLK_ALIGNED")        ? 21 :
        (DEL_MODE == "ECLK_CENTERED")       ? 11 :
        (DEL_MODE == "ECLKBRIDGE_ALIGNED")  ? 39 :
        (DEL_MODE == "ECLKBRIDGE_CENTERED") ? 29 :
        (DEL_MODE == "SCLK_ALIGNED")        ? 50 :
        (DEL_MODE == "SCLK_CENTERED")       ? 39 :
        (DEL_MODE == "SCLK_ZEROHOLD")       ? 59 : DEL_VALUE;

    reg [6:0] taps = LOAD_TAPS[6:0];
    reg       z_q = 1'b0;
    reg       move_last = 1'b0;

    initial begin
        if (LOAD_TAPS < 0 || LOAD_TAPS > 127)
            $display("DELAYF %m: DEL_VALUE %0d outside 0..127", LOAD_TAPS);
    end

    // Reload on LOADN low, step once per MOVE pulse on its falling edge
    always @(LOADN or MOVE) begin
        if (LOADN === 1'b0)
            taps <= LOAD_TAPS[6:0];
        else if (move_last === 1'b1 && MOVE === 1'b0) begin
            if (DIRECTION) begin
                if (taps != 7'd0)
                    taps <= taps - 7'd1;
            end else if (taps != 7'd127) begin
                taps <= taps + 7'd1;
            end
        end
        move_last = MOVE;
    end

    // Raise CFLAG at the end of the range in the selected direction
    assign CFLAG = DIRECTION ? (taps == 7'd0) : (taps == 7'd127);

    // Queue every edge with its due time. Under Verilator an intra-assignment
    // delay longer than the gap between two edges loses edges.
    localparam integer DEPTH = 16;

    reg     edge_value [0:DEPTH-1];
    real    edge_due   [0:DEPTH-1];
    integer pushed = 0;
    integer popped = 0;

    always @(A) begin
        if (pushed - popped == DEPTH)
            $display("DELAYF %m: more than %0d edges in flight", DEPTH);
        edge_value[pushed % DEPTH] = A;
        edge_due[pushed % DEPTH]   = $realtime + taps * TAP_NS;
        pushed = pushed + 1;
    end

    // Apply the edges in order
    always begin
        wait (popped != pushed);
        if (edge_due[popped % DEPTH] > $realtime)
            #(edge_due[popped % DEPTH] - $realtime);
        z_q <= edge_value[popped % DEPTH];
        popped = popped + 1;
    end

    assign Z = z_q;
endmodule
