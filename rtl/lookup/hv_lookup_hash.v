// Lookup key hash

module hv_lookup_hash (
    input  wire [39:0] key,
    output wire [31:0] crc
);

    function [31:0] serial_crc;
        input [39:0] value;
        integer bit_index;
        reg [31:0] c;
        begin
            c = 32'hFFFF_FFFF;
            for (bit_index = 39; bit_index >= 0; bit_index = bit_index - 1)
                c = {c[30:0], 1'b0} ^ ((c[31] ^ value[bit_index]) ? 32'h04C1_1DB7 : 32'd0);
            serial_crc = c;
        end
    endfunction

    // Find the key bits that flip CRC bit j
    function [39:0] flip_mask;
        input [4:0] j;
        integer i;
        reg [31:0] base, flipped;
        begin
            base = serial_crc(40'd0);
            for (i = 0; i < 40; i = i + 1) begin
                flipped = serial_crc(40'd1 << i);
                flip_mask[i] = flipped[j] ^ base[j];
            end
        end
    endfunction

    function integer ones;
        input [39:0] mask;
        integer i;
        begin
            ones = 0;
            for (i = 0; i < 40; i = i + 1)
                ones = ones + mask[i];
        end
    endfunction

    // Find the n-th set bit, 40 when there is none
    function integer nth_one;
        input [39:0] mask;
        input integer n;
        integer i, seen;
        begin
            nth_one = 40;
            seen = 0;
            for (i = 0; i < 40; i = i + 1)
                if (mask[i]) begin
                    if (seen == n)
                        nth_one = i;
                    seen = seen + 1;
                end
        end
    endfunction

    localparam [31:0] BASE = serial_crc(40'd0);

    wire [40:0] padded = {1'b0, key};

    // Keep the XOR groups of four. Each CRC bit is an XOR of 15 to 22 key
    // bits, and ABC otherwise builds the trees from wider and more LUTs.
    genvar j, k;
    generate
        for (j = 0; j < 32; j = j + 1) begin : g_bit
            localparam [39:0] MASK   = flip_mask(j[4:0]);
            localparam integer GROUPS = (ones(MASK) + 3) / 4;

            /* verilator lint_off UNUSEDSIGNAL */
            // Bits 5:4 stay zero for a CRC bit of at most 16 terms.
            (* keep *) wire [5:0] group;
            /* verilator lint_on UNUSEDSIGNAL */

            for (k = 0; k < 6; k = k + 1) begin : g_group
                if (k < GROUPS) begin : g_used
                    assign group[k] = padded[nth_one(MASK, 4*k)] ^ padded[nth_one(MASK, 4*k + 1)] ^
                                      padded[nth_one(MASK, 4*k + 2)] ^ padded[nth_one(MASK, 4*k + 3)];
                end else begin : g_unused
                    assign group[k] = 1'b0;
                end
            end

            if (GROUPS > 4) begin : g_two_levels
                (* keep *) wire first;
                assign first  = ^group[3:0];
                assign crc[j] = first ^ group[4] ^ group[5] ^ BASE[j];
            end else begin : g_one_level
                assign crc[j] = ^group[3:0] ^ BASE[j];
            end
        end
    endgenerate

endmodule
