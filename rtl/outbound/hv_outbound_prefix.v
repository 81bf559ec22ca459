// Exclusive prefix OR of 128

module hv_outbound_prefix (
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] vec,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [127:0] below_any
);

    // Kogge-Stone doubling: after step s each bit covers the 2^s bits below it.
    wire [128*8-1:0] step;

    assign step[127:0] = {vec[126:0], 1'b0};

    genvar s, i;
    generate
        for (s = 0; s < 7; s = s + 1) begin : doubling
            for (i = 0; i < 128; i = i + 1) begin : bit_or
                if (i >= (1 << s)) begin : reach
                    assign step[128*(s+1) + i] = step[128*s + i] | step[128*s + i - (1 << s)];
                end else begin : copy
                    assign step[128*(s+1) + i] = step[128*s + i];
                end
            end
        end
    endgenerate

    assign below_any = step[128*7 +: 128];

endmodule
