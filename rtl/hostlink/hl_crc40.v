// Host link flit CRC-32

module hl_crc40 (
    input  wire        clk,
    input  wire [39:0] word,
    input  wire        first,
    output wire [31:0] crc
);

    localparam [31:0] POLY = 32'h04C11DB7;

    function [31:0] advance;
        input [31:0] state;
        input [39:0] data;
        input integer count;
        integer i;
        reg feedback;
        begin
            advance = state;
            for (i = 39; i > 39 - count; i = i - 1) begin
                feedback = advance[31] ^ data[i];
                advance  = {advance[30:0], 1'b0} ^ (feedback ? POLY : 32'd0);
            end
        end
    endfunction

    // Build one XOR mask per CRC bit
    function [32*40-1:0] data_masks;
        input unused;
        integer i, o;
        reg [31:0] column;
        begin
            data_masks = {32*40{unused}};
            for (i = 0; i < 40; i = i + 1) begin
                column = advance(32'd0, 40'd1 << i, 40);
                for (o = 0; o < 32; o = o + 1)
                    data_masks[40*o + i] = column[o];
            end
        end
    endfunction

    function [32*32-1:0] state_masks;
        input unused;
        integer i, o;
        reg [31:0] column;
        begin
            state_masks = {32*32{unused}};
            for (i = 0; i < 32; i = i + 1) begin
                column = advance(32'd1 << i, 40'd0, 40);
                for (o = 0; o < 32; o = o + 1)
                    state_masks[32*o + i] = column[o];
            end
        end
    endfunction

    localparam [32*40-1:0] DATA_MASK  = data_masks(1'b0);
    localparam [32*32-1:0] STATE_MASK = state_masks(1'b0);

    // The 608 covered bits are run as 32 zero bits followed by sixteen
    // 40-bit steps, so every cycle takes a whole step. The first step starts
    // from SEED, which is 0xFFFFFFFF advanced over the 8 bits left in that
    // step, and this cancels the zero prefix.
    localparam [31:0] SEED = advance(32'hFFFFFFFF, 40'd0, 8);

    reg  [31:0] low_prev;
    reg  [31:0] folded;
    reg         folded_first;
    reg  [31:0] state;
    reg  [31:0] fold_next;
    reg  [31:0] state_next;

    wire [39:0] padded = {first ? 32'd0 : low_prev, word[39:32]};
    wire [31:0] kept   = folded_first ? 32'd0 : state;

    integer o;
    always @* begin
        for (o = 0; o < 32; o = o + 1) begin
            fold_next[o]  = ^(padded & DATA_MASK[40*o +: 40]) ^ (first & SEED[o]);
            state_next[o] = ^(kept & STATE_MASK[32*o +: 32]) ^ folded[o];
        end
    end

    // Fold the data, then run the loop
    always @(posedge clk) begin
        low_prev     <= word[31:0];
        folded       <= fold_next;
        folded_first <= first;
        state        <= state_next;
    end

    assign crc = ~state;

endmodule
