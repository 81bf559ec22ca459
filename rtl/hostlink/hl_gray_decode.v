// Host link gray decoder

module hl_gray_decode #(
    parameter WIDTH = 12
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] gray,
    output reg  [WIDTH-1:0] binary
);

    // Split the prefix XOR over two registered steps. Left to itself, ABC
    // shares the terms into one long chain.
    localparam LOW = WIDTH / 2;

    reg [WIDTH-1:LOW] high;
    reg [LOW-1:0]     low_gray;
    reg               high_parity;

    integer i;
    always @(posedge clk or posedge rst)
        if (rst) begin
            high        <= {(WIDTH-LOW){1'b0}};
            low_gray    <= {LOW{1'b0}};
            high_parity <= 1'b0;
            binary      <= {WIDTH{1'b0}};
        end else begin
            for (i = LOW; i < WIDTH; i = i + 1)
                high[i] <= ^(gray >> i);
            low_gray    <= gray[LOW-1:0];
            high_parity <= ^gray[WIDTH-1:LOW];
            binary[WIDTH-1:LOW] <= high;
            for (i = 0; i < LOW; i = i + 1)
                binary[i] <= high_parity ^ (^(low_gray >> i));
        end

endmodule
