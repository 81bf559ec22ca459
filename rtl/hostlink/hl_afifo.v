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
    output wire [WIDTH-1:0] rd_data,
    input  wire             rd_ready
);

    localparam DEPTH = 1 << ADDR;

    function [ADDR:0] to_gray;
        input [ADDR:0] b;
        to_gray = b ^ (b >> 1);
    endfunction

    // Write side
    reg  [ADDR:0] wr_ptr;
    reg  [ADDR:0] wr_kept;
    reg  [ADDR:0] wr_kept_gray;
    wire [ADDR:0] rd_seen;
    wire [ADDR:0] rd_gray_sync;
    reg           wr_full_seen;
    wire          wr_do = wr_en && !wr_full;
    wire [ADDR:0] wr_ptr_next = wr_ptr + {{ADDR{1'b0}}, wr_do};

    // Judge fullness for the next cycle from this cycle's pointers, with and
    // without the write now in progress. The read pointer seen here only
    // lags, so the flag can be early but never late, and every entry is used.
    wire [ADDR:0] used      = wr_ptr - rd_seen;
    wire          at_full   = used[ADDR];
    wire          near_full = &used[ADDR-1:0];

    assign wr_full = wr_full_seen;

    // Advance, publish or drop the working pointer
    always @(posedge wr_clk or posedge wr_rst)
        if (wr_rst) begin
            wr_ptr       <= {(ADDR+1){1'b0}};
            wr_kept      <= {(ADDR+1){1'b0}};
            wr_kept_gray <= {(ADDR+1){1'b0}};
            wr_full_seen <= 1'b0;
        end else begin
            wr_full_seen <= at_full || (wr_do && !wr_rollback && near_full);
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
    reg  [ADDR:0] rd_ptr;
    reg  [ADDR:0] rd_gray;
    wire [ADDR:0] wr_seen;
    wire [ADDR:0] wr_gray_sync;
    reg           ram_valid;
    reg           has_more;

    // Keep the emptiness test off the path from rd_ready. It trails the
    // write pointer by a cycle, which only delays a read.
    wire out_free = !rd_valid || rd_ready;
    wire ram_free = !ram_valid || out_free;
    wire ram_read = has_more && ram_free;

    // Read through two registers: the RAM's own and the output
    generate
        if (ADDR == 9) begin : block
            hl_ram #(.WIDTH(WIDTH)) ram (
                .wr_clk  (wr_clk),
                .wr_en   (wr_do),
                .wr_addr (wr_ptr[8:0]),
                .wr_data (wr_data),
                .rd_clk  (rd_clk),
                .rd_en   (ram_read),
                .rd_addr (rd_ptr[8:0]),
                .out_en  (out_free),
                .rd_data (rd_data)
            );
        end else begin : lut
            reg [WIDTH-1:0] mem [0:DEPTH-1];
            reg [WIDTH-1:0] ram_q;
            reg [WIDTH-1:0] held;

            always @(posedge wr_clk)
                if (wr_do)
                    mem[wr_ptr[ADDR-1:0]] <= wr_data;

            always @(posedge rd_clk) begin
                if (ram_read)
                    ram_q <= mem[rd_ptr[ADDR-1:0]];
                if (out_free)
                    held <= ram_q;
            end

            assign rd_data = held;
        end
    endgenerate

    // Keep two stages so the RAM output stays registered
    always @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) begin
            rd_ptr    <= {(ADDR+1){1'b0}};
            rd_gray   <= {(ADDR+1){1'b0}};
            ram_valid <= 1'b0;
            rd_valid  <= 1'b0;
            has_more  <= 1'b0;
        end else begin
            has_more <= ram_read ? (wr_seen != rd_ptr + 1'b1) : (wr_seen != rd_ptr);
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
