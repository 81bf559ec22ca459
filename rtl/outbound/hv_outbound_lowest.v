// Lowest set bit, two cycles

module hv_outbound_lowest #(
    parameter integer WIDTH = 256,
    parameter integer GROUP = 16,
    parameter integer IBITS = 8,
    parameter integer GBITS = 4
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] vec,
    output wire             found,
    output reg  [IBITS-1:0] index
);

    localparam integer GROUPS = WIDTH / GROUP;
    localparam integer LBITS  = IBITS - GBITS;

    // refuse sizes that do not divide into groups
    generate
        if (GROUPS * GROUP != WIDTH || (1 << IBITS) != WIDTH || (1 << GBITS) != GROUPS) begin : size_check
            hv_outbound_lowest_bad_size size_error();
        end
    endgenerate

    // first cycle: any bit and lowest position inside each group
    reg [GROUPS-1:0]       group_any;
    reg [GROUPS*LBITS-1:0] group_pos;

    integer g, b, r;
    reg [GROUPS*LBITS-1:0] pos;

    always @(*) begin
        pos = {(GROUPS*LBITS){1'b0}};
        for (g = 0; g < GROUPS; g = g + 1)
            for (b = GROUP - 1; b >= 0; b = b - 1)
                if (vec[g*GROUP + b])
                    pos[g*LBITS +: LBITS] = b[LBITS-1:0];
    end

    always @(posedge clk) begin
        for (r = 0; r < GROUPS; r = r + 1)
            group_any[r] <= |vec[r*GROUP +: GROUP];
        group_pos <= pos;
    end

    // second cycle: first group with a bit, then its position
    reg [GROUPS-1:0] first;

    always @(*) begin
        for (g = 0; g < GROUPS; g = g + 1)
            first[g] = group_any[g] & ~|(group_any & ~({GROUPS{1'b1}} << g));
    end

    assign found = |group_any;

    always @(*) begin
        index = {IBITS{1'b0}};
        for (g = 0; g < GROUPS; g = g + 1)
            if (first[g])
                index = index | {g[GBITS-1:0], group_pos[g*LBITS +: LBITS]};
    end

endmodule
