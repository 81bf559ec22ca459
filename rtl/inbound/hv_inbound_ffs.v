// Lowest set bit of 128

module hv_inbound_ffs (
    input  wire [127:0] vec,
    output wire         found,
    output wire [6:0]   index
);

    // Nodes of a binary heap: node n has children 2n and 2n+1, and the leaves
    // 128..255 hold vec[0..127]. Node 0 is not used and is tied off.
    wire [255:0] any_set;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7*256-1:0] position;
    /* verilator lint_on UNUSEDSIGNAL */

    assign any_set[0] = 1'b0;
    assign position[6:0] = 7'd0;

    genvar h, j;
    generate
        for (j = 0; j < 128; j = j + 1) begin : leaf
            assign any_set[128 + j] = vec[j];
            assign position[7 * (128 + j) +: 7] = 7'd0;
        end

        // merge pairs, lower half first
        for (h = 1; h <= 7; h = h + 1) begin : level
            for (j = 0; j < (128 >> h); j = j + 1) begin : node
                localparam integer N = (128 >> h) + j;
                assign any_set[N] = any_set[2 * N] | any_set[2 * N + 1];
                assign position[7 * N +: 7] = any_set[2 * N] ? position[7 * 2 * N +: 7]
                                                             : (position[7 * (2 * N + 1) +: 7] | (7'd1 << (h - 1)));
            end
        end
    endgenerate

    assign found = any_set[1];
    assign index = position[13:7];

endmodule
