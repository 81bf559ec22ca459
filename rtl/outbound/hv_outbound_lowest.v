// Lowest set bit of 128

module hv_outbound_lowest (
    input  wire [127:0] vec,
    output wire         found,
    output wire [6:0]   index
);

    // Binary tree stored as a heap. Node n has children 2n and 2n+1, the
    // leaves 128 to 255 are the input bits, and node 0 is unused.
    wire [255:1]     node_any;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [256*7-1:0] node_pos;
    /* verilator lint_on UNUSEDSIGNAL */

    assign node_pos[6:0] = 7'd0;

    genvar n;
    generate
        for (n = 128; n < 256; n = n + 1) begin : leaf
            assign node_any[n]         = vec[n - 128];
            assign node_pos[7*n +: 7]  = 7'd0;
        end

        // prefer the left child, which holds the lower bits
        for (n = 1; n < 128; n = n + 1) begin : inner
            localparam integer WEIGHT = n >= 64 ? 1 : n >= 32 ? 2 : n >= 16 ? 4 : n >= 8 ? 8 :
                                        n >= 4 ? 16 : n >= 2 ? 32 : 64;
            assign node_any[n]        = node_any[2*n] | node_any[2*n + 1];
            assign node_pos[7*n +: 7] = node_any[2*n] ? node_pos[7*(2*n) +: 7]
                                                      : node_pos[7*(2*n + 1) +: 7] | WEIGHT[6:0];
        end
    endgenerate

    assign found = node_any[1];
    assign index = node_pos[13:7];

endmodule
