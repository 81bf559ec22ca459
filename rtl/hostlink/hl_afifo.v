// Host link clock-crossing FIFO

module hl_afifo #(
    parameter WIDTH = 64,
    parameter ADDR  = 9
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,
    input  wire             wr_commit,
    input  wire             wr_rollback,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output reg              rd_valid,
    output reg  [WIDTH-1:0] rd_data,
    input  wire             rd_ready
);

    localparam DEPTH = 1 << ADDR;
    localparam [ADDR:0] FULL_AT = DEPTH - 2;

    function [ADDR:0] to_gray;
        input [ADDR:0] b;
        to_gray = b ^ (b >> 1);
    endfunction

    reg [WIDTH-1:0] mem [0:DEPTH-1];

    // Write side
    reg  [ADDR:0] wr_ptr;
    reg  [ADDR:0] wr_kept;
    reg  [ADDR:0] wr_kept_gray;
    wire [ADDR:0] rd_seen;
    wire [ADDR:0] rd_gray_sync;
    reg           wr_full_seen;
    wire          wr_do = wr_en && !wr_full;
    wire [ADDR:0] wr_ptr_next = wr_ptr + {{ADDR{1'b0}}, wr_do};

    // Judge fullness from last cycle's pointers, which holds back the last
    // two entries. Users give out at most DEPTH - 2 entries of credit.
    assign wr_full = wr_full_seen;

    always @(posedge wr_clk)
        if (wr_do)
            mem[wr_ptr[ADDR-1:0]] <= wr_data;

    // Advance, publish or drop the working pointer
    always @(posedge wr_clk or posedge wr_rst)
        if (wr_rst) begin
            wr_ptr       <= {(ADDR+1){1'b0}};
            wr_kept      <= {(ADDR+1){1'b0}};
            wr_kept_gray <= {(ADDR+1){1'b0}};
            wr_full_seen <= 1'b0;
        end else begin
            wr_full_seen <= (wr_ptr - rd_seen) >= FULL_AT;
            if (wr_rollback) begin
                wr_ptr <= wr_kept;
            end else begin
                wr_ptr <= wr_ptr_next;
                if (wr_commit) begin
                    wr_kept      <= wr_ptr_next;
                    wr_kept_gray <= to_gray(wr_ptr_next);
                end
            end
        end

    // Read side
    reg  [ADDR:0]    rd_ptr;
    reg  [ADDR:0]    rd_gray;
    wire [ADDR:0]    wr_seen;
    wire [ADDR:0]    wr_gray_sync;
    reg  [WIDTH-1:0] ram_q;
    reg              ram_valid;

    wire out_free = !rd_valid || rd_ready;
    wire ram_free = !ram_valid || out_free;
    wire ram_read = (rd_ptr != wr_seen) && ram_free;

    always @(posedge rd_clk)
        if (ram_read)
            ram_q <= mem[rd_ptr[ADDR-1:0]];

    always @(posedge rd_clk)
        if (out_free)
            rd_data <= ram_q;

    // Keep two stages so the RAM output stays registered
    always @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) begin
            rd_ptr    <= {(ADDR+1){1'b0}};
            rd_gray   <= {(ADDR+1){1'b0}};
            ram_valid <= 1'b0;
            rd_valid  <= 1'b0;
        end else begin
            if (ram_read) begin
                rd_ptr  <= rd_ptr + 1'b1;
                rd_gray <= to_gray(rd_ptr + 1'b1);
            end
            if (ram_free)
                ram_valid <= ram_read;
            if (out_free)
                rd_valid <= ram_valid;
        end

    hl_sync #(.WIDTH(ADDR + 1)) sync_rd (
        .clk (wr_clk),
        .rst (wr_rst),
        .d   (rd_gray),
        .q   (rd_gray_sync)
    );

    hl_sync #(.WIDTH(ADDR + 1)) sync_wr (
        .clk (rd_clk),
        .rst (rd_rst),
        .d   (wr_kept_gray),
        .q   (wr_gray_sync)
    );

    hl_gray_decode #(.WIDTH(ADDR + 1)) decode_rd (
        .clk    (wr_clk),
        .rst    (wr_rst),
        .gray   (rd_gray_sync),
        .binary (rd_seen)
    );

    hl_gray_decode #(.WIDTH(ADDR + 1)) decode_wr (
        .clk    (rd_clk),
        .rst    (rd_rst),
        .gray   (wr_gray_sync),
        .binary (wr_seen)
    );

endmodule
