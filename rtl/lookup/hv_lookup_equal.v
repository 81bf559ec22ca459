// Lookup key compare

module hv_lookup_equal #(
    parameter WIDTH = 40
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    output wire             equal
);

    localparam PAIRS = (WIDTH + 1) / 2;

    // Keep the two-bit compares. Left to ABC, a wide equality is mapped into
    // nearly twice the LUTs.
    (* keep *) wire [PAIRS-1:0] pair;

    genvar p;
    generate
        for (p = 0; p < PAIRS; p = p + 1) begin : g_pair
            if (2*p + 1 < WIDTH) begin : g_two
                assign pair[p] = a[2*p +: 2] == b[2*p +: 2];
            end else begin : g_one
                assign pair[p] = a[2*p] == b[2*p];
            end
        end
    endgenerate

    assign equal = &pair;

endmodule
